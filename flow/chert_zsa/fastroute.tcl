# -----------------------------------------------------------------------------
# fastroute.tcl : top layer adjustments at global route
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/fastroute.tcl

# Only M7 crosses the header, so every east-west bus east of the top logic
# runs in the strip or on M6 over the channels, about 2,100 nets at the
# header's west edge. The top places no cell pins on M6 or M7, so the global
# router may count all their tracks.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
