# Cells fixed before global placement
source $::env(IXF_FLOW_DIR)/chain_repeaters.tcl
source $::env(IXF_FLOW_DIR)/sram_outputs.tcl
