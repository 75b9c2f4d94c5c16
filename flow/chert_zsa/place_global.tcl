# -----------------------------------------------------------------------------
# place_global.tcl : scan stitching and fence release after global placement
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/scan_stitch.tcl

# The fence has put the top logic in place. Detailed placement would push
# the repair and clock buffers that later join its paths out of it, so it
# is dissolved here and the cells stay where global placement left them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  utl::report "Fence [$region getName] released"
  odb::dbRegion_destroy $region
}
