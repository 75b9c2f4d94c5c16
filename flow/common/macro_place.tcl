# -----------------------------------------------------------------------------
# macro_place.tcl : macro queries and placement by odb
# -----------------------------------------------------------------------------

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Instances of a master, sorted by name, checked against the expected count
proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "expected $count instances of $master, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_width {name} {
  return [um [[[ord::get_db] findMaster $name] getWidth]]
}

proc master_height {name} {
  return [um [[[ord::get_db] findMaster $name] getHeight]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# Rounds a height to the row grid (0.27 um) and a width to the site grid (0.054 um)
proc on_row {y} {
  return [expr {round($y / 0.27) * 0.27}]
}

proc on_site {x} {
  return [expr {round($x / 0.054) * 0.054}]
}

proc on_row_above {y} {
  return [expr {ceil($y / 0.27 - 1e-6) * 0.27}]
}

proc on_site_below {x} {
  return [expr {floor($x / 0.054 + 1e-6) * 0.054}]
}

# Places a macro with its outline's lower-left corner at (x, y) in um, fixed.
# The corner moves to the nearest multiple of 0.432 um in x and 2.16 um in y,
# where the site and row grids meet the 0.048 um M4 and M5 tracks: macro pins
# sit on that pitch, and a macro off it by half a track has pins that the
# router cannot reach (DRT-0255 at a staging SRAM 31.32 um up).
proc place_macro_at {inst x y orient} {
  set master [$inst getMaster]
  lassign [core_box] core_left core_bottom core_right core_top
  set x [expr {round($x / 0.432) * 0.432}]
  if {$x + [um [$master getWidth]] > $core_right + 1e-6} {
    set x [expr {$x - 0.432}]
  }
  if {$x < $core_left - 1e-6} {
    set x [expr {$x + 0.432}]
  }
  set y [expr {round($y / 2.16) * 2.16}]
  if {$y + [um [$master getHeight]] > $core_top + 1e-6} {
    set y [expr {$y - 2.16}]
  }
  if {$y < $core_bottom - 1e-6} {
    set y [expr {$y + 2.16}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  utl::report "Placed [$inst getName] ([[$inst getMaster] getName]) $orient at $x $y"
}

# Keeps the placer's logic out of a band in front of a macro's pin edge, past
# its halo, so that the router can reach the dense M4 pins. The blockage is
# soft: repair and hold buffers may still go there.
proc pin_edge_blockage {inst halo width} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + [dbu $halo]}]
    set x2 [expr {$x1 + [dbu $width]}]
  } else {
    set x2 [expr {[$box xMin] - [dbu $halo]}]
    set x1 [expr {$x2 - [dbu $width]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  utl::report "Soft blockage of [format %.2f $width] um before the pins of [$inst getName]"
}

# Macro grid of place_macro_at, rounding up or down
proc on_macro_grid_above {x} {
  return [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
}

proc on_macro_grid_below {x} {
  return [expr {floor($x / 0.432 + 1e-6) * 0.432}]
}
