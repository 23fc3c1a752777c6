# Timing of a saved tile stage: setup at the slow corner, hold at both

define_corners slow fast
read_liberty -corner slow $::env(IXF_SLOW_LIB)
read_liberty -corner fast $::env(IXF_FAST_LIB)
read_db $::env(IXF_DATABASE)

# Behind the tree, port budgets count from the mean clock arrival.
if {[info exists ::env(IXF_PROPAGATED)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(IXF_SDC)

# The 5% derate is applied here whether or not the constraints carry it.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {[info exists ::env(IXF_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(IXF_ROUTED)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(IXF_SPEF)
  read_spef $::env(IXF_SPEF)
} else {
  estimate_parasitics -placement
}

puts -nonewline "setup worst slack: "
report_worst_slack -max -digits 3
puts -nonewline "setup TNS: "
report_tns -max -digits 3
puts -nonewline "hold worst slack: "
report_worst_slack -min -digits 3
puts -nonewline "hold TNS: "
report_tns -min -digits 3
set logic [get_cells -filter {ref_name !~ *__fill_* && ref_name !~ *__decap_* && ref_name !~ *__tapvpwrvgnd_*}]
puts "cells: [llength $logic] without fill, decap and taps, [llength [get_cells -filter {is_sequential == true}]] flops and clock gates"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

puts "\nworst setup paths"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 3 -format full_clock_expanded
puts "\nsetup endpoints"
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end
puts "\nworst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3

if {[info exists ::env(IXF_DEF)]} {
  write_def $::env(IXF_DEF)
}
