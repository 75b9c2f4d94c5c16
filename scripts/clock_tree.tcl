# -----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion delay and skew at SS
# -----------------------------------------------------------------------------

# Run in sta with ZSA_TOP (level to link), ZSA_NETLISTS (its netlist, then
# the partitions' netlists for a flat top) and optionally ZSA_SPEF (entries
# FILE for the linked level and INSTANCE=FILE for each partition copy).
#
# Insertion is the latest clock arrival of the rising edge, late derate, at
# every clk register and SRAM clock pin. Skew is judged on the 32 latest and
# 32 earliest sinks, pair by pair, as late arrival less early arrival less the
# late-early spread on their common clock path. Pairs outside those sets are
# not searched, and the window without that credit is printed as a bound.
# The nominal spread of all sinks and the unshared latency of the searched
# pairs are then read without derates.
# Without ZSA_SPEF the wires carry no parasitics and the figures are estimates.

set root [file normalize [file join [file dirname [info script]] ..]]
set insertion_limit 595.0
set skew_limit 100.0
set spread_limit 50.0
set unshared_limit 450.0
set searched 32

foreach name {ZSA_TOP ZSA_NETLISTS} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: FAIL: $name is not set"
    exit 1
  }
}
set top $::env(ZSA_TOP)
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}

# =============================================================================
# Design at SS
# =============================================================================

set kit [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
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

set ::clock_tree_built 1
read_sdc $root/constraints/$top.sdc
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "clock_tree: FAIL: the session's time unit is not ps"
  exit 1
}

# =============================================================================
# Sinks
# =============================================================================

# Clock gates are not sinks; all_registers leaves them out
set sinks [all_registers -clock [get_clocks clk] -clock_pins]
if {![llength $sinks]} {
  puts "clock_tree: FAIL: clk reaches no register"
  exit 1
}

set late {}
set early {}
set groups {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![string is double -strict $max] || ![string is double -strict $min]} {
    puts "clock_tree: FAIL: no clock arrival at $name"
    exit 1
  }
  lappend late [list $max $name $pin]
  lappend early [list $min $name $pin]

  set group $top
  regexp {^(u_channel\d|u_header)/} $name -> group
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    append group " SRAM"
  }
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $min $max]
  }
  lassign [dict get $groups $group] count low high
  dict set groups $group [list [incr count] [expr {min($low, $min)}] [expr {max($high, $max)}]]
}
set late [lsort -real -decreasing -index 0 $late]
set early [lsort -real -increasing -index 0 $early]
lassign [lindex $late 0] insertion insertion_pin
lassign [lindex $early 0] first_arrival first_pin

if {$insertion <= 0.0} {
  puts "clock_tree: FAIL: clk has no propagated latency (no clock tree)"
  exit 1
}

puts "clock_tree: $top, mode $::env(SIGNOFF_MODE), SS, [llength $parasitics] SPEF files"
puts [format "%-22s %8s %12s %12s" "sinks on clk" count "early (ps)" "late (ps)"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count low high
  puts [format "%-22s %8d %12.1f %12.1f" $group $count $low $high]
}

# =============================================================================
# Skew with common path credit
# =============================================================================

# Clock path of a sink's rising edge, from the source
proc clock_path {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL"} {
    error "no clock path to [get_full_name $pin]"
  }
  return [lreverse [$path pins]]
}

# The spread that the derates put on a shared pin, taken at its smaller edge.
# A port has none.
proc common_credit {pin} {
  if {[$pin is_top_level_port]} {
    return 0.0
  }
  set credit {}
  foreach edge {rise fall} {
    set max [get_property $pin arrival_max_$edge]
    set min [get_property $pin arrival_min_$edge]
    if {[string is double -strict $max] && [string is double -strict $min]} {
      lappend credit [expr {$max - $min}]
    }
  }
  return [expr {[llength $credit] ? max(0.0, [tcl::mathfunc::min {*}$credit]) : 0.0}]
}

set paths {}
foreach entry [lrange $late 0 [expr {$searched - 1}]] {
  lassign $entry time name pin
  dict set paths late,$name [clock_path $pin max]
}
foreach entry [lrange $early 0 [expr {$searched - 1}]] {
  lassign $entry time name pin
  dict set paths early,$name [clock_path $pin min]
}

