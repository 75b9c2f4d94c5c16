# -----------------------------------------------------------------------------
# route_release.tcl : remove the router's pin keep-outs
# -----------------------------------------------------------------------------

foreach obstruction $::zsa_route_keepouts {
  odb::dbObstruction_destroy $obstruction
}
utl::report "route_release: [llength $::zsa_route_keepouts] keep-outs removed"
