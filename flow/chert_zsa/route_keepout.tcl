# -----------------------------------------------------------------------------
# route_keepout.tcl : M7 keep-out over the partitions' M6 pins
# -----------------------------------------------------------------------------

# The header's M6 pins lie inside its abstract's M6 obstruction, and M7 over
# the header is free, so the router dropped a via into M7 on each pin. At a
# pin pitch of 0.256 um those vias broke the cut spacing and shorted to the
# obstruction: 1,588 markers, every one at the header's west edge (run
# chert_zsa-route-1). With M7 held over the pins the router must leave each
# pin west on M6, and it may turn only outside the partition.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer M6]
set above [$tech findLayer M7]
set margin_x [ord::microns_to_dbu 0.1]
set margin_y [ord::microns_to_dbu 0.05]

set ::zsa_route_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set on_layer 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $pin_layer} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} continue
    set box [$iterm getBBox]
    lappend ::zsa_route_keepouts [odb::dbObstruction_create $block $above \
      [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
}
utl::report "route_keepout: [llength $::zsa_route_keepouts] M7 keep-outs over partition M6 pins"
