# -----------------------------------------------------------------------------
# pin_rows.tcl : ordered pin rows along an outline edge
# -----------------------------------------------------------------------------

# Ports in bus order: names compared as words, bit indices as numbers
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# Places the ports on one edge between two distances (um) from the edge's
# start (west end or south end), spread evenly, on the layer's tracks and at
# least two tracks apart. Edges are north, south, east or west.
proc place_pin_row {ports edge from to layer} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  set depth 0.2

  set grid [$block findTrackGrid $tech_layer]
  if {$edge in {north south}} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set origin [expr {$origin / double($dbu)}]
  set pitch [expr {$pitch / double($dbu)}]

  set count [llength $ports]
  set step [expr {max(2, int(($to - $from) / $count / $pitch))}]
  set span [expr {($count - 1) * $step * $pitch}]
  if {$span > $to - $from} {
    utl::error FLW 902 "[llength $ports] pins need $span um on the $edge edge, $from to $to"
  }
  set start [expr {$from + (($to - $from) - $span) / 2.0}]
  set track [expr {int(ceil(($start - $origin) / $pitch))}]

  foreach port $ports {
    set along [expr {$origin + $track * $pitch}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] ; set size [list $width $depth] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] ; set size [list $width $depth] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] ; set size [list $depth $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] ; set size [list $depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr track $step
  }
  return [expr {$origin + ($track - $step) * $pitch}]
}
