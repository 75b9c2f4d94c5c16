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
# most of it along M7 and M8; this grid drops 2.05% (run chert_zsa-signoff-3).
# The M6 offset puts a strap pair in the rows above the channels.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.4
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

# A narrow M6 pair between the core's pairs over the channels took the
# project's drop over channel 3 from 2.05% to 1.24% on a copy of the routed
# grid (run chert_zsa-ir-2). With it, 8% less M6 and the 1.56:1 outline,
# global route left 2,346 overflows on M6 over the channel band, where the
# eastern channels' buses cross the header's shadow, against 16 on M6 without
# it on a trial outline 2.16 um taller (run chert_zsa-grt-5). The grid keeps
# the core's pairs alone until the buses are planned with the narrow pair.
add_pdn_connect -grid channels -layers {M5 M6}

# Header: its M6 supply pins join the M7 straps that cross it
define_pdn_grid -name header -voltage_domains CORE -macro -cells zsa_header -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid header -layers {M6 M7} -cut_pitch 0.078
