# Re-aim of the tiles' clock pins and of axi_clk's root on the routed wires

# tile_clock.tcl and axi_clock.tcl aim their delay cells on placement's
# wire estimates. Routing then makes the top's tree later than the delayed
# pins: on t40 the top's registers came about 0.7 ns later at sign-off
# than the tree's estimate, tile 3's clock pin only 0.11 ns later, and
# setup from the register file into tile 3 missed by 0.237 ns (s09). Here,
# on the extracted wires, each delay cell steps along a ladder of cells of
# its own width until the tiles' registers sit the same 0.5 ns after the
# mean of the top's registers, and the axi_clk registers at that mean.
# Cells of one width keep the placement legal; the nets of the changed
# cells are routed again.

# the aims of tile_clock.tcl and axi_clock.tcl
set reaim_tile_skew 0.5
set reaim_ladders {
  {sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1}
  {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
}
# a step is taken while it brings the pin nearer its aim
set reaim_steps 12

proc reaim_insertion {} {
  foreach lib $::env(IXF_SLOW_LIBS) {
    if {![string match *ixf_tile* [file tail $lib]]} {
      continue
    }
    set text [read [set file [open $lib]]]
    close $file
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\) \{\s*values\("([0-9.]+)[,"]} \
        $text -> value]} {
      return $value
    }
  }
  utl::error FLW 950 "no max_clock_tree_path for the tile's clock pin in IXF_SLOW_LIBS"
}

proc reaim_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered -cells] \
      -filter "is_clock == 1"] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "no registers on $clock"
  }
  return [expr {$sum / $count}]
}

# One step of a delay cell up (+1) or down (-1) its ladder; 0 if none.
proc reaim_step {inst direction} {
  set master [[$inst getMaster] getName]
  foreach ladder $::reaim_ladders {
    set at [lsearch $ladder $master]
    if {$at < 0} {
      continue
    }
    set next [expr {$at + $direction}]
    if {$next < 0 || $next >= [llength $ladder]} {
      return 0
    }
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell [lindex $ladder $next]
    set_dont_touch $cell
    return 1
  }
  return 0
}

# Steps the cells until the measure (a script that returns ns) is within
# 0.05 ns of the aim or no step brings it nearer without costing the
# design's worst setup slack, or hold slack below zero. On t40, tile 3's
# pin stepped 0.23 ns past its aim and its outputs' paths then lost more
# than its inputs' gained. Returns the changed cells.
proc reaim_chain {label cells measure aim} {
  set changed {}
  set before [eval $measure]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  for {set step 0} {$step < $::reaim_steps} {incr step} {
    set now [eval $measure]
    set lead [expr {$aim - $now}]
    if {abs($lead) < 0.05} {
      break
    }
    set direction [expr {$lead > 0 ? 1 : -1}]
    set moved 0
    foreach inst $cells {
      set old [[$inst getMaster] getName]
      if {![reaim_step $inst $direction]} {
        continue
      }
      # kept if it brings the aim nearer and costs no setup or hold slack
      if {abs($aim - [eval $measure]) < abs($lead)
          && [sta::worst_slack_cmd max] >= $setup - 1e-12 && [sta::worst_slack_cmd min] >= min($hold, 0.0)} {
        set setup [sta::worst_slack_cmd max]
        if {$inst ni $changed} {
          lappend changed $inst
        }
        set moved 1
        break
      }
      # the step overshoots further than it was short: back
      set cell [get_cells [$inst getName]]
      unset_dont_touch $cell
      replace_cell $cell $old
      set_dont_touch $cell
    }
    if {!$moved} {
      break
    }
  }
  utl::info FLW 952 [format "%s: %.3f ns before, %.3f ns after, aim %.3f ns, %d cells changed" \
    $label $before [eval $measure] $aim [llength $changed]]
  return $changed
}

set block [ord::get_db_block]
global_route -start_incremental
set changed {}
set clk_mean [reaim_mean clk]
set tile_aim [expr {$clk_mean - [reaim_insertion] + $reaim_tile_skew}]
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match ${tile}_clock_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }
  lappend changed {*}[reaim_chain "$tile/clk" $cells \
    [list get_property [get_pins $tile/clk] arrival_max_rise] $tile_aim]
}
set axi_cells {}
foreach inst [$block getInsts] {
  if {[string match axi_clk_delay* [$inst getName]]} {
    lappend axi_cells $inst
  }
}
lappend changed {*}[reaim_chain "axi_clk registers" $axi_cells {reaim_mean axi_clk} $clk_mean]

# A delay cell more at axi_clk's root where its ladder ends short. On t43
# the ladder's cells were at its top and the axi_clk registers stayed
# 0.70 ns ahead of clk's mean on this extraction (0.78 ns at sign-off,
# s12). A clkdlybuf4s50_2 adds about 0.66 ns at the slow corner, so one is
# added beside the port while the registers are short by more than half
# that, and gives way to a plain clock buffer where it overshoots further.
set axi_port [$block findBTerm axi_clk]
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_location [list [ord::dbu_to_microns [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]] \
  [expr {[ord::dbu_to_microns [expr {([$axi_box yMin] + [$axi_box yMax]) / 2}]] + 20.0}]]
set axi_added 0
while {$axi_added < 2} {
  set lead [expr {$clk_mean - [reaim_mean axi_clk]}]
  if {$lead < 0.33} {
    break
  }
  set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [[$axi_port getNet] getName] \
    -location $axi_location -buffer_name axi_clk_delay -net_name axi_clk_delay]
  # the two nets at the new cell have no parasitics until they are routed
  if {[reaim_mean axi_clk] - $clk_mean > $lead} {
    replace_cell $cell sky130_fd_sc_hd__clkbuf_2
  }
  set_dont_touch $cell
  lappend changed [$block findInst [get_full_name $cell]]
  incr axi_added
}
if {$axi_added > 0} {
  detailed_placement
  utl::info FLW 954 [format "axi_clk: %d delay cells added at the root, registers at %.3f ns, clk's mean %.3f ns" \
    $axi_added [reaim_mean axi_clk] $clk_mean]
}

# The changed cells' pins moved with their masters: their nets are routed
# again.
if {[llength $changed] > 0} {
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_parasitics -ext_model_file $rules
  write_spef $::env(REPORTS_DIR)/eco_reaim.spef
  read_spef $::env(REPORTS_DIR)/eco_reaim.spef
  utl::info FLW 953 "[llength $changed] clock delay cells changed, [llength $nets] nets routed again"
} else {
  global_route -end_incremental
}
