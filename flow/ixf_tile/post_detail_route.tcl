# Antenna rounds on the detailed routes, against the limits less a margin

# The flow's repair after detailed routing mends the nets that the router's
# own antenna check finds over the technology LEF's limits. That check
# reads less side area than the process rule on the GDS, which counts each
# via pad's perimeter apart from the wire's (checks/antenna_gds.py). On
# t100's tile, of the 384 nets over 60% of a limit on the GDS, 27 were
# over it; the GDS read a median 1.05 times the router's figure, and at
# most 1.43 on the 340 nets with no diffusion, 1.09 on the 44 with it. So
# the router's repair runs once more against limits lowered by
# IXF_ANTENNA_MARGIN percent where no diffusion has joined a net (30: a
# net that the GDS reads up to 1.43 times higher) and by
# IXF_ANTENNA_DIFF_MARGIN percent where it has (15: up to 1.18 times), in
# at most IXF_ANTENNA_ROUNDS rounds of repair and detailed routing
# (flow/common/antenna_margin.tcl).
source $::env(IXF_FLOW)/common/antenna_margin.tcl
antenna_margin_rounds $::env(TECH_LEF) $::env(IXF_ANTENNA_MARGIN) $::env(IXF_ANTENNA_DIFF_MARGIN) \
  $::env(IXF_ANTENNA_ROUNDS) {detailed_route {*}$::all_args} tile
