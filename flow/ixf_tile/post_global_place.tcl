# Tile scan chains, stitched by location once the cells have places
source $::env(IXF_FLOW)/common/scan.tcl

set flops [scan_flops_of_clock [get_ports clk]]
set scan_flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"]
if {[llength $flops] != [llength $scan_flops]} {
  error "scan: [llength $scan_flops] scan flops, [llength $flops] of them on clk"
}

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan_in [get_ports "scan_in\[$chain\]"]
  lappend scan_out [get_ports "scan_out\[$chain\]"]
}
scan_stitch $flops $scan_in $scan_out 700
