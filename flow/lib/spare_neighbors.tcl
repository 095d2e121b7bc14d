# Spare groups beside the logic

# Mark the empty squares next to the first placement's logic as holding logic, then place the groups
# The incremental placement after the spares, and repair after it, can move logic into an empty square beside the
# logic, out of the plan's reach of every group. A marker cell stands in each such square while the groups are
# placed, and is removed after. A build takes this by sourcing the file after spares.tcl.
rename spare_insert spare_insert_grid
proc spare_insert {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [spare_dbu $::env(SPARE_PITCH)]
  set master [[ord::get_db] findMaster [lindex $::env(SPARE_GATES) 0]]

  # Squares of the first placement
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    dict set squares [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}] 1
  }

  # Mark every empty neighbor square inside the core
  set markers {}
  foreach square [dict keys $squares] {
    lassign [split $square ,] column row
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set c [expr {$column + $dx}]
        set r [expr {$row + $dy}]
        if {$c < 0 || $r < 0 || [dict exists $squares $c,$r]} continue
        set x [expr {[$core xMin] + $c * $pitch + $pitch / 2}]
        set y [expr {[$core yMin] + $r * $pitch + $pitch / 2}]
        if {$x >= [$core xMax] || $y >= [$core yMax]} continue
        dict set squares $c,$r 0
        set marker [odb::dbInst_create $block $master spare_marker_${c}_${r}]
        $marker setLocation $x $y
        $marker setPlacementStatus PLACED
        lappend markers $marker
      }
    }
  }
  puts "spares: [llength $markers] squares beside the logic marked"

  spare_insert_grid
  foreach marker $markers { odb::dbInst_destroy $marker }
}
