# -----------------------------------------------------------------------------
# fastroute.tcl : header layer adjustments, M6 kept whole
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/fastroute.tcl

# M6 is the only east-west layer over the SRAMs, and every L2 and line bit
# that serves the far pair crosses one of them. M6 holds no cell pins, so the
# global router may count all its tracks there.
set_global_routing_layer_adjustment M6 0.0
