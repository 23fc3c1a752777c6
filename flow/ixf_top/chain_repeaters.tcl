# Repeaters of the returning chain

# The chain returns from tile 3's east edge to tile 0's west edge, 2.3 mm
# across the die. Left to the repair, its buffers land in the spine and the
# 133 wires weave through the register file. Each wire gets one strong
# repeater at each end instead, in a column of rows beside each end of the
# tile row, and a third halfway, in the gap between tiles 1 and 2. The
# wires between them are kept free of buffers, so that the router can take
# them straight over the tiles on met5.

source $::env(IXF_FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
# The 2.3 mm of met5 between the repeaters breaks the antenna rule at the
# western input unless both ends are large. With buf_16 at both ends and a
# diode at the western input, the side-area ratio is about 3,450 against
# an allowed 4,200 (run s04 saw 6,908 against 3,313 with buf_8).
set repeater_cell sky130_fd_sc_hd__buf_16
set diode_cell sky130_fd_sc_hd__diode_2

# Sites already taken in each row beside the tile row, by taps and by the
# repeaters placed so far, as {x_min x_max} spans in database units.
set ::chain_sites [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ne "CORE_WELLTAP" && !($type eq "CORE" && [$inst isFixed])} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [ord::microns_to_dbu $::fp(tile_ly)]} {
    dict lappend ::chain_sites [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Places an instance on the free site of the row at y nearest to the given
# x, searching from x in the given direction (+1 east, -1 west).
proc put_repeater {block inst x y direction} {
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} {
      set best $row
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 920 "no row for a chain repeater at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
  }
  set box [$best getBBox]
  set site_w [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $::chain_sites [$box yMin]] ? [dict get $::chain_sites [$box yMin]] : {}}]
  set x_site [expr {[$box xMin] + (($x - [$box xMin]) / $site_w) * $site_w}]
  if {$direction < 0} {
    set x_site [expr {$x_site - $width}]
  }
  while {$x_site >= [$box xMin] && $x_site + $width <= [$box xMax]} {
    set clear 1
    foreach span $spans {
      if {$x_site < [lindex $span 1] && $x_site + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $inst setOrient [$best getOrient]
      $inst setLocation $x_site [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::chain_sites [$box yMin] [list $x_site [expr {$x_site + $width}]]
      return
    }
    incr x_site [expr {$direction * $site_w}]
  }
  utl::error FLW 921 "no free site for [$inst getName] in row [$best getName]"
}

set from_tile [$block findInst u_tile3]
set to_tile [$block findInst u_tile0]
set east_x [expr {[[$from_tile getBBox] xMax] + [ord::microns_to_dbu 10.5]}]
set west_x [expr {[[$to_tile getBBox] xMin] - [ord::microns_to_dbu 10.5]}]
set middle_x [ord::microns_to_dbu [expr {[lindex $::fp(middle_column) 0] + 0.5}]]
# Buffers and inverter pairs that the floorplan's repair put on the hops
# go first: tile 0's pin is moved onto tile 3's net and the cells between
# are deleted.
proc strip_hop {block out to_tile} {
  set net [$out getNet]
  set cells {}
  set load NULL
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$inst eq $to_tile} {
        set load $iterm
      } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $cells] == 0} {
    return 0
  }
  set inverters 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv)_} $master]} {
      incr inverters
    } elseif {![regexp {__(buf|clkbuf)_} $master]} {
      utl::error FLW 924 "[$net getName] passes [$inst getName] ($master) on its hop"
    }
  }
  if {$load eq "NULL" || $inverters % 2 != 0} {
    utl::error FLW 925 "[$net getName] is not a plain hop from tile 3 to tile 0"
  }
  $load disconnect
  $load connect $net
  foreach inst $cells {
    set dropped {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend dropped [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other $dropped {
      if {$other ne $net && [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
  return [llength $cells]
}

set stripped 0
foreach out [$from_tile getITerms] {
  if {[string match chain_out* [[$out getMTerm] getName]]} {
    incr stripped [strip_hop $block $out $to_tile]
  }
}

utl::info FLW 926 "$stripped cells taken off the returning hops"

# The repeaters of a wire stand at the height of its pins, which the tile
# gives one height on both edges, so the wires between them are straight.
# A straight 2.3 mm wire on met5 loads its buf_16 with about 0.5 pF, and
# every western input was over the slew limit, at up to 1.24 ns (run t49).
# Each half has half the load and a quarter of the wire's own delay.
set outs {}
foreach out [$from_tile getITerms] {
  if {[string match chain_out* [[$out getMTerm] getName]]} {
    lappend outs $out
  }
}

set count 0
set long_nets {}
foreach out $outs {
  set net [$out getNet]
  set load NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $to_tile} {
      set load $iterm
    }
  }
  if {$load eq "NULL" || [llength [$net getITerms]] != 2} {
    utl::error FLW 922 "[$net getName] is not a plain hop from tile 3 to tile 0"
  }

  set east [insert_buffer -buffer_cell $repeater_cell -net [get_nets [$net getName]] \
    -buffer_name chain_east -net_name chain_return]
  set west [insert_buffer -buffer_cell $repeater_cell \
    -load_pins [get_pins "[$to_tile getName]/[[$load getMTerm] getName]"] \
    -buffer_name chain_west -net_name chain_west]
  set middle [insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [get_full_name $west]/A] \
    -buffer_name chain_middle -net_name chain_middle]
  set east_inst [$block findInst [get_full_name $east]]
  set west_inst [$block findInst [get_full_name $west]]
  set middle_inst [$block findInst [get_full_name $middle]]
  set y [lindex [$out getAvgXY] 2]
  put_repeater $block $east_inst $east_x $y 1
  put_repeater $block $west_inst $west_x [lindex [$load getAvgXY] 2] -1
  put_repeater $block $middle_inst $middle_x $y 1

  # a diode at the input that ends each half
  set cells [list [$east_inst getName] [$west_inst getName] [$middle_inst getName]]
  foreach driver [list $east_inst $middle_inst] receiver_x [list $middle_x $west_x] \
      direction {1 -1} name [list chain_diode_middle_$count chain_diode_$count] {
    set long [[$driver findITerm X] getNet]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] $name]
    [$diode findITerm DIODE] connect $long
    put_repeater $block $diode $receiver_x $y $direction
    set_dont_touch [get_nets [$long getName]]
    lappend long_nets [$long getName]
    lappend cells $name
  }
  set_dont_touch [get_cells $cells]
  incr count
}
utl::info FLW 923 "$count chain wires return with a repeater at each end and one halfway"

