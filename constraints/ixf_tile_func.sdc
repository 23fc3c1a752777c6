# Waialeale-IXF tile: functional mode, read ahead of ixf_tile.sdc

# The top ties scan_en and test_mode low in functional mode, so scan shift is
# not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
