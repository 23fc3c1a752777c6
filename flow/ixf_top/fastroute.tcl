# Global routing layers and capacity

set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1-met3 0.2

# met4 and met5 carry long wires between few pins, over the macros and
# between the grid's straps, which the router already counts as taken. The
# returning chain needs 133 of the 143 met5 tracks over the tile row.
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.05
