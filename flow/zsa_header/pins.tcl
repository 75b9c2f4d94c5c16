# -----------------------------------------------------------------------------
# pins.tcl : header pin rows, responses north, requests and L2 west
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDefUnits])}]
set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]
set middle [expr {$width / 2.0}]

# North edge, middle: clock, reset and scan
place_pin_row [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] \
  north [expr {$middle - 1.0}] [expr {$middle + 1.0}] M5

# North edge, west end: responses, nearest the response router and the link
# registers of the cores to the west
place_pin_row [ordered_ports rsp_*] north 1.0 [expr {$middle - 1.2}] M5

# North edge, east half: OPEN lanes in channel order
place_pin_row [ordered_ports open*] north [expr {$middle + 1.2}] [expr {$width - 1.0}] M5

# West edge: L2 port on M4; requests and the register bus on M6 above it.
# The request arbiter lies west of the header, so its requests enter here
# and not along the strip under the channels.
place_pin_row [ordered_ports mem_*] west 1.0 [expr {$height - 1.0}] M4
place_pin_row [ordered_ports req_*] west 1.0 [expr {$height - 12.0}] M6
place_pin_row [ordered_ports cfg_*] west [expr {$height - 11.0}] [expr {$height - 1.0}] M6
