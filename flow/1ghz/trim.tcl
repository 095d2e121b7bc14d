# Input hold cells of the 1 GHz grade
# Hold repair after the tree buffers the inputs in RVT against the placement estimate, and a routed west input
# keeps three or four cells of about 18 ps at FF and 44 ps at SS, where hold needs about 40 ps at FF. The west
# budget leaves no room for the difference at 1 GHz, nor does the scan input's path into a tile. This stage takes
# those cells out of the inputs named in TRIM_PORTS and puts back the fewest SLVT cells that hold needs at FF,
# whose delay grows less from FF to SS.
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/eco.tcl
eco_open $env(TRIM_FROM)
report_stage 7_trim_before
set floor [expr {$env(HOLD_MARGIN) + $env(TRIM_GUARD)}]
set cell $env(TRIM_HOLD_CELL)

# The port buffer of an input, and the hold cells on its worst path at SS: single-load buffers that hold
# repair added, ahead of the logic or behind it
proc port_buffer {port} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  if {[llength $loads] != 1} { error "trim: $port drives [llength $loads] pins, not one port buffer" }
  get_cells -of_objects $loads
}
proc hold_cells {port} {
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner slow -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match hold* $name] && ![string match west_hold* $name]} continue
    if {![string match BUF* [get_property $cell ref_name]]} continue
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
    lappend cells $name
  }
  return $cells
}

# Worst hold slack at FF from a port
proc port_hold {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} { error "trim: no hold path from $port" }
  get_property [lindex $paths 0] slack
}

# Each input: the port buffer stays, the hold cells go, then SLVT cells behind the port buffer until hold is met
# again
set ports [lsort [lmap port [get_ports -filter "direction == input" $env(TRIM_PORTS)] { get_full_name $port }]]
if {![llength $ports]} { error "trim: no input port matches $env(TRIM_PORTS)" }
set removed 0
set added 0
foreach port $ports {
  set before [port_hold $port]
  set taken [hold_cells $port]
  if {[llength $taken]} { remove_buffers {*}$taken }
  incr removed [llength $taken]
  set driver [port_buffer $port]
  set inserted {}
  while {[set slack [port_hold $port]] < $floor} {
    if {[llength $inserted] >= $env(TRIM_HOLD_MAX)} { error "trim: $port still [format %.1f $slack] ps short of hold" }
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name west_hold -net_name west_hold]
    lappend inserted $driver
  }
  incr added [llength $inserted]
  puts [format "trim: %s, %d cells out, %d %s in, hold slack at FF %.1f ps to %.1f ps" $port [llength $taken] \
    [llength $inserted] $cell $before $slack]

  # Hold the new cells and the nets of the path, because the cluster's shift stage resizes and buffers them again
  # though they meet hold there with its margin (15 to 23 ps at FF, seen in a trial)
  if {[llength $inserted]} { set_dont_touch $inserted }
  set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max -corner slow -group_path_count 1] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} { set_dont_touch $net }
  }
  set_dont_touch [get_nets -of_objects [get_ports $port]]
}
puts "trim: $removed cells taken out of [llength $ports] inputs, $added put in"

eco_close 7_trim
