# -----------------------------------------------------------------------------
# place_detail.tcl : long-wire repeaters and cells off the partitions
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/macro_place.tcl

# Long wires
# The stock repair buffers only for slew and capacitance on placement's
# estimate, which left the register bus to the partitions (420 um) and the
# eastern channels' link buses unbuffered. Global route then put parts of them
# on M2 and M3, and their first repair there began at -893 ps (run
# chert_zsa-grt-7). 150 um is the resizer's own longest wire for its buffers.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 150 -verbose

# Cells off the partitions
# Repair buffers a long wire along its estimated route, which may cross the
# header, and the legalizer moves a cell at most 100 rows. One such buffer, 32
# um inside the header, stopped detailed placement (DPL-0036). Each cell over
# a partition or its halo goes to the nearest edge outside it first.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(ZSA_PARTITION_HALO) halo_x halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x0 - [$box getDX]}] [$box yMin] [expr {$x - $x0}]] \
      [list $x1 [$box yMin] [expr {$x1 - $x}]] \
      [list [$box xMin] [expr {$y0 - [$box getDY]}] [expr {$y - $y0}]] \
      [list [$box xMin] $y1 [expr {$y1 - $y}]]]
    set inside {}
    foreach move $moves {
      lassign $move new_x new_y
      if {$new_x >= [$core xMin] && $new_x + [$box getDX] <= [$core xMax] &&
          $new_y >= [$core yMin] && $new_y + [$box getDY] <= [$core yMax]} {
        lappend inside $move
      }
    }
    lassign [lindex [lsort -integer -index 2 $inside] 0] new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
puts "place_detail: $moved cells moved off the partitions"
