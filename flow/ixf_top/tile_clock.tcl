# Delay on each tile's clock pin, after the tree and before the repair

# The tile's timing view carries its own tree in every arc, and the tree
# builder hangs the tile's clock pin that much earlier than the top's
# registers. It reaches the pins a little earlier still, and with the
# global router's wires about 0.7 ns earlier. We delay each pin until the
# tile's registers sit a fixed amount after the mean of the top's
# registers. That amount is useful skew towards the tile's capture: the
# register-file read and the operand bus into the tiles take nearly the
# whole cycle, while the results leave the tiles with over a nanosecond to
# spare (run t23).
set tile_skew 0.5
set delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set short_cell sky130_fd_sc_hd__clkbuf_2
set most_cells 6

# The tile's insertion delay is its Liberty's max_clock_tree_path on clk,
# taken at a sharp edge. It grows by under 0.1 ns up to the edges that the
# tree gives the pins, well below one delay cell.
proc tile_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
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
  utl::error FLW 930 "no max_clock_tree_path for the tile's clock pin in SLOW_LIB_FILES"
}

proc register_mean_arrival {clock} {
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
  return [expr {$sum / $count}]
}

# A view written before the tile's tree has no insertion and the input
# capacitance of every flip-flop on its clock pin, and the delay cells
# would then be sized against that.
set insertion [tile_insertion]
if {$insertion < 0.1} {
  utl::error FLW 933 "the tile's timing view has no clock tree (insertion $insertion ns)"
}
estimate_parasitics -placement
set target [expr {[register_mean_arrival clk] - $insertion + $tile_skew}]
utl::info FLW 931 [format "tile insertion %.3f ns, tile clock pins aimed at %.3f ns" $insertion $target]

set block [ord::get_db_block]
foreach tile [get_cells u_tile*] {
  set pin [get_pins [get_full_name $tile]/clk]
  set name [get_full_name $tile]
  set before [get_property $pin arrival_max_rise]
  set added 0
  while {$added < $most_cells} {
    set lead [expr {$target - [get_property $pin arrival_max_rise]}]
    if {$lead < 0.1} {
      break
    }
    # Each cell stands beside the one that drives the pin now, in the rows
    # that the tree used, and the detailed placement after the repair
    # legalizes it.
    set driver [[[$block findITerm $name/clk] getNet] getFirstOutput]
    set location [[$driver getInst] getLocation]
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    estimate_parasitics -placement

    # A delay cell that leaves the pin further past its aim than it was
    # short of it gives way to a plain clock buffer.
    if {[get_property $pin arrival_max_rise] - $target > $lead} {
      replace_cell $cell $short_cell
      estimate_parasitics -placement
    }
    set_dont_touch $cell
    incr added
  }
  utl::info FLW 932 [format "%s/clk: %.3f ns before, %.3f ns after %d delay cells" \
    $name $before [get_property $pin arrival_max_rise] $added]
}
