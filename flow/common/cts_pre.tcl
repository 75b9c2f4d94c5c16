# -----------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and SRAM clock pins before the tree
# -----------------------------------------------------------------------------

# Clock nets route on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would put them on a macro
# tree of their own clocked well ahead of the flops. cts_post.tcl hangs each
# on the nearest leaf of the register tree.
set ::zsa_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::zsa_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::zsa_sram_clock_pins] SRAM clock pins taken off the tree"
