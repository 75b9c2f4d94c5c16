# -----------------------------------------------------------------------------
# cts_post.tcl : header clock gates set on the register tree
# -----------------------------------------------------------------------------

# The tree is built with every clock gate as a plain sink among the
# registers, so a gated register arrives late by its gate and subtree. The
# gates are then set on the tree by their own delay: the set gates drive
# their registers without a subtree, the gates of the wide data registers
# hang on the root buffer's net, and the rest move up their path to the
# ancestor that matches the ungated registers. No buffer is added, and a
# buffer left with no load is removed. The SRAM clock pins then join the
# nearest leaf of the ungated tree (flow/common/cts_post.tcl).
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::zsa_is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::zsa_is_clock_buffer {inst} {
  return [expr {[string match clk* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc ::zsa_output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getNet]
}

proc ::zsa_late {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc ::zsa_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins and clock buffers below a net, through buffers only
proc ::zsa_below {net} {
  set registers {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [::zsa_is_clock_gate $inst]} continue
      if {[::zsa_is_clock_buffer $inst]} {
        lappend buffers $inst
        set output [::zsa_output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $buffers]
}

# =============================================================================
# Small gates without a subtree
# =============================================================================

# The tree builder gives each set gate of the lookup (five registers) a root
# buffer, a leaf buffer and a dummy load. The gate drives its registers
# directly instead, which takes two buffer delays off its lead. An ICGx2 took
# up to 80 ps to reach five registers spread over 40 um, so it is an SLVT
# ICGx4.
set small_gate_registers 8
set collapsed 0
foreach inst [$block getInsts] {
  if {![::zsa_is_clock_gate $inst]} continue
  set gated [[$inst findITerm GCLK] getNet]
  lassign [::zsa_below $gated] registers buffers
  if {![llength $buffers] || [llength $registers] > $small_gate_registers} continue
  foreach register $registers {
    $register disconnect
    $register connect $gated
  }
  foreach buffer $buffers {
    set output [::zsa_output_net $buffer]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load ne $buffer && [string match clkload* [$load getName]]} {
        odb::dbInst_destroy $load
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  incr collapsed
}
utl::report "cts_post: $collapsed small clock gates drive their registers directly"
estimate_parasitics -placement

# =============================================================================
# Gates moved up the tree
# =============================================================================

# Reference: the mean late arrival of the registers on no clock gate
set clock_net [[$block findBTerm clk] getNet]
set ungated [lmap iterm [lindex [::zsa_below $clock_net] 0] {::zsa_late $iterm}]
set reference [::zsa_mean $ungated]
utl::report [format "cts_post: %d ungated registers, mean late arrival %.1f ps" [llength $ungated] $reference]

# A gate whose own subtree is about as deep as the register tree (the fill,
# write-back, request and response data gates) joins the root buffer's net,
# placed beside it and sized up to drive the wire to its subtree's root.
# Any other gate with more than a few registers moves its clock pin up its
# path to the ancestor net whose arrival best matches the ungated mean less
# the gate's own delay.
set root_buffer NULL
foreach iterm [$clock_net getITerms] {
  if {[::zsa_is_clock_buffer [$iterm getInst]]} {
    set root_buffer [$iterm getInst]
  }
}
set root_net [[$root_buffer getFirstOutput] getNet]
set root_lead [expr {0.6 * $reference}]
set rooted 0
set moved 0
foreach inst [$block getInsts] {
  if {![::zsa_is_clock_gate $inst]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set registers [lindex [::zsa_below [[$inst findITerm GCLK] getNet]] 0]
  if {[llength $registers] <= $small_gate_registers} continue
  set arrival [::zsa_late $clock_pin]
  set lead [expr {[::zsa_mean [lmap iterm $registers {::zsa_late $iterm}]] - $arrival}]
  set wanted [expr {$reference - $lead}]
  if {$lead > $root_lead} {
    $clock_pin disconnect
    $clock_pin connect $root_net
    lassign [$root_buffer getLocation] x y
    $inst setLocation $x $y
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    incr rooted
    continue
  }
  set best $net
  set best_error [expr {abs($arrival - $wanted)}]
  set current $net
  while {1} {
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![::zsa_is_clock_buffer $driver] || $driver eq $root_buffer} break
    set input [$driver findITerm A]
    set current [$input getNet]
    set error [expr {abs([::zsa_late $input] - $wanted)}]
    if {$error < $best_error} {
      set best $current
      set best_error $error
    }
  }
  if {$best ne $net} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
}
utl::report "cts_post: $rooted clock gates on the root buffer's net, $moved moved up the tree"

# =============================================================================
# Leaves far from their parent
# =============================================================================

# Some leaves along the west edge (the port registers) hang from a buffer
# of the level above up to 127 um away, about 60 ps of wire. Such a leaf
# takes the nearest buffer of the same tree and level instead.
proc ::zsa_parent {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A buffer's tree and level: the first driver up its path that is not a
# clock buffer, and the number of buffers up to it
proc ::zsa_tree_level {inst} {
  set level 0
  while {1} {
    set parent [::zsa_parent $inst]
    if {$parent eq "NULL"} {
      return [list port $level]
    }
    if {![::zsa_is_clock_buffer $parent]} {
      return [list [$parent getName] $level]
    }
    incr level
    set inst $parent
  }
}

proc ::zsa_distance {a b} {
  set first [$a getBBox]
  set second [$b getBBox]
  return [expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}]
}

set far_leaf [expr {40 * [$block getDefUnits]}]
set leaves {}
set parents {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} continue
  set parent [::zsa_parent $inst]
  if {$parent eq "NULL" || ![::zsa_is_clock_buffer $parent]} continue
  set key [::zsa_tree_level $parent]
  lappend leaves [list $inst $parent $key]
  dict set parents $key [$parent getName] $parent
}
set rehung 0
foreach entry $leaves {
  lassign $entry leaf parent key
  set best $parent
  set best_distance [::zsa_distance $leaf $parent]
  if {$best_distance < $far_leaf} continue
  foreach candidate [dict values [dict get $parents $key]] {
    set distance [::zsa_distance $leaf $candidate]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne $parent} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$best getFirstOutput] getNet]
    incr rehung
  }
}
utl::report "cts_post: $rehung far leaves moved to a nearer buffer of their level"

# Buffers left with only dummy loads or none, and then their parents
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![::zsa_is_clock_buffer $inst]} continue
    set output [::zsa_output_net $inst]
    if {$output eq "NULL"} continue
    set dummies {}
    set loads [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set changed 1
  }
}
utl::report "cts_post: $removed clock buffers left without load removed"

