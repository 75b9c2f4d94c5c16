# -----------------------------------------------------------------------------
# cts_pre.tcl : partition clock pins held off the top's tree
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/cts_pre.tcl

# The tree builder put the partitions and the top's clock gates on one macro
# tree and balanced them against the partitions' own insertion delay, which
# spread the top's registers from 370 to 850 ps. The partitions are fed from
# a trunk of their own once the register tree is built (cts_post.tcl).
set ::zsa_partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend ::zsa_partition_clock_pins [list [$inst getName] [[$inst getMaster] getName]]
  $iterm disconnect
}
puts "cts_pre: clock pins of [llength $::zsa_partition_clock_pins] partitions taken off the tree"
