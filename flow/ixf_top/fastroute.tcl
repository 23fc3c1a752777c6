# Global routing layers and capacity

set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met3 0.2

# met4 and met5 carry long wires between few pins, over the macros and
# between the grid's straps, which the router already counts as taken. The
# returning chain needs 133 of the 143 met5 tracks over the tile row.
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0

# Over the tile row met5 has about two tracks a 6.9 um gcell row, which an
# adjustment rounds down to one, and the returning chain needs 133 of its
# 143 tracks there. Below the tile row met5 takes an adjustment of 0.05,
# but only in the ECO: the flow sources this file at the floorplan, and the
# database keeps layer adjustments alone, so the flow's global routing
# counts met5 in full everywhere (t72, t73, s19), and the ECO, which
# sources this file again, routes its changed nets with the region's cut.
source $::env(IXF_FLOW_DIR)/geometry.tcl
set_global_routing_region_adjustment [list 0 0 $::fp(die_w) $::fp(tile_ly)] -layer met5 -adjustment 0.05

# The returning chain's wires, between its repeaters, stay on met4 and
# met5, which over the tiles, whose abstracts take met1 to met4, is met5.
# The placement stage sets this when it makes the wires; here it is set
# again for the ECO, which sources this file and routes nets again. At the
# floorplan the repeaters do not exist yet.
set chain_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match chain_east* [$inst getName]] || [string match chain_middle* [$inst getName]]} {
    lappend chain_nets [[[$inst findITerm X] getNet] getName]
  }
}
if {[llength $chain_nets] > 0} {
  set_net_routing -layers met4-met5 [get_nets $chain_nets]
  utl::info FLW 929 "[llength $chain_nets] chain wires held to met4 and met5"
}
