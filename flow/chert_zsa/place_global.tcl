# -----------------------------------------------------------------------------
# place_global.tcl : scan stitching and fence release after global placement
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/scan_stitch.tcl

# The scan enable's fanout net is free for the resize stage's tree again
unset_dont_touch [get_nets scan_en_fanout]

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

# A scan output that synthesis tied low has no port buffer, so the stitched
# chain would drive the pin from its last flop (scan_out[23] at sign-off, run
# chert_zsa-signoff-3). Such a pin gets a buffer beside it.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_port_buffer]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block ${name}_port_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  utl::report "Port buffer added on [$bterm getName]"
}
