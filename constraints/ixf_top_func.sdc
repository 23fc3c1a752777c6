# Waialeale-IXF top level: functional mode, read ahead of ixf_top.sdc

# The system ties scan_en low in functional mode, so scan shift is not timed
# here.
set_case_analysis 0 [get_ports scan_en]
