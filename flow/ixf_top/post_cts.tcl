# Timing repair against the built tree, with the constraints read again so
# that the port budgets count from the propagated clock

set ::clock_tree_built 1
read_sdc $::env(IXF_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(IXF_FLOW_DIR)/tile_clock.tcl

estimate_parasitics -placement

# test_mode and scan_en are held at 0 by case analysis, which also keeps
# their nets from the design repair (test_mode reached the tiles' pins with
# 3.1 ns of slew in run s04). Their nets, through the port buffers, are
# repaired with the case lifted and every other net held, because a repair
# of all nets here put 1,900 buffers along the top edge of the spine and
# filled its rows to 85% (t31). The ECO repairs the rest on routed wires.
set block [ord::get_db_block]
set case_nets {}
set pending [lmap port {test_mode scan_en} {[$block findBTerm $port] getNet}]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend case_nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__buf_* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && $net ni $case_nets} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# The margins stand in for the routed wires: with none, a scan_en buffer
# that met the limit here drove 104 pins with 2.5 ns of slew at sign-off
# (s07).
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {test_mode scan_en}]
foreach net $held {
  $net setDoNotTouch 0
}
utl::info FLW 935 "repaired [llength $case_nets] nets of test_mode and scan_en"

repair_timing_helper
detailed_placement
check_placement -verbose
