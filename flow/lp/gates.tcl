# Clock gates inserted by synthesis

# Every inserted gate, while all have the size that synthesis gave them. The RTL's own gates are larger.
proc clock_gates {} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
  if {![llength $gates]} { error "clock: no inserted clock gate ($::env(CLOCK_GATE_CELL)) in the design" }
  return $gates
}

# Open every gate with the scan enable, in place of the constant that synthesis gave its test enable
proc open_clock_gates {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set pin [$inst findITerm SE]
    set tie [$pin getNet]
    $pin disconnect
    $pin connect $enable
    scan_remove_dead_ties $tie
    incr count
  }
  if {$count == 0} { error "scan: no clock gate to open with $::env(SCAN_ENABLE)" }
  puts "scan: $count clock gates opened by $::env(SCAN_ENABLE)"
}

# Nets behind the gates that drive more registers than a gate can reach unbuffered, which need trees of their own
proc clock_gate_trees {gates} {
  set nets {}
  foreach gate $gates {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $::env(CLOCK_GATE_TREE_MIN)} {
      lappend nets [get_full_name $net]
    }
  }
  puts "clock: [llength $nets] clock gates with trees of their own"
  return $nets
}

# The RTL's gates ahead of SRAM clock pins
proc sram_clock_gates {} {
  set found {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend found $gate; break }
    }
  }
  puts "clock: [llength $found] clock gates ahead of SRAMs"
  return $found
}

# Worst clock slew at the registers behind a gate
proc clock_gate_slew {gate} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Size each gate up in regular threshold until its registers see a sharp enough edge at the slow corner, on a built
# tree, then hold it
proc size_clock_gates {gates} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_dont_touch $gates
  set sized [dict create]
  foreach gate $gates {
    foreach size [lrange $::env(CLOCK_GATE_SIZES) 1 end] {
      if {[clock_gate_slew $gate] <= $::env(CLOCK_GATE_SLEW)} break
      replace_cell $gate $size
    }
    dict incr sized [get_property $gate ref_name]
  }
  set_dont_touch $gates
  puts "clock: clock gates sized for their loads: $sized"
}
