# -----------------------------------------------------------------------------
# grt_timing.tcl : top repair on global-route parasitics after the route
# -----------------------------------------------------------------------------

# The global-route stage's repair (grt_repair.tcl) reads placement
# parasitics, which do not see the routes' detours: on the stage's database
# global-route parasitics read -128.9 ps of setup on 36 channel inputs and
# 352 pins over the slew limit, the east bank's downlink bus among them, with
# an INVx2 driving 62 fF (run chert_zsa-grt-14). This step loads that
# database and repairs again on global-route parasitics, rerouting the
# changed nets in FastRoute's incremental mode. The reroute stopped the
# stage with GRT-0183 when tens of thousands of nets changed (runs
# chert_zsa-grt-9 to -grt-11), so it runs after the stage's own repair,
# where a few hundred change.
#
# The flow does not run this step. It took setup on global-route parasitics
# from -128.9 ps to +11.45 ps, but its reroute of 222 nets filled M6 in the
# gap above the header: 15 to 22 guides a 0.57 um row at x = 250 um against
# 9 to 11 before, 21,830 um of M6 guides at x 216 to 300 um against 13,302.
# After iteration 1 the detailed route held 21,154 markers, 12,081 of them in
# that gap; from the same database without this step, 9,707 and 2,325 (runs
# chert_zsa-grt-14 and chert_zsa-route-7). It stays here, outside the flow,
# and runs by hand from a global-route database:
#   make -f $FLOW_ORFS/Makefile ... run RUN_SCRIPT=flow/chert_zsa/grt_timing.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ZSA_LEVEL)/fastroute.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc grt_timing_report {label} {
  puts "grt_timing: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "grt_timing: %d slew and %d capacitance violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
grt_timing_report "before, on global-route parasitics"

# Repair
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement -max_displacement {50 50}
check_placement -verbose
global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing.rpt

estimate_parasitics -global_routing
grt_timing_report "after, on global-route parasitics"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
