# Tile power grid: met1 rails and met4 straps, which are also the supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The top crosses the met4 straps with its met5 grid, so the strap pitch is
# a multiple of the met4 track pitch and the straps reach the die edge.
define_pdn_grid -name tile -voltage_domains CORE -pins met4
add_pdn_stripe -grid tile -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid tile -layer met4 -width 1.60 -pitch 27.60 -offset 13.80 -extend_to_boundary
add_pdn_connect -grid tile -layers {met1 met4}
