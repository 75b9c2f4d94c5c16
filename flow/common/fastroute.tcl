# -----------------------------------------------------------------------------
# fastroute.tcl : global-route layer adjustments by layer
# -----------------------------------------------------------------------------

# The platform derates every layer by 25%. M2 carries most cell pins and keeps
# more in reserve; the upper layers, which cross the SRAMs, give the global
# router more of their tracks.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
