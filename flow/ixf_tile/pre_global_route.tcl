# Routing capacity by layer: met1 holds the rails and pin access, met4 the
# straps, so the lower layers are kept freer for the detailed router.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05
source $::env(IXF_FLOW)/common/tie_padding.tcl
