# Timing repair against the built tree, with the constraints read again so
# that the port budgets count from the propagated clock

set ::clock_tree_built 1
read_sdc $::env(IXF_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(IXF_FLOW_DIR)/tile_clock.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
