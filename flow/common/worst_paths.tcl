# -----------------------------------------------------------------------------
# worst_paths.tcl : worst setup paths of a placed level by unit
# -----------------------------------------------------------------------------

# Reads the placed database with the committed SDC at the slow corner and
# lists the worst endpoints with their start, logic depth and units, then
# counts the failing endpoints by the unit that they end in.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ZSA_CHECK_ODB)
read_sdc $::env(ZSA_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

proc unit_of {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(ports)"
}

# Both corners are loaded; setup is worst at the slow one
report_worst_slack -max
report_tns

set paths [find_timing_paths -path_delay max -group_path_count 4000 \
  -endpoint_path_count 1 -slack_max 0]
puts [format "%-9s %-6s %-60s %-60s" slack depth startpoint endpoint]
set by_unit {}
set by_start {}
set shown 0
set worst_of {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [get_property $pin direction] eq "output"
        && ![regexp {^(SDF|DFF|ASYNC|ICG|fakeram)} [get_property $cell ref_name]]} {
      incr depth
    }
  }
  if {$shown < 25} {
    puts [format "%-9.1f %-6d %-60s %-60s" $slack $depth $start $end]
    incr shown
  }
  dict incr by_unit "[unit_of $end] <- [unit_of $start]"
  set key [regsub -all {\[\d+\]} $start {[*]}]
  dict incr by_start $key
  if {![dict exists $worst_of $key]} {
    dict set worst_of $key [list $slack $depth $end]
  }
}
puts "\nFailing endpoints by unit (end <- start): [llength $paths] in all"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts [format "  %6d  %s" $count $key]
}
puts "\nFailing endpoints by startpoint, with the worst path of each"
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_start] 0 29] {
  lassign [dict get $worst_of $key] slack depth end
  puts [format "  %6d  %-40s worst %7.1f ps, depth %2d, to %s" $count $key $slack $depth $end]
}
