# Floorplan and scan rules of a placed top, or the tile's utilization

set passed 0
set failed 0

# A rule that misses can stand open on the pending list as
# floorplan_NAME, with its reason. A listed rule that passes fails, so
# that its row goes.
set pending [dict create]
if {[info exists ::env(IXF_PENDING)]} {
  if {![file exists $::env(IXF_PENDING)]} {
    puts "FAIL setup: no pending list at $::env(IXF_PENDING)"
    exit 1
  }
  set list_file [open $::env(IXF_PENDING)]
  foreach line [split [read $list_file] "\n"] {
    if {[regexp {^(floorplan_\S+)\s+(.*)$} $line - key reason]} {
      dict set pending $key $reason
    }
  }
  close $list_file
}

proc rule {name ok detail} {
  set key floorplan_$name
  if {$ok && [dict exists $::pending $key]} {
    puts "FAIL $name: $detail now passes, so its pending row must go"
    incr ::failed
  } elseif {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } elseif {[dict exists $::pending $key]} {
    puts "OPEN $name: $detail ([dict get $::pending $key])"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach name {IXF_LEFS IXF_DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if {![file exists $::env(IXF_DEF)]} {
  puts "FAIL setup: no DEF at $::env(IXF_DEF)"
  exit 1
}
foreach lef $::env(IXF_LEFS) {
  read_lef $lef
}
read_def $::env(IXF_DEF)
if {[info exists ::env(IXF_EDIT)]} {
  source $::env(IXF_EDIT)
}

set block [ord::get_db_block]
set level top
if {[info exists ::env(IXF_LEVEL)]} {
  set level $::env(IXF_LEVEL)
}

# Cells that synthesis wrote, as opposed to taps, fill and the flow's repair
# buffers, which carry generated names.
proc flow_added {inst} {
  return [regexp {^(TAP_|FILLER_|PHY_|rebuffer|load_slew|split|wire|max_length|input|output|hold|clkbuf_|clkload|delaybuf|scan_out_buffer)} [$inst getName]]
}

proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" || [string match "CORE_*" [[$inst getMaster] getType]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Tile: the outline is sized for 58% of its core in synthesized cells. A
# scan flop counts at the size of the plain flop it replaced, as synthesis
# wrote it.
if {$level eq "tile"} {
  set synthesized 0.0
  foreach inst [standard_cells $block] {
    set name [[$inst getMaster] getName]
    if {[flow_added $inst] || [string match "*tapvpwrvgnd*" $name]} {
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__s(df[xrs]tp_[0-9]+)$} $name -> plain]} {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$plain]
      set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    } else {
      set synthesized [expr {$synthesized + [cell_area $inst]}]
    }
  }
  set core [box_um [$block getCoreArea]]
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set utilization [expr {100.0 * $synthesized / $core_area}]
  rule tile_utilization [expr {abs($utilization - 58.0) <= 3.0}] \
    [format "synthesized cells fill %.1f%% of the core (58 +- 3)" $utilization]
  finish
}

set flow_dir [file join [file dirname [info script]] .. flow ixf_top]
source [file join $flow_dir geometry.tcl]
source [file join $flow_dir cell_free.tcl]

# The top's own cells fill about 55% of the rows that its logic may use.
# The cell-free channels, margins and keep-outs have no rows, and the rows
# kept for buffers under soft blockages and the cells on them are not
# counted. Taps are left out, and every other standard cell counts, repair
# buffers included.
proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    lappend soft_boxes [box_um [$blockage getBBox]]
  }
}
set own 0.0
set count 0
foreach inst [standard_cells $block] {
  set master [$inst getMaster]
  if {[string match "*tapvpwrvgnd*" [$master getName]] || [$master getType] eq "CORE_SPACER"
      || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set centre [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set in_soft 0
  foreach soft $soft_boxes {
    if {[lindex $centre 0] >= [lindex $soft 0] && [lindex $centre 0] <= [lindex $soft 2]
        && [lindex $centre 1] >= [lindex $soft 1] && [lindex $centre 1] <= [lindex $soft 3]} {
      set in_soft 1
      break
    }
  }
  if {!$in_soft} {
    set own [expr {$own + [cell_area $inst]}]
    incr count
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  set area [overlap_area $box $box]
  foreach soft $soft_boxes {
    set area [expr {$area - [overlap_area $box $soft]}]
  }
  set rows [expr {$rows + $area}]
}
set utilization [expr {100.0 * $own / $rows}]
set fill [format "%d cells, %.0f um2, fill %.1f%% of %.0f um2 of rows for logic (55 +- 5)" $count $own $utilization $rows]

# The rule holds the placed top. A routed DEF has lost the soft blockages
# of the buffer rows and carries the later repairs, so there the figure is
# only reported.
set has_wires 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set has_wires 1
    break
  }
}
if {$has_wires} {
  puts "routed, not judged: $fill"
} else {
  rule top_utilization [expr {abs($utilization - 55.0) <= 5.0}] $fill
}

# macros by master
set tiles {}
set srams {}
set sensor NULL
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ixf_tile {lappend tiles $inst}
    sky130_sram_1kbyte_1rw1r_32x256_8 {lappend srams $inst}
    thermal_sensor {set sensor $inst}
  }
}
rule macro_count [expr {[llength $tiles] == 4 && [llength $srams] == 8 && $sensor ne "NULL"}] \
  "[llength $tiles] tiles, [llength $srams] SRAMs, sensor [expr {$sensor ne {NULL}}]"
