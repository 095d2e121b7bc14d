# Cluster scan stitching

# Each of the top's chains runs from its scan input port through the top's own flops into the first tile,
# which threads it on through the other tiles to the scan output port.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set core [$block getCoreArea]
  set mid [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [expr {int($::env(SCAN_BAND) * $units)}]

  # Scan flops by clock domain
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} { error "scan: no clock port behind [$inst getName]" }
    dict lappend chains [dict get $::env(SCAN_CHAINS) $root] $inst
  }

  lassign [split $::env(SCAN_HEAD) /] head_name head_pin
  set head [$block findInst $head_name]
  dict for {index insts} $chains {
    set order [scan_order $insts $mid $band]

    # Start at the flop nearest the scan input pin, so that the port's path stays short
    set box [[$block findBTerm $::env(SCAN_IN)\[$index\]] getBBox]
    set nearest [lindex [lsort -integer -index 0 [lmap inst $order {
      lassign [$inst getLocation] x y
      list [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}] $inst
    }]] 0 1]
    set order [concat [list $nearest] [lsearch -all -inline -not -exact $order $nearest]]

    # Keep a synchronizer's first stage off the end of the top's part
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [scan_not_last [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} { error "scan: chain $index has only flops that may not end it" }
    if {$i != $last} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    # Scan input port to the first flop, each output to the next flop, the last into the first tile
    set entry [$head findITerm $head_pin\[$index\]]
    set previous [$entry getNet]
    $entry disconnect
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
    $entry connect $previous
    puts "scan: chain $index has [llength $order] top flops ahead of $head_name, last [scan_plain_name [[lindex $order end] getName]]"
  }
}