# =============================================================================
# Wide tree nets split
# =============================================================================

# The tree builder gives a gated branch few levels: the response data gate's
# two level-1 buffers each drove 14 leaves over up to 100 um, across the west
# SRAM pair, and the routed wire to the far leaves took 52 ps at SS where the
# placement estimate gave about 10 ps (run zsa_header-eco-3). A buffer whose
# net drives only tree cells and spans more than 50 um is cloned, one copy for
# each 40 um of span, each at the middle of its own group of loads, so that
# the level count stays and the long wire moves up to the net above.
proc ::zsa_tree_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![::zsa_is_clock_buffer $inst] && ![::zsa_is_clock_gate $inst] && ![string match clkload* [$inst getName]]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc ::zsa_groups {loads count} {
  set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set centers {}
  for {set group 0} {$group < $count} {incr group} {
    set point [lindex $points [expr {(2 * $group + 1) * [llength $points] / (2 * $count)}]]
    lappend centers [lrange $point 1 2]
  }
  for {set round 0} {$round < 8} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e18
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centers {}
    foreach group $members {
      if {![llength $group]} {
        lappend centers {0 0}
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
  }
  set result {}
  foreach group $members center $centers {
    if {[llength $group]} {
      lappend result [list [lmap point $group {lindex $point 0}] $center]
    }
  }
  return $result
}

set split_span  [expr {50 * [$block getDefUnits]}]
set split_reach [expr {40 * [$block getDefUnits]}]
set clones 0
set split 0
foreach inst [$block getInsts] {
  if {![::zsa_is_clock_buffer $inst] || $inst eq $root_buffer} continue
  set net [::zsa_output_net $inst]
  if {$net eq "NULL"} continue
  set loads [::zsa_tree_net $net]
  if {[llength $loads] < 4} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $split_span} continue
  set count [expr {min(int(ceil(double($span) / $split_reach)), [llength $loads] / 2)}]
  set groups [::zsa_groups $loads $count]
  set input_net [[$inst findITerm A] getNet]
  set master [$inst getMaster]
  set first 1
  foreach group $groups {
    lassign $group members center
    lassign $center cx cy
    set x [expr {int($cx - [$master getWidth] / 2)}]
    set y [expr {int($cy)}]
    if {$first} {
      $inst setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $block $master clkbuf_split_$clones]
    set clone_net [odb::dbNet_create $block clknet_split_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clones
  }
  incr split
}
global_connect
utl::report "cts_post: $split wide tree nets split by $clones cloned buffers"
estimate_parasitics -placement

# =============================================================================
# Port register leaves
# =============================================================================

# Sign-off holds every port register within 44.4 ps of the mean register
# arrival. The tracker's lane registers in the north-west corner hang at the
# far end of a 75 um trunk and arrived 43 ps late on the routed tree, so their
# input paths from the west edge took about four hold buffers a bit, about
# 1,000 buffers in the corner (run zsa_header-eco-3). A leaf whose port
# registers arrive more than 10 ps after the mean moves its input up its own
# path, gate outputs included, to the ancestor expected nearest 5 ps before
# the mean. The wire to the ancestor is costed by the tree's own delay per
# um, and a move that does not bring the leaf nearer is undone.
source $::env(ZSA_COMMON)/eco_report.tcl
estimate_parasitics -placement
set port_registers [::eco_port_registers]
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set reference [::zsa_mean $arrivals]

proc ::zsa_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ::zsa_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::zsa_microns {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDefUnits])}]
}

