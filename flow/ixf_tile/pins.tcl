# Tile pins: data and control on the south edge, the chain on west and east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Bits of one port, lowest first, or the port itself if it is one bit wide.
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places pins in the given order along one edge, spread evenly over the
# tracks of the layer between begin and end (microns along the edge).
proc place_edge {pins edge layer begin end offset pitch die_width} {
  set first [expr {int(ceil(($begin - $offset) / $pitch))}]
  set last [expr {int(floor(($end - $offset) / $pitch))}]
  set count [llength $pins]
  if {$last - $first + 1 < $count} {
    error "pins: $count pins do not fit on the $edge edge"
  }
  set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0.0}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$offset + $pitch * ($first + int(round($i * $step)))}]
    switch $edge {
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location \
      -force_to_die_boundary
  }
}

# south edge, west to east: operand and result nibbles 0 to 15, the control
# group, then nibbles 16 to 31, so that each nibble's logic sits above its pins
set operand_a [port_bits $block operand_a]
set operand_b [port_bits $block operand_b]
set operand_c [port_bits $block operand_c]
set result [port_bits $block result]
set nibbles [expr {[llength $result] / 4}]

set control {}
foreach name {scan_in clk rst_n scan_en test_mode issue_valid issue_variant result_row
              config_valid config_word config_data scan_out} {
  lappend control {*}[port_bits $block $name]
}

set south {}
for {set nibble 0} {$nibble < $nibbles} {incr nibble} {
  if {$nibble == $nibbles / 2} {
    lappend south {*}$control
  }
  foreach bus [list $operand_a $operand_b $operand_c $result] {
    lappend south {*}[lrange $bus [expr {4 * $nibble}] [expr {4 * $nibble + 3}]]
  }
}

# met2 tracks: offset 0.23, pitch 0.46
set corner 5.0
place_edge $south south met2 $corner [expr {$die_width - $corner}] 0.23 0.46 $die_width

# Chain, south to north, at the same heights on both edges so that the
# top wires each hop straight across the channel. The pins are six met3
# tracks (offset 0.34, pitch 0.68) apart, more than one met5 track, because
# the returning chain from tile 3 to tile 0 runs over the tiles on met5.
set chain_begin 20.0
set chain_end [expr {$chain_begin + 6 * 0.68 * [llength [port_bits $block chain_in]]}]

# The top rotates the chain word by one lane, so chain_in[i] is driven by
# chain_out[(i + 32) mod 128] of the tile to the west. Each chain_in bit
# sits at the height of the bit that drives it, and every hop crosses its
# channel straight.
set chain_in [port_bits $block chain_in]
set chain_in_order [concat [lrange $chain_in 96 127] [lrange $chain_in 0 95] [lrange $chain_in 128 end]]
place_edge $chain_in_order west met3 $chain_begin $chain_end 0.34 0.68 $die_width
place_edge [port_bits $block chain_out] east met3 $chain_begin $chain_end 0.34 0.68 $die_width

# every port has a place
set placed [concat $south [port_bits $block chain_in] [port_bits $block chain_out]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no edge"
  }
}
puts "pins: [llength $south] south, [llength [port_bits $block chain_in]] west, [llength [port_bits $block chain_out]] east"
