# Scan flops in place of plain ones, before placement sees the cells
source $::env(IXF_FLOW)/common/scan.tcl
scan_swap_flops [get_ports scan_en]

# The layout tool's own settings for the repairs (tools/top_repair.tcl),
# which the database keeps for the later steps
source $::env(IXF_TOOL_SETTINGS)
