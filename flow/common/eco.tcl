# -----------------------------------------------------------------------------
# eco.tcl : timing, slew and short repair on a routed level
# -----------------------------------------------------------------------------

source $::env(ZSA_COMMON)/eco_report.tcl

set base_results $::env(ZSA_ECO_BASE)
set clock_limit  $::env(ZSA_ECO_CLOCK_SLEW)
set corners      {slow fast typical}

# =============================================================================
# Design and parasitics
# =============================================================================

# A top reads its partitions' typical views in place of the slow ones
set typical_extra $::env(ADDITIONAL_LIBS)
if {[info exists ::env(ZSA_TYPICAL_LIBS)]} {
  set typical_extra $::env(ZSA_TYPICAL_LIBS)
}
define_corners {*}$corners
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
foreach library [concat $::env(TC_NLDM_LIB_FILES) $typical_extra] {
  read_liberty -corner typical $library
}

read_db $base_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit has one set of extraction rules, so every corner reads the same SPEF
proc ::eco_read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

set spef $base_results/6_final.spef
::eco_read_parasitics $spef $corners

# Port budgets count from the built tree. The SDC's loads reach the reduced
# net models only when the SPEF is read again after it.
set ::clock_tree_built 1
read_sdc $::env(ZSA_SDC)
set_propagated_clock [all_clocks]
::eco_read_parasitics $spef $corners

::eco_report before $corners typical $clock_limit

# =============================================================================
# Snapshot of the routed database
# =============================================================================

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
}

proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [::eco_net_pins $net]
}

# =============================================================================
# Incremental routing state
# =============================================================================

remove_fillers
global_route -start_incremental

# =============================================================================
# Clock tree
# =============================================================================

# The resizer legalizes an inserted buffer through the detailed placer, which
# crashes (SIGFPE in pointOffMacro) until it has run once in the session. It
# runs here with every placed cell locked, so nothing moves.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set microns      [$block getDbUnitsPerMicron]

# Port registers
# Sign-off holds every register on a port path within 5% of the period of
# the mean clock arrival, at each corner. A port register outside a window
# 5 ps narrower moves its clock pin to the nearest net of its own tree whose
# loads arrive well inside it. The late ones hang at the far end of long
# leaf wires (u_cmd_queue.accepted_op had 77 ps of slew), so an x12 leaf
# driver upsized gains little. A net that drives no register, or one more
# than 10 um away, feeds a new tree buffer at the moved registers' centroid,
# and its delay is allowed for. Hung straight on the trunk net above their
# leaf, the decompressor's credit registers moved 84 ps earlier, and the
# scan path into their neighbours on the old leaf missed hold by 34 ps.
set clock       [lindex [all_clocks] 0]
set skew_window [expr {0.05 * [get_property $clock period] - 5.0}]
set skew_reach  40.0
set hang_reach  10.0
set hang_delay  20.0
set ::eco_port_registers [::eco_port_registers]

proc ::eco_tree_driver {net} {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq {} || ![[[$driver instance] liberty_cell] is_buffer]} { return {} }
  return $driver
}

proc ::eco_tree_root {net} {
  while {[set driver [::eco_tree_driver $net]] ne {}} {
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction==input"]]
  }
  return [get_full_name $net]
}

proc ::eco_pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

proc ::eco_drives_register {net clock_pins} {
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {[dict exists $clock_pins $load]} { return 1 }
  }
  return 0
}

proc ::eco_worst_offset {row} {
  set worst 0.0
  foreach {corner offset} $row {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# Tree nets above the registers
lassign [::clock_arrival::measure $clock] clock_name clock_pins clock_means
set tree_nets [dict create]
dict for {pin times} $clock_pins {
  set net [get_nets -of_objects $pin]
  while {![dict exists $tree_nets [get_full_name $net]]} {
    dict set tree_nets [get_full_name $net] 1
    set driver [::eco_tree_driver $net]
    if {$driver eq {}} break
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction==input"]]
  }
}

# Each buffered tree net with its root, the places its wire joins and the
# mean offset of its loads from the mean register arrival, then the offset
# at each place
proc ::eco_pin_offsets {pin clock_name clock_means} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock_name]} { return {} }
  set row {}
  dict for {corner time} [dict get $found $clock_name] {
    lappend row $corner [expr {($time - [dict get $clock_means $corner]) * 1e12}]
  }
  return $row
}

