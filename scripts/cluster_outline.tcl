# Cluster floorplan check: the outline's aspect, the tiles in two rows of four beside the central band, the
# channels, and the memories and crossbar in the band
source $env(FLOW_LIB)/setup.tcl
load_design $env(OUTLINE_STAGE)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::units} }
set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} { puts "outline: pass: $text" } else { puts "outline: FAIL: $text"; incr failures }
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
check {abs($aspect - $env(OUTLINE_ASPECT)) <= 0.01 * $env(OUTLINE_ASPECT)} \
  [format "die %.3f x %.3f um, aspect %.4f (%s)" $width $height $aspect $env(OUTLINE_ASPECT)]

# Tiles: two rows of four, the north row as drawn and the south row mirrored, pin edges on the band
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $env(TILE_NAME)} { lappend tiles $inst }
  if {[string match fakeram_* $master]} { lappend rams $inst }
}
check {[llength $tiles] == 8} "eight tiles ([llength $tiles])"
set rows [lsort -real -unique [lmap tile $tiles { um [[$tile getBBox] yMin] }]]
check {[llength $rows] == 2} "tiles in two rows (rows at $rows)"
set channels {}
set band {}
if {[llength $rows] == 2 && [llength $tiles] == 8} {
  lassign $rows south_y north_y
  foreach y [list $south_y $north_y] orient {MX R0} side {south north} {
    set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
      [lmap tile $tiles { if {[um [[$tile getBBox] yMin]] == $y} { set tile } else continue }]]
    check {[llength $row] == 4} "four tiles in the $side row ([llength $row])"
    foreach tile $row {
      check {[$tile getOrient] eq $orient} "[$tile getName] in the $side row in $orient ([$tile getOrient])"
    }
    set x [um [$die xMin]]
    foreach tile $row {
      lappend channels [expr {[um [[$tile getBBox] xMin]] - $x}]
      set x [um [[$tile getBBox] xMax]]
    }
    lappend channels [expr {[um [$die xMax]] - $x}]
  }
  set widest [tcl::mathfunc::max {*}$channels]
  check {$widest <= $env(OUTLINE_CHANNEL_MAX) && [tcl::mathfunc::min {*}$channels] >= 0} \
    [format "channels and edge strips between %.3f and %.3f um (at most %s)" [tcl::mathfunc::min {*}$channels] \
    $widest $env(OUTLINE_CHANNEL_MAX)]
  set band_bottom [expr {$south_y + [um [[[lindex $tiles 0] getBBox] dy]]}]
  set band_top $north_y
  check {$band_top > $band_bottom} [format "central band from %.3f to %.3f um" $band_bottom $band_top]

  # Memories and the crossbar inside the band
  set outside {}
  foreach ram $rams {
    set box [$ram getBBox]
    if {[um [$box yMin]] < $band_bottom || [um [$box yMax]] > $band_top} { lappend outside [$ram getName] }
  }
  check {[llength $rams] == 4 && ![llength $outside]} "four memories in the band ([llength $rams], outside: $outside)"
  set xbar 0
  set xbar_out 0
  foreach inst [$block getInsts] {
    if {![string match u_xbar/* [string map {\\ {}} [$inst getName]]] || ![$inst isPlaced]} continue
    incr xbar
    set box [$inst getBBox]
    if {[um [$box yMin]] < $band_bottom || [um [$box yMax]] > $band_top} { incr xbar_out }
  }
  check {$xbar > 0 && $xbar_out == 0} "crossbar cells in the band ($xbar, $xbar_out outside)"
}
if {$failures} { puts "outline: $failures failure(s)"; exit 1 }
puts "outline: PASS"