# On t40, with the columns closed to other cells, 50 of the 133 wires still
# left met5 for part of their way (over 500 ohm, up to 3.2 kohm, against
# under 300 ohm for a straight wire), and 51 western inputs were over the
# slew limit. A length limit of 5% over the straight way between the
# columns has the routers take these nets first and keep them straight.
# Both halves are also held to met4 and met5, which over the tiles leaves
# them met5 alone (fastroute.tcl), the returning chain's planned layer.
set straight [ord::dbu_to_microns [expr {max($east_x - $middle_x, $middle_x - $west_x)}]]
set_net_routing -max_length [expr {round(1.05 * $straight)}] -layers met4-met5 [get_nets $long_nets]
utl::info FLW 928 "[llength $long_nets] chain wires held to [expr {round(1.05 * $straight)}] um on met4 and met5"

# The columns are kept for the chain's repeaters alone. Left open to the
# repair's buffers, they took 177 and 175 cells on t38, most of them on
# tile 0's and tile 3's operand and result nets, whose wires then crossed
# the tiles on met5 beside the chain and pushed a third of its wires down
# into the bus band (up to 2.47 ns of slew at sign-off s08). The free sites
# of each column are filled with fixed decap cells, so that those buffers
# go to the rows under the bus channels. (A hard blockage would do the
# same but fails the placement check over the fixed taps and repeaters.)
source $::env(IXF_FLOW_DIR)/cell_free.tcl
set fill_masters {}
foreach name {decap_12 decap_8 decap_6 decap_4 decap_3 fill_2 fill_1} {
  lappend fill_masters [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}
set fill_count 0
foreach {name box} [buffer_only_areas $block] {
  if {$name ni {west_repeaters east_repeaters middle_repeaters}} {
    continue
  }
  lassign [lmap v $box {ord::microns_to_dbu $v}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $y1 || [$rbox yMax] > $y2 || [$rbox xMax] <= $x1 || [$rbox xMin] >= $x2} {
      continue
    }
    set site_w [[$row getSite] getWidth]
    set lo [expr {max($x1, [$rbox xMin])}]
    set lo [expr {[$rbox xMin] + (($lo - [$rbox xMin] + $site_w - 1) / $site_w) * $site_w}]
    set hi [expr {min($x2, [$rbox xMax])}]
    set spans [expr {[dict exists $::chain_sites [$rbox yMin]] ? [dict get $::chain_sites [$rbox yMin]] : {}}]
    set x $lo
    while {$x + $site_w <= $hi} {
      set taken 0
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set x [lindex $span 1]
          set taken 1
          break
        }
      }
      if {$taken} {
        continue
      }
      # room up to the next taken span or the column's edge
      set room [expr {$hi - $x}]
      foreach span $spans {
        if {[lindex $span 0] >= $x} {
          set room [expr {min($room, [lindex $span 0] - $x)}]
        }
      }
      set placed 0
      foreach master $fill_masters {
        if {[$master getWidth] <= $room} {
          set inst [odb::dbInst_create $block $master "chain_column_fill_$fill_count"]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$rbox yMin]
          $inst setPlacementStatus FIRM
          lappend spans [list $x [expr {$x + [$master getWidth]}]]
          incr x [$master getWidth]
          incr fill_count
          set placed 1
          break
        }
      }
      if {!$placed} {
        break
      }
    }
    dict set ::chain_sites [$rbox yMin] $spans
  }
}
global_connect
utl::info FLW 927 "$fill_count fixed decap and fill cells close the repeater columns to other cells"
