# Tile clock trees of the low-power build
# As release 1.2's, with the inserted clock gates held at their size for the tree builder, which would else take the
# largest gates, and sized for their loads behind it

# Split the core clock at the root: the divider's clock gate stays on the port net, every other sink goes
# behind one root buffer. The divided tree then starts ahead of the core tree's first buffer.
set root_pins {}
set tree_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]] {
  if {[get_property $pin direction] ne "input"} continue
  set name [string map {\\ ""} [get_full_name $pin]]
  set at_root 0
  foreach pattern $env(CLOCK_ROOT_PINS) { if {[string match $pattern $name]} { set at_root 1 } }
  if {$at_root} { lappend root_pins $name } else { lappend tree_pins $pin }
}
if {[llength $root_pins] != [llength $env(CLOCK_ROOT_PINS)]} {
  error "clock: root pins found: $root_pins, expected one for each of $env(CLOCK_ROOT_PINS)"
}
puts "clock: at the root: $root_pins"
set block [ord::get_db_block]
set units [$block getDefUnits]
set box [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set root_y [expr {[[$block getCoreArea] yMin] / double($units) + 1.0}]
insert_buffer -buffer_cell $env(CLOCK_ROOT_BUFFER) -load_pins $tree_pins -location [list $root_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_tree
set root_buffer [get_cells clk_core_root*]
set trees [list [get_full_name [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]]]

# Hold every clock gate at its size, the inserted ones at their first
source flow/lp/gates.tcl
source flow/lp/power.tcl
set gates [clock_gates]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock: [llength $gates] clock gates held at $env(CLOCK_GATE_CELL) for the tree"

# Trees below the root buffer, the clock gate and the ring clock port
lappend trees [get_full_name [get_nets -of_objects [get_pins $env(CLOCK_GATE_PIN)]]]
lappend trees [get_full_name [get_nets -of_objects [get_ports clk_ring]]]
# Trees behind the gates with many registers first, so that the trees above see the time behind each gate
set gate_trees [clock_gate_trees $gates]
if {[llength $gate_trees]} {
  clock_tree_synthesis -clk_nets $gate_trees -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
    -max_skew $env(CTS_MAX_SKEW) -max_slew $env(CTS_MAX_SLEW) -sink_clustering_size $env(CTS_CLUSTER_SIZE)
}
clock_tree_synthesis -clk_nets $trees \
  -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
  -max_skew $env(CTS_MAX_SKEW) -max_slew $env(CTS_MAX_SLEW) -sink_clustering_size $env(CTS_CLUSTER_SIZE)

# Size the inserted gates and those ahead of SRAMs for their loads. The tree builder has balanced them at their first
# size, and a larger size brings its registers up to about 40 ps earlier, which the balance check measures.
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
size_clock_gates [concat $gates [sram_clock_gates]]

# Delay the divided tree to the core tree's mean arrival at the slow corner. The tree builder balances each
# tree alone, so the few registers behind the gate would run about 110 ps ahead of the core tree.
estimate_parasitics -placement
set ::clock_tree_built 1
set target [mean_clock_arrival clk_core slow]
set delays 0
while {[set gap [expr {$target - [mean_clock_arrival clk_net slow]}]] > $env(CLOCK_BALANCE_TOLERANCE)} {
  if {[incr delays] > $env(CLOCK_DELAY_MAX)} { error "clock: clk_net still [format %.1f $gap] ps early" }
  set net [get_nets -of_objects [get_pins $env(CLOCK_GATE_PIN)]]
  set_dont_touch [insert_buffer -buffer_cell $env(CLOCK_DELAY_CELL) -net $net -buffer_name clk_net_delay \
    -net_name clk_net_delay]
  estimate_parasitics -placement
}
puts [format "clock: %d delay cells behind the gate, clk_net %.1f ps from clk_core's mean %.1f ps" \
  $delays [expr {-$gap}] $target]
