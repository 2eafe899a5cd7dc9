# ==============================================================
# route_layers.tcl   Layer adjustment for global routing
# ==============================================================

source [file join [file dirname [info script]] estimates.tcl]

# The placer keeps its own adjustment from the floorplan. Global routing
# holds nothing back, since the die uses a fifth of its tracks and every
# overflow at adjustments of 0.05 to 0.3 lay at the notch's corner and
# along the top of the always-on region, one to five tracks an edge,
# with each edge still within its real tracks.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
