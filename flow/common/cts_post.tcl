# -----------------------------------------------------------------------------
# cts_post.tcl : SRAM clock pins onto the tree, then timing repair
# -----------------------------------------------------------------------------

# Leaf nets of the register tree: a clock buffer's output that reaches a flop
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} continue
  set net [$output getNet]
  foreach sink [$net getITerms] {
    if {[[$sink getMTerm] getSigType] eq "CLOCK" || [[$sink getMTerm] getName] eq "CLK"} {
      lappend leaves [list $net {*}[$inst getLocation]]
      break
    }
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
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
