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

# With the header's routed view, whose abstract blocks M1 to M6 up to its
# north edge, about 920 nets cross x = 227 um in the 10.8 um above the header
# and on M6 over channel 2, and the corner north-west of the header did not
# clear in 60 iterations at the common reserve (run chert_zsa-grt-12). The
# top's fences are 19 to 37% full, so M2 keeps half the common reserve and
# M4 none; across the channel above the header that gives about 64 tracks
# more (run chert_zsa-grt-13).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.0
