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

# The returning chain's wires, between its repeaters, stay
# on met4 and met5, which over the tiles, whose abstracts take met1 to
# met4, is met5. The placement stage sets this when it makes the wires;
# here it is set again for the ECO, which sources this file and routes
# nets again. At the floorplan the repeaters do not exist yet.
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

# Long nets of the spine that the router laid along the bus band on met1,
# 1 to 1.3 mm of 0.9 ohm/um wire, ended over the slew limit after the ECO
# (66 pins, run s17). Every signal net whose pins span more than 500 um is
# kept to met2 and above, where a horizontal run is on met3 or met5: 685
# nets on t51, whose detailed routing then took 11 minutes with no
# violation, where t52 without the rule ended with unrouted nets.
set long_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [string match chain_* [$net getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > [ord::microns_to_dbu 500]} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets] > 0} {
  set_net_routing -layers met2-met5 [get_nets $long_nets]
  utl::info FLW 946 "[llength $long_nets] nets over 500 um held to met2 and above"
}
