# Spare cells

proc spare_um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc spare_dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# Obstacles of each row: macros, taps, blockages and placed spares, as spans along the row
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set spans [$box yMin] {}
  }
  dict for {bottom unused} $spans {
    set top [expr {$bottom + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set list {}
    foreach box $boxes {
      if {[$box yMin] < $top && $bottom < [$box yMax]} { lappend list [list [$box xMin] [$box xMax]] }
    }
    dict set spans $bottom $list
  }
  return $spans
}

# Row segments by their lower edge
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  return $rows
}

# The row segment at a height that holds a span on its site grid, with the span's left edge, or an empty list
proc spare_slot {bottom x width} {
  if {![dict exists $::spare_rows $bottom]} { return {} }
  foreach row [dict get $::spare_rows $bottom] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    if {$left < [$box xMin] || $right > [$box xMax]} continue
    foreach span [dict get $::spare_spans $bottom] {
      lassign $span a b
      if {$left < $b && $a < $right} { return {} }
    }
    return [list $row $left]
  }
  return {}
}

# Find a free place for lines of cells near a target: a list of row and left edge for each line, or an empty list
proc spare_find_place {lines target_x target_y reach} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  foreach line $lines { set width [expr {max($width, [lindex $line 0])}] }
  set height [expr {[llength $lines] * $row_height}]
  set start [expr {$target_x - $width / 2}]

  # Row stacks nearest first, each searched outward from the target
  set stacks [lsort -integer -index 0 [lmap bottom [dict keys $::spare_rows] {
    list [expr {abs($bottom + $height / 2 - $target_y)}] $bottom
  }]]
  set best {}
  set best_cost {}
  foreach item $stacks {
    lassign $item dy bottom
    if {$dy > $reach || ($best_cost ne "" && $dy >= $best_cost)} break
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {$best_cost ne "" && $dy + $step * $site_width >= $best_cost} break
      set found {}
      foreach sign {1 -1} {
        if {$step == 0 && $sign < 0} continue
        set x [expr {$start + $sign * $step * $site_width}]
        set slots {}
        set i 0
        foreach line $lines {
          set slot [spare_slot [expr {$bottom + $i * $row_height}] $x [lindex $line 0]]
          if {![llength $slot]} break
          lappend slots $slot
          incr i
        }
        if {[llength $slots] == [llength $lines]} { set found $slots; break }
      }
      if {[llength $found]} {
        set best $found
        set best_cost [expr {$dy + $step * $site_width}]
        break
      }
    }
  }
  return $best
}

# Put lines of instances in place, fixed, one line a row
proc spare_place {insts_by_line slots} {
  foreach slot $slots line $insts_by_line {
    lassign $slot row left
    foreach inst $line {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set cell [$inst getBBox]
      dict lappend ::spare_spans [$cell yMin] [list [$cell xMin] [$cell xMax]]
      set left [$cell xMax]
    }
  }
}

# Split masters into lines no wider than the limit
proc spare_lines {masters limit} {
  set lines {}
  set line {}
  set width 0
  foreach master $masters {
    set size [$master getWidth]
    if {$width > 0 && $width + $size > $limit} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $master
    incr width $size
  }
  if {[llength $line]} { lappend lines [list $width $line] }
  return $lines
}

# The clock net that most scan flops of a domain sit on
proc spare_domain_clock {domain} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [scan_clock_root $net] ne $domain} continue
    dict incr counts [$net getName]
  }
  if {![dict size $counts]} { error "spares: no scan flop on $domain" }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findNet $name]
}

