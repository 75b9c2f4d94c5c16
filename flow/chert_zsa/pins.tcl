# -----------------------------------------------------------------------------
# pins.tcl : top pin rows, links north and the L2 and register ports south
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/pin_rows.tcl
source $::env(ZSA_LEVEL)/layout.tcl

# North edge: each core's link straight above its channel's link pin, so that
# the wire drops on M5 through the margin
set channel [[ord::get_db] findMaster zsa_channel]
set depth 0.2
set pin_width [um [[[ord::get_db_tech] findLayer M5] getWidth]]
for {set core 0} {$core < 4} {incr core} {
  foreach port [ordered_ports core${core}_*] {
    set inner [string map [list core${core}_ link_] $port]
    set mterm [$channel findMTerm $inner]
    if {$mterm eq "NULL"} {
      utl::error FLW 941 "zsa_channel has no pin $inner for $port"
    }
    set box [$mterm getBBox]
    set x [expr {[channel_x $core] + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name $port -layer M5 -location [list $x $::layout(die_height)] \
      -pin_size [list $pin_width $depth] -force_to_die_boundary
  }
}

# South edge, west end: clock, resets and scan beside the clock spine
set west_end [place_pin_row [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] \
  south 1.0 12.0 M5]

# South edge, west half: register port, then the AXI4 port, so that the
# top logic's port registers stand beside their pins and not under the header
set register_end [place_pin_row [concat reg_clk reg_rst_n [ordered_ports {reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata*}]] \
  south [expr {$west_end + 0.5}] [expr {$west_end + 20.0}] M5]
set west_half [expr {min($::layout(header_x) - 2 * $::layout(margin), $::layout(die_width) / 2.0)}]
place_pin_row [concat [ordered_ports axi_ar*] [ordered_ports axi_r*] [ordered_ports axi_aw*] \
  [ordered_ports axi_w*] [ordered_ports axi_b*]] south [expr {$register_end + 0.5}] $west_half M5
