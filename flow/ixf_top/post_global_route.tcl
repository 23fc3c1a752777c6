# Design, setup and hold repair on the global routes

# The global routes run longer than placement's estimates on the operand
# bus, and the small buffers that the repair after the tree left there then
# drive long wires. The setup repair here mostly sizes them up and is kept
# from buffering new nets (it still trades about 600 buffers for others),
# because the flow's own repair at this stage added 1,300 and overflowed
# (run t23). The router reroutes every net after the repair and may end
# a little over its adjusted capacity near tile 3, which the detailed
# router has cleared (t25), so that end is accepted here. The hold repair
# here pads ends that meet narrowly (about 1,100 buffers on the spine's
# scan paths), but without it the detailed router did worse (t29).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Slew and load on the global routes, before the setup repair and again
# after the hold repair. The repairs after placement and after the tree
# judge the spine's long nets by placement's estimates, and the global
# routes take many of them along met1 and met2, whose resistance is about
# six times that of met3 and met4: on t89's global routes 882 pins were
# over the slew limit, and the ECO could not buffer the routed wires. The
# margins of 15% stand in for what detailed routing adds (a pass with none
# left 329 pins at or over a limit on the routed wires of t91, one with
# these margins 257 on t92). The second pass takes in the hold repair's
# buffers.
proc repair_limits_on_routes {pass} {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  utl::info FLW 939 "design repair on the global routes, pass $pass: $slews pins over the slew limit, $loads over the load limit"
}
repair_limits_on_routes 1

global_route -start_incremental
repair_timing -setup -skip_buffering -skip_gate_cloning -setup_margin 0
repair_timing -hold -hold_margin 0.05
# the test_mode and scan_en trees once more on the global routes, with the
# cells where the repairs left them (post_cts.tcl)
source $::env(IXF_FLOW_DIR)/case_trees.tcl
repair_case_trees [ord::get_db_block]
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
repair_limits_on_routes 2

# The test_mode and scan_en trees were held from the repair after the tree
# on (post_cts.tcl). They are freed for the router's antenna repair: held,
# one scan enable net kept a met4 antenna ratio of 1,264 against 400 at
# sign-off (s09, run t40).
set freed 0
foreach net [case_tree_nets [ord::get_db_block]] {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      incr freed
    }
  }
}
utl::info FLW 938 "test_mode and scan_en trees freed ($freed cells) for the antenna repair"
