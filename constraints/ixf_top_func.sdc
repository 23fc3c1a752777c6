# Waialeale-IXF top level: functional mode, read ahead of ixf_top.sdc

# The system ties scan_en and test_mode low in functional mode, so scan shift
# and the reset bypass are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
