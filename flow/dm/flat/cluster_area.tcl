# Utilization of the cluster top and of the tile, deep-memory derivative
set out $env(FLAT_OUT)
foreach lef $env(AREA_LEFS) { read_lef $lef }
read_db $env(AREA_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set design [$block getName]
set halo $env(MACRO_HALO)
puts "area: $design from $env(AREA_DB)"

# Logic cells, fill, taps and decaps aside; macros with their halos come off the core
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($units)}]
  set height [expr {[$master getHeight] / double($units)}]
  if {[$master isBlock]} {
    set area [expr {($width + 2 * $halo) * ($height + 2 * $halo)}]
    if {[$master getName] eq "lec_tile_dm"} {
      set block_area [expr {$block_area + $width * $height}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $width * $height}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set free [expr {$core_area - $macro_area - $block_area}]
set utilization [expr {100.0 * $cell_area / $free}]
puts [format "area: %s core %.1f um2, tiles %.1f um2, memories with halos %.1f um2, cells %.1f um2, utilization %.1f%%" \
  $design $core_area $block_area $macro_area $cell_area $utilization]
set file [open $out/area_$design.tsv w]
puts $file [join [list $design $core_area $block_area $macro_area $cell_area] \t]
close $file
