# Cluster clock trees of the low-power build
# As release 1.2's, with the inserted clock gates held at their size for the tree builder, which would else take the
# largest gates, and sized for their loads behind it
set block [ord::get_db_block]
set units [$block getDefUnits]

# New cells at the root join the dividers' placement region, which would else push them out of it
proc keep_at_root {cell} {
  set block [ord::get_db_block]
  set group [$block findGroup clock]
  if {$group ne "NULL"} { $group addInst [$block findInst [get_full_name $cell]] }
  return $cell
}

# Buffer the clock input beside its pin, since sign-off wants a tree between a clock port and every register
set box [[$block findBTerm clk_core] getBBox]
set root_x [expr {[$box xMax] / double($units) + 2.0}]
set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
set port_buffer [keep_at_root [insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk_core]]] \
  -buffer_cell $env(CLOCK_ROOT_BUFFER) -location [list $root_x $root_y] -buffer_name clk_core_port \
  -net_name clk_core_at_root]]
set_dont_touch $port_buffer
set root_net [get_nets -of_objects [get_pins -of_objects [get_cells [get_full_name $port_buffer]] -filter "direction == output"]]

# Split the core clock at the root: the dividers' counters and clock gates stay on the port buffer's net, every
# other sink goes behind one root buffer. The divided trees then start ahead of the core tree's first buffer.
set root_pins {}
set tree_pins {}
foreach pin [get_pins -of_objects $root_net] {
  if {[get_property $pin direction] ne "input"} continue
  set name [string map {\\ ""} [get_full_name $pin]]
  set at_root 0
  foreach pattern $env(CLOCK_ROOT_PINS) { if {[string match $pattern $name]} { set at_root 1 } }
  if {$at_root} { lappend root_pins $name } else { lappend tree_pins $pin }
}
set gates [get_pins $env(CLOCK_GATE_PINS)]
foreach pattern $env(CLOCK_ROOT_PINS) {
  if {![llength [lsearch -all -glob $root_pins $pattern]]} { error "clock: no pin at the root matches $pattern" }
}
puts "clock: at the root: $root_pins"
keep_at_root [insert_buffer -buffer_cell $env(CLOCK_ROOT_BUFFER) -load_pins $tree_pins \
  -location [list [expr {$root_x + 2.0}] $root_y] -buffer_name clk_core_root -net_name clk_core_tree]
set tree_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells clk_core_root*] -filter "direction == output"]]]

# Hold every clock gate at its size, the inserted ones at their first
source flow/lp/gates.tcl
source flow/lp/power.tcl
set inserted [clock_gates]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock: [llength $inserted] clock gates held at $env(CLOCK_GATE_CELL) for the tree"

# Trees below the root buffer, below each divider's clock gate and on the ring clock port
set clock_nets [list $tree_net [get_full_name [get_nets -of_objects [get_ports clk_ring]]]]
foreach gate $gates { lappend clock_nets [get_full_name [get_nets -of_objects $gate]] }
puts "clock: trees on $clock_nets"

# Trees behind the gates with many registers first, so that the trees above see the time behind each gate
set gate_trees [clock_gate_trees $inserted]
if {[llength $gate_trees]} {
  clock_tree_synthesis -clk_nets $gate_trees -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
    -max_skew $env(CTS_MAX_SKEW) -max_slew $env(CTS_MAX_SLEW) -sink_clustering_size $env(CTS_CLUSTER_SIZE)
}
clock_tree_synthesis -clk_nets $clock_nets -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
  -max_skew $env(CTS_MAX_SKEW) -max_slew $env(CTS_MAX_SLEW) -sink_clustering_size $env(CTS_CLUSTER_SIZE)

# Size the inserted gates and those ahead of SRAMs for their loads. The tree builder has balanced them at their first
# size, and a larger size brings its registers up to about 40 ps earlier, which the balance check measures.
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
size_clock_gates [concat $inserted [sram_clock_gates]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold each tree of the core family back to the latest of them: a chain of delay buffers behind the root buffer or
# the clock gate, one at a time, until the tree's mean arrival at the slow corner is within a step of the latest.
# The core tree's registers wait for the tiles' own trees, and the divided trees start behind a clock gate, so
# either can be the later.
set ::clock_tree_built 1
set clock_at [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_at [get_full_name $source] [get_full_name $clock] }
}
set roots [dict create clk_core [get_pins -of_objects [get_cells clk_core_root*] -filter "direction == output"]]
foreach gate $gates { dict set roots [dict get $clock_at [get_full_name $gate]] $gate }
set target [tcl::mathfunc::max {*}[lmap clock [dict keys $roots] { mean_clock_arrival $clock slow }]]
dict for {clock root} $roots {
  set box [[$block findInst [get_full_name [get_cells -of_objects $root]]] getBBox]
  set location [list [expr {[$box xMax] / double($units) + 1.0}] [expr {[$box yMin] / double($units)}]]
  set start [mean_clock_arrival $clock slow]
  set count 0
  while {$target - [mean_clock_arrival $clock slow] > $env(CLOCK_DELAY_STEP) && $count < $env(CLOCK_DELAY_MAX)} {
    set_dont_touch [keep_at_root [insert_buffer -net [get_full_name [get_nets -of_objects $root]] \
      -buffer_cell $env(CLOCK_DELAY_CELL) -location $location -buffer_name ${clock}_delay -net_name ${clock}_delayed]]
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock: %s held back by %d buffers, mean arrival %.1f ps to %.1f ps, latest tree %.1f ps" \
    $clock $count $start [mean_clock_arrival $clock slow] $target]
}
set ::clock_tree_built 0
