# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing across both levels, one mode and corner
# -----------------------------------------------------------------------------

# Run in sta, one session for each mode and corner, with SIGNOFF_MODE (func or
# shift), ZSA_CORNER (slow or fast), ZSA_NETLISTS (the top's netlist, then the
# partitions') and ZSA_SPEF (FILE for the top, INSTANCE=FILE for each partition
# copy). ZSA_CLOCKS=ideal times a design without a clock tree.
#
# Setup is judged at the slow corner, hold at both. A partition's boundary
# budget is judged from the arrival at its leaf pins next to each port (the
# input's first loads inside, the output's driver), against the mean clock
# arrival at that copy's own flops. Each port is held to the [[timing.port]]
# entry that binds it in its level's sign-off configuration: an input arrives
# between the entry's minimum and maximum, an output between the negated
# minimum and the period less the maximum. Without ZSA_SPEF the wires carry no
# parasitics and every figure is an estimate.

set root [file normalize [file join [file dirname [info script]] ..]]
set top [expr {[info exists ::env(ZSA_TOP)] ? $::env(ZSA_TOP) : "chert_zsa"}]

foreach name {SIGNOFF_MODE ZSA_CORNER ZSA_NETLISTS} {
  if {![info exists ::env($name)]} {
    puts "flat_timing: FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(ZSA_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "flat_timing: FAIL: mode $mode or corner $corner is not known"
  exit 1
}

# =============================================================================
# Design
# =============================================================================

set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# The SRAMs have only a typical view; the SDC derates them by 10%
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit/$sram.lib
}

foreach netlist $::env(ZSA_NETLISTS) {
  read_verilog $netlist
}
link_design $top

set parasitics [expr {[info exists ::env(ZSA_SPEF)] ? $::env(ZSA_SPEF) : ""}]
foreach entry $parasitics {
  if {[regexp {^([^=]+)=(.+)$} $entry -> instance file]} {
    read_spef -path $instance $file
  } else {
    read_spef $entry
  }
}

set ideal [expr {[info exists ::env(ZSA_CLOCKS)] && $::env(ZSA_CLOCKS) eq "ideal"}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $root/constraints/$top.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "flat_timing: FAIL: the session's time unit is not ps"
  exit 1
}

# =============================================================================
# Setup and hold
# =============================================================================

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "flat_timing: FAIL: no constrained path (slack $value)"
    exit 1
  }
}

puts "flat_timing: $top, mode $mode, corner $corner, [llength $parasitics] SPEF files, [expr {$ideal ? "ideal" : "propagated"}] clocks"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

set failed 0
puts [format "setup WNS %9.1f ps  TNS %11.1f ps%s" $setup_wns $setup_tns [expr {$corner eq "slow" ? "" : " (not judged at fast)"}]]
puts [format "hold  WNS %9.1f ps  TNS %11.1f ps" $hold_wns $hold_tns]
if {$corner eq "slow" && $setup_wns < 0.0} {
  puts "flat_timing: FAIL: setup misses"
  incr failed
}
if {$hold_wns < 0.0} {
  puts "flat_timing: FAIL: hold misses"
  incr failed
}

# =============================================================================
# Sign-off port entries
# =============================================================================

