# Timing repair against the built tree, with the flow's constraints read
# again so that port budgets count from the propagated clock
set ::clock_tree_built 1
read_sdc $::env(IXF_FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold repair at the inputs aims 0.1 ns past each budget's early edge
# (0.2 ns on data and chain inputs, 0 on the rest),
# because sign-off's extraction read hold at the inputs up to 12 ps worse
# than the flow's at the fast corner. The flow's later stages keep this
# tighter bound, sign-off and the timing views read the constraints as
# written.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {[regexp {^(operand_|issue_|result_row|config_|chain_in)} $name]} {
    set_input_delay -min 0.1 {*}[at_mean_arrival clk] $port
  } else {
    set_input_delay -min -0.1 {*}[at_mean_arrival clk] $port
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
