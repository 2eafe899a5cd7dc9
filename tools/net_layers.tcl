# ==============================================================
# net_layers.tcl   Place-and-route tool hook: layers of given nets
# ==============================================================
# Sourced by flow/cts_finish.tcl through NET_LAYERS_TCL. laypnr's
# set_net_routing keeps the named nets on the given layers in global and
# detailed routing.
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
