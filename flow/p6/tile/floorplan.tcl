# Tile floorplan of the six-processor derivative: three SRAMs across the north end, the logic below them
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set site [[lindex [$db getLibs] 0] findSite $env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# Standard-cell area, counting each flop that will be swapped at its scan size
set swapped [scan_candidates]
set cell_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams $inst
    continue
  }
  if {$inst in $swapped} { set master [$db findMaster [scan_master_for [$master getName]]] }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
if {[llength $rams] != 3} { error "floorplan: expected three SRAMs, found [llength $rams]" }

# SRAM footprint with its halo towards the core
set halo $env(MACRO_HALO)
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($units)}]
set ram_height [expr {[$ram_master getHeight] / double($units)}]
set ram_area [expr {3 * ($ram_width + $halo) * ($ram_height + $halo)}]

# Core outline, frozen at RTL freeze from the 48% starting utilization and the 2:1 aspect
set width [lindex $env(CORE_SIZE) 0]
set height [lindex $env(CORE_SIZE) 1]
if {$height < $ram_height + $halo + $env(SOUTH_BAND_MIN)} { error "floorplan: core too short for the SRAMs and the south band" }
set margin $env(CORE_MARGIN)
initialize_floorplan -site $env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $env(MAKE_TRACKS)
set free [expr {$width * $height - $ram_area}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, free %.1f um2, utilization %.1f%% (start %s%%)" \
  $width $height $cell_area $free [expr {100 * $cell_area / $free}] $env(CORE_UTILIZATION)]

# SRAMs at the north end. The first stands against the west edge with its pins facing east; the second faces it
# across the west channel, and the third stands back to back with the second, its pins facing the east channel. The
# SRAMs block M1 to M4 alone, so their signals cross the SRAM bodies on M5 and M6, and the channels carry pin access.
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($units)}]
set right [expr {[$core xMax] / double($units)}]
set bottom [expr {[$core yMin] / double($units)}]
set top [expr {[$core yMax] / double($units)}]
set ram_y [expr {$bottom + floor(($top - $ram_height - $bottom) / $row_height) * $row_height}]
set west_channel $env(RAM_WEST_CHANNEL)
set second_x [expr {$left + $ram_width + round($west_channel / $site_width) * $site_width}]
set places [list $left MY $second_x R0 [expr {$second_x + $ram_width}] MY]
foreach ram $rams {x orient} $places {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation $orient
  $ram setPlacementStatus FIRM
  puts "floorplan: [$ram getName] at [lmap v [$ram getLocation] { expr {$v / double($units)} }] [$ram getOrient]"
}
set east_channel [expr {$right - [lindex $places 4] - $ram_width}]
if {$east_channel < $halo} { error "floorplan: no east channel left ([format %.3f $east_channel] um)" }
puts [format "floorplan: west channel %.3f um between two pin edges, east channel %.3f um beside one" \
  [expr {$second_x - $left - $ram_width}] $east_channel]

# Sequencer at the logic's north edge, just below where the second and third SRAMs meet: between the two channels'
# mouths, which the read-data pins of all three SRAMs face and which the processors' instruction registers fill,
# since its stall term decodes every word in the same cycle
set sequencer [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_sequencer*]
lassign $env(SEQUENCER_REGION) sequencer_width sequencer_depth
set sequencer_left [expr {$second_x + $ram_width - $sequencer_width / 2}]
set sequencer_top [expr {$ram_y - $halo}]
set region [odb::dbRegion_create $block sequencer]
odb::dbBox_create $region [expr {int($sequencer_left * $units)}] [expr {int(($sequencer_top - $sequencer_depth) * $units)}] \
  [expr {int(($sequencer_left + $sequencer_width) * $units)}] [expr {int($sequencer_top * $units)}]
set group [odb::dbGroup_create $region sequencer]
foreach name $sequencer { $group addInst [$block findInst $name] }
puts [format "floorplan: %d sequencer cells kept in %.1f x %.1f um below the SRAMs from x = %.1f um" \
  [llength $sequencer] $sequencer_width $sequencer_depth $sequencer_left]

# Pins along the south edge, in a fixed order from west to east
set order {}
foreach pattern $env(PIN_ORDER) {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} { $bterm getName } else continue
  }]]
  foreach name $names { if {$name ni $order} { lappend order $name } }
}
set missing [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $order} continue
  $bterm getName
}]
if {[llength $missing]} { error "floorplan: pins outside PIN_ORDER: $missing" }
set layer [[$db getTech] findLayer $env(PIN_LAYER)]
set pitch [expr {[$layer getPitchX] / double($units)}]
set offset [expr {[$layer getOffsetX] / double($units)}]
set span [expr {$right - $left - 2 * $env(PIN_CORNER_SPACE)}]
set step [expr {$span / [llength $order]}]
set x [expr {$left + $env(PIN_CORNER_SPACE) + $step / 2}]
foreach name $order {
  set track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $env(PIN_LAYER) -location [list $track 0] -pin_size $env(PIN_SIZE) -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts [format "floorplan: %d pins on %s along the south edge, %.3f um apart" [llength $order] $env(PIN_LAYER) $step]

# Ring node at the south edge beside its pins. Left free, its flops split between the tops of the two channels,
# near the SRAMs' write pins, and the spare groups meant for the ring clock, which go nearest the ring's flops,
# fell on the SRAM between them (tile-26).
set ring_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_ring_node*]
set ring_pins [lmap name {ring_in ring_out clk_ring rst_ring_n} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $units}
}]
set ring_middle [expr {([tcl::mathfunc::min {*}$ring_pins] + [tcl::mathfunc::max {*}$ring_pins]) / 2}]
lassign $env(RING_REGION) ring_width ring_depth
set ring_left [expr {max($left, $ring_middle - $ring_width / 2)}]
set region [odb::dbRegion_create $block ring_node]
odb::dbBox_create $region [expr {int($ring_left * $units)}] [expr {int($bottom * $units)}] \
  [expr {int(($ring_left + $ring_width) * $units)}] [expr {int(($bottom + $ring_depth) * $units)}]
set group [odb::dbGroup_create $region ring_node]
foreach name $ring_cells { $group addInst [$block findInst $name] }
puts [format "floorplan: %d ring node cells kept in %.1f x %.1f um at the south edge from x = %.1f um" \
  [llength $ring_cells] $ring_width $ring_depth $ring_left]
