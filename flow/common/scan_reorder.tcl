# -----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered along the built clock tree
# -----------------------------------------------------------------------------

# The chains are stitched by location before the tree exists, so neighbours
# on a chain often hang on branches whose arrivals differ by more than a hop's
# hold slack. Each chain keeps its ports and its own flops, and is stitched
# again here along the tree.

set block [ord::get_db_block]
set ::zsa_reorder_corner fast

# A hop may see at most this much hold skew at the fast corner, after credit
# for the common clock path. A hop between two flops of one leaf has 14 ps of
# hold slack on placement parasitics, and the rest is kept for routing.
set ::zsa_skew_limit 8.0

# =============================================================================
# Clock tree
# =============================================================================

# Nets from the clock port down to a flop's clock pin, through buffers,
# inverters and clock gates
proc ::zsa_clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [lreverse $path]
}

# Clock arrival of a pin at one corner, early (min) or late (max), in ps
proc ::zsa_arrival {pin side} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $::zsa_reorder_corner || ![string match "*(clock prop)*" $tag]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $paths finish
    if {$found ne ""} break
  }
  if {$found eq ""} {
    utl::error FLW 951 "scan reorder: no $::zsa_reorder_corner clock arrival at [get_full_name $pin]"
  }
  return $found
}

# Early and late arrival at a tree net's driver, cached
proc ::zsa_node_arrival {name} {
  if {![info exists ::zsa_node_time($name)]} {
    set driver [[[ord::get_db_block] findNet $name] getFirstOutput]
    if {$driver eq "NULL"} {
      set ::zsa_node_time($name) {0.0 0.0}
    } else {
      set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set ::zsa_node_time($name) [list [::zsa_arrival $pin min] [::zsa_arrival $pin max]]
    }
  }
  return $::zsa_node_time($name)
}

# Hold skew of a hop: the capture flop's late arrival less the launch flop's
# early arrival, less the common path's early-late difference (CRPR)
proc ::zsa_hop_skew {launch capture} {
  set common ""
  foreach a [dict get $::zsa_flop $launch path] b [dict get $::zsa_flop $capture path] {
    if {$a eq "" || $b eq "" || $a ne $b} break
    set common $a
  }
  lassign [::zsa_node_arrival $common] early late
  expr {[dict get $::zsa_flop $capture late] - [dict get $::zsa_flop $launch early] - ($late - $early)}
}

# =============================================================================
# Chain walk
# =============================================================================

# Net seen past a port buffer: the buffer's output for an input, its input pin for an output
proc ::zsa_past_port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  return ""
}