set skew -1e9
foreach launch [lrange $late 0 [expr {$searched - 1}]] {
  lassign $launch launch_time launch_pin
  set launch_path [dict get $paths late,$launch_pin]
  foreach capture [lrange $early 0 [expr {$searched - 1}]] {
    lassign $capture capture_time capture_pin
    if {$launch_pin eq $capture_pin} continue
    set capture_path [dict get $paths early,$capture_pin]
    set common ""
    foreach a $launch_path b $capture_path {
      if {$a ne $b} break
      set common $a
    }
    set credit [expr {$common eq "" ? 0.0 : [common_credit $common]}]
    set common [expr {$common eq "" ? "none" : [get_full_name $common]}]
    set pair [expr {$launch_time - $capture_time - $credit}]
    if {$pair > $skew} {
      set skew $pair
      set skew_pair [list $launch_pin $capture_pin $common $credit]
    }
  }
}
lassign $skew_pair launch_pin capture_pin common credit

# =============================================================================
# Nominal spread and unshared latency
# =============================================================================

# Without derates, the window is the spread of every sink's arrival, and each
# searched pair's unshared latency is the longer of its two paths past their
# last common pin. The derates add about a tenth of it to the window.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set nominal {}
foreach pin $sinks {
  lappend nominal [get_property $pin arrival_max_rise]
}
set nominal [lsort -real $nominal]
set spread [expr {[lindex $nominal end] - [lindex $nominal 0]}]

set unshared 0.0
foreach launch [lrange $late 0 [expr {$searched - 1}]] {
  lassign $launch launch_time launch_name launch_pin_object
  set launch_path [dict get $paths late,$launch_name]
  foreach capture [lrange $early 0 [expr {$searched - 1}]] {
    lassign $capture capture_time capture_name capture_pin_object
    if {$launch_name eq $capture_name} continue
    set capture_path [dict get $paths early,$capture_name]
    set shared ""
    foreach a $launch_path b $capture_path {
      if {$a ne $b} break
      set shared $a
    }
    set base [expr {$shared eq "" || [$shared is_top_level_port] ? 0.0 : [get_property $shared arrival_max_rise]}]
    set longer [expr {max([get_property $launch_pin_object arrival_max_rise], [get_property $capture_pin_object arrival_max_rise]) - $base}]
    if {$longer > $unshared} {
      set unshared $longer
      set unshared_pair [list $launch_name $capture_name]
    }
  }
}

# =============================================================================
# Result
# =============================================================================

puts [format "insertion (late)             %8.1f ps at %s (limit %.0f)" $insertion $insertion_pin $insertion_limit]
puts [format "earliest arrival (early)     %8.1f ps at %s" $first_arrival $first_pin]
puts [format "window without credit        %8.1f ps" [expr {$insertion - $first_arrival}]]
puts [format "skew                         %8.1f ps, %s late against %s early, %.1f ps credit from %s (limit %.0f)" \
        $skew $launch_pin $capture_pin $credit $common $skew_limit]
puts [format "nominal spread               %8.1f ps, %d sinks (limit %.0f)" $spread [llength $sinks] $spread_limit]
puts [format "unshared latency             %8.1f ps, %s against %s, over the searched pairs (limit %.0f)" \
        $unshared {*}$unshared_pair $unshared_limit]

set failed 0
if {$insertion > $insertion_limit} {
  puts [format "clock_tree: FAIL: insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
  incr failed
}
if {$skew > $skew_limit} {
  puts [format "clock_tree: FAIL: skew %.1f ps over %.0f ps" $skew $skew_limit]
  incr failed
}
if {$spread > $spread_limit} {
  puts [format "clock_tree: FAIL: nominal spread %.1f ps over %.0f ps" $spread $spread_limit]
  incr failed
}
if {$unshared > $unshared_limit} {
  puts [format "clock_tree: FAIL: unshared latency %.1f ps over %.0f ps" $unshared $unshared_limit]
  incr failed
}
if {$failed} {
  exit 1
}
puts "clock_tree: PASS"
