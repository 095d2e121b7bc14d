# Tile floorplan and scan check of the six-processor derivative
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/scan.tcl
set stage $env(CHECK_STAGE)
set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} { puts "check: pass: $text" } else { puts "check: FAIL: $text"; incr failures }
}

# Constraints: every query matches something
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::empty_queries "QUERY $args" }
    return $found
  }]
}
load_design $stage
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_pdn 4_1_gplace 4_2_place}}]
read_sdc $env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
check {![llength $empty_queries]} "every constraint query matches an object ([join $empty_queries {; }])"

# Constraints: no unconstrained endpoint
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [llength [regexp -all -inline -line {^\s+\S+$} $text]]
check {$unconstrained == 0} "no unconstrained endpoint ($unconstrained listed by check_setup)"

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::units} }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline: portrait core at the aspect ratio
set aspect [expr {$core_height / $core_width}]
check {abs($aspect - $env(CORE_ASPECT)) <= 0.02 * $env(CORE_ASPECT)} [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# Macros: three SRAMs at the north end. The first against the west edge with its pins facing east, the second facing
# it across the west channel, the third back to back with the second, its pins facing the east channel.
set rams [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} \
  [lmap inst [$block getInsts] { if {[$inst isBlock]} { set inst } else continue }]]
check {[llength $rams] == 3} "three macros ([llength $rams])"
set halo $env(MACRO_HALO)
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach ram $rams place {west second third} orient {MY R0 MY} facing {east west east} {
  set box [$ram getBBox]
  set name [scan_plain_name [$ram getName]]
  check {[$ram getOrient] eq $orient} "$name, the $place SRAM, in $orient ([$ram getOrient])"
  check {[$ram getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$ram getPlacementStatus])"
  check {[um [expr {[$core yMax] - [$box yMax]}]] < $row_height} "$name at the north end of the core"
  check {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]} "$name inside the die"
  set pin [[$ram findITerm clk] getBBox]
  set faces [expr {$facing eq "east" ? [$pin xMax] == [$box xMax] : [$pin xMin] == [$box xMin]}]
  check {$faces} "$name pins face $facing"
}
if {[llength $rams] == 3} {
  lassign $rams west second third
  check {[[$west getBBox] xMin] == [$core xMin]} "the west SRAM against the west core edge"
  check {[[$second getBBox] xMax] == [[$third getBBox] xMin]} "the second and third SRAMs back to back"
  set west_channel [expr {[um [expr {[[$second getBBox] xMin] - [[$west getBBox] xMax]}]] - 2 * $halo}]
  set east_channel [expr {[um [expr {[$core xMax] - [[$third getBBox] xMax]}]] - $halo}]
  check {$west_channel >= $env(CHANNEL_MIN_WIDTH) && $east_channel >= $env(CHANNEL_MIN_WIDTH)} [format \
    "channels beside the SRAM halos %.2f um (west, two pin edges) and %.2f um (east, one), at least %s" \
    $west_channel $east_channel $env(CHANNEL_MIN_WIDTH)]
}

# Utilization: standard cells with scan flops over the core less the macros and their halos
set cell_area 0.0
set slvt 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set ram_area 0.0
foreach ram $rams {
  set box [$ram getBBox]
  set ram_area [expr {$ram_area + ([um [$box dx]] + $halo) * ([um [$box dy]] + $halo)}]
}
set util [expr {100 * $cell_area / ($core_width * $core_height - $ram_area)}]
set low [expr {$env(CORE_UTILIZATION) - $env(UTILIZATION_TOLERANCE)}]
set high [expr {$env(CORE_UTILIZATION) + $env(UTILIZATION_GROWTH)}]
check {$util >= $low && $util <= $high} [format "utilization %.1f%% (start %s, from %s to %s)" $util $env(CORE_UTILIZATION) $low $high]
set share [expr {100.0 * $slvt / max(1, $logic_cells)}]
check {$share <= $env(SLVT_MAX_PCT)} [format "SLVT cells %.1f%% of %d (at most %s%%)" $share $logic_cells $env(SLVT_MAX_PCT)]

# Keep-outs: no row, and once legal no standard cell, in a macro or its halo
set intruders 0
set legal [expr {$stage ni {2_floorplan 3_pdn 4_1_gplace}}]
set boxes [lmap row [$block getRows] { $row getBBox }]
if {$legal} {
  lappend boxes {*}[lmap inst [$block getInsts] { if {![$inst isBlock] && [$inst isPlaced]} { $inst getBBox } else continue }]
}
foreach box $boxes {
  foreach ram $rams {
    set keep [$ram getBBox]
    set h [expr {int($halo * $units)}]
    if {[$box xMax] > [$keep xMin] - $h && [$box xMin] < [$keep xMax] + $h && [$box yMax] > [$keep yMin] - $h && [$box yMin] < [$keep yMax] + $h} {
      if {$intruders < 5} { puts "check: [lmap v [list [$box xMin] [$box yMin]] { um $v }] in the halo of [scan_plain_name [$ram getName]]" }
      incr intruders
    }
  }
}
check {$intruders == 0} "no row[expr {$legal ? " or cell" : ""}] in a macro halo ($intruders)"