# Port registers by the clock buffer that drives them
proc ::zsa_port_leaves {port_registers} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set clock [sta::sta_to_db_pin $pin]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [::zsa_driver [$clock getNet]]
    if {$driver eq "NULL" || ![::zsa_is_clock_buffer $driver]} continue
    dict lappend leaves [$driver getName] $clock
  }
  return $leaves
}

proc ::zsa_leaf_offset {clocks reference} {
  return [expr {[::zsa_mean [lmap iterm $clocks {::zsa_late $iterm}]] - $reference}]
}

# Delay per um of a tree wire, the median over buffers more than 20 um from
# their driver
set rates {}
foreach inst [$block getInsts] {
  if {![::zsa_is_clock_buffer $inst]} continue
  set input [$inst findITerm A]
  set driver [::zsa_driver [$input getNet]]
  if {$driver eq "NULL" || ![::zsa_is_clock_buffer $driver]} continue
  set distance [::zsa_microns [::zsa_place $inst] [::zsa_place $driver]]
  if {$distance < 20.0} continue
  set wire [expr {[::zsa_late $input] - [::zsa_late [$driver getFirstOutput]]}]
  lappend rates [expr {$wire / $distance}]
}
set rates [lsort -real $rates]
set rate [expr {[llength $rates] ? [lindex $rates [expr {[llength $rates] / 2}]] : 0.5}]
utl::report [format "cts_post: reference arrival %.1f ps, tree wire %.2f ps/um over %d buffers" \
  $reference $rate [llength $rates]]

set late_limit 10.0
set port_target -5.0
set leaves [::zsa_port_leaves $port_registers]
set moves {}
dict for {leaf_name clocks} $leaves {
  set leaf [$block findInst $leaf_name]
  set offset [::zsa_leaf_offset $clocks $reference]
  if {$offset <= $late_limit} continue
  set input [$leaf findITerm A]
  set leaf_arrival [::zsa_late $input]
  set leaf_place [::zsa_place $leaf]
  set old_net [$input getNet]
  set best NULL
  set best_error [expr {abs($offset - $port_target)}]
  set best_offset $offset
  set current $old_net
  while {1} {
    set driver [::zsa_driver $current]
    if {$driver eq "NULL" || ![::zsa_is_clock_buffer $driver]} break
    set current [[$driver findITerm A] getNet]
    set above [::zsa_driver $current]
    if {$above eq "NULL"} break
    set expected [expr {[::zsa_late [$above getFirstOutput]] \
      + $rate * [::zsa_microns $leaf_place [::zsa_place $above]]}]
    set moved [expr {$offset - ($leaf_arrival - $expected)}]
    if {abs($moved - $port_target) < $best_error} {
      set best $current
      set best_error [expr {abs($moved - $port_target)}]
      set best_offset $moved
    }
    if {[string match ICG* [[$above getMaster] getName]]} break
  }
  if {$best eq "NULL"} {
    utl::report [format "cts_post: %s keeps its net, port registers %+.1f ps" $leaf_name $offset]
    continue
  }
  $input disconnect
  $input connect $best
  lappend moves [list $leaf $old_net $best $offset $best_offset]
}

# Check on a fresh estimate
estimate_parasitics -placement
set kept 0
foreach move $moves {
  lassign $move leaf old_net new_net before expected
  set after [::zsa_leaf_offset [dict get $leaves [$leaf getName]] $reference]
  set input [$leaf findITerm A]
  if {abs($after - $port_target) >= abs($before - $port_target)} {
    $input disconnect
    $input connect $old_net
    set verdict undone
  } else {
    incr kept
    set verdict kept
  }
  utl::report [format "cts_post: %s from %s to %s, port registers %+.1f ps, expected %+.1f, got %+.1f, %s" \
    [$leaf getName] [$old_net getName] [$new_net getName] $before $expected $after $verdict]
}
utl::report "cts_post: $kept of [llength $moves] late port leaves moved up their path"
estimate_parasitics -placement

# =============================================================================
# Scan port buffers
# =============================================================================

# Chains are stitched after the flow buffers its ports, so a scan input whose
# first flop stands beside its pin meets the flop's SI pin directly. Sign-off
# wants a buffer at every port that switches.
set port_buffers 0
foreach port [get_ports -quiet {scan_in*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} continue
  set box [$bterm getBBox]
  set microns [expr {double([$block getDefUnits])}]
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {[$box xMax] / $microns + 1.0}] [expr {[$box yMin] / $microns}]] \
    -buffer_name port_buffer_[incr port_buffers]
  utl::report "cts_post: [get_full_name $port] buffered"
}

estimate_parasitics -placement
source $::env(ZSA_COMMON)/cts_post.tcl
