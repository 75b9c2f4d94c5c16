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
# arrival at that copy's own flops: inputs must arrive within the outside
# share of the period, outputs within the inside share, and neither earlier
# than the mean (the header's functional inputs not earlier than 20 ps after
# it). Without ZSA_SPEF the wires carry no parasitics and every
# figure is an estimate.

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

# Outside share of the period at every partition port, as the partitions'
# constraints and sign-off port entries give it
set partitions {u_channel0 u_channel1 u_channel2 u_channel3 u_header}
set outside_share [dict get {func 0.65 shift 0.40} $mode]
# Hold budget of the inputs: the earliest arrival after the mean clock
# arrival that each copy's constraints assume (the header's functional
# inputs 20 ps, every other input 0; the specification's section 8.3)
set input_early_limit {u_channel0 0.0 u_channel1 0.0 u_channel2 0.0 u_channel3 0.0 u_header 20.0}
set input_early_ports {u_header {open* req_* rsp_* mem_* cfg_*}}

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

set period [get_property [get_clocks clk] period]
set input_limit [expr {$outside_share * $period}]
set output_limit [expr {(1.0 - $outside_share) * $period}]
puts [format "boundary budget: inputs within %.1f ps of the mean clock arrival, outputs within %.1f ps" \
        $input_limit $output_limit]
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

puts [format "%-12s %9s %7s %12s %12s %12s %12s %6s" copy "mean clk" ports "input late" "input early" \
        "output late" "output early" misses]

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

  # Leaf pins beside each port
  set worst [dict create input_late -1e9 input_early 1e9 output_late -1e9 output_early 1e9]
  set ports 0
  set misses {}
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
    if {![llength $late] || ![llength $early]} continue
    incr ports
    set late [expr {[tcl::mathfunc::max {*}$late] - $mean}]
    set early [expr {[tcl::mathfunc::min {*}$early] - $mean}]
    dict set worst ${direction}_late [expr {max([dict get $worst ${direction}_late], $late)}]
    dict set worst ${direction}_early [expr {min([dict get $worst ${direction}_early], $early)}]
    set limit [expr {$direction eq "input" ? $input_limit : $output_limit}]
    set early_limit 0.0
    if {$direction eq "input" && [dict exists $input_early_ports $instance]} {
      set port_name [string range $name [string length $instance/] end]
      foreach pattern [dict get $input_early_ports $instance] {
        if {[string match $pattern $port_name]} {
          set early_limit [dict get $input_early_limit $instance]
        }
      }
    }
    if {$late > $limit || $early < $early_limit} {
      lappend misses [format "%s late %.1f early %.1f" $name $late $early]
    }
  }
  puts [format "%-12s %9.1f %7d %12.1f %12.1f %12.1f %12.1f %6d" $instance $mean $ports \
          [dict get $worst input_late] [dict get $worst input_early] \
          [dict get $worst output_late] [dict get $worst output_early] [llength $misses]]
  foreach miss [lrange $misses 0 9] {
    puts "  outside budget: $miss"
  }
  if {$ports == 0} {
    puts "flat_timing: FAIL: no timed port on $instance"
    incr failed
  }
  if {[llength $misses]} {
    puts "flat_timing: FAIL: [llength $misses] ports of $instance outside the budget"
    incr failed
  }
}

if {$failed} {
  exit 1
}
puts "flat_timing: PASS"
