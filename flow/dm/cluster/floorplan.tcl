# Cluster floorplan of the deep-memory derivative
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

# Tiles and bank SRAMs of the netlist
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $env(TILE_NAME)} {
    dict set tiles [$inst getName] $inst
  } elseif {$master eq $env(DM_SRAM)} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $rams]
if {[dict size $tiles] != 8 || [llength $rams] != 4} {
  error "floorplan: expected 8 tiles and 4 SRAMs, found [dict size $tiles] and [llength $rams]"
}

# Release 1.2's outline and tile grid: four tiles and three channels across, columns on a common multiple of the
# site and the M5 track pitch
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
  error "floorplan: tiles of $tile_width x $tile_height um do not fit the die of $width x $height um"
}

# Tile rows with their pin edges on gcell lines of the global router
set gcell $env(CLUSTER_GCELL)
set align [expr {[lcm [expr {round($gcell * $units)}] [expr {round($row_height * $units)}]] / double($units)}]
set south_y [expr {ceil($edge / $align) * $align}]
set north_y [expr {floor(($height - $edge - $tile_height) / $align) * $align}]
set band_bottom [expr {$south_y + $tile_height}]
set band_top $north_y
# Core two rows inside the die at the north and south edges, so that the straps end inside the die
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

# Bank SRAMs in pairs across the band's height, each pair around a channel centred at the given x, with their pins
# on the east edge in MY and on the west edge in R0.
# A pin edge may not lie near an M5 strap: the strap's vias to the SRAM's M4 supply straps would stand within
# spacing of its signal pins, so each SRAM moves by sites away from the straps.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set middle_y [expr {($band_bottom + $band_top) / 2}]
set ram_y [expr {$band_bottom + floor(($middle_y - $ram_height / 2 - $band_bottom) / $row_height) * $row_height}]
if {$ram_y - $env(MACRO_HALO) < $band_bottom || $ram_y + $ram_height + $env(MACRO_HALO) > $band_top} {
  error "floorplan: an SRAM of $ram_height um with its halos does not fit the band"
}
lassign [lrange $env(PDN_STRAPS) 0 4] strap_layer strap_width strap_spacing strap_pitch strap_offset
set strap_keep 0.3
proc near_strap {x} {
  global strap_width strap_spacing strap_pitch strap_offset strap_keep
  set phase [expr {fmod($x - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
  set span [expr {2 * $strap_width + $strap_spacing}]
  expr {$phase > $strap_pitch - $strap_keep || $phase < $span + $strap_keep}
}
set places {}
set orientations $env(DM_SRAM_ORIENTATIONS)
foreach centre $env(DM_SRAM_PAIRS) {
  set west [snap [expr {$centre - $env(DM_SRAM_CHANNEL) / 2.0 - $ram_width}] $site_width]
  set east [snap [expr {$centre + $env(DM_SRAM_CHANNEL) / 2.0}] $site_width]
  foreach x [list $west $east] {
    set orientation [lindex $orientations [expr {[llength $places] / 2}]]
    set step [expr {$x == $west ? -$site_width : $site_width}]
    while {[near_strap [expr {$orientation eq "MY" ? $x + $ram_width : $x}]]} { set x [expr {$x + $step}] }
    lappend places $x $orientation
  }
}
# Placed without -exact, so that the pins land on M4 tracks
foreach ram $rams {x orientation} $places {
  place_macro -macro_name [$ram getName] -location [list $x $ram_y] -orientation $orientation
  set box [$ram getBBox]
  set pin_edge [microns [expr {$orientation eq "MY" ? [$box xMax] : [$box xMin]}]]
  if {[near_strap $pin_edge]} { error "floorplan: [$ram getName] has its pins within $strap_keep um of an M5 strap" }
}
foreach inst [concat [dict values $tiles] $rams] {
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [lmap v [$inst getLocation] { microns $v }] [$inst getOrient]"
}
set box [[lindex $rams 0] getBBox]
puts [format "floorplan: SRAMs %.3f to %.3f um, strips of %.3f and %.3f um beside their halos" [microns [$box yMin]] \
  [microns [$box yMax]] [expr {[microns [$box yMin]] - $env(MACRO_HALO) - $band_bottom}] \
  [expr {$band_top - [microns [$box yMax]] - $env(MACRO_HALO)}]]

# Pins where release 1.2 has them, from its table
set table [open $env(CLUSTER_PINS)]
set count 0
while {[gets $table line] >= 0} {
  if {[string match #* $line]} continue
  lassign [split $line \t] name layer x y pin_width pin_height status
  if {![llength [get_ports -quiet $name]]} { error "floorplan: the netlist has no port $name of $env(CLUSTER_PINS)" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] \
    -force_to_die_boundary
  if {$status eq "PLACED"} { foreach pin [[$block findBTerm $name] getBPins] { $pin setPlacementStatus PLACED } }
  incr count
}
close $table
set signals [llength [get_ports -filter "direction != inout"]]
if {$count != $signals} { error "floorplan: $count pins placed from $env(CLUSTER_PINS), the netlist has $signals" }
puts "floorplan: $count pins where release 1.2 has them"

# Rows: pieces in the tile channels and the edge strips are too short for taps, so they go
cut_rows -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO) \
  -row_min_width $env(CLUSTER_ROW_MIN_WIDTH) -row_min_height $env(CLUSTER_ROW_MIN_HEIGHT)
