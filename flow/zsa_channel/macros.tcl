# -----------------------------------------------------------------------------
# macros.tcl : staging SRAM columns on the channel's west and east edges
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/macro_place.tcl

set block [ord::get_db_block]
set srams [macros_of fakeram_256x64 4]

# Two columns of two, centred on the core's height. West copies are mirrored
# so that every SRAM's pin edge faces the logic between the columns; the first
# two by name (the low half of the word) go west.
set sram_width [master_width fakeram_256x64]
set sram_height [master_height fakeram_256x64]
lassign [core_box] core_left core_bottom core_right core_top
set bottom [expr {floor((($core_bottom + $core_top) / 2.0 - $sram_height) / 2.16) * 2.16}]
set top [expr {ceil(($bottom + $sram_height) / 2.16 - 1e-6) * 2.16}]
set east [on_site_below [expr {$core_right - $sram_width}]]

place_macro_at [lindex $srams 0] $core_left $bottom MY
place_macro_at [lindex $srams 1] $core_left $top MY
place_macro_at [lindex $srams 2] $east $bottom R0
place_macro_at [lindex $srams 3] $east $top R0

# Detailed routing found no path to pins of an east SRAM with logic at 67%
# density in front of them
foreach sram $srams {
  pin_edge_blockage $sram 2.16 2.16
}
