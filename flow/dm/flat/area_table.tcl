# Utilization of the flat cluster, deep-memory derivative
set folder [lindex $argv 0]
set tiles [lindex $argv 1]
foreach design {lec_cluster_dm lec_tile_dm} {
  set path $folder/area_$design.tsv
  if {![file readable $path]} {
    puts "area: missing $path"
    puts "area: FAIL"
    exit 1
  }
  lassign [split [string trim [read [open $path]]] \t] name core($design) blocks($design) macros($design) cell_area($design)
}

# The top's free area is its core less the tiles and memories; each tile adds its own free area and cells
set top_free [expr {$core(lec_cluster_dm) - $blocks(lec_cluster_dm) - $macros(lec_cluster_dm)}]
set tile_free [expr {$core(lec_tile_dm) - $macros(lec_tile_dm)}]
set cells [expr {$cell_area(lec_cluster_dm) + $tiles * $cell_area(lec_tile_dm)}]
set free [expr {$top_free + $tiles * $tile_free}]
puts [format "area: top %.1f%%, tile %.1f%%, flat cluster %.1f%% (%.0f um2 of cells in %.0f um2)" \
  [expr {100.0 * $cell_area(lec_cluster_dm) / $top_free}] [expr {100.0 * $cell_area(lec_tile_dm) / $tile_free}] \
  [expr {100.0 * $cells / $free}] $cells $free]
puts "area: PASS"
