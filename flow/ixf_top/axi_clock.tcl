# Delay at the root of axi_clk, after the trees and before the repair

# axi_clk is clk divided by two outside the block, with rising edges on
# clk's, and the AXI slave's registers pass words to and from the loader's
# clk registers. The tree builder builds the small axi_clk tree on its own:
# on t38 its registers sat at 1.57 ns at ss against 5.52 ns for clk's
# (sign-off s08). A chain of delay cells between the port and the tree
# brings the axi_clk registers' mean up to the mean of clk's, so that
# the crossings see the same clock edge on both sides. The I/O budgets of
# the AXI ports follow, as they count from the clock's mean arrival.
set axi_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set axi_short_cell sky130_fd_sc_hd__clkbuf_2
set axi_most_cells 10

estimate_parasitics -placement
set block [ord::get_db_block]
set port_net [[$block findBTerm axi_clk] getNet]
set clk_mean [register_mean_arrival clk]
set axi_before [register_mean_arrival axi_clk]
# The delay cells stand beside the port's pin, where the clock enters.
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set added 0
while {$added < $axi_most_cells} {
  set lead [expr {$clk_mean - [register_mean_arrival axi_clk]}]
  if {$lead < 0.1} {
    break
  }
  set cell [insert_buffer -buffer_cell $axi_delay_cell -net [$port_net getName] \
    -location [list $port_x [expr {$port_y + 20.0}]] \
    -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  # A delay cell that leaves the mean further past its aim than it was
  # short of it gives way to a plain clock buffer.
  if {[register_mean_arrival axi_clk] - $clk_mean > $lead} {
    replace_cell $cell $axi_short_cell
    estimate_parasitics -placement
  }
  set_dont_touch $cell
  incr added
}
utl::info FLW 936 [format "axi_clk registers: %.3f ns before, %.3f ns after %d delay cells, clk registers %.3f ns" \
  $axi_before [register_mean_arrival axi_clk] $added $clk_mean]
