# Global routing layers and capacity

set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met3 0.2

# met4 and met5 carry long wires between few pins, over the macros and
# between the grid's straps, which the router already counts as taken. The
# returning chain needs 133 of the 143 met5 tracks over the tile row.
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0

# met5's capacity is about two tracks a gcell row of 6.9 um, and an
# adjustment of 0.05 rounded it down to one: with it, t48's global router
# counted 100,840 tracks of met5 and sent 119 of the chain's 133 wires off
# met5 for part of their way, 68 mm of them on met1 in the bus band; at 0
# it counts 186,154 (run t49).

# The returning chain's wires, between the repeaters at its two ends, stay
# on met4 and met5, which over the tiles, whose abstracts take met1 to
# met4, is met5. The placement stage sets this when it makes the wires;
# here it is set again for the ECO, which sources this file and routes
# nets again. At the floorplan the repeaters do not exist yet.
set chain_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match chain_east* [$inst getName]]} {
    lappend chain_nets [[[$inst findITerm X] getNet] getName]
  }
}
if {[llength $chain_nets] > 0} {
  set_net_routing -layers met4-met5 [get_nets $chain_nets]
  utl::info FLW 929 "[llength $chain_nets] chain wires held to met4 and met5"
}
