# Window loop paths of a placed or routed tile, by class, at the slow corner (design review W1)
# Reads LOOP_STAGE from the tile's results with the flow's constraints, estimates wires from placement (global-route
# parasitics where the stage has them), and lists the worst endpoint of each class, then the worst loop paths whole.
source $env(FLOW_LIB)/setup.tcl
set stage $env(LOOP_STAGE)
load_design $stage
read_constraints [expr {$stage ni {2_floorplan 3_pdn 4_1_gplace 4_2_place}}]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {[string match 6_* $stage] || [string match 7_* $stage]} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Classes in order, startpoint and endpoint patterns on instance names; a path takes the first class it matches.
# loop_write: window cells through a read port, a processor's evaluation and the local-slot write select back into a
# window cell. loop_send and loop_memory: the same read and evaluation into the send queue and the memory port,
# without the write select. sequencer: the sequencer's registers into the window, which are the parity that
# selects the receive half at every read port and the step that enables the local-slot writes.
set classes {
  loop_write   {u_window/*}          {u_window/local_q*}
  loop_write   {g_processor*}        {u_window/local_q*}
  loop_send    {u_window/*}          {u_net_port/*}
  loop_memory  {u_window/*}          {u_mem_port/*}
  sequencer    {u_sequencer/*}       {u_window/local_q*}
  window_other {*}                   {u_window/*}
  other        {*}                   {*}
}
set limit $env(LOOP_SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
  -corner slow]
puts "loop: $stage, slow corner, [llength $paths] endpoints with setup slack under $limit ps"
if {![llength $paths]} { error "loop: no path under $limit ps; raise LOOP_SLACK_LIMIT" }

proc instance_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  return $name
}
set table {}
set worst_paths {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [instance_of [get_property $path startpoint]]
  set end [instance_of [get_property $path endpoint]]
  set found ""
  foreach {name from to} $classes {
    if {[string match $from $start] && [string match $to $end]} { set found $name; break }
  }
  if {![dict exists $table $found]} {
    dict set table $found [list $slack 1 $start $end]
    dict set worst_paths $found $path
  } else {
    lassign [dict get $table $found] worst count
    incr count
    if {$slack < $worst} {
      dict set table $found [list $slack $count $start $end]
      dict set worst_paths $found $path
    } else {
      dict set table $found [lreplace [dict get $table $found] 1 1 $count]
    }
  }
}
foreach name {loop_write loop_send loop_memory sequencer window_other other} {
  if {![dict exists $table $name]} { puts [format "loop: %-12s none under %s ps" $name $limit]; continue }
  lassign [dict get $table $name] worst count start end
  puts [format "loop: %-12s worst %7.1f ps over %5d endpoints, %s -> %s" $name $worst $count $start $end]
}

# The write side of the worst paths into the local slots: it starts at the first pin of the path whose fan-out
# reaches no register of the send queue or the memory port, that is after the processor's result, which feeds
# those too. Its share of the arrival is what the slot rule's select and fan-out cost.
foreach name {loop_write sequencer} {
  if {![dict exists $worst_paths $name]} continue
  set path [dict get $worst_paths $name]
  set arrival [get_property $path arrival]
  set split ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set reached [lmap end [get_fanout -from $pin -endpoints_only -flat] { get_full_name $end }]
    if {![llength [lsearch -all -regexp $reached {^u_(net|mem)_port/}]]} {
      set split [list [get_full_name $pin] [get_property $point arrival]]
      break
    }
  }
  if {$split eq ""} { error "loop: the worst $name path has no pin past the processor's result" }
  lassign $split pin at
  puts [format "loop: %-12s write side from %s at %.1f ps: %.1f of %.1f ps (%.0f%%)" $name $pin $at \
    [expr {$arrival - $at}] $arrival [expr {100.0 * ($arrival - $at) / $arrival}]]
}

# The worst path of each loop class, whole
foreach name {loop_write loop_send sequencer} {
  if {![dict exists $worst_paths $name]} continue
  puts "loop: worst $name path"
  set path [dict get $worst_paths $name]
  report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -corner slow \
    -fields {fanout cap slew} -digits 1
}
