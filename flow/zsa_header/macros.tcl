# -----------------------------------------------------------------------------
# macros.tcl : data SRAM pairs facing across way select, tags between
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/macro_place.tcl

# The two data SRAMs that hold the same half of the line for the two ways
# share their write data, so pairs are found by the net on wd_in[0]. Within a
# pair, and between the pairs and the two tags, the order is by name.
set pairs {}
foreach sram [macros_of fakeram_256x128 4] {
  dict lappend pairs [[[$sram findITerm {wd_in[0]}] getNet] getName] $sram
}
if {[dict size $pairs] != 2} {
  utl::error FLW 911 "expected two pairs of data SRAMs sharing write data, found [dict size $pairs]"
}
set pairs [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $pairs]]
lassign [lindex $pairs 0] west_left west_right
lassign [lindex $pairs 1] east_left east_right
set tags [macros_of fakeram7_256x32 2]

set data_width [master_width fakeram_256x128]
set tag_width [master_width fakeram7_256x32]
set tag_height [master_height fakeram7_256x32]
lassign [core_box] core_left core_bottom core_right core_top

# West to east: port registers, one pair around its way select, the tags back
# to back with the compare between them, the other pair around its way
# select. Each macro's pin edge faces the logic channel beside it. The SRAMs
# sit on the south edge, leaving a strip along the north edge.
set halo 2.16
set free [expr {$core_right - $core_left - 4 * $data_width - 2 * $tag_width - 7 * $halo}]
# Every port enters on the west edge, so the west channel holds the
# registers of about 1,400 ports and takes 23% of the free width. The compare
# channel holds the lookup's set registers and their clock gates, and at 35%
# its foot reached 83% cell area after the clock tree; it takes 46%.
set west_channel [expr {0.23 * $free}]
set way_channel [expr {0.155 * $free}]
set compare_channel [expr {$free - $west_channel - 2 * $way_channel}]

set x [on_macro_grid_above [expr {$core_left + $west_channel + $halo}]]
place_macro_at $west_left $x $core_bottom MY
set x [on_macro_grid_above [expr {$x + $data_width + $way_channel + 2 * $halo}]]
place_macro_at $west_right $x $core_bottom R0
set x [on_macro_grid_above [expr {$x + $data_width}]]
set tag_bottom [on_row [expr {$core_bottom + $tag_height / 2.0}]]
place_macro_at [lindex $tags 0] $x $tag_bottom MY
set x [on_macro_grid_above [expr {$x + $tag_width + $compare_channel + 2 * $halo}]]
place_macro_at [lindex $tags 1] $x $tag_bottom R0
set x [on_macro_grid_above [expr {$x + $tag_width}]]
place_macro_at $east_left $x $core_bottom MY
set x [on_macro_grid_below [expr {$core_right - $data_width}]]
place_macro_at $east_right $x $core_bottom R0
