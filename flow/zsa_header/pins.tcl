# -----------------------------------------------------------------------------
# pins.tcl : header pin rows, channel side north and L2 port west
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
set middle [expr {$width / 2.0}]

# North edge, middle: clock, reset and scan
place_pin_row [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] \
  north [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5

# North edge, west half: OPEN lanes in channel order
place_pin_row [ordered_ports open*] north 1.0 [expr {$middle - 1.2}] M5

# North edge, east half: request and response ports
place_pin_row [concat [ordered_ports req_*] [ordered_ports rsp_*]] \
  north [expr {$middle + 1.2}] [expr {$width - 1.0}] M5

# West edge: L2 port, then the register bus at the north end
place_pin_row [ordered_ports mem_*] west 1.0 [expr {$height - 12.0}] M4
place_pin_row [ordered_ports cfg_*] west [expr {$height - 11.0}] [expr {$height - 1.0}] M4
