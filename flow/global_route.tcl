# Global routing capacity by layer
# Metal2 carries most pin access, and crowding it slows detailed routing, so it gets the
# largest reduction. The placer keeps the flat figure of flow/fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

