# -----------------------------------------------------------------------------
# unit_hierarchy.tcl : keep each unit instance as its own module
# -----------------------------------------------------------------------------

# slang names every module after its instance path (module$LEVEL.u_name).
# The instances directly below the level, alone or in one generate loop, are
# the units, and everything below them is flattened into them as in the flat
# flow. ZSA_UNIT_PATHS names further unit instances deeper down.
set level $::env(DESIGN_NAME)
set kept 0
foreach line [split [tee -q -s result.string ls] "\n"] {
  set module [string trim $line]
  set split [string first "\$$level." $module]
  if { $split < 0 } {
    continue
  }
  set path [string range $module [expr { $split + [string length $level] + 2 }] end]
  set unit [regexp {^(g_\w+\[\d+\]\.)?u_\w+$} $path]
  if { [info exists ::env(ZSA_UNIT_PATHS)] && $path in $::env(ZSA_UNIT_PATHS) } {
    set unit 1
  }
  if { $unit } {
    setattr -mod -set keep_hierarchy 1 "\\$module"
    incr kept
  }
}
if { $kept == 0 } {
  error "unit_hierarchy: no unit instance found below $level"
}
puts "unit_hierarchy: $kept unit modules kept in $level"