set tree_offsets [dict create]
foreach net_name [dict keys $tree_nets] {
  set net [get_nets $net_name]
  set driver [::eco_tree_driver $net]
  if {$driver eq {}} continue
  set places [list [::eco_pin_place $driver]]
  set place_offsets [list [::eco_pin_offsets $driver $clock_name $clock_means]]
  set sums [dict create]
  set count 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set times {}
    if {[dict exists $clock_pins $load]} {
      set times [dict get $clock_pins $load]
    } else {
      set found [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
      if {[dict exists $found $clock_name]} {
        set times [dict get $found $clock_name]
      }
    }
    if {$times eq {}} continue
    dict for {corner time} $times {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
    incr count
    lappend places [::eco_pin_place $load]
    set row {}
    dict for {corner time} $times {
      lappend row $corner [expr {($time - [dict get $clock_means $corner]) * 1e12}]
    }
    lappend place_offsets $row
  }
  if {!$count} continue
  set offsets {}
  dict for {corner sum} $sums {
    lappend offsets $corner [expr {($sum / $count - [dict get $clock_means $corner]) * 1e12}]
  }
  set leaf [::eco_drives_register $net $clock_pins]
  dict set tree_offsets $net_name [list [::eco_tree_root $net] $places $offsets $leaf $place_offsets]
}

# Expected arrival on a candidate net
# By default a moved register is expected at the mean offset of the net's
# loads. With ZSA_ECO_PORT_OFFSET = nearest it is expected at the offset of
# the load or driver nearest to it, and a register with no candidate inside
# the target stays on its leaf. The header's trunk clknet_4_7__leaf_clk runs
# 75 um from its driver, its loads average +4 ps at FF and its far end,
# beside the tracker registers, +22 ps. Twelve buffers hung there took that
# end to +53 ps in the estimate, and the tracker registers from +50 to +80.
# Neither model counts the loads that a move adds: 17 response registers hung
# on clknet_leaf_27_u_response.data_clk made it a 92 ps stage at FF.
set port_offset_model mean
if {[info exists ::env(ZSA_ECO_PORT_OFFSET)]} {
  set port_offset_model $::env(ZSA_ECO_PORT_OFFSET)
}
if {$port_offset_model ni {mean nearest}} {
  error "eco: ZSA_ECO_PORT_OFFSET is $port_offset_model, not mean or nearest"
}

# New port buffers
# Every register moved onto one tree net shares one new buffer by default.
# With ZSA_ECO_PORT_GROUPS = leaf, the registers that come from each old
# leaf get a buffer of their own. On the header, 149 tracker registers from
# 12 leaves shared one buffer, whose clock pins then saw 273 ps of slew.
set port_groups candidate
if {[info exists ::env(ZSA_ECO_PORT_GROUPS)]} {
  set port_groups $::env(ZSA_ECO_PORT_GROUPS)
}
if {$port_groups ni {candidate leaf}} {
  error "eco: ZSA_ECO_PORT_GROUPS is $port_groups, not candidate or leaf"
}

set hung 0
set groups [dict create]
dict for {pin row} [::eco_port_offsets $clock $::eco_port_registers] {
  if {[::eco_worst_offset $row] <= $skew_window} continue
  set name [get_full_name $pin]
  set net_name [get_full_name [get_nets -of_objects $pin]]
  set root [::eco_tree_root [get_nets $net_name]]
  lassign [::eco_pin_place $pin] pin_x pin_y
  set best {}
  dict for {candidate entry} $tree_offsets {
    lassign $entry candidate_root places offsets leaf place_offsets
    if {$candidate eq $net_name || $candidate_root ne $root} continue
    set distance 1e9
    set nearest {}
    foreach place $places place_row $place_offsets {
      lassign $place x y
      set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($microns)}]
      if {$reach < $distance} {
        set nearest $place_row
      }
      set distance [expr {min($distance, $reach)}]
    }
    if {$distance > $skew_reach} continue
    if {$port_offset_model eq "nearest"} {
      if {$nearest eq {}} continue
      set offsets $nearest
    }
    set buffered [expr {!$leaf || $distance > $hang_reach}]
    set expected {}
    foreach {corner offset} $offsets {
      lappend expected $corner [expr {$buffered ? $offset + $hang_delay : $offset}]
    }
    set offset [::eco_worst_offset $expected]
    set rank [expr {$offset <= $skew_window - 10.0 ? $distance : 1e6 + $offset}]
    if {$best eq {} || $rank < [lindex $best 0]} {
      set best [list $rank $candidate $distance $offset $buffered]
    }
  }
  if {$best eq {}} {
    puts "eco: no tree net within $skew_reach um of $name"
    continue
  }
  lassign $best rank candidate distance offset buffered
  if {$port_offset_model eq "nearest" && $rank >= 1e6} {
    puts [format "eco: %s left on %s (%.1f ps), %s expected at %.1f ps" \
      $name $net_name [::eco_worst_offset $row] $candidate $offset]
    continue
  }
  disconnect_pin $net_name $pin
  connect_pin $candidate $pin
  set target $candidate
  if {$buffered} {
    if {$port_groups eq "leaf"} {
      dict lappend groups [list $candidate $net_name] $pin
    } else {
      dict lappend groups $candidate $pin
    }
    set target "a new buffer on $candidate"
  }
  puts [format "eco: %s moved from %s (%.1f ps) to %s (%.1f ps expected, %.1f um)" \
    $name $net_name [::eco_worst_offset $row] $target $offset $distance]
  incr hung
}
puts "eco: $hung port registers moved to another tree net"

