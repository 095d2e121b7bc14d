# Cluster scan stitching

# Each of the top's chains runs from its scan input port through the eight tiles, as the RTL threads it, and
# then through the top's own flops to the scan output port. Every tile pin keeps the RTL's connection, so the
# tiles' scan inputs are the same in the netlist as in the RTL.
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

  lassign [split $::env(SCAN_TAIL) /] tail_name tail_pin
  set tail [$block findInst $tail_name]
  dict for {index insts} $chains {
    set order [scan_order $insts $mid $band]

    # Start at the flop nearest the last tile's scan output
    set exit [$tail findITerm $tail_pin\[$index\]]
    set pin_box [$exit getBBox]
    set exit_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set exit_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap inst $order {
      lassign [$inst getLocation] x y
      list [expr {abs($x - $exit_x) + abs($y - $exit_y)}] $inst
    }]] 0 1]
    set order [concat [list $nearest] [lsearch -all -inline -not -exact $order $nearest]]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i >= 0 && [scan_not_last [lindex $order $i]]} {incr i -1} {}
    if {$i < 0} { error "scan: chain $index has only flops that may not end it" }
    if {$i != $last} {
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    # Last tile's output to the first flop, each output to the next flop, the last to the scan output port
    set port_net [$exit getNet]
    $exit disconnect
    set previous [odb::dbNet_create $block ${tail_name}_scan_out_$index]
    $exit connect $previous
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
    # Move what the tile's output reached (the port or its buffer) to the last flop's output
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    foreach bterm [$port_net getBTerms] {
      $bterm disconnect
      $bterm connect $previous
    }
    odb::dbNet_destroy $port_net
    puts "scan: chain $index has [llength $order] top flops behind $tail_name, last [scan_plain_name [[lindex $order end] getName]]"
  }
}
