# -----------------------------------------------------------------------------
# continue_route.tcl : later detailed-routing passes on a saved route
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# On a routed database the router's first three passes keep every routed net
# and only find the markers; the passes after them repair near the markers.
# Stepping the passes one by one instead reported fewer violations than it
# left (run zsa_header-route-2).
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -drc_report_iter_step 1 -verbose 1

if {![design_is_routed]} {
  error "continue_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
