# -----------------------------------------------------------------------------
# pins.tcl : channel pin rows, link north and the rest south
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set middle [expr {$width / 2.0}]

# North edge: tile-buffer link, command then store then load
place_pin_row [concat [ordered_ports link_cmd_*] [ordered_ports link_st_*] [ordered_ports link_ld_*]] \
  north 2.0 [expr {$width - 2.0}] M5

# South edge, middle: clock, reset and scan
place_pin_row [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] \
  south [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5

# South edge, west half: OPEN lane and uplink
place_pin_row [concat [ordered_ports open_*] [ordered_ports up_req_*] [ordered_ports up_data_*]] \
  south 1.0 [expr {$middle - 1.2}] M5

# South edge, east half: downlink and register bus
place_pin_row [concat [ordered_ports dn_data_*] [ordered_ports dn_msg_*] [ordered_ports cfg_*]] \
  south [expr {$middle + 1.2}] [expr {$width - 1.0}] M5
