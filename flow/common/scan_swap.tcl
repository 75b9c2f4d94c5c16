# -----------------------------------------------------------------------------
# scan_swap.tcl : swap flip-flops for scan flip-flops
# -----------------------------------------------------------------------------

# scan_replace crashes on ASAP7, so every DFFHQN becomes an SDFHx1 of the same
# threshold voltage here. SE joins scan_en. SI is parked on the flop's own QN
# until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer flops stay plain. In the flat netlist each flop keeps the
# source attribute of its RTL, which names zsa_sync.sv or zsa_reset_sync.sv.
if {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)} {
  utl::error FLW 921 "the scan swap reads a flat netlist; set SYNTH_HIERARCHICAL to 0"
}
set synchronizers {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set source ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\(\*} $line]} {
    regexp {src = "([^"]*)"} $line -> source
    continue
  }
  if {[regexp {^\s*DFFHQNx\d_ASAP7_75t_\w+\s+(\S+)} $line -> name]
      && [regexp {zsa_(reset_)?sync\.sv} $source]} {
    dict set synchronizers [string map {\\ ""} $name] 1
  }
  set source ""
}
close $netlist

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavour]} continue
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ ""} $name]]} {
    incr kept
    continue
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  $scan_flop setOrigin {*}$origin
  $scan_flop setOrient $orient
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

utl::report "Scan swap: $swapped flip-flops now SDFHx1, $kept synchronizer flip-flops kept off the chains"
if {$kept != [dict size $synchronizers]} {
  utl::error FLW 920 "the netlist has [dict size $synchronizers] synchronizer flip-flops, the database $kept"
}
