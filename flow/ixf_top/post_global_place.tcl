# The top's own scan chains, stitched by location once the cells have places

source $::env(IXF_FLOW)/common/scan.tcl
source $::env(IXF_FLOW)/ixf_top/scan_ports.tcl

# Flops come from the timing graph, which follows a clock through the
# clock gates but not through the SRAMs' data outputs.
proc scan_flops_on {clock_name} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    if {[string match sky130_fd_sc_hd__sdf* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend flops [$block findInst [get_full_name $cell]]
    }
  }
  return $flops
}

# A chain must not end on a synchronizer's first stage, nor on the first
# flop of a reset synchronizer's clocked copy, which samples the cleared
# stage.
set first_stages {*sync.*first*}

set fabric_flops [scan_flops_on clk]
set axi_flops [scan_flops_on axi_clk]
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
set counted [expr {[llength $fabric_flops] + [llength $axi_flops]}]
if {$counted != [llength $scan_flops]} {
  error "scan: [llength $scan_flops] scan flops, $counted of them on clk or axi_clk"
}

scan_stitch $fabric_flops [top_scan_ports scan_in fabric] \
  [top_scan_ports scan_out fabric] 700 $first_stages

# The stitcher numbers its output buffers from 0 in every call, so the first
# call's buffers are renamed before the second.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> chain]} {
    $inst rename scan_out_buffer_fabric_$chain
  }
}
scan_stitch $axi_flops [top_scan_ports scan_in axi] \
  [top_scan_ports scan_out axi] 700 $first_stages
