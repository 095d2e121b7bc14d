# Cluster floorplan of the six-processor derivative: release 1.2's, at the derivative's tile pitch
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set site [[lindex [$db getLibs] 0] findSite $env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
proc microns {value} { expr {$value / double($::units)} }
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}

# Tiles and memories of the netlist
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $env(TILE_NAME)} {
    dict set tiles [$inst getName] $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
if {[dict size $tiles] != 8 || [llength $rams] != 4} {
  error "floorplan: expected 8 tiles and 4 memories, found [dict size $tiles] and [llength $rams]"
}

# Outline frozen at RTL freeze. Four tiles and three channels across; columns step on a common multiple of the
# site and the M5 track pitch, so that the tiles' pins stay on tracks.
set width [lindex $env(CLUSTER_DIE) 0]
set height [lindex $env(CLUSTER_DIE) 1]
set tile_master [$db findMaster $env(TILE_NAME)]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set edge $env(CLUSTER_EDGE)
set step [expr {8 * $site_width}]
set pitch [expr {ceil(($tile_width + $env(CLUSTER_CHANNEL)) / $step) * $step}]
set left [expr {round($edge / $step) * $step}]
set channel [expr {$pitch - $tile_width}]
if {2 * $left + 3 * $pitch + $tile_width > $width + 1e-6 || 2 * ($edge + $tile_height) > $height} {
  error "floorplan: tiles of $tile_width x $tile_height um do not fit the frozen die of $width x $height um"
}

# Tile rows with their pin edges on gcell lines of the global router, on a common multiple of the gcell and the
# row height. An edge that cuts a gcell leaves a sliver of capacity beside the pins there, which overflows.
set gcell $env(CLUSTER_GCELL)
set align [expr {[lcm [expr {round($gcell * $units)}] [expr {round($row_height * $units)}]] / double($units)}]
set south_y [expr {ceil($edge / $align) * $align}]
set north_y [expr {floor(($height - $edge - $tile_height) / $align) * $align}]
set band_bottom [expr {$south_y + $tile_height}]
set band_top $north_y
# Core two rows inside the die at the north and south edges, because the grid's straps end half a rail's width
# past the core, which would put them outside the die and the abstract. An even count of rows keeps each rail
# on the same supply.
initialize_floorplan -site $env(PLACE_SITE) -die_area [list 0 0 $width $height] \
  -core_area [list 0 [expr {2 * $row_height}] $width [expr {$height - 2 * $row_height}]]
source $env(MAKE_TRACKS)
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, band %.3f um tall, channels %.3f um, rows on %.3f um" \
  $tile_width $tile_height $width $height [expr {$band_top - $band_bottom}] $channel $align]

# North row u_tile_0 to u_tile_3 as drawn, south row u_tile_4 to u_tile_7 mirrored, pin edges on the band
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$left + $column * $pitch}]
  place_macro -macro_name u_tile_$column -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_tile_[expr {$column + 4}] -location [list $x $south_y] -orientation MX -exact
}

# Memories in the middle of the band, two on each side of a channel that their pins face
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set middle_x [expr {$width / 2}]
set middle_y [expr {($band_bottom + $band_top) / 2}]
set gap $env(CLUSTER_SRAM_GAP)
foreach ram $rams side {-1 1 -1 1} level {1 1 -1 -1} {
  set x [expr {$side < 0 ? $middle_x - $gap / 2 - $ram_width : $middle_x + $gap / 2}]
  set y [expr {$level > 0 ? $middle_y + $env(MACRO_HALO) : $middle_y - $env(MACRO_HALO) - $ram_height}]
  place_macro -macro_name [$ram getName] -location [list [snap $x $site_width] [snap $y $row_height]] \
    -orientation [expr {$side < 0 ? "MY" : "R0"}]
}
foreach inst [concat [dict values $tiles] $rams] {
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [lmap v [$inst getLocation] { microns $v }] [$inst getOrient]"
}

# Pins on release 1.2's sides and in its order: each pin of release 1.2's table moved with its edge. West and east
# pins keep their offset from the clock input at the middle of the band, the ring pins theirs from the west side of
# the channel between u_tile_5 and u_tile_6.
set ring_left [expr {$left + $pitch + $tile_width}]
set table [open $env(CLUSTER_PINS)]
set rows {}
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  lappend rows [split $line \t]
}
close $table
set release_middle [lindex [lsearch -index 0 -inline $rows clk_core] 3]
set shift_y [expr {[snap $middle_y 0.048] - $release_middle}]
set shift_x [expr {$ring_left - $env(CLUSTER_PINS_RING_LEFT)}]
set count 0
foreach row $rows {
  lassign $row name layer x y pin_width pin_height status
  if {![llength [get_ports -quiet $name]]} { error "floorplan: the netlist has no port $name of $env(CLUSTER_PINS)" }
  if {$y < 1} {
    set location [list [expr {$x + $shift_x}] $y]
  } elseif {$x < 1} {
    set location [list $x [expr {$y + $shift_y}]]
  } else {
    set location [list [expr {$width - ($env(CLUSTER_PINS_WIDTH) - $x)}] [expr {$y + $shift_y}]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] \
    -force_to_die_boundary
  if {$status eq "PLACED"} { foreach pin [[$block findBTerm $name] getBPins] { $pin setPlacementStatus PLACED } }
  incr count
}
set signals [llength [get_ports -filter "direction != inout"]]
if {$count != $signals} { error "floorplan: $count pins placed from $env(CLUSTER_PINS), the netlist has $signals" }
puts [format "floorplan: %d pins on release 1.2's sides and order, moved %.3f um north and the ring %.3f um east" \
  $count $shift_y $shift_x]

# Rows: pieces in the tile channels and the edge strips are too short for taps, so they go
cut_rows -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO) \
  -row_min_width $env(CLUSTER_ROW_MIN_WIDTH) -row_min_height $env(CLUSTER_ROW_MIN_HEIGHT)
