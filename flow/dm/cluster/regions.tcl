# Cluster regions: release 1.2's, with the gearboxes between the band's ends and the bank SRAMs
source flow/cluster/regions.tcl

# Logic whose every load, or every driver, lies in a set of cells, grown from the set a level at a time
proc inside_set {cell members direction} {
  if {[$cell isBlock] || [$cell getGroup] ne "NULL"} { return 0 }
  if {[dict exists $::registers [string map {\\ ""} [$cell getName]]]} { return 0 }
  set seen 0
  foreach iterm [$cell getITerms] {
    if {$direction eq "backward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {$direction eq "backward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      if {![dict exists $members [$other getInst]]} { return 0 }
      set seen 1
    }
  }
  return $seen
}
proc cone_of {insts depth} {
  set members [dict create]
  foreach inst $insts { dict set members $inst 1 }
  set frontier $insts
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set direction [expr {[$iterm isInputSignal] ? "backward" : "forward"}]
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[dict exists $members $cell]} continue
          if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          if {![inside_set $cell $members $direction]} continue
          dict set members $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  dict keys $members
}

# Each gearbox's region ends at the nearest SRAM's halo, and takes the logic that only its own registers (those
# of the port regions too) feed or read. Without it that logic stands at the SRAM's far side, towards the crossbar,
# and each of its nets crosses the SRAM on M6 back to the gearbox.
set ram_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $env(DM_SRAM)} continue
  $inst getBBox
}]
set ram_west [expr {[tcl::mathfunc::min {*}[lmap box $ram_boxes { $box xMin }]] / double($units) - $env(MACRO_HALO)}]
set ram_east [expr {[tcl::mathfunc::max {*}[lmap box $ram_boxes { $box xMax }]] / double($units) + $env(MACRO_HALO)}]
set boxes [dict create \
  west_gearbox [list $depth $band_bottom [expr {min($gearbox, $ram_west)}] $band_top] \
  east_gearbox [list [expr {max($die_width - $gearbox, $ram_east)}] $band_bottom [expr {$die_width - $depth}] $band_top]]
dict for {name box} $boxes {
  set group [$block findGroup $name]
  set members [$group getInsts]
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set cone [cone_of [cells_under u_$name/] $env(DM_CONE_DEPTH)]
  guide_region $name [list $box] [concat $members $cone]
}

# Port buffers, which placement adds later in no group, need free rows near their pins. East of the east SRAM every
# row lies in the gearbox's or the east port's region, and the legalizer keeps cells of no group out of regions,
# so the east port region leaves a strip along the die edge to them. Without it each east port buffer stood west of
# the SRAM, and each east port net crossed the SRAM twice on M6.
set group [$block findGroup east]
set members [$group getInsts]
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
guide_region east [list [list [expr {$die_width - $depth}] $band_bottom \
  [expr {$die_width - $env(DM_PORT_BUFFER_STRIP)}] $band_top]] $members
