# -----------------------------------------------------------------------------
# pins.tcl : header pin rows, every port on the west edge
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDefUnits])}]

# Spreads one bus over a stretch of the edge on both horizontal layers, three
# bits in seven on M6 and the rest on M4, so that the two layers fill at the
# same rate (alternate tracks: 0.096 um on M4, 0.128 um on M6). Neighbouring
# bits stay within a few tracks of each other.
proc place_pin_span {ports from to} {
  set lower {}
  set upper {}
  set index 0
  foreach port $ports {
    if {($index + 1) * 3 / 7 > $index * 3 / 7} {
      lappend upper $port
    } else {
      lappend lower $port
    }
    incr index
  }
  place_pin_row $lower west $from $to M4
  if {[llength $upper]} {
    place_pin_row $upper west $from $to M6
  }
}

# Alternates two buses bit by bit
proc interleaved {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged {*}$a {*}$b
  }
  return $merged
}

# Groups from south to north, each given a stretch in proportion to its pins:
# the L2 port toward the AXI arbiter, the register bus, then the requests,
# and the responses and OPEN lanes nearest the channels' link registers
# north-west of the header. Channel 3's lane is northmost, since its link
# registers stand closest to the header's corner. The clock, reset and scan
# stand near the middle of the edge, which keeps the header's own trunk to
# the middle of its logic about 45 um shorter than from either corner.
set groups [list \
  [concat [ordered_ports {mem_ar_* mem_aw_* mem_b_*}] [interleaved [ordered_ports mem_r_*] [ordered_ports mem_w_*]]] \
  [ordered_ports cfg_*] \
  [concat clk rst_n scan_en [ordered_ports scan_in*] [ordered_ports scan_out*]] \
  [ordered_ports req_*] \
  [ordered_ports rsp_*] \
  [ordered_ports open0_*] \
  [ordered_ports open1_*] \
  [ordered_ports open2_*] \
  [ordered_ports open3_*]]

set total 0
foreach group $groups {
  incr total [llength $group]
}

# Gaps of 0.4 um between groups; 1 um clear at each corner
set gap 0.4
set from 1.0
set length [expr {$height - 2.0 - $gap * ([llength $groups] - 1)}]
foreach group $groups {
  set to [expr {$from + $length * [llength $group] / double($total)}]
  place_pin_span $group $from $to
  set from [expr {$to + $gap}]
}