if {[llength $tiles] != 4 || [llength $srams] != 8 || $sensor eq "NULL"} {
  finish
}

# no rows in the cell-free areas
set crossed {}
foreach {name box} [cell_free_areas $block] {
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    lassign $box x1 y1 x2 y2
    if {min($rx2, $x2) - max($rx1, $x1) > 0.5 && min($ry2, $y2) - max($ry1, $y1) > 0.5} {
      lappend crossed "$name ([$row getName])"
      break
    }
  }
}
rule cell_free_rows [expr {[llength $crossed] == 0}] \
  [expr {[llength $crossed] ? "rows in [lrange $crossed 0 4]" : "no rows in the channels, margins and SRAM gaps"}]

# tiles: one row along the north edge, west to east, unturned, gaps <= 40 um
set ordered [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
set names [lmap inst $ordered {$inst getName}]
rule tile_order [expr {$names eq {u_tile0 u_tile1 u_tile2 u_tile3}}] "west to east: $names"
set orients [lsort -unique [lmap inst $tiles {$inst getOrient}]]
rule tile_orientation [expr {$orients eq "R0"}] "orientations $orients (R0 keeps chain_in west)"
set tops [lsort -unique [lmap inst $tiles {um [[$inst getBBox] yMax]}]]
rule tile_row [expr {[llength $tops] == 1 && abs([lindex $tops 0] - $::fp(core_uy)) < 1.0}] \
  "tile tops at $tops, core top at $::fp(core_uy)"
set widest 0.0
for {set t 1} {$t < 4} {incr t} {
  set gap [expr {[um [[[lindex $ordered $t] getBBox] xMin]] - [um [[[lindex $ordered [expr {$t - 1}]] getBBox] xMax]]}]
  set widest [expr {max($widest, $gap)}]
}
rule tile_gaps [expr {$widest <= 40.01}] [format "widest gap between tiles %.2f um (at most 40)" $widest]

# Returning chain: one repeater in each of the three columns for every
# wire, and nothing in the columns but those, their diodes, fill and taps
set columns [list west [list [expr {$::fp(tile_lx) - $::fp(repeater_column)}] $::fp(tile_ly) $::fp(tile_lx) $::fp(core_uy)] \
  middle $::fp(middle_column) \
  east [list $::fp(tile_ux) $::fp(tile_ly) [expr {$::fp(tile_ux) + $::fp(repeater_column)}] $::fp(core_uy)]]
set repeaters [dict create west 0 middle 0 east 0]
set stray {}
foreach inst [standard_cells $block] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set inside ""
  foreach {column box} $columns {
    if {[overlaps [list $x1 $y1 $x2 $y2] $box]} {
      set inside $column
    }
  }
  set kind ""
  regexp {^chain_(west|middle|east)[0-9]*$} $name -> kind
  if {$kind ne ""} {
    if {$inside eq $kind} {
      dict incr repeaters $kind
    } else {
      lappend stray "$name outside the $kind column"
    }
  } elseif {$inside ne "" && ![regexp {^chain_(diode|column_fill)_} $name]
            && ![regexp {__(tapvpwrvgnd|fill|decap)_} $master]} {
    lappend stray "$name in the $inside column"
  }
}
set counts [lsort -unique [dict values $repeaters]]
rule chain_repeaters [expr {[llength $stray] == 0 && [llength $counts] == 1 && $counts > 0}] \
  [expr {[llength $stray] ? [lrange $stray 0 4] : "repeaters west, middle, east: [dict values $repeaters]"}]

# SRAMs: even ones turned in the upper row, odd ones unturned in the lower
set wrong {}
foreach inst $srams {
  regexp {u_ctx_sram([0-9]+)} [$inst getName] -> k
  set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
  if {$turned != ($k % 2 == 0)} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
rule sram_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "wrong: $wrong" : "upper row turned, lower row unturned"}]

