# -----------------------------------------------------------------------------
# cts_pre.tcl : clock trunk to the middle of the channel row
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/cts_pre.tcl
source $::env(ZSA_LEVEL)/layout.tcl

set block [ord::get_db_block]

# Partition clock pins join the trunk's branches after the tree is built
# (cts_post.tcl). Left on the clock net, the tree builder balanced them
# against the top's clock gates and spread the top's registers from 370 to
# 850 ps.
set ::zsa_partition_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::zsa_partition_clock_pins [list [$inst getName] [[$inst getMaster] getName]]
  $iterm disconnect
}
puts "cts_pre: clock pins of [llength $::zsa_partition_clock_pins] partitions taken off the tree"

# =============================================================================
# Trunk
# =============================================================================

# The clock enters at the south-west corner. The trunk runs north along the
# west edge to the top of the south band and east under the channels to the
# middle of the channel row, the centre of an H whose four arms reach the
# channels' clock pins at equal length. The top's registers and clock gates
# move to the trunk's end, from where the tree builder makes their tree.
set trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set port [$block findBTerm clk]
set root [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set channel_pins {}
foreach entry $::zsa_partition_clock_pins {
  lassign $entry name master
  if {$master ne "zsa_channel"} continue
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  lappend channel_pins [um $pin_x]
}
set channel_pins [lsort -real $channel_pins]
if {[llength $channel_pins] != 4} {
  utl::error FLW 944 "expected four channel clock pins, found [llength $channel_pins]"
}
set ::layout(clock_y) [expr {$::layout(channel_y) - $::layout(halo_y) - 1.08}]
set ::layout(clock_x) [expr {([lindex $channel_pins 1] + [lindex $channel_pins 2]) / 2.0}]
set ::layout(clock_arms) [list \
  [expr {([lindex $channel_pins 0] + [lindex $channel_pins 1]) / 2.0}] \
  [expr {([lindex $channel_pins 2] + [lindex $channel_pins 3]) / 2.0}]]

# Trunk buffers every 100 um. At 60 um each stage took about 42 ps, most of it
# in the buffer, and the trunk reached its end at 296 ps.
set spacing 100.0
set rise [expr {$::layout(clock_y) - 5.0}]
set length [expr {$rise + $::layout(clock_x) - $port_x}]
set points {}
for {set distance 5.0} {$distance < $length + $spacing / 2} {set distance [expr {$distance + $spacing}]} {
  set distance [expr {min($distance, $length)}]
  if {$distance <= $rise} {
    lappend points [list $port_x [expr {5.0 + $distance}]]
  } else {
    lappend points [list [expr {$port_x + $distance - $rise}] $::layout(clock_y)]
  }
}

set net $root
set first ""
set ::zsa_trunk_nodes {}
set index 0
foreach point $points {
  lassign $point x y
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  if {$first eq ""} {
    set first $inst
  }
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::zsa_trunk_nodes [list [$net getName] $x $y]
  incr index
}
$net rename clock_trunk_end
lset ::zsa_trunk_nodes end 0 clock_trunk_end

# Buffer chain along a path of corner points from a net to a new net, a
# buffer every ::zsa_arm_spacing um; returns the last net
set ::zsa_arm_spacing $spacing
proc ::zsa_arm {name from path} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set net $from
  set index 0
  set placed 0.0
  set next 0.0
  set previous [lindex $path 0]
  foreach point [lrange $path 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $placed + $leg} {
      set fraction [expr {$leg > 0 ? ($next - $placed) / $leg : 0.0}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      set inst [odb::dbInst_create $block $master clock_${name}_$index]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block clock_${name}_net_$index]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      incr index
      set next [expr {$next + $::zsa_arm_spacing}]
    }
    set placed [expr {$placed + $leg}]
    set previous $point
  }
  return $net
}

# Top registers' arm
# The top's registers hang from a fifth arm of the H, which follows the west
# arm to its branch point and ends at their centre, where the tree builder
# roots their tree. Their tree then ends within 5 ps of the channels'
# registers (run chert_zsa-cts-4), where one rooted at the trunk's end was
# 60 ps early and one by the east arm 100 ps late.
set sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root getITerms] {
  if {[$iterm getInst] eq $first || ![$iterm isInputSignal]} continue
  lappend sinks $iterm
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + [um $x]}]
  set sum_y [expr {$sum_y + [um $y]}]
}
set sink_x [expr {$sum_x / [llength $sinks]}]
set sink_y [expr {$sum_y / [llength $sinks]}]
set arm_x [lindex $::layout(clock_arms) 0]
set path [list [list $::layout(clock_x) $::layout(clock_y)] [list $arm_x $::layout(clock_y)] \
  [list $sink_x $::layout(clock_y)] [list $sink_x $sink_y]]
set top_root [::zsa_arm top $net $path]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $top_root
}
puts [format "cts_pre: trunk of %d buffers from %.1f um to %.1f %.1f um, %d sinks at %.1f %.1f um" \
  $index $port_x $::layout(clock_x) $::layout(clock_y) [llength $sinks] $sink_x $sink_y]