# Nets that the resizer changes are estimated from their global routes, and
# every other net keeps its extracted parasitics. The pins above move before
# the estimate, since the resizer refuses to start while a net edited after
# it waits for new parasitics (EST-0104). A moved pin is missing from its
# net's extracted network and reads that net's driver arrival until routed.
estimate_parasitics -global_routing
::eco_read_parasitics $spef $corners

set count 0
dict for {group pins} $groups {
  set candidate $group
  if {$port_groups eq "leaf"} {
    set candidate [lindex $group 0]
  }
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [::eco_pin_place $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $pins] / $microns}]
  set y [expr {$y / [llength $pins] / $microns}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets $candidate] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_port_buffer_$count -net_name eco_port_net_$count
  puts "eco: [llength $pins] port registers on $candidate moved to eco_port_buffer_$count at [format {%.1f %.1f} $x $y] um"
  incr count
}

# Clock slew
# A leaf net whose far registers see a slow clock edge is split: the slow
# registers move to a new tree buffer at their centroid. Upsizing the leaf
# driver gained only 4 ps on the channel, since the slew comes from the wire.
# Port registers stay off the split, since the buffer delays them. An SRAM
# clock pin stays on its leaf while its slew is within the specification's
# 60 ps less 2 ps, since its extracted wire is kept. Split behind
# eco_clock_buffer_7 in the last round, u_staging.g_sram[1] was clocked
# 25 ps later, and its inputs missed hold by 7.5 ps at sign-off against an
# estimate of +6 ps.
set macro_clock_limit [expr {$clock_limit + 8.0}]
set slow_by_net [dict create]
foreach entry [::eco_slow_clock_pins typical $clock_limit] {
  lassign $entry name slew
  set pin [get_pins $name]
  if {[dict exists $::eco_port_registers [get_full_name [$pin instance]]]} continue
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] && $slew <= $macro_clock_limit} {
    puts [format "eco: %s kept on its leaf at %.1f ps" $name $slew]
    continue
  }
  dict lappend slow_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set split 0
dict for {net_name pins} $slow_by_net {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $pins] / $microns}]
  set y [expr {$y / [llength $pins] / $microns}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_buffer_$split -net_name eco_clock_net_$split
  puts "eco: [llength $pins] clock pins of $net_name moved to eco_clock_buffer_$split at [format {%.1f %.1f} $x $y] um"
  incr split
}
::eco_report "clock tree" $corners typical $clock_limit

# =============================================================================
# Design rules and timing
# =============================================================================

repair_design -verbose

set repair_args {}
if {[info exists ::env(ZSA_REPAIR_ARGS)]} {
  set repair_args $::env(ZSA_REPAIR_ARGS)
}

# Margins
# Threshold swaps and sizing go first, to a 25 ps margin. A swap keeps the
# cell's footprint, but the router takes up every changed cell's wires again,
# swaps included (run zsa_channel-eco-4). Buffering then repairs to 15 ps, because
# the extracted setup slack of run zsa_channel-eco-2 came out 14.3 ps below
# its estimate. A buffering pass to 30 ps changed 606 cells and overflowed
# the incremental global route (GRT-0116). Hold there lost 5.5 ps against
# its estimate, so hold repairs to 6 ps. A margin of 9 ps found 1,976
# endpoints against 188 at 5 ps. Buffer removal merges nets that the
# incremental global router does not hold (GRT-0013 on the channel), and it
# would change the frozen netlist.
puts "eco: routed design for the resizer: [design_is_routed]"
set sizing_margin 25.0
set setup_margin  15.0
set hold_margin   6.0
repair_timing -setup -setup_margin $sizing_margin -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose

