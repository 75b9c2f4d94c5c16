# -----------------------------------------------------------------------------
# cts_post.tcl : SRAM clock pins onto the tree, then timing repair
# -----------------------------------------------------------------------------

# Leaf nets of the ungated register tree: a clock buffer's output that reaches
# a flop, with no clock gate between it and the clock port
set block [ord::get_db_block]
proc ::zsa_ungated {inst} {
  while {1} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  set drives_flop 0
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[[$sink getInst] getMaster] getName]]} {
      set drives_flop 1
      break
    }
  }
  if {$drives_flop && [::zsa_ungated $inst]} {
    lappend leaves [list $net {*}[$inst getLocation]]
  }
}
if {![llength $leaves] && [llength $::zsa_sram_clock_pins]} {
  error "cts_post: no leaf clock net found for the SRAM clock pins"
}

# Each SRAM clock pin joins the nearest leaf net
foreach entry $::zsa_sram_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts "cts_post: $name/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

# Port budgets count from the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(ZSA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# A level may allow hold repair more buffers than the tool's 20% (ZSA_REPAIR_ARGS)
set repair_args {}
if {[info exists ::env(ZSA_REPAIR_ARGS)]} {
  set repair_args $::env(ZSA_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
