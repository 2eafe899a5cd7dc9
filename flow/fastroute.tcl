# ==============================================================
# fastroute.tcl   Global routing layers and adjustment
# ==============================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Less is held back on the upper layers, which carry the long buses
# from the SRAM column and the pin corner and overflowed at 0.3
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.15
