# -----------------------------------------------------------------------------
# cts_post.tcl : clock trunk and partition arms, then timing repair
# -----------------------------------------------------------------------------

source $::env(ZSA_LEVEL)/layout.tcl

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ZSA_SDC)
set_propagated_clock [all_clocks]

# Each partition's own insertion delay is read from its abstract: the mean of
# the clock pin's min and max clock tree paths, rise, at SS
proc ::zsa_abstract_latency {master} {
  foreach library $::env(SLOW_LIB_FILES) {
    if {[file tail $library] ne "${master}_slow.lib"} continue
    set text [read [set stream [open $library]]]
    close $stream
    set values {}
    foreach kind {min max} {
      set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
      if {$start < 0 || ![regexp -start $start {cell_rise\(scalar\)[^"]*"([0-9.]+)"} $text -> value]} {
        utl::error FLW 945 "$library gives no ${kind}_clock_tree_path for its clock pin"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  utl::error FLW 946 "no slow view of $master among SLOW_LIB_FILES"
}

# =============================================================================
# Arms
# =============================================================================

set centre [$block findNet clock_trunk_end]
set centre_x $::layout(clock_x)
set centre_y $::layout(clock_y)
lassign $::layout(clock_arms) west_arm east_arm

# Channels: an H from the trunk's end. One buffer there drives each arm along
# the trunk's row to its branch point, where each channel's own buffer takes
# it on to the channel's pin 50 um away. A chain for each channel from the
# trunk's end doubled the wires along the row, and global route sent the
# eastern ones up to M7 at three times their length (run chert_zsa-grt-7).
# The header's tree is shorter than a channel's, so its arm is longer by the
# difference of their abstracts' latencies. Past the channels' length, each um of arm added
# 1.24 ps at SS (run chert_zsa-cts-4). The arm makes up its length by a
# detour east along the trunk's row before it turns down the west edge of the
# header's shadow.
set channel_length 0.0
set arm_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach side {west east} arm_x [list $west_arm $east_arm] {
  set inst [odb::dbInst_create $block $arm_master clock_${side}_arm]
  $inst setLocation [dbu $centre_x] [dbu $centre_y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $centre
  set arm_net [odb::dbNet_create $block clock_${side}_arm_net]
  $arm_net setSigType CLOCK
  [$inst findITerm Y] connect $arm_net
  set ::zsa_arm_nets($side) [list $arm_net $arm_x]
}
foreach entry $::zsa_partition_clock_pins {
  lassign $entry name master
  if {$master ne "zsa_channel"} continue
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  set arm [expr {[um $pin_x] < $centre_x ? $west_arm : $east_arm}]
  set channel_length [expr {max($channel_length, abs($arm - $centre_x) + abs([um $pin_x] - $arm) \
    + abs([um $pin_y] - $centre_y))}]
}
set arm_rate 1.24
foreach entry $::zsa_partition_clock_pins {
  lassign $entry name master
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set pin_y [um $pin_y]
  if {$master eq "zsa_channel"} {
    lassign $::zsa_arm_nets([expr {$pin_x < $centre_x ? "west" : "east"}]) from arm
    set path [list [list $arm $centre_y] [list $pin_x $centre_y] [list $pin_x $pin_y]]
  } else {
    set from $centre
    set edge [expr {$::layout(header_x) - 1.08}]
    set length [expr {$channel_length + ([::zsa_abstract_latency zsa_channel] \
      - [::zsa_abstract_latency $master]) / $arm_rate}]
    set direct [expr {abs($edge - $centre_x) + abs($pin_y - $centre_y) + abs($pin_x - $edge)}]
    set detour [expr {max($centre_x, $edge) + max(0.0, $length - $direct) / 2.0}]
    set path [list [list $centre_x $centre_y] [list $detour $centre_y] [list $edge $centre_y] \
      [list $edge $pin_y] [list $pin_x $pin_y]]
    puts [format "cts_post: %s arm %.1f um against the channels' %.1f um, turning at %.1f um" \
      $name $length $channel_length $detour]
  }
  $iterm connect [::zsa_arm [string map {u_ {}} $name] $from $path]
  puts [format "cts_post: %s clock pin at %.1f %.1f um" $name $pin_x $pin_y]
}
global_connect

# =============================================================================
# Balance report
# =============================================================================

estimate_parasitics -placement
foreach node $::zsa_trunk_nodes {
  lassign $node name x y
  set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
  puts [format "cts_post: trunk at %.1f %.1f um, %.1f ps, slew %.1f ps" $x $y \
    [get_property [lindex $loads 0] arrival_max_rise] [get_property [lindex $loads 0] slew_max_rise]]
}

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]] || [string match u_reg_port* [get_full_name $cell]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "cts_post: top registers %d, arrival %.1f / %.1f / %.1f ps (min, median, max)" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
foreach entry $::zsa_partition_clock_pins {
  lassign $entry name master
  set pin [::zsa_abstract_latency $master]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "cts_post: %s clock pin %.1f ps, its registers %.1f ps (%.1f ps inside)" $name \
    $arrival [expr {$arrival + $pin}] $pin]
}

# Scan chains along the built tree, ahead of hold repair
if {$::env(ZSA_SCAN_REORDER)} {
  source $::env(ZSA_COMMON)/scan_reorder.tcl
}

source $::env(ZSA_COMMON)/cts_post.tcl
