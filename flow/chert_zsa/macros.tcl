# -----------------------------------------------------------------------------
# macros.tcl : partitions and placement fences of the top level
# -----------------------------------------------------------------------------

source $::env(ZSA_LEVEL)/layout.tcl

set channels [macros_of zsa_channel 4]
for {set core 0} {$core < 4} {incr core} {
  place_macro_at [lindex $channels $core] [channel_x $core] $::layout(channel_y) R0
}
place_macro_at [lindex [macros_of zsa_header 1] 0] $::layout(header_x) $::layout(header_y) R0

# =============================================================================
# Fences
# =============================================================================

# The flat netlist names only registers and clock gates by their unit, so a
# fence takes those, then every gate whose loads all lie inside it, back to
# the registers and ports that feed them. Each region is exclusive, so that
# other cells stay clear of it. Global placement alone sees the fences: the
# placement hook dissolves them again, because repair and clock buffers join
# no group.
proc fence {name patterns box} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members $inst 1
        break
      }
    }
  }
  set registers [dict size $members]
  if {!$registers} {
    utl::error FLW 942 "fence $name: no instance matches $patterns"
  }

  set pending [dict keys $members]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $members $source]} continue
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      set inside 1
      foreach output [$source getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} {
          set inside 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
            set inside 0
          }
        }
      }
      if {$inside} {
        dict set members $source 1
        lappend pending $source
      }
    }
  }

  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict keys $members] {
    $group addInst $inst
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  utl::report [format "Fence %s at %.2f %.2f %.2f %.2f: %d registers and gates, %d cells, %.0f um2 in %.0f um2" \
    $name $x0 $y0 $x1 $y1 $registers [dict size $members] $area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

foreach entry $::layout(fences) {
  fence {*}$entry
}
