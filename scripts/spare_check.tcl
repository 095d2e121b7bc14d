# Spare cell check
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] { read_lef $lef }
read_db $env(SPARE_DB)

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set level $env(SPARE_LEVEL)
set failures 0
proc check {condition text} {
  global failures level
  if {[uplevel 1 [list expr $condition]]} { puts "spares $level: pass: $text" } else {
    puts "spares $level: FAIL: $text"
    incr failures
  }
}
proc um {value} { expr {$value / $::units} }
proc plain {name} { string map {\\ ""} $name }
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Expected mix of one group
set mix [dict create]
foreach {name count} $env(SPARE_GATES) { dict incr mix $name $count }
lassign $env(SPARE_FLOP) flop_name flop_count
dict incr mix $flop_name $flop_count
lassign $env(SPARE_TIE_LOW) tie_low_name tie_low_pin
lassign $env(SPARE_TIE_HIGH) tie_high_name tie_high_pin
dict incr mix $tie_low_name 1
set tie_masters [list $tie_low_name $tie_high_name]

# Spares by group, revision spares apart
set groups [dict create]
set revision_spares {}
set spare_area 0.0
set spare_count 0
set spare_names [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match spare_revision_* $name]} {
    lappend revision_spares $inst
  } else continue
  dict set spare_names $name 1
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr spare_count
}
check {[dict size $groups] > 0} "[dict size $groups] spare groups, $spare_count spare cells"

# Spares that a metal-only change has taken into use, by exact name
set used [lsort -unique $env(SPARE_USED)]
set unknown [lmap name $used { if {[dict exists $spare_names $name]} continue; set name }]
check {![llength $unknown]} "every used name matches a spare ([llength $used] names; not: [join $unknown {, }])"
proc in_use {name} { expr {$name in $::used} }
puts "spares $level: [llength $used] spares in use by a metal-only change ([join $used {, }])"

# Group contents, fixed places and centers
set centers {}
set unfixed {}
set wrong_mix {}
set whole_groups 0
dict for {group insts} $groups {
  set found [dict create]
  set whole 1
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach inst $insts {
    dict incr found [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend unfixed [plain [$inst getName]] }
    if {[in_use [plain [$inst getName]]]} { set whole 0 }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $mix]} { lappend wrong_mix spare_$group }
  lappend centers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $whole]
  incr whole_groups $whole
}
check {![llength $wrong_mix]} "every group holds the planned mix ([join [lrange $wrong_mix 0 4] {, }])"
check {![llength $unfixed]} "every spare is fixed ([join [lrange $unfixed 0 4] {, }])"

# Distance from every logic cell to its nearest group, and to its nearest group with no spare in use
set worst 0.0
set worst_cell ""
set worst_whole 0.0
set worst_whole_cell ""
set logic 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set name [plain [$inst getName]]
  if {[string match spare_* $name]} continue
  incr logic
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  set nearest_whole Inf
  foreach center $centers {
    lassign $center cx cy whole
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    set nearest [expr {min($nearest, $distance)}]
    if {$whole} { set nearest_whole [expr {min($nearest_whole, $distance)}] }
  }
  if {$nearest > $worst} { set worst $nearest; set worst_cell $name }
  if {$nearest_whole > $worst_whole} { set worst_whole $nearest_whole; set worst_whole_cell $name }
}
set worst_um [um $worst]
check {$logic > 0 && $worst_um <= $env(SPARE_DISTANCE_MAX)} \
  [format "every one of %d logic cells within %s um of a group (farthest %.2f um, %s)" $logic \
    $env(SPARE_DISTANCE_MAX) $worst_um $worst_cell]