# Sign-off's pattern: * is a wildcard, and a bus's name stands for its bits
proc pattern_regex {pattern} {
  set parts {}
  foreach part [split $pattern *] {
    lappend parts [regsub -all {[][\\.^$|?+(){}]} $part {\\&}]
  }
  return "^(?:[join $parts {.*}])(\\\[\[0-9\]+\\\])*\$"
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[regexp -- [pattern_regex $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# The first budget that names the port, as its index, or -1
proc port_budget {budgets name} {
  set index 0
  foreach budget $budgets {
    if {[matches [lindex $budget 1] $name]} {
      return $index
    }
    incr index
  }
  return -1
}

# =============================================================================
# Partition boundary budgets
# =============================================================================

# Finite arrivals at the pins, in ps
proc arrival {pins key {edges {rise fall}}} {
  set values {}
  foreach pin $pins {
    foreach edge $edges {
      set value [get_property $pin arrival_${key}_$edge]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
  }
  return $values
}

set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_header}
set period [get_property [get_clocks clk] period]

# Budgets of each partition level, and the entries that never bind. The
# entries are resolved as sign-off reads them: an included limits file first,
# then the other included files, then the file itself, and the first entry
# that names the port and the mode and gives the key binds. A share in percent
# is of the period of clk in this session.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set level_table {}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} continue
  set level [get_property [get_cells $instance] ref_name]
  if {[dict exists $level_table $level]} continue
  if {[catch {exec $python $root/scripts/port_budgets.py signoff/$level.toml $mode $period} output]} {
    puts "flat_timing: FAIL: port budgets of $level not read: $output"
    exit 1
  }

  # Direction, window in ps, source, budget given and port patterns
  set budgets {input {} output {}}
  foreach line [split $output "\n"] {
    if {![regexp {^(input|output)\t(\S+)\t(\S+)\t([^\t]+)\t([^\t]+)\t([^\t]+)$} $line -> \
            direction earliest latest source given patterns]
        || ![string is double -strict $earliest] || ![string is double -strict $latest]} {
      puts "flat_timing: FAIL: port_budgets.py line not read: $line"
      exit 1
    }
    dict lappend budgets $direction [list $source [split $patterns " "] $given $earliest $latest]
  }
  dict set level_table $level $budgets
  puts "port budgets of $level in mode $mode, from signoff/$level.toml (ps after the mean clock arrival):"
  foreach direction {input output} {
    set catch_all ""
    foreach budget [dict get $budgets $direction] {
      lassign $budget source patterns given earliest latest
      puts [format "  %-6s %-28s %-26s %8.1f to %8.1f  %s" $direction [join $patterns ", "] $given \
              $earliest $latest $source]
      if {$catch_all ne ""} {
        puts "flat_timing: note: $source never binds in mode $mode: the entry for every port at $catch_all comes first"
      } elseif {"*" in $patterns} {
        set catch_all $source
      }
    }
  }
}

# Mean clock arrival of each copy's flops, midway between early and late on
# the rising edge. SRAMs are left out, as in the partitions' own budgets. An
# ideal clock arrives at 0, although the pins' own arrivals count the gates.
set clock_sums {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {![regexp {^([^/]+)/} [get_full_name $pin] -> instance]} continue
  set max [arrival [list $pin] max rise]
  set min [arrival [list $pin] min rise]
  if {![llength $max] || ![llength $min]} continue
  lassign [expr {[dict exists $clock_sums $instance] ? [dict get $clock_sums $instance] : {0.0 0}}] sum count
  dict set clock_sums $instance [list [expr {$sum + ($max + $min) / 2.0}] [incr count]]
}

puts [format "%-12s %9s %7s %7s" copy "mean clk" ports untimed]
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    puts "flat_timing: FAIL: no partition copy $instance in $top"
    incr failed
    continue
  }

  if {![dict exists $clock_sums $instance]} {
    puts "flat_timing: FAIL: no clocked flop in $instance"
    incr failed
    continue
  }
  lassign [dict get $clock_sums $instance] sum count
  set mean [expr {$ideal ? 0.0 : $sum / $count}]
  set budgets [dict get $level_table [get_property [get_cells $instance] ref_name]]

  # Leaf pins beside each port
  set tally {}
  set ports 0
  set untimed 0
  set misses {}
  set unbudgeted {}
  foreach port [get_pins $instance/*] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$name eq "$instance/clk"} continue
    set inside {}
    set iterator [$port connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![$pin is_leaf] || ![string match $instance/* [get_full_name $pin]]} continue
      if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
        lappend inside $pin
      }
    }
    $iterator finish
    set late [arrival $inside max]
    set early [arrival $inside min]
    if {![llength $late] || ![llength $early]} {
      incr untimed
      continue
    }
    incr ports
    if {$direction ni {input output}} {
      lappend unbudgeted "$name ($direction)"
      continue
    }
    set port_name [string map {\\ ""} [string range $name [string length $instance/] end]]
    set index [port_budget [dict get $budgets $direction] $port_name]
    if {$index < 0} {
      lappend unbudgeted $name
      continue
    }
    set late [expr {[tcl::mathfunc::max {*}$late] - $mean}]
    set early [expr {[tcl::mathfunc::min {*}$early] - $mean}]
    lassign [lrange [lindex [dict get $budgets $direction] $index] 3 4] earliest latest
    set key [list $direction $index]
    if {![dict exists $tally $key]} {
      dict set tally $key {0 0 1e9 -1e9}
    }
    lassign [dict get $tally $key] count missed worst_early worst_late
    set miss [expr {$late > $latest || $early < $earliest}]
    dict set tally $key [list [incr count] [expr {$missed + $miss}] \
                           [expr {min($worst_early, $early)}] [expr {max($worst_late, $late)}]]
    if {$miss} {
      lappend misses [format "%s late %.1f early %.1f, %s %s within %.1f to %.1f ps" $name $late $early \
                        $direction [join [lindex [dict get $budgets $direction] $index 1] ", "] $earliest $latest]
    }
  }
  puts [format "%-12s %9.1f %7d %7d" $instance $mean $ports $untimed]

  # Ports and misses by budget
  set outside {}
  foreach key [lsort -index 0 [lsort -index 1 -integer [dict keys $tally]]] {
    lassign $key direction index
    lassign [lindex [dict get $budgets $direction] $index] source patterns given earliest latest
    lassign [dict get $tally $key] count missed worst_early worst_late
    puts [format "  %-6s %-28s %8.1f to %8.1f  worst %8.1f to %8.1f  %6d ports %6d outside" \
            $direction [join $patterns ", "] $earliest $latest $worst_early $worst_late $count $missed]
    if {$missed} {
      lappend outside [format "%s %s within %.1f to %.1f ps: %d of %d" $direction [join $patterns ", "] \
                         $earliest $latest $missed $count]
    }
  }
  foreach miss [lrange $misses 0 9] {
    puts "  outside budget: $miss"
  }
  if {$ports == 0} {
    puts "flat_timing: FAIL: no timed port on $instance"
    incr failed
  }
  if {[llength $unbudgeted]} {
    puts "flat_timing: FAIL: [llength $unbudgeted] ports of $instance have no budget in mode $mode: [lrange $unbudgeted 0 4]"
    incr failed
  }
  if {[llength $misses]} {
    puts "flat_timing: FAIL: [llength $misses] ports of $instance outside their budgets ([join $outside {; }])"
    incr failed
  }
}

if {$failed} {
  exit 1
}
puts "flat_timing: PASS"
