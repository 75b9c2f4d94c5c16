# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by placed location
# -----------------------------------------------------------------------------

# ZSA_SCAN_CHAINS lists {scan_in scan_out clock_port} for each chain. A clock
# domain's flops are cut into vertical stripes, one per chain of that domain,
# and each stripe is walked in bands from the end nearest its scan_in pin, the
# direction turning at every band so that neighbours stay close.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_height [expr {round(2.7 * $dbu)}]

# Clock port that drives a pin, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net seen past a port buffer: the buffer's output for an input, its input for an output
proc past_port_buffer {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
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

# Chain flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] $inst
}

set chains {}
foreach chain $::env(ZSA_SCAN_CHAINS) {
  dict lappend chains [lindex $chain 2] $chain
}
foreach domain [dict keys $domains] {
  if {![dict exists $chains $domain]} {
    utl::error FLW 930 "[llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
  }
}

set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

dict for {domain specs} $chains {
  if {![dict exists $domains $domain]} {
    utl::error FLW 931 "no scan flops on clock $domain"
  }

  # Vertical stripes of equal count, west to east
  set flops {}
  foreach inst [dict get $domains $domain] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $specs]
  set total [llength $flops]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $specs $index] scan_in scan_out
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]

    # Bands from the scan_in pin's end, turning at each band
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    lassign [$in_term getFirstPinLocation] ok pin_x pin_y
    set from_top [expr {$pin_y > $middle_y}]
    set keyed {}
    foreach flop $stripe {
      lassign $flop x y inst
      set band [expr {$y / $band_height}]
      if {$from_top} {
        set band [expr {-$band}]
      }
      lappend keyed [list $band $x $inst]
    }
    set ordered {}
    set turn 0
    set previous ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lassign $entry band
      if {$band ne $previous} {
        if {$previous ne ""} {
          lappend ordered {*}[expr {$turn ? [lreverse $group] : $group}]
          set turn [expr {!$turn}]
        }
        set group {}
        set previous $band
      }
      lappend group [lindex $entry 2]
    }
    lappend ordered {*}[expr {$turn ? [lreverse $group] : $group}]

    # Stitch scan_in, the flops and scan_out
    set head [past_port_buffer $in_term]
    if {$head eq ""} {
      set head [$in_term getNet]
    }
    foreach inst $ordered {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $head
      set head [[$inst findITerm QN] getNet]
    }
    set tail [past_port_buffer $out_term]
    if {$tail eq ""} {
      set old [$out_term getNet]
      $out_term disconnect
      $out_term connect $head
    } else {
      set old [$tail getNet]
      $tail disconnect
      $tail connect $head
    }

    # Remove the tie cell that held scan_out low
    if {$old ne "NULL" && [$old getBTermCount] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    utl::report "Scan chain $scan_in -> $scan_out on $domain: [llength $ordered] flops"
  }
}

# Supplies of the port buffers and of anything else added since the grid
global_connect
