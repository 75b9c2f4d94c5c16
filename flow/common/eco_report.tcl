# -----------------------------------------------------------------------------
# eco_report.tcl : slack, slew and clock-slew figures by corner
# -----------------------------------------------------------------------------

# Register clock pins whose slew at the corner exceeds the limit (ps)
proc ::eco_slow_clock_pins {corner limit} {
  set scene [sta::find_scene $corner]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew 0.0
    foreach edge {rise fall} {
      set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max 0 3])}]
    }
    if {$slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return $found
}

proc ::eco_report {label corners clock_corner clock_limit} {
  puts "eco $label: ----------------------------------------------------------"
  foreach corner $corners {
    puts [format "eco %s: %-8s setup %9.2f ps  hold %9.2f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  puts "eco $label: setup TNS [format %.2f [total_negative_slack -max]] ps"
  puts "eco $label: max slew violations [sta::max_slew_violation_count]"
  set slow_pins [::eco_slow_clock_pins $clock_corner $clock_limit]
  set worst 0.0
  foreach entry $slow_pins {
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  puts "eco $label: clock pins over $clock_limit ps at $clock_corner: [llength $slow_pins], worst [format %.1f $worst] ps"
}