# Each SRAM's data pins face a channel of at least 60 um: nothing but cells
# in that strip, up to the core's edge.
set obstacles [concat $tiles $srams [list $sensor]]
set narrow {}
foreach inst $srams {
  set box [box_um [$inst getBBox]]
  set pin_box [box_um [[$inst findITerm {dout0[0]}] getBBox]]
  lassign $box x1 y1 x2 y2
  set px [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2}]
  set py [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}]
  set sides [dict create south [expr {$py - $y1}] north [expr {$y2 - $py}] \
    west [expr {$px - $x1}] east [expr {$x2 - $px}]]
  set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  switch $side {
    south {set strip [list $x1 [expr {$y1 - 60}] $x2 $y1]}
    north {set strip [list $x1 $y2 $x2 [expr {$y2 + 60}]]}
    west {set strip [list [expr {$x1 - 60}] $y1 $x1 $y2]}
    east {set strip [list $x2 $y1 [expr {$x2 + 60}] $y2]}
  }
  set blocked [expr {[lindex $strip 0] < $::fp(core_lx) - 0.5 || [lindex $strip 2] > $::fp(core_ux) + 0.5
    || [lindex $strip 1] < $::fp(core_ly) - 0.5 || [lindex $strip 3] > $::fp(core_uy) + 0.5}]
  foreach other $obstacles {
    if {$other ne $inst && [overlaps $strip [box_um [$other getBBox]]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend narrow "[$inst getName] ($side)"
  }
}
rule sram_channels [expr {[llength $narrow] == 0}] \
  [expr {[llength $narrow] ? "under 60 um: $narrow" : "every SRAM's data pins face 60 um of channel"}]

# Sensor at 65% of the width and 40% of the height, within 1 um across and
# within half a row up or down, since its lower edge lies on a row edge.
set sensor_box [box_um [$sensor getBBox]]
set cx [expr {([lindex $sensor_box 0] + [lindex $sensor_box 2]) / 2}]
set cy [expr {([lindex $sensor_box 1] + [lindex $sensor_box 3]) / 2}]
rule sensor_centre [expr {abs($cx - $::fp(sensor_cx)) <= 1.0 && abs($cy - $::fp(sensor_cy)) <= $::fp(row_h) / 2 + 0.01}] \
  [format "centre (%.2f, %.2f), wanted (%.2f, %.2f)" $cx $cy $::fp(sensor_cx) $::fp(sensor_cy)]

# keep-out: the sensor and a 20 um ring
lassign $sensor_box sx1 sy1 sx2 sy2
set ring [list [expr {$sx1 - 20}] [expr {$sy1 - 20}] [expr {$sx2 + 20}] [expr {$sy2 + 20}]]
set intruders {}
foreach inst [standard_cells $block] {
  if {[$inst isPlaced] && [overlaps $ring [box_um [$inst getBBox]]]} {
    lappend intruders [$inst getName]
  }
}
rule sensor_ring_cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells in the ring [lrange $intruders 0 4]"

proc covers {outer inner} {
  lassign $outer ox1 oy1 ox2 oy2
  lassign $inner ix1 iy1 ix2 iy2
  return [expr {$ox1 <= $ix1 + 0.01 && $oy1 <= $iy1 + 0.01 && $ox2 >= $ix2 - 0.01 && $oy2 >= $iy2 - 0.01}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_um [$blockage getBBox]] $ring]} {
    set placement_blocked 1
  }
}
rule sensor_ring_placement_blockage $placement_blocked "hard placement blockage over sensor and ring"
foreach layer_name {met1 met2 met3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers [box_um $box] $ring]} {
      set covered 1
    }
  }
  rule sensor_ring_routing_blockage_$layer_name $covered "routing blockage over sensor and ring"
}

# pin sides: core ports west across the spine, AXI and alarm south
proc side_of {bterm} {
  set box [box_um [$bterm getBBox]]
  lassign $box x1 y1 x2 y2
  set die [box_um [[ord::get_db_block] getDieArea]]
  if {$x1 <= [lindex $die 0] + 0.01} {return west}
  if {$x2 >= [lindex $die 2] - 0.01} {return east}
  if {$y1 <= [lindex $die 1] + 0.01} {return south}
  if {$y2 >= [lindex $die 3] - 0.01} {return north}
  return inside
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set side [side_of $bterm]
  if {[string match core_* $name]} {
    set y [um [[$bterm getBBox] yCenter]]
    if {$side ne "west" || $y < $::fp(spine_ly) - 0.5 || $y > $::fp(spine_uy) + 0.5} {
      lappend misplaced "$name $side"
    }
  } elseif {[string match s_axi_* $name] || $name eq "sensor_alarm"} {
    if {$side ne "south"} {
      lappend misplaced "$name $side"
    }
  }
}
rule pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
rule pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their side: [lrange $misplaced 0 4]" : "core west across the spine, AXI and alarm south"}]

