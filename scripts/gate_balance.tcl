# Clock gate balance
set level $env(BALANCE_LEVEL)
set mode $env(BALANCE_MODE)
set corner $env(BALANCE_CORNER)
set out $env(BALANCE_OUT)
set tolerance $env(BALANCE_TOLERANCE_PS)
set skew_limit $env(BALANCE_SKEW_PS)
set session "$level $mode $corner"
file mkdir $out
set failed 0
proc need {path} {
  if {![file readable $path]} { error "gate balance: missing $path" }
  return $path
}
proc judge {what value limit} {
  set verdict [expr {abs($value) <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  puts [format "gate balance: %-60s %8.1f limit %5.1f %s" $what $value $limit $verdict]
}
proc judge_count {what count} {
  set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  puts [format "gate balance: %-60s %8d limit %5d %s" $what $count 0 $verdict]
}
puts "gate balance: $session, tolerance $tolerance ps, skew limit $skew_limit ps"

# Read libraries and netlists
# No LEF is read, so fill, tap and decap cells become empty boxes.
foreach lib $env(BALANCE_LIBS) { read_liberty [need $lib] }
read_verilog [need $env(BALANCE_TILE_NETLIST)]
if {$level eq "cluster"} {
  read_verilog [need $env(BALANCE_CLUSTER_NETLIST)]
  link_design lec_cluster
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == lec_tile" *] { get_full_name $cell }]]
  if {[llength $tiles] != 8} { error "gate balance: expected 8 tile copies, found [llength $tiles]" }
} else {
  link_design lec_tile
  set tiles {}
}
puts "gate balance: linked $level, [llength [get_cells -hierarchical *]] instances"

# Apply the mode's constraints
set ::clock_tree_built 1
read_sdc [need $env(BALANCE_SDC)]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Add each tile's divider gate to clk_net
# The cluster's constraints define clk_net on the crossbar's divider alone, so each tile copy's own divider gate
# joins it as in scripts/flat_load.tcl. The gate is picked by name, because the tile holds inserted gates too.
if {$level eq "cluster" && [llength [get_clocks -quiet clk_net]]} {
  set net_sources [get_property [get_clocks clk_net] sources]
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/u_clock_div/u_gate/u_icg/GCLK]
    if {![llength $pin]} { error "gate balance: no divider gate in $tile" }
    lappend net_sources $pin
  }
  create_generated_clock -name clk_net -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
    $net_sources
  puts "gate balance: clk_net defined on [llength $net_sources] divider gates"
}

# Free the mode's ports
# A timer may pass no edge through a clock gate whose test enable is held at 1, which would leave the gate's
# registers unclocked in shift. The ports that hold the enables are freed for that reason.
foreach port $env(BALANCE_FREE_PORTS) {
  unset_case_analysis [get_ports $port]
  puts "gate balance: $port freed"
}
set_propagated_clock [all_clocks]

# Read parasitics
if {$level eq "cluster"} {
  read_spef [need $env(BALANCE_CLUSTER_SPEF)]
  foreach tile $tiles { read_spef -path $tile [need $env(BALANCE_TILE_SPEF)] }
} else {
  read_spef [need $env(BALANCE_TILE_SPEF)]
}
puts "gate balance: parasitics read"

# Take the arrival at every register clock pin, midway between early and late for skew and late for insertion
# The divider registers hang on the clock root ahead of the tree and are left out, as in the other clock checks.
set clock_of [dict create]
set middle [dict create]
set late [dict create]
set unclocked 0
set at_root_count 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set name [get_full_name $pin]
  set at_root 0
  foreach pattern $env(BALANCE_ROOT_REGISTERS) { if {[string match $pattern $name]} { set at_root 1 } }
  if {$at_root} {
    incr at_root_count
    puts [format "gate balance: divider %s at %.1f ps" $name [get_property $pin arrival_max_rise]]
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  set early [get_property $pin arrival_min_rise]
  set latest [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $latest] ||
      abs($early) > 1e6 || abs($latest) > 1e6} {
    if {$unclocked < 20} { puts "gate balance: $name has clocks {$clocks}, arrival $early to $latest" }
    incr unclocked
    continue
  }
  dict set clock_of $name [lindex $clocks 0]
  dict set middle $name [expr {($early + $latest) / 2.0}]
  dict set late $name $latest
}
puts [format "gate balance: %d register clock pins, %d with one clock and %d dividers at the root" \
  [llength $pins] [dict size $clock_of] $at_root_count]
judge_count "$session registers with no clock or several" $unclocked

# Sort the clock gates
set inserted {}
set dividers 0
set sram_gates 0
set unknown 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set macros [llength [lsearch -all [lmap pin $loads { get_property [get_cells -of_objects $pin] ref_name }] fakeram*]]
  if {[string match {*clockgate$_*} $name]} {
    lappend inserted $name
  } elseif {[string match */u_gate/u_icg $name] || $name eq "u_gate/u_icg"} {
    incr dividers
  } elseif {[string match *u_gate/u_icg $name] && [llength $loads] && $macros == [llength $loads]} {
    # The RTL's gates ahead of SRAM clock pins hold no register
    incr sram_gates
  } else {
    puts "gate balance: clock gate $name is neither inserted nor a divider's"
    incr unknown
  }
}
puts "gate balance: [llength $inserted] inserted clock gates, $dividers divider gates, $sram_gates gates ahead of SRAMs"
judge_count "$session clock gates of neither kind" $unknown
if {![llength $inserted]} { error "gate balance: no inserted clock gate found" }