# Used spares may leave logic beyond the plan's distance from a whole group. That fails no metal-only release, so
# it is reported as an excess for the next base-layer release to remove.
set worst_whole_um [um $worst_whole]
if {!$whole_groups} {
  puts "spares $level: excess: no whole group left of [llength $centers], list it for the next base-layer release"
} else {
  puts [format "spares %s: farthest logic cell %.2f um from a whole group (plan limit %s um, %s, %d of %d groups whole)" \
    $level $worst_whole_um $env(SPARE_DISTANCE_MAX) $worst_whole_cell $whole_groups [llength $centers]]
  if {$worst_whole_um > $env(SPARE_DISTANCE_MAX)} {
    puts [format "spares %s: excess: %s lies %.2f um from the nearest whole group, beyond the plan limit of %s um,\
      list it for the next base-layer release" $level $worst_whole_cell $worst_whole_um $env(SPARE_DISTANCE_MAX)]
  }
}

# Drivers of a net, through buffers and inverters back to a port, a register or another cell
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "pin:[plain [$inst getName]]/[[$driver getMTerm] getName]:$master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Loads of a net, through buffers and inverters forward
proc loads_of {net} {
  set found {}
  set queue [list $net]
  for {set depth 0} {$depth < 64 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port:[$bterm getName]" }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found "pin:[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set queue $next
  }
  return $found
}

# Clock roots: through the tree and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      if {[$inst isBlock]} { return "" }
      # A divider's register or gate: the clock of the cell that drives it
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} { return "" }
    }
    set net [$input getNet]
  }
  return ""
}

# Tie rule: every data input of a spare on a tie cell; gate outputs open; gates and ties kept from repair
set untied {}
set driven {}
set touchable {}
set chain_breaks {}
set clock_faults {}
set enable_faults {}
set flops 0
set domains [dict create]
dict for {group insts} $groups {
  foreach inst $insts {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set is_flop [expr {$master eq $flop_name}]

    # Skip all but the chain and clock rules for a spare in use
    set in_use [in_use $name]
    if {$in_use && !$is_flop} continue
    if {!$is_flop && ![$inst isDoNotTouch]} { lappend touchable $name }
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$master in $tie_masters} continue
      if {$in_use} continue
      if {[$iterm isOutputSignal]} {
        if {!$is_flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend driven $name/$pin
        }
        continue
      }
      if {$is_flop && $pin in {CLK SE SI}} continue
      set source [expr {$net eq "NULL" ? "" : [source_of $net]}]
      if {![regexp {:(TIELO|TIEHI)} $source]} { lappend untied "$name/$pin" }
    }
    if {!$is_flop} continue

    # Flops: on a domain clock, on the scan enable, and in a chain both ways
    incr flops
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni $env(SPARE_DOMAINS)} { lappend clock_faults "$name ($root)" } else { dict incr domains $root }
    if {[source_of [[$inst findITerm SE] getNet]] ne "port:$env(SCAN_ENABLE)"} { lappend enable_faults $name }
    set from [source_of [[$inst findITerm SI] getNet]]
    set to [loads_of [[$inst findITerm QN] getNet]]
    set from_ok [regexp "^port:$env(SCAN_IN)\\\[|^pin:\[^ \]*/(QN|$env(SCAN_OUT)\\\[\\d+\\\]):" $from]
    set scan_loads [lsearch -all -inline -regexp $to "^port:$env(SCAN_OUT)\\\[|^pin:\[^ \]*/(SI|$env(SCAN_IN)\\\[\\d+\\\])$"]
    # A used flop has only QN, which drives the new logic beside the next scan input
    if {$in_use} {
      set to_ok [expr {[llength $scan_loads] >= 1}]
    } else {
      set to_ok [expr {[llength $to] == 1 && [llength $scan_loads] == 1}]
    }
    if {!$from_ok || !$to_ok} { lappend chain_breaks "$name (in $from, out $to)" }
  }
}
check {![llength $untied]} "every data input of a spare on a tie cell ([llength $untied] not: [join [lrange $untied 0 4] {, }])"
check {![llength $driven]} "every spare gate output open ([join [lrange $driven 0 4] {, }])"
check {![llength $touchable]} "every spare gate and tie cell under dont_touch ([llength $touchable] not: [join [lrange $touchable 0 4] {, }])"
set domain_text [join [lmap {domain count} $domains { format "%s %d" $domain $count }] ", "]
check {$flops > 0 && ![llength $clock_faults]} "every spare flop on a domain clock ($flops flops: $domain_text; [join [lrange $clock_faults 0 4] {, }])"
check {[dict size $domains] == [llength $env(SPARE_DOMAINS)]} "spare flops in every domain ($env(SPARE_DOMAINS))"
check {![llength $enable_faults]} "every spare flop on $env(SCAN_ENABLE) ([join [lrange $enable_faults 0 4] {, }])"
check {![llength $chain_breaks]} "every spare flop stitched into a chain ([join [lrange $chain_breaks 0 4] {; }])"

