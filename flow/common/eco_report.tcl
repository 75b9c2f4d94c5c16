# -----------------------------------------------------------------------------
# eco_report.tcl : slack, slew, clock-slew and port-skew figures by corner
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

# Registers on port paths in mode func, where the scan ports are held
proc ::eco_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      dict set registers [get_full_name $inst] 1
    }
  }
  return $registers
}

# Each port register's clock arrival less the mean arrival of every register,
# both midway between early and late as the port budgets take them (ps).
# Returns {pin {corner offset ...}} for the given registers.
proc ::eco_port_offsets {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    set row {}
    dict for {corner time} $corners {
      lappend row $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
    dict set offsets $pin $row
  }
  return $offsets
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

  if {![info exists ::eco_port_registers]} {
    set ::eco_port_registers [::eco_port_registers]
  }
  set clock [lindex [all_clocks] 0]
  set window [expr {0.05 * [get_property $clock period]}]
  set offsets [::eco_port_offsets $clock $::eco_port_registers]
  foreach corner $corners {
    set worst 0.0
    set worst_pin {}
    set over 0
    dict for {pin row} $offsets {
      set offset [dict get $row $corner]
      if {abs($offset) > $window} { incr over }
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "eco %s: %-8s port skew %6.1f ps (window %.1f), %d of %d port registers over, worst %s" \
      $label $corner $worst $window $over [dict size $offsets] $worst_pin]
  }
}