proc spare_insert {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [spare_dbu $::env(SPARE_PITCH)]
  set limit [spare_dbu $::env(SPARE_LINE_WIDTH)]
  set ::spare_spans [spare_row_spans]
  set ::spare_rows [spare_rows]

  # Gates and flops of one group, flops first
  set masters {}
  foreach {name count} $::env(SPARE_GATES) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set i 0} {$i < $count} {incr i} { lappend masters $master }
  }
  lassign $::env(SPARE_FLOP) flop_name flop_count
  set flop [$db findMaster $flop_name]
  lassign $::env(SPARE_TIE_LOW) tie_low_name tie_low_pin
  lassign $::env(SPARE_TIE_HIGH) tie_high_name tie_high_pin
  set tie_low [$db findMaster $tie_low_name]
  set tie_high [$db findMaster $tie_high_name]
  if {$flop eq "NULL" || $tie_low eq "NULL" || $tie_high eq "NULL"} { error "spares: missing flop or tie master" }
  set group_masters [concat [lrepeat $flop_count $flop] [list $tie_low] $masters]

  # Grid squares over the core that hold logic after global placement, each with a group at its center
  set squares [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    dict set squares [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}] 1
  }
  set groups {}
  foreach square [lsort -dictionary [dict keys $squares]] {
    lassign [split $square ,] column row
    set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
    set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
    if {$x < [$core xMax] && $y < [$core yMax]} { lappend groups [list $x $y] }
  }

  # Groups with flops on the ring clock: those nearest the ring domain's flops
  set ring_clock [spare_domain_clock $::env(SPARE_RING_DOMAIN)]
  set core_clock [spare_domain_clock $::env(SPARE_CORE_DOMAIN)]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$ring_clock getITerms] {
    if {[[$iterm getInst] isBlock]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set ring_x [expr {$sum_x / $count}]
  set ring_y [expr {$sum_y / $count}]
  set ranked [lsort -real -index 0 [lmap group $groups {
    lassign $group x y
    list [expr {hypot($x - $ring_x, $y - $ring_y)}] $group
  }]]
  set ring_groups [lmap item [lrange $ranked 0 [expr {$::env(SPARE_RING_GROUPS) - 1}]] { lindex $item 1 }]

  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set lines [spare_lines $group_masters $limit]
  set index 0
  set made 0
  foreach group $groups {
    lassign $group x y
    set slots [spare_find_place $lines $x $y [expr {$pitch / 2}]]
    if {![llength $slots]} {
      puts [format "spares: no room for a group near %.1f %.1f um" [spare_um $x] [spare_um $y]]
      continue
    }
    set prefix [format "spare_%02d" $index]
    incr index

    # Cells of the group, with a tie-low net to every data input
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set clock [expr {$group in $ring_groups ? $ring_clock : $core_clock}]
    set insts_by_line {}
    set kinds [dict create]
    foreach line $lines {
      set insts {}
      foreach master [lindex $line 1] {
        set kind [string tolower [lindex [split [$master getName] _] 0]]
        set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          if {$master eq $tie_low} {
            if {$pin eq $tie_low_pin} { $iterm connect $tie_net }
          } elseif {$master eq $flop} {
            switch -- $pin {
              CLK { $iterm connect $clock }
              SE { $iterm connect $enable }
              SI - QN {}
              default { if {[$iterm isInputSignal]} { $iterm connect $tie_net } }
            }
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        if {$master ne $flop} { $inst setDoNotTouch 1 }
        lappend insts $inst
        incr made
      }
      lappend insts_by_line $insts
    }
    $tie_net setDoNotTouch 1
    spare_place $insts_by_line $slots
    lassign [lindex $slots 0] row left
    puts [format "spares: %s at %.2f %.2f um, %d cells, flops on %s" $prefix [spare_um $left] \
      [spare_um [[$row getBBox] yMin]] \
      [llength $group_masters] [$clock getName]]
  }
  puts "spares: $index groups, $made cells, pitch $::env(SPARE_PITCH) um"

  # Revision bits: the other tie cell beside each bit's own, unconnected, for a metal-only change
  set pairs 0
  foreach inst [$block getInsts] {
    set name [scan_plain_name [$inst getName]]
    if {![string match $::env(SPARE_REVISION) $name]} continue
    set master [$inst getMaster]
    if {$master eq $tie_high} { set other $tie_low } elseif {$master eq $tie_low} { set other $tie_high } else {
      error "spares: revision cell $name is no tie cell"
    }
    if {![regexp {g_bit\[(\d+)\]} $name -> bit]} { error "spares: no bit number in $name" }
    lassign [$inst getLocation] x y
    set width [expr {[$master getWidth] + [$other getWidth]}]
    set slots [spare_find_place [list [list $width {}]] [expr {$x + $width / 2}] $y $pitch]
    if {![llength $slots]} { error "spares: no room beside $name" }
    set spare [odb::dbInst_create $block $other spare_revision_$bit]
    $spare setDoNotTouch 1
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    spare_place [list [list $inst $spare]] $slots
    incr pairs
  }
  if {$pairs != 8} { error "spares: found $pairs revision bits, expected 8" }
  puts "spares: $pairs revision bits, each with the other tie cell beside it"

  # Supplies of the new cells
  global_connect
}