# Hold repair only adds buffers, and the resizer legalizes them with the
# detailed placer, which also shifts the cells around them. Their nets then
# lose their wires, wherever the cells are put back later. The last round
# shifted 1,342 unchanged cells so, 685 of them along the south pin edge,
# and routing them again left 821 markers there. Every placed cell is
# locked through hold repair, so only the new buffers move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$repair_args -verbose
foreach inst $held {
  $inst setPlacementStatus PLACED
}

::eco_report repaired $corners typical $clock_limit

# =============================================================================
# Legalization
# =============================================================================

# A threshold swap in place keeps the outline and every pin shape, so it
# counts as unchanged
proc ::eco_pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc ::eco_same_cell {start_cells inst} {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { return 0 }
  set master [lindex [dict get $start_cells $name] 0]
  set now [$inst getMaster]
  if {$now eq $master} { return 1 }
  return [expr {[::eco_pin_shapes $now] eq [::eco_pin_shapes $master]}]
}

proc ::eco_unchanged {start_cells inst} {
  if {![::eco_same_cell $start_cells $inst]} { return 0 }
  lassign [dict get $start_cells [$inst getName]] master orient x y
  return [expr {[$inst getOrient] eq $orient && [$inst getLocation] eq [list $x $y]}]
}

# Routed places
# Any unchanged cell that the resizer moved all the same goes back to its
# routed place
set restored 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![::eco_same_cell $start_cells $inst]} continue
  lassign [dict get $start_cells [$inst getName]] master orient x y
  if {[$inst getOrient] ne $orient || [$inst getLocation] ne [list $x $y]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}

# Hold buffers off the pin edges
# A hold buffer goes midway between driver and load, so one on an input port
# path lands among the port buffers along the pin edge. Those within 5.4 um
# of the north or south edge move to their loads, and at least that far in.
set die       [$block getDieArea]
set pin_band  [expr {round(5.4 * $microns)}]
set edge_low  [expr {[$die yMin] + $pin_band}]
set edge_high [expr {[$die yMax] - $pin_band}]
set relocated 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || ![string match hold* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y >= $edge_low && $y <= $edge_high} continue
  set output [$inst getFirstOutput]
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
    incr loads
  }
  if {!$loads} continue
  set target_y [expr {min(max($sum_y / $loads, $edge_low), $edge_high)}]
  $inst setLocation [expr {$sum_x / $loads}] $target_y
  incr relocated
}
puts "eco: $restored unchanged cells returned to their routed places, $relocated hold buffers moved off the pin edges"

# Legalization
# Only new and resized cells may move: every unchanged placed cell is locked
# around the legalizer and released after it
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [::eco_unchanged $start_cells $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[::eco_unchanged $start_cells $inst]} continue
  if {[::eco_same_cell $start_cells $inst]} {
    incr moved
  } else {
    incr changed
  }
}
puts "eco: placement: $changed cells new or resized, $moved unchanged cells moved"
if {$moved} {
  error "eco: $moved unchanged cells moved in legalization"
}

# =============================================================================
# Wires to reroute
# =============================================================================

# A net loses its wires when its pins changed, or when one of its cells was
# added, resized or moved
set changed_cells [dict create]
foreach inst [$block getInsts] {
  if {![::eco_unchanged $start_cells $inst]} {
    dict set changed_cells [$inst getName] 1
  }
}
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [::eco_net_pins $net]} {
    dict set reroute $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      dict set reroute $name 1
      break
    }
  }
}

# A kept wire that ends on a gcell boundary inside a pin of its own net
# stops the router (DRT-1231, seen on a scan enable pin of the channel).
# The first rounds of an incremental route run every worker, and the worker
# on that side of the boundary takes the pin as a terminal without finding
# one of its access points inside. The routed stage left such ends where its
# workers split a wire, so these nets are routed afresh.
proc ::eco_boundary_pin {net decoder x_lines y_lines} {
  set shapes {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set via [expr {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA}]
    if {!$via && $opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {![dict exists $x_lines $x] && ![dict exists $y_lines $y]} continue
    if {$shapes eq {}} {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach pair [$iterm getGeometries] {
          lassign $pair layer box
          lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pin]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
          }
        }
      }
    }
    set layer [[$decoder getLayer] getName]
    foreach shape $shapes {
      lassign $shape shape_layer x_min y_min x_max y_max pin
      if {(!$via && $shape_layer ne $layer) || $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
        continue
      }
      return $pin
    }
  }
  return {}
}