# Pins: every signal pin on the south edge, on its layer, in the set order
set south {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set boxes [lmap pin [$bterm getBPins] { lindex [$pin getBoxes] 0 }]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] } }
    set layers [lsort -unique $layers]
    check {$layers eq $env(PDN_PIN_LAYER)} "[$bterm getName] supply pins on $env(PDN_PIN_LAYER) ($layers)"
    continue
  }
  if {[llength $boxes] != 1} { lappend misplaced [$bterm getName]; continue }
  set box [lindex $boxes 0]
  if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $env(PIN_LAYER)} { lappend misplaced [$bterm getName]; continue }
  lappend south [list [$box xMin] [$bterm getName]]
}
check {![llength $misplaced]} "signal pins on $env(PIN_LAYER) at the south edge ([llength $south], misplaced: $misplaced)"
set placed_order [lmap item [lsort -integer -index 0 $south] { lindex $item 1 }]
set wanted {}
foreach pattern $env(PIN_ORDER) {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  foreach name [lsort -dictionary [lsearch -all -inline -glob $placed_order $pattern]] { if {$name ni $wanted} { lappend wanted $name } }
}
check {$placed_order eq $wanted} "pins in the order of PIN_ORDER from west to east"

# Routing layers: the flow's settings against the limits
set limits [read [open $env(TILE_LIMITS)]]
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer
check {$env(MAX_ROUTING_LAYER) eq $top_layer} "signal routing up to $env(MAX_ROUTING_LAYER) (limit $top_layer)"
set strap_layers [lmap {layer width spacing pitch offset} $env(PDN_STRAPS) { set layer }]
check {[lindex $strap_layers end] eq $top_supply_layer && $env(PDN_PIN_LAYER) eq $top_supply_layer} "supply straps and pins up to $top_supply_layer ($strap_layers)"
set high_wires 0
set def [read [open $results/$stage.def]]
set nets [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set above [lmap layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[$db getTech] findLayer $top_layer] getRoutingLevel]} { $layer getName } else continue
}]
foreach layer $above { incr high_wires [llength [regexp -all -inline "(?:ROUTED|NEW) $layer " $nets]] }
check {$high_wires == 0} "no signal wire above $top_layer ($high_wires)"

# Supply straps: none near an SRAM's pin column, where its vias to the SRAM's supply straps would stand
# beside the pins closer than the M4 spacing
set strap_layer [lindex $env(PDN_STRAPS) 0]
set clearance [expr {round(0.3 * $units)}]
set near {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set pin_low [tcl::mathfunc::min {*}$edges]
  set pin_high [tcl::mathfunc::max {*}$edges]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        if {[$box xMax] > $pin_low - $clearance && [$box xMin] < $pin_high + $clearance} {
          lappend near "[$net getName] at [format %.3f [um [$box xMin]]] by [$inst getName]"
        }
      }
    }
  }
}
check {![llength $near]} "no $strap_layer strap within 0.3 um of an SRAM's pin column ([join [lsort -unique $near] {, }])"

# Supplies: every cell's supply pins on their nets
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr loose }
  }
}
check {$loose == 0} "every supply pin on its supply net ($loose loose)"

# Scan: flops swapped, chains complete, one domain each, divider flops off, no synchronizer first stage last
proc follow_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend found {*}[follow_loads $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend found $bterm }
  return $found
}
set plain [lmap inst [$block getInsts] {
  if {[scan_master_for [[$inst getMaster] getName]] eq "" || [scan_excluded [$inst getName]]} continue
  scan_plain_name [$inst getName]
}]
check {![llength $plain]} "every flop but the excluded ones is a scan flop ([llength $plain] plain: [lrange $plain 0 4])"
set excluded_scan [lmap inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![scan_excluded [$inst getName]]} continue
  scan_plain_name [$inst getName]
}]
check {![llength $excluded_scan]} "divider and clear flops stay off the chains ($excluded_scan)"
set scan_flops [lmap inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
set on_chain {}
dict for {port index} $env(SCAN_CHAINS) {
  set net [[$block findBTerm $env(SCAN_IN)\[$index\]] getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {1} {
    set loads [follow_loads $net]
    set scan_inputs [lmap load $loads { if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} { set load } else continue }]
    set out_ports [lmap load $loads { if {[string match *BTerm* $load] && [$load getName] eq "$env(SCAN_OUT)\[$index\]"} { set load } else continue }]
    if {[llength $out_ports]} { set ended 1; break }
    if {[llength $scan_inputs] != 1} break
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain $inst]} break
    dict set on_chain $inst $index
    lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  check {$ended} "chain $index runs from $env(SCAN_IN)\[$index\] to $env(SCAN_OUT)\[$index\] ($length flops)"
  check {$domains eq [list $port]} "chain $index holds only $port flops ($domains)"
  check {$last ne "" && ![scan_not_last $last]} "chain $index does not end on a synchronizer first stage ([expr {$last ne "" ? [scan_plain_name [$last getName]] : "-"}])"
}
check {[dict size $on_chain] == [llength $scan_flops]} "every scan flop on a chain ([dict size $on_chain] of [llength $scan_flops])"

puts "check: $failures failure(s)"
if {$failures} { error "check: $failures failure(s) in $stage" }
