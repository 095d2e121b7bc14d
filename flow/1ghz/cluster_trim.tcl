# West input hold cells of the 1 GHz grade
# Hold repair after the tree buffers each west input in RVT against the placement estimate, and the routed inputs
# keep three or four cells of about 18 ps at FF and 44 ps at SS, where hold needs about 40 ps at FF. The west budget
# leaves no room for the difference at 1 GHz. This stage takes those cells out and puts back the fewest SLVT cells
# that hold needs at FF, whose delay grows less from FF to SS.
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/eco.tcl
eco_open 7_final
report_stage 7_trim_before
set floor [expr {$env(HOLD_MARGIN) + $env(TRIM_GUARD)}]
set cell $env(TRIM_HOLD_CELL)

# Buffers between a west input's port buffer and its registers
proc hold_chain {port} {
  set chain {}
  set net [get_nets -of_objects [get_ports $port]]
  while 1 {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    if {![string match BUF* [get_property $cell ref_name]]} break
    lappend chain $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $chain
}

# Worst hold slack at FF from a port
proc port_hold {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} { error "trim: no hold path from $port" }
  get_property [lindex $paths 0] slack
}

# Each west input: the port buffer stays, the rest go, then SLVT cells ahead of the loads until hold is met
set ports [lsort [lmap port [get_ports -filter "direction == input" west_*] { get_full_name $port }]]
set removed 0
set added 0
foreach port $ports {
  set chain [hold_chain $port]
  if {![llength $chain]} { error "trim: $port has no port buffer" }
  set before [port_hold $port]
  set taken [lmap buffer [lrange $chain 1 end] { get_full_name $buffer }]
  if {[llength $taken]} { remove_buffers {*}$taken }
  incr removed [llength $taken]
  set port_buffer [lindex $chain 0]
  set count 0
  while {[set slack [port_hold $port]] < $floor} {
    if {[incr count] > $env(TRIM_HOLD_MAX)} { error "trim: $port still [format %.1f $slack] ps short of hold" }
    set net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set port_buffer [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name west_hold -net_name west_hold]
    # The shift stage's hold repair would else resize these to RVT
    set_dont_touch $port_buffer
  }
  incr added $count

  # Hold the nets too, because the shift stage's hold repair buffers them again though they meet hold there with
  # its margin (15 to 23 ps at FF, seen in a trial)
  set_dont_touch [get_nets -of_objects [get_ports $port]]
  foreach buffer [hold_chain $port] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  puts [format "trim: %s, %d cells out, %d %s in, hold slack at FF %.1f ps to %.1f ps" $port [llength $taken] \
    $count $cell $before $slack]
}
puts "trim: $removed cells taken out of [llength $ports] west inputs, $added put in"

eco_close 7_trim
