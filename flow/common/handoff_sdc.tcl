# -----------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints, resolved on the final layout
# -----------------------------------------------------------------------------

# The level's SDC picks its mode from SIGNOFF_MODE and takes each port's clock
# reference from the registers of the built tree. It is read here as sign-off
# reads it and written back, so that the hand-off copy needs neither the
# variable nor the helper that it sources.

set mode $::env(ZSA_HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "handoff_sdc.tcl: mode $mode is neither func nor shift"
}
set ::env(SIGNOFF_MODE) $mode

# Corners
# The reference register is chosen nearest the mean arrival at every corner
# that is loaded, so all three are loaded and one register serves each.
set typical_extra $::env(ADDITIONAL_LIBS)
if {[info exists ::env(ZSA_TYPICAL_LIBS)]} {
  set typical_extra $::env(ZSA_TYPICAL_LIBS)
}
set corner_libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $typical_extra] \
  fast $::env(FAST_LIB_FILES)]
set corner_spef [dict create slow SS typical TT fast FF]

# The top loads the SRAMs' typical views in every corner as well, as sign-off
# does, or their derates would match no cell and drop out of the written file
set shared_libraries {}
if {[info exists ::env(ZSA_HANDOFF_LIBS)]} {
  set shared_libraries $::env(ZSA_HANDOFF_LIBS)
}

define_corners {*}[dict keys $corner_libraries]
dict for {corner libraries} $corner_libraries {
  foreach library [concat $libraries $shared_libraries] {
    read_liberty -corner $corner $library
  }
}

# Layout and parasitics
read_db $::env(ZSA_HANDOFF_ODB)
dict for {corner name} $corner_spef {
  read_spef -corner $corner $::env(ZSA_HANDOFF_PARASITICS)/$name.spef
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(ZSA_SDC)

write_sdc -no_timestamp $::env(ZSA_HANDOFF_SDC_OUT)
