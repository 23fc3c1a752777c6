# Synthesis of one level with gatesyn, driven by the variables of tools/flow.mk

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synthesis needs $name"
  }
  return $::env($name)
}

set top [required SYNTH_TOP]
set netlist [required SYNTH_NETLIST]
set report_dir [required SYNTH_REPORT_DIR]
file mkdir $report_dir

set_thread_count [required SYNTH_THREADS]

# libraries
read_lef -tech [required SYNTH_TECH_LEF]
read_liberty [required SYNTH_LIBERTY]
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_MACRO_LIBERTY)] ? $::env(SYNTH_MACRO_LIBERTY) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# Scan flops, enable flops, complementary outputs and latches stay out of the
# netlist. The layout swaps each plain flop for its scan twin one to one, and
# an enable flop's scan twin costs about 0.4 ns at the slow corner.
set_dont_use -quiet {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__df*bp_* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# registers as written, for the register check of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$box ne ""} {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top -language 1800-2017 {*}[required SYNTH_SOURCES]
link_design $top
# The constraints source the sign-off command's SDC helpers.
read_sdc -read_dir [required SYNTH_SDC_DIR] [required SYNTH_SDC]

synthesize -effort medium

# reports
set out [open $report_dir/results.rpt w]
puts $out [report_results]
close $out
report_cell_usage > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/paths.rpt
report_design_area > $report_dir/area.rpt

write_netlist $netlist