# routing layers: the flow's settings, and the tile keeps below met5
if {[info exists ::env(IXF_CONFIG)]} {
  set settings [read [open $::env(IXF_CONFIG)]]
  set min_layer [regexp -inline -line {^export MIN_ROUTING_LAYER = (\S+)} $settings]
  set max_layer [regexp -inline -line {^export MAX_ROUTING_LAYER = (\S+)} $settings]
  rule routing_layers [expr {[lindex $min_layer 1] eq "met1" && [lindex $max_layer 1] eq "met5"}] \
    "signals on [lindex $min_layer 1] to [lindex $max_layer 1] (met1 to met5)"
} else {
  rule routing_layers 0 "IXF_CONFIG is not set"
}
set high {}
set tile_master [[lindex $tiles 0] getMaster]
foreach term [$tile_master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
        lappend high [$term getName]
      }
    }
  }
}
rule tile_layers [expr {[llength $high] == 0}] \
  [expr {[llength $high] ? "tile pins on met5: [lsort -unique $high]" : "tile pins on met4 and below"}]

# No signal wire on met1 to met3 over the sensor or its ring, once routed.
proc wire_over {wire ring layers} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set points [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
        $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 0} {
        set previous $point
      }
      set layer [$decoder getLayer]
      set box [list [um [expr {min([lindex $previous 0], [lindex $point 0])}]] \
        [um [expr {min([lindex $previous 1], [lindex $point 1])}]] \
        [um [expr {max([lindex $previous 0], [lindex $point 0])}]] \
        [um [expr {max([lindex $previous 1], [lindex $point 1])}]]]
      if {$layer ne "NULL" && [$layer getName] in $layers && [touches $ring $box]} {
        return 1
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    }
  }
}

proc touches {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

set routed 0
set foreign {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set own 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq [$sensor getName]} {
      set own 1
    }
  }
  if {!$own && [wire_over $wire $ring {met1 met2 met3}]} {
    lappend foreign [$net getName]
  }
}
if {$routed > 0} {
  rule sensor_ring_wires [expr {[llength $foreign] == 0}] \
    "[llength $foreign] nets on met1 to met3 over the keep-out [lrange $foreign 0 4]"
} else {
  puts "no routed wires yet, so wires over the keep-out are not checked"
}

# Scan chains of the top: from each scan_in port through scan flops (Q to
# SCD, possibly through buffers) to its scan_out port, at most 700 flops, on
# one clock port and not ending on a synchronizer's first stage.
proc through_buffers {net} {
  # loads of a net, looking through buffers, inverters and delay cells that
  # the repair put on the chain
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|dlygate[0-9a-z]*|dlymetal[0-9a-z]*)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      # Antenna repair leaves some buffers with an open output.
      if {[$output getNet] ne "NULL"} {
        set loads [concat $loads [through_buffers [$output getNet]]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set input CLK
    if {[$driver findITerm A] ne "NULL"} {
      set input A
    }
    set net [[$driver findITerm $input] getNet]
  }
  return none
}

set placed_cells 0
foreach inst [standard_cells $block] {
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set scan_flops 0
foreach inst [standard_cells $block] {
  if {[string match *__sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$placed_cells > 0} {
  set chained 0
  set problems {}
  for {set chain 24} {$chain < 32} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$length <= 4000} {
      set loads [through_buffers $net]
      set next ""
      foreach load $loads {
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$ended || $next eq ""} {
        break
      }
      incr length
      lappend clocks [clock_root $next]
      set last [$next getName]
      set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
      lappend problems "chain $chain does not reach scan_out after $length flops"
    } elseif {$length > 700} {
      lappend problems "chain $chain has $length flops"
    } elseif {[llength $clocks] != 1} {
      lappend problems "chain $chain mixes clocks $clocks"
    } elseif {[string match *sync.*first* $last]} {
      lappend problems "chain $chain ends on $last"
    }
    incr chained $length
    puts "chain $chain: $length flops on $clocks"
  }
  rule scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "8 chains of at most 700 flops, one clock each"}]
  rule scan_coverage [expr {$chained == $scan_flops && $scan_flops > 0}] \
    "$chained of $scan_flops scan flops on the top's chains"
} else {
  puts "cells are not placed yet, so chains are not checked"
}

finish
