# Scan flops in place of plain ones, before placement sees the cells
source $::env(IXF_FLOW)/common/scan.tcl
scan_swap_flops [get_ports scan_en]
