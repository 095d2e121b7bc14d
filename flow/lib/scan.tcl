# Scan swap and stitch

proc scan_plain_name {name} { string map {\\ ""} $name }

proc scan_master_for {master} {
  foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    if {[string match $plain* $master]} { return $scan[string range $master [string length $plain] end] }
  }
  return ""
}

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [scan_plain_name $name]]} { return 1 }
  }
  return 0
}

# Instances to swap, and the area they will take
proc scan_candidates {} {
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set target [scan_master_for [[$inst getMaster] getName]]
    if {$target eq "" || [scan_excluded [$inst getName]]} continue
    if {[$db findMaster $target] eq "NULL"} { error "scan: no master $target" }
    lappend found $inst
  }
  return $found
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set master [$db findMaster [scan_master_for [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    if {$group ne "NULL"} { $group addInst $inst }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}

# Clock port behind a clock pin, through buffers and gates but not through registers
proc scan_clock_root {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {[dict exists $::env(SCAN_CHAINS) $name]} { return $name }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_master_for [[$inst getMaster] getName]] ne "" || [string match SDF* [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return ""
}

proc scan_not_last {inst} {
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [scan_plain_name [$inst getName]]]} { return 1 }
  }
  return 0
}

# Order one chain: up the west half in bands, then down the east half, alternating in each band
proc scan_order {insts mid band} {
  set west {}
  set east {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $mid} { lappend west [list $row $x $inst] } else { lappend east [list $row $x $inst] }
  }
  set order {}
  foreach {side rows_up} [list $west 1 $east 0] {
    set rows [lsort -integer -unique [lmap item $side { lindex $item 0 }]]
    if {!$rows_up} { set rows [lreverse $rows] }
    set flip 0
    foreach row $rows {
      set items [lsort -integer -index 1 [lsearch -all -inline -index 0 $side $row]]
      if {$flip} { set items [lreverse $items] }
      foreach item $items { lappend order [lindex $item 2] }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set mid [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [expr {int($::env(SCAN_BAND) * $units)}]

  # Group scan flops by clock domain
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "scan: no clock port behind [$inst getName]" }
    dict lappend chains [dict get $::env(SCAN_CHAINS) $root] $inst
  }

  dict for {index insts} $chains {
    set order [scan_order $insts $mid $band]

    # Keep a synchronizer's first stage off the chain end
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [scan_not_last [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} { error "scan: chain $index has only flops that may not end it" }
    if {$i != $last} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    # Scan input to the first flop, each output to the next flop
    set previous [[$block findBTerm $::env(SCAN_IN)\[$index\]] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [scan_plain_name [$inst getName]]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # Last output to the scan output port, through its buffer if it has one
    set port [$block findBTerm $::env(SCAN_OUT)\[$index\]]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      set tie $port_net
      if {$driver ne ""} { $driver disconnect }
      $port disconnect
      $port connect $previous
    }
    scan_remove_dead_ties $tie
    puts "scan: chain $index has [llength $order] flops, last [scan_plain_name [[lindex $order end] getName]]"
  }
}

# Remove tie cells and nets that the stitch left without loads
proc scan_remove_dead_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}
