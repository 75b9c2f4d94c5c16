# -----------------------------------------------------------------------------
# ci_check.tcl : constraints, macros and supplies of a placed level
# -----------------------------------------------------------------------------

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. The committed SDC is read afresh,
# since the flow's own copy was written out after its names were resolved.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ZSA_CHECK_ODB)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Constraints that match nothing
set log $::env(LOG_DIR)/ci_check_sdc.txt
sta::redirect_file_begin $log
read_sdc $::env(ZSA_SDC)
sta::redirect_file_end
source $::env(SET_RC_TCL)
set stream [open $log]
set sdc_messages [read $stream]
close $stream
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches nothing|WARNING|ERROR} $line]} {
    fail "SDC: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops
set log $::env(LOG_DIR)/ci_check_setup.txt
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $log]
set setup_messages [string trim [read $stream]]
close $stream
if {$setup_messages ne ""} {
  fail "check_setup:\n$setup_messages"
}

# Macros inside the core, on the row and site grid, fixed, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % round(0.27 * $dbu) != 0
      || ([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
    fail "macro $name is off the row or site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Macros checked: [llength $macros]"

# Every supply pin on its supply net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not on rows yet after global placement, so only the grid itself is traced then
set grid_args {}
if {[regexp {^(2_|3_[123]_)} $::env(ZSA_CHECK_ODB)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "power grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "ci_check: [llength $failures] failures"
  exit 1
}
puts "ci_check: passed"
