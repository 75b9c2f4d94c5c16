# -----------------------------------------------------------------------------
# abstract.tcl : timing view and abstract of a routed partition
# -----------------------------------------------------------------------------

# One session a corner: with both corners loaded, the fast view would get the
# slow clock-to-output and hide hold misses at the top. The SDC is read
# without its driving cell, which would otherwise be counted into every arc.

set corner $::env(ZSA_VIEW_CORNER)
set design $::env(DESIGN_NAME)
# A top reads its partitions' typical views in place of the slow ones
set typical_extra $::env(ADDITIONAL_LIBS)
if {[info exists ::env(ZSA_TYPICAL_LIBS)]} {
  set typical_extra $::env(ZSA_TYPICAL_LIBS)
}
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $typical_extra]] $corner]

foreach library $libraries {
  read_liberty $library
}
# A view from the clock-tree database lets the top start before the partition
# is routed; its wires are then estimated from placement
set stage final
if {[info exists ::env(ZSA_VIEW_STAGE)]} {
  set stage $::env(ZSA_VIEW_STAGE)
}
if {$stage eq "final"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
}

set ::env(ZSA_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(ZSA_SDC)
set_propagated_clock [all_clocks]
if {$stage ne "final"} {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(ZSA_VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ZSA_VIEW_DIR)/$design.lef
}
