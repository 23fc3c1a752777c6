# Waialeale-IXF tile: functional mode, read ahead of ixf_tile.sdc

# The top ties scan_en low in functional mode, so scan shift is not timed
# here.
set_case_analysis 0 [get_ports scan_en]
