# -----------------------------------------------------------------------------
# layout.tcl : partition positions of the top level
# -----------------------------------------------------------------------------

# ORFS sources hooks inside procedures, so the layout lives in ::layout.
source $::env(ZSA_COMMON)/macro_place.tcl

# Channels abreast along the north edge in core order, the header centred in
# the south band below the link register strip
set ::layout(margin) 2.16
set ::layout(gap) 4.32
set ::layout(strip) 10.8

set ::layout(channel_width) [master_width zsa_channel]
set ::layout(channel_height) [master_height zsa_channel]
set ::layout(header_width) [master_width zsa_header]
set ::layout(header_height) [master_height zsa_header]

set die [[ord::get_db_block] getDieArea]
set ::layout(die_width) [um [$die dx]]
set ::layout(die_height) [um [$die dy]]
set width [expr {4 * $::layout(channel_width) + 3 * $::layout(gap) + 2 * $::layout(margin)}]
set height [expr {2 * $::layout(margin) + $::layout(channel_height) + $::layout(strip) + $::layout(header_height)}]
if {abs($width - $::layout(die_width)) > 0.001 || abs($height - $::layout(die_height)) > 0.001} {
  utl::error FLW 940 "the partitions need a die of $width x $height um, DIE_AREA gives $::layout(die_width) x $::layout(die_height)"
}

set ::layout(channel_y) [expr {$::layout(die_height) - $::layout(margin) - $::layout(channel_height)}]
set ::layout(header_x) [on_site [expr {($::layout(die_width) - $::layout(header_width)) / 2.0}]]
set ::layout(header_y) $::layout(margin)

proc channel_x {index} {
  return [expr {$::layout(margin) + $index * ($::layout(channel_width) + $::layout(gap))}]
}