# Scan inputs reached from a net through buffers, and whether the chain's
# tail (the scan_out port, or its buffer's input pin) is reached
proc ::zsa_scan_loads {net tail} {
  set found {}
  set end 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set following {}
    foreach current $frontier {
      if {$tail eq "port"} {
        foreach bterm [$current getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            set end 1
          }
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$iterm eq $tail} {
          set end 1
        } elseif {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return [list $found $end]
}

# Flops of a chain from its head net to its tail, with lockup latches passed
# through; stops with an error where the chain forks, loops or ends anywhere
# else
proc ::zsa_chain_walk {name head tail} {
  set flops {}
  set latches {}
  set seen {}
  set net $head
  while {1} {
    lassign [::zsa_scan_loads $net $tail] loads end
    if {$end && ![llength $loads]} {
      return [list $flops $latches]
    }
    if {$end || [llength $loads] != 1} {
      utl::error FLW 953 "scan reorder: chain $name reaches [llength $loads] scan inputs[expr {$end ? " and its end" : ""}] after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 954 "scan reorder: chain $name loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend latches $inst
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 955 "scan reorder: chain $name stops at [$inst getName] after [llength $flops] flops"
    }
  }
}

# Chain ends: head net and tail (the port buffer's input pin, or "port")
proc ::zsa_chain_ends {scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $scan_in]
  set out_term [$block findBTerm $scan_out]
  set head [::zsa_past_port_buffer $in_term]
  if {$head eq ""} {
    set head [$in_term getNet]
  }
  set tail [::zsa_past_port_buffer $out_term]
  if {$tail eq ""} {
    set tail port
  }
  return [list $head $tail $in_term $out_term]
}

# =============================================================================
# Flops by chain
# =============================================================================

set chains {}
foreach chain $::env(ZSA_SCAN_CHAINS) {
  lassign $chain scan_in scan_out domain
  lassign [::zsa_chain_ends $scan_in $scan_out] head tail in_term out_term
  lassign [::zsa_chain_walk $scan_in $head $tail] flops latches
  if {[llength $latches]} {
    utl::error FLW 956 "scan reorder: chain $scan_in already holds [llength $latches] lockup latches"
  }
  dict set chains $scan_in [list $scan_out $domain $flops]
}

# Arrivals are searched only once a slack is asked for
report_worst_slack -min -digits 1
set ::zsa_flop {}
dict for {scan_in entry} $chains {
  lassign $entry scan_out domain flops
  foreach inst $flops {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set path [::zsa_clock_path $clock]
    if {[[lindex $path 0] getName] ne [[[$block findBTerm $domain] getNet] getName]} {
      utl::error FLW 957 "scan reorder: $name on chain $scan_in is not clocked from $domain"
    }
    set pin [get_pins $name/CLK]
    lassign [$inst getLocation] x y
    dict set ::zsa_flop $name [dict create inst $inst x $x y $y \
      path [lmap net $path {$net getName}] early [::zsa_arrival $pin min] late [::zsa_arrival $pin max]]
  }
}

# Hold skew and length of a chain's hops, for the log
proc ::zsa_chain_report {label flops} {
  set worst -1e9
  set over 0
  set length 0.0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set skew [::zsa_hop_skew [$launch getName] [$capture getName]]
    set worst [expr {max($worst, $skew)}]
    if {$skew > $::zsa_skew_limit} {
      incr over
    }
    lassign [$launch getLocation] x0 y0
    lassign [$capture getLocation] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [format "%s: %d hops over %.0f ps of hold skew, worst %.1f ps, %.0f um flop to flop" \
    $label $over $::zsa_skew_limit $worst [expr {$length / $dbu}]]
}

# =============================================================================
# Order
# =============================================================================

# The flops of each leaf net are walked together, and the leaves in the
# order of a depth-first walk of the tree, so that a hop crosses the lowest
# branch point that it can. At a branch point, the subtrees and the flops on
# the branch's own net go from the latest to the earliest below that point,
# which keeps most hops between them within the skew limit. Among those
# within the limit of the latest left, the nearest goes first. Two subtrees of
# equal depth differ by the derates on their own paths in either order, and
# such a hop gets a lockup latch below, one cell where hold repair took
# several buffers.
proc ::zsa_tree_walk {node} {
  lassign [::zsa_node_arrival $node] node_early node_late
  set items {}
  if {[dict exists $::zsa_members $node]} {
    lappend items [list members [dict get $::zsa_members $node]]
  }
  foreach child [dict get $::zsa_children $node] {
    lappend items [list $child [dict get $::zsa_subtree $child]]
  }
  set pending {}
  foreach item $items {
    lassign $item key names
    set latest -1e9
    foreach name $names {
      set latest [expr {max($latest, [dict get $::zsa_flop $name late] - $node_late)}]
    }
    lappend pending [list $key $names $latest]
  }

  while {[llength $pending]} {
    set limit [expr {[tcl::mathfunc::max {*}[lmap item $pending {lindex $item 2}]] - $::zsa_skew_limit}]
    set best ""
    set best_distance 1e18
    foreach item $pending {
      lassign $item key names latest
      if {$latest < $limit} continue
      foreach name $names {
        set distance [expr {abs([dict get $::zsa_flop $name x] - $::zsa_at_x) + abs([dict get $::zsa_flop $name y] - $::zsa_at_y)}]
        if {$distance < $best_distance} {
          set best $item
          set best_distance $distance
        }
      }
    }
    set pending [lsearch -all -inline -not -exact $pending $best]
    lassign $best key names
    if {$key eq "members"} {
      ::zsa_leaf_walk $names
    } else {
      ::zsa_tree_walk $key
    }
  }
}

# One leaf's flops by position, each time the nearest to the last
proc ::zsa_leaf_walk {names} {
  while {[llength $names]} {
    set best ""
    set best_distance 1e18
    foreach name $names {
      set entry [dict get $::zsa_flop $name]
      set distance [expr {abs([dict get $entry x] - $::zsa_at_x) + abs([dict get $entry y] - $::zsa_at_y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set names [lsearch -all -inline -not -exact $names $best]
    lappend ::zsa_order $best
    set ::zsa_at_x [dict get $::zsa_flop $best x]
    set ::zsa_at_y [dict get $::zsa_flop $best y]
    set ::zsa_last $best
  }
}

set orders {}
dict for {scan_in entry} $chains {
  lassign $entry scan_out domain flops
  set names [lmap inst $flops {$inst getName}]
  utl::report [::zsa_chain_report "Scan reorder: $scan_in as stitched" $flops]

  # Tree of this chain's leaves
  set ::zsa_children {}
  set ::zsa_members {}
  set ::zsa_subtree {}
  foreach name $names {
    set path [dict get $::zsa_flop $name path]
    dict lappend ::zsa_members [lindex $path end] $name
    set parent ""
    foreach node $path {
      dict lappend ::zsa_subtree $node $name
      if {![dict exists $::zsa_children $node]} {
        dict set ::zsa_children $node {}
      }
      if {$parent ne "" && $node ni [dict get $::zsa_children $parent]} {
        dict lappend ::zsa_children $parent $node
      }
      set parent $node
    }
  }

  set box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
  set ::zsa_at_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set ::zsa_at_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ::zsa_last ""
  set ::zsa_order {}
  ::zsa_tree_walk [lindex [dict get $::zsa_flop [lindex $names 0] path] 0]
  if {[lsort $::zsa_order] ne [lsort $names]} {
    utl::error FLW 958 "scan reorder: the walk of $scan_in lost flops ([llength $::zsa_order] of [llength $names])"
  }
  dict set orders $scan_in $::zsa_order
}

# =============================================================================
# Stitch
# =============================================================================

# A buffer left with no load after its scan input moved goes, and so does
# the buffer behind it, so that no net is left dangling
proc ::zsa_drop_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 959 "scan reorder: [$net getName] from [$inst getName] has no load left"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::zsa_buffers_removed
    set net $input
  }
}
set ::zsa_buffers_removed 0

# Lockup latch on a hop whose skew breaks hold. DLLx1 is transparent while
# its clock is low, and clocked from the launching flop's leaf it holds the
# launched bit until that clock falls, so the capture flop gains half a
# period of hold.
set lockups 0
dict for {scan_in order} $orders {
  lassign [dict get $chains $scan_in] scan_out domain flops
  lassign [::zsa_chain_ends $scan_in $scan_out] head tail in_term out_term

  # Old scan inputs off their nets
  set released {}
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend released [[$iterm getNet] getName]
    $iterm disconnect
  }
  if {$tail eq "port"} {
    lappend released [[$out_term getNet] getName]
    $out_term disconnect
  } else {
    lappend released [[$tail getNet] getName]
    $tail disconnect
  }

  # New hops
  set net $head
  set previous ""
  foreach name $order {
    set inst [dict get $::zsa_flop $name inst]
    if {$previous ne "" && [::zsa_hop_skew $previous $name] > $::zsa_skew_limit} {
      set launch [dict get $::zsa_flop $previous inst]
      regexp {_ASAP7_75t_(\w+)$} [[$launch getMaster] getName] -> flavour
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_$lockups]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $name
  }
  if {$tail eq "port"} {
    $out_term connect $net
  } else {
    $tail connect $net
  }

  # Buffers that only served the old hops
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      ::zsa_drop_unloaded $net
    }
  }
}
global_connect

# =============================================================================
# Check
# =============================================================================

# Every chain again from its scan_in: the new order exactly, to its own
# scan_out, and every scan flop of the level on one chain
set total 0
dict for {scan_in order} $orders {
  lassign [dict get $chains $scan_in] scan_out domain
  lassign [::zsa_chain_ends $scan_in $scan_out] head tail
  lassign [::zsa_chain_walk $scan_in $head $tail] flops latches
  if {[lmap inst $flops {$inst getName}] ne $order} {
    utl::error FLW 960 "scan reorder: chain $scan_in does not follow its new order"
  }
  incr total [llength $flops]
  utl::report [::zsa_chain_report "Scan reorder: $scan_in reordered, [llength $latches] lockup latches" $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  utl::error FLW 961 "scan reorder: $total flops on the chains, $scan_flops scan flops in the block"
}
utl::report "Scan reorder: $total flops on [dict size $orders] chains, $lockups lockup latches, $::zsa_buffers_removed buffers removed"
