# -----------------------------------------------------------------------------
# macros.tcl : partitions of the top level
# -----------------------------------------------------------------------------

source $::env(ZSA_LEVEL)/layout.tcl

set channels [macros_of zsa_channel 4]
for {set core 0} {$core < 4} {incr core} {
  place_macro_at [lindex $channels $core] [channel_x $core] $::layout(channel_y) R0
}
place_macro_at [lindex [macros_of zsa_header 1] 0] $::layout(header_x) $::layout(header_y) R0