# Find the registers behind each inserted gate, through any buffers or inverters
set gate_of [dict create]
set registers_of [dict create]
set other_loads 0
set shared 0
set empty 0
foreach gate $inserted {
  dict set registers_of $gate {}
  set nets [get_nets -of_objects [get_pins $gate/GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      set cell [get_cells -of_objects $load]
      set ref [get_property $cell ref_name]
      if {[dict exists $clock_of $name]} {
        if {[dict exists $gate_of $name]} {
          puts "gate balance: $name is behind both [dict get $gate_of $name] and $gate"
          incr shared
        }
        dict set gate_of $name $gate
        dict lappend registers_of $gate $name
      } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        puts "gate balance: $gate drives $name ($ref), which is no clocked register"
        incr other_loads
      }
    }
  }
  if {![llength [dict get $registers_of $gate]]} {
    puts "gate balance: clock gate $gate drives no clocked register"
    incr empty
  }
}
puts "gate balance: [dict size $gate_of] registers behind [expr {[llength $inserted] - $empty}] inserted gates"
judge_count "$session inserted gates with no clocked register" $empty
judge_count "$session other loads of inserted gates" $other_loads
judge_count "$session registers behind two inserted gates" $shared

# Count, mean, lowest and highest of a list of arrivals
proc figures {times} {
  if {![llength $times]} { return {0 0.0 0.0 0.0} }
  list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc describe {what times latest} {
  lassign [figures $times] count mean low high
  if {!$count} {
    puts "gate balance:   $what: none"
    return
  }
  puts [format "gate balance:   %-6s %5d registers, mean %6.1f ps, spread %6.1f ps (%.1f to %.1f), latest %.1f ps late" \
    $what $count $mean [expr {$high - $low}] $low $high $latest]
}

# Judge each clock's skew, its gated and free sets and its gates
set table [open $out/gates_${mode}_$corner.tsv w]
puts $table "level\tmode\tcorner\tclock\tgate\tregisters\tmean_ps\toffset_ps\tverdict"
set offsets {}
set mixed [dict create]
foreach clock [lsort -unique [dict values $clock_of]] {
  set all {}
  set gated {}
  set free {}
  set gated_late 0.0
  set free_late 0.0
  dict for {pin owner} $clock_of {
    if {$owner ne $clock} continue
    set time [dict get $middle $pin]
    lappend all $time
    if {[dict exists $gate_of $pin]} {
      lappend gated $time
      set gated_late [expr {max($gated_late, [dict get $late $pin])}]
    } else {
      lappend free $time
      set free_late [expr {max($free_late, [dict get $late $pin])}]
    }
  }
  lassign [figures $all] count mean low high
  set gates {}
  dict for {pin gate} $gate_of {
    if {[dict get $clock_of $pin] eq $clock} { lappend gates $gate }
  }
  set gates [lsort -unique $gates]
  puts [format "gate balance: %s %s: %d registers, mean %.1f ps, %d behind %d inserted gates" \
    $session $clock $count $mean [llength $gated] [llength $gates]]
  describe gated $gated $gated_late
  describe free $free $free_late
  judge "$session $clock skew" [expr {$high - $low}] $skew_limit
  if {![llength $gated]} continue
  if {![llength $free]} {
    puts "gate balance:   every register of $clock is gated, so no gap"
  } else {
    judge "$session $clock gated to free mean gap" \
      [expr {[lindex [figures $gated] 1] - [lindex [figures $free] 1]}] $tolerance
  }

  # Compare each gate's registers with the clock's mean
  foreach gate $gates {
    set times {}
    foreach pin [dict get $registers_of $gate] {
      if {[dict get $clock_of $pin] eq $clock} { lappend times [dict get $middle $pin] }
    }
    if {[llength $times] != [llength [dict get $registers_of $gate]]} {
      puts "gate balance: clock gate $gate drives registers of several clocks"
      dict set mixed $gate 1
    }
    set gate_mean [lindex [figures $times] 1]
    set offset [expr {$gate_mean - $mean}]
    judge "$session gate $gate" $offset $tolerance
    lappend offsets [list $offset $gate $clock [llength $times] $gate_mean]
    puts $table [join [list $level $mode $corner $clock $gate [llength $times] [format %.1f $gate_mean] \
      [format %.1f $offset] [expr {abs($offset) <= $tolerance ? "PASS" : "FAIL"}]] \t]
  }
}
close $table
judge_count "$session inserted gates with registers of several clocks" [dict size $mixed]

# List the worst gates
puts "gate balance: worst gates of $session"
set ranked [lsort -real -decreasing -index 0 [lmap entry $offsets { list [expr {abs([lindex $entry 0])}] {*}$entry }]]
foreach entry [lrange $ranked 0 4] {
  lassign $entry size offset gate clock count gate_mean
  puts [format "gate balance:   %-48s %-8s %d registers, mean %6.1f ps, offset %+6.1f ps" \
    $gate $clock $count $gate_mean $offset]
}

puts "gate balance: $session [expr {$failed ? "FAIL" : "PASS"}], $failed failed"
if {$failed} { exit 1 }