set grid [$block getGCellGrid]
set x_lines [dict create]
foreach x [$grid getGridX] {
  dict set x_lines $x 1
}
set y_lines [dict create]
foreach y [$grid getGridY] {
  dict set y_lines $y 1
}
set decoder [odb::dbWireDecoder]
set boundary_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $reroute [$net getName]]} continue
  set pin [::eco_boundary_pin $net $decoder $x_lines $y_lines]
  if {$pin ne {}} {
    puts "eco: [$net getName] ends a wire on a gcell boundary inside $pin"
    dict set reroute [$net getName] 1
    incr boundary_nets
  }
}

# Nets that the routed stage left with a violation are routed afresh
set drc_nets 0
set report [open $::env(ZSA_ECO_DRC_REPORT)]
foreach line [split [read $report] \n] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string map {\\ {}} [string range $source 4 end]]
    if {[$block findNet $name] ne "NULL" && ![dict exists $reroute $name]} {
      dict set reroute $name 1
      incr drc_nets
    }
  }
}
close $report

# SRAM pin edges
# Every SRAM's M4 pins stand 0.288 um apart along one edge, and an M5 track
# runs right over that column (x = 18.012 um on the west SRAMs, 77.772 um on
# the east ones). Address and control nets shared by the two SRAMs of a
# column take that track as a free vertical path and drop a via onto the pin
# column next to another net's pin, which the router could not repair at
# u_staging.g_sram[1] in either the routed stage or the last round (an M4
# short and end-of-line markers). A keep-out on M5 over each pin column,
# held only through this round's routing, leaves the pins their planar M4
# access from the logic side. Nets with M5 wires under it are routed afresh.
set tech [[ord::get_db] getTech]
set keep_layer [$tech findLayer M5]
set keep_side  36
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach pair [$iterm getGeometries] {
      lassign $pair layer box
      if {[$layer getName] ne "M4"} continue
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {$xs eq {}} continue
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $keep_side}] [expr {[tcl::mathfunc::min {*}$ys] - $keep_side}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $keep_side}] [expr {[tcl::mathfunc::max {*}$ys] + $keep_side}]]
  lappend keep_outs [odb::dbObstruction_create $block $keep_layer {*}$area] $area
  puts "eco: M5 keep-out over the pin column of [$inst getName] at [lmap value $area {format %.3f [expr {$value / double($microns)}]}] um"
}

# An M5 segment or a via to M5 that lies within 12 nm of a keep-out
proc ::eco_under_keep_out {net decoder layer areas} {
  $decoder begin [$net getWire]
  set on_layer 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set on_layer [expr {[$decoder getLayer] eq $layer}]
      set last {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set touches [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
      if {$touches && $last ne {}} {
        lassign $last x y
        foreach {x0 y0 x1 y1} $areas {
          if {$x >= $x0 - 12 && $x <= $x1 + 12 && $y >= $y0 - 12 && $y <= $y1 + 12} { return 1 }
        }
      }
      set on_layer [expr {[$decoder getLayer] eq $layer}]
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
    set point [lrange [$decoder getPoint] 0 1]
    if {$on_layer} {
      lassign $point x y
      lassign $point last_x last_y
      if {$last ne {}} {
        lassign $last last_x last_y
      }
      foreach {x0 y0 x1 y1} $areas {
        if {max($x, $last_x) >= $x0 - 12 && min($x, $last_x) <= $x1 + 12 &&
            max($y, $last_y) >= $y0 - 12 && min($y, $last_y) <= $y1 + 12} { return 1 }
      }
    }
    set last $point
  }
  return 0
}

set areas {}
foreach {keep_out area} $keep_outs {
  lappend areas {*}$area
}
set keep_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $reroute [$net getName]]} continue
  if {[::eco_under_keep_out $net $decoder $keep_layer $areas]} {
    dict set reroute [$net getName] 1
    incr keep_nets
  }
}

set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved"
puts "eco: $unrouted nets without wires go to the router"
puts "eco: wires of $destroyed nets removed, $boundary_nets of them for ends on a gcell boundary, $drc_nets for the routed stage's violations and $keep_nets under the M5 keep-outs"

# =============================================================================
# Routing
# =============================================================================

# On the header the incremental route ended with overflow (GRT-0116, run
# zsa_header-eco-1), which its detailed router then resolves. Its report is
# kept beside the round's.
set congestion_flags {}
if {[info exists ::env(ZSA_ECO_ALLOW_CONGESTION)] && $::env(ZSA_ECO_ALLOW_CONGESTION)} {
  lappend congestion_flags -allow_congestion
}
global_route -end_incremental {*}$congestion_flags \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

foreach {keep_out area} $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# =============================================================================
# Fill and output
# =============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