# Revision bits: a tie-high and a tie-low cell abutting for each bit, exactly one of them connected
set revision_faults {}
set bits 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $env(SPARE_REVISION) $name]} continue
  incr bits
  regexp {g_bit\[(\d+)\]} $name -> bit
  set spare [$block findInst spare_revision_$bit]
  if {$spare eq "NULL"} { lappend revision_faults "bit $bit has no spare_revision_$bit"; continue }
  set masters [lsort [list [[$inst getMaster] getName] [[$spare getMaster] getName]]]
  if {$masters ne [lsort $tie_masters]} { lappend revision_faults "bit $bit: cells $masters"; continue }
  set a [$inst getBBox]
  set b [$spare getBBox]
  set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
  if {[$a yMin] != [$b yMin] || $gap > 0.001} { lappend revision_faults "bit $bit: tie cells not abutting" }
  set connected 0
  foreach cell [list $inst $spare] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr connected
      }
    }
  }
  if {$connected != 1} { lappend revision_faults "bit $bit: $connected tie cells connected" }
  if {![$inst isDoNotTouch] || ![$spare isDoNotTouch]} { lappend revision_faults "bit $bit: not under dont_touch" }
}
check {$bits == 8 && ![llength $revision_faults]} "8 revision bits, each a tie-high and a tie-low cell abutting, one connected ($bits found; [join $revision_faults {, }])"

# Utilization after layout with and without the spares
set core [$block getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]]}]
set halo [expr {[info exists env(MACRO_HALO)] ? $env(MACRO_HALO) : 0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set free [expr {$free - ([um [$box dx]] + $halo) * ([um [$box dy]] + $halo)}]
}
check {$free > 0} [format "core area left beside the blocks and their halos (%.1f um2)" $free]
if {$free > 0} {
  puts [format "spares %s: utilization %.1f%% with the spares, %.1f%% without; spares %d of %d cells (%.2f%%), %.1f um2" \
    $level [expr {100 * ($logic_area + $spare_area) / $free}] [expr {100 * $logic_area / $free}] $spare_count \
    [expr {$logic + $spare_count}] [expr {100.0 * $spare_count / ($logic + $spare_count)}] $spare_area]
}

# List of the spares for the hand-off
if {[info exists env(SPARE_LIST)]} {
  set out [open $env(SPARE_LIST) w]
  puts $out "# Spare cells of $level, generated by scripts/spare_check.tcl from [file tail $env(SPARE_DB)]"
  puts $out "name,cell,x_um,y_um,orientation,clock,used"
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
    set name [plain [$inst getName]]
    if {![string match spare_* $name]} continue
    lassign [$inst getLocation] x y
    set clock ""
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} { set clock [clock_root [$pin getNet]] }
    puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] \
      $clock [expr {[in_use $name] ? "yes" : "no"}]]
  }
  close $out
  puts "spares $level: list written to $env(SPARE_LIST)"
}

if {$failures} {
  puts "spares $level: FAIL ($failures)"
  exit 1
}
puts "spares $level: PASS"
