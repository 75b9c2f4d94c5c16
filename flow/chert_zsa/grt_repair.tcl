# -----------------------------------------------------------------------------
# grt_repair.tcl : design and timing repair after the top's global route
# -----------------------------------------------------------------------------

# The global-route stage's own repair runs on global-route parasitics, and
# the resizer reroutes each net that it changes in FastRoute's incremental
# mode as it goes. On the top that reroute stopped with GRT-0183 (heap
# underflow during 3D maze routing) on a net that the repair had just
# inserted, about 41,000 nets into repair_design (runs chert_zsa-grt-9,
# -grt-10 and -grt-11), and no database was written. So the stage's repair
# is skipped (SKIP_INCREMENTAL_REPAIR in config.mk) and made here instead:
# on placement parasitics, which the resizer updates without routing, with
# every changed net rerouted in one incremental pass at the end. What this
# estimate misses, the routes' detours, is left to the ECO round on routed
# parasitics (see grt_timing.tcl for why not a second repair here).

# The unrepaired route is written first, so that a stop in the reroute
# below leaves a database to study
write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

set res_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
  set res_aware -resistance_aware
}

puts "grt_repair: before, on global-route parasitics"
report_worst_slack -max
report_worst_slack -min
puts [format "grt_repair: %d slew and %d capacitance violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

global_route -start_incremental
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
# Repair buffers on the long nets across the header's shadow are put over
# the header, and with the escape band blocked and the fences exclusive the
# nearest free row can lie more than the placer's default reach away: four
# such buffers at x 239 um, y 24.5 um needed 28 to 29 um and stopped the stage
# with DPL-0036 (trial T14 of run chert_zsa-grt-13). The reach is set to 50 um.
detailed_placement -max_displacement {50 50}
check_placement -verbose
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

puts "grt_repair: after, on global-route parasitics"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "grt_repair: %d slew and %d capacitance violations" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
