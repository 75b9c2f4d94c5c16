# -----------------------------------------------------------------------------
# continue_route.tcl : later detailed-routing passes on a saved route
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Router passes by index: window size, offset, maze iterations, DRC cost,
# marker cost, fixed-shape cost, marker decay, rip-up mode (0 near markers,
# 1 all nets, 2 nets near markers) and whether guides are followed. These are
# the router's own default passes 2 to 24. A plain detailed_route on a routed
# database runs its first three passes in incremental mode, which skips every
# net that has wires, so the passes are stepped one by one instead.
set passes {
   2 {7 -5 3  8  8   8 0.95 1 1}
   3 {7  0 8  8 32  16 0.95 0 0}
   4 {7 -1 8  8 32  16 0.95 0 0}
   5 {7 -2 8  8 32  16 0.95 0 0}
   6 {7 -3 8  8 32  16 0.95 0 0}
   7 {7 -4 8  8 32  16 0.95 0 0}
   8 {7 -5 8  8 32  16 0.95 0 0}
   9 {7 -6 8  8 32  16 0.95 0 0}
  10 {7  0 8 16 32  24 0.95 0 0}
  11 {7 -1 8 16 32  24 0.95 0 0}
  12 {7 -2 8 16 32  24 0.95 0 0}
  13 {7 -3 8 16 32  24 0.95 0 0}
  14 {7 -4 8 16 32  24 0.95 0 0}
  15 {7 -5 8 16 32  32 0.95 0 0}
  16 {7 -6 8 16 32  32 0.95 0 0}
  17 {7 -3 8  8 32  32 0.95 1 0}
  18 {7  0 8 32 32  32 0.95 0 0}
  19 {7 -1 8 32 32  32 0.95 0 0}
  20 {7 -2 8 32 32  80 0.95 0 0}
  21 {7 -3 8 32 32  80 0.95 0 0}
  22 {7 -4 8 32 32  80 0.95 0 0}
  23 {7 -5 8  8 32  80 0.95 2 0}
  24 {7 -6 8 32 32  80 0.95 0 0}
}
lassign $::env(ZSA_ROUTE_PASSES) first_pass last_pass

detailed_route -single_step_dr -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log

# The first step counts as the router's initial pass, which reads boundary
# pins that only a full run prepares, and it aborted there on the header. A
# step near markers, of which a database just read has none, takes that place
# and changes nothing.
drt::step_dr 7 0 8 8 32 16 0.95 0 0
puts "continue_route: opening step left [detailed_route_num_drvs] violations"

foreach {index pass} $passes {
  if {$index < $first_pass || $index > $last_pass} {
    continue
  }
  puts "continue_route: pass $index: $pass"
  drt::step_dr {*}$pass
  set markers [detailed_route_num_drvs]
  puts "continue_route: pass $index left $markers violations"
  if {$markers == 0} {
    break
  }
}
drt::step_end

if {![design_is_routed]} {
  error "continue_route: the design has unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
