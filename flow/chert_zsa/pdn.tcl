# -----------------------------------------------------------------------------
# pdn.tcl : top M8 and M9 mesh, M7 and M6 straps to the partitions
# -----------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh: M9 at half and M8 at a quarter of the 40 um bump pitch, M7 and M6
# straps below them, and the standard-cell rails of the strip and bands on M1,
# M2 and M5. With M8 and M9 at 40 um and M7 at 10.8 um, the top's grid dropped
# 3.5% with the partitions' current spread over their pins (ir_partitions),
# most of it along M7 and M8; this grid drops 1.3%. The M6 offset puts a strap
# pair in the rows above the channels.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_offset 3.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's default pitch break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Channels: their M5 supply pins join the M6 straps that cross them. A halo
# of 1.08 um, the rows' own, trimmed the rail on the first row beside a
# partition, whose cells then drew their current along M1 (3% at the west end
# of the rows above channel 0).
define_pdn_grid -name channels -voltage_domains CORE -macro -cells zsa_channel -halo {2.16 0.54 2.16 0.54}

# Channel M6 straps in phase with the core's
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set channel_offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zsa_channel"} continue
  set channel_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  lappend channel_offsets [format %.3f [expr {fmod($core_y + $m6_offset - $channel_y + 5.4 * 1000, 5.4)}]]
}
set channel_offsets [lsort -unique $channel_offsets]
if {[llength $channel_offsets] != 1} {
  utl::error FLW 947 "channels need different M6 offsets: $channel_offsets"
}
set channel_offset [lindex $channel_offsets 0]

# A grid with its own M6 takes that layer from the core grid over the
# channels, so the core's pair is drawn again here. The narrow pair between
# them halves the run along a channel's 0.12 um M5 pins to the next crossing,
# which held 9 of the 12.9 mV over the SRAM column of channel 3.
add_pdn_stripe -grid channels -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $channel_offset
add_pdn_stripe -grid channels -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset [expr {fmod($channel_offset + 2.7, 5.4)}]
add_pdn_connect -grid channels -layers {M5 M6}
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch 0.078

# Header: its M6 supply pins join the M7 straps that cross it
define_pdn_grid -name header -voltage_domains CORE -macro -cells zsa_header -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid header -layers {M6 M7} -cut_pitch 0.078
