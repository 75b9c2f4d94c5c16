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
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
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

# Nets that the resizer changes are estimated from their global routes, and
# every other net keeps its extracted parasitics
estimate_parasitics -global_routing
::eco_read_parasitics $spef $corners

# =============================================================================
# Clock slew
# =============================================================================

# A leaf net whose far registers see a slow clock edge is split: the slow
# registers move to a new tree buffer at their centroid. Upsizing the leaf
# driver gained only 4 ps on the channel, since the slew comes from the wire.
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
set slow_by_net [dict create]
foreach entry [::eco_slow_clock_pins typical $clock_limit] {
  set pin [get_pins [lindex $entry 0]]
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
  set microns [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $pins] / $microns}]
  set y [expr {$y / [llength $pins] / $microns}]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets $net_name] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clock_buffer_$split -net_name eco_clock_net_$split
  puts "eco: [llength $pins] clock pins of $net_name moved to eco_clock_buffer_$split at [format {%.1f %.1f} $x $y] um"
  incr split
}
::eco_report "clock split" $corners typical $clock_limit

# =============================================================================
# Design rules and timing
# =============================================================================

repair_design -verbose

set repair_args {}
if {[info exists ::env(ZSA_REPAIR_ARGS)]} {
  set repair_args $::env(ZSA_REPAIR_ARGS)
}
# Buffer removal merges nets that the incremental global router does not
# hold (GRT-0013 on the channel), and it would change the frozen netlist
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args -verbose

::eco_report repaired $corners typical $clock_limit

# =============================================================================
# Legalization
# =============================================================================

# Only new and resized cells may move: every unchanged placed cell is locked
# around the legalizer and released after it
proc ::eco_unchanged {start_cells inst} {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} { return 0 }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  return [expr {$now eq [dict get $start_cells $name]}]
}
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
puts "eco: [dict size $changed_cells] cells added, resized or moved"
puts "eco: wires of $destroyed nets removed, $boundary_nets of them for ends on a gcell boundary and $drc_nets for the routed stage's violations"

# =============================================================================
# Routing
# =============================================================================

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# =============================================================================
# Fill and output
# =============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
