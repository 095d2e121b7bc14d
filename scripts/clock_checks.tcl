# Clock insertion, skew and cell mix of the flat cluster
source [file join [file dirname [info script]] flat_load.tcl]
set insertion_limit $env(CHECK_INSERTION_PS)
set skew_limit $env(CHECK_SKEW_PS)
set slvt_limit $env(CHECK_SLVT_PCT)
set failed 0
proc judge {what value limit} {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr ::failed }
  puts [format "clocks: %-44s %8.1f limit %6.1f %s" $what $value $limit $verdict]
}

# Clock pin latency of every register: late for insertion, midway between early and late for skew. The divider
# registers hang on the clock root ahead of the tree, so like sign-off the skew leaves them out.
set family [expr {$mode eq "func" ? {clk_core clk_net clk_link} : {clk_core}}]
set clock_of [dict create]
set late [dict create]
set middle [dict create]
set pin_of [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set at_root 0
  foreach pattern $env(CHECK_ROOT_REGISTERS) { if {[string match $pattern $name]} { set at_root 1 } }
  if {$at_root} {
    puts [format "clocks: divider %s at %.1f ps" $name [get_property $pin arrival_max_rise]]
    continue
  }
  dict set clock_of $name [lindex $clocks 0]
  dict set late $name [get_property $pin arrival_max_rise]
  dict set middle $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict set pin_of [get_full_name [get_cells -of_objects $pin]] $name
}
puts "clocks: [dict size $clock_of] register clock pins, $unclocked with no clock or several"
if {$unclocked} { incr failed }

# Insertion from the clk_core port to every register of the core family
set worst 0.0
set worst_pin ""
dict for {pin clock} $clock_of {
  if {$clock ni $family} continue
  if {[dict get $late $pin] > $worst} {
    set worst [dict get $late $pin]
    set worst_pin $pin
  }
}
judge "insertion from clk_core, $mode" $worst $insertion_limit
puts "clocks:   latest $worst_pin"

# The top's share of it, up to each tile's clock pin
set pin_late 0.0
foreach tile $tiles {
  set pin_late [expr {max($pin_late, [get_property [get_pins $tile/clk_core] arrival_max_rise])}]
}
puts [format "clocks: latest tile clock pin %.1f ps, $mode" $pin_late]

# Skew within each clock, tile registers included
set spans [dict create]
dict for {pin clock} $clock_of {
  set time [dict get $middle $pin]
  if {![dict exists $spans $clock]} { dict set spans $clock [list $time $pin $time $pin] }
  lassign [dict get $spans $clock] low low_pin high high_pin
  if {$time < $low} { set low $time; set low_pin $pin }
  if {$time > $high} { set high $time; set high_pin $pin }
  dict set spans $clock [list $low $low_pin $high $high_pin]
}
dict for {clock span} $spans {
  lassign $span low low_pin high high_pin
  judge "skew within $clock, $mode" [expr {$high - $low}] $skew_limit
  puts [format "clocks:   earliest %.1f at %s, latest %.1f at %s" $low $low_pin $high $high_pin]
}

# Register pairs where clk_core meets a divided clock, found in func and measured again in shift
set pairs_file $out/crossing_pairs.tsv
if {$mode eq "func"} {
  set pairs {}
  foreach {launch capture} {clk_core clk_net clk_net clk_core clk_core clk_link clk_link clk_core} {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 4] {
      set start [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
      set end [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
      if {![dict exists $pin_of $start] || ![dict exists $pin_of $end]} continue
      lappend pairs [list $launch $capture [dict get $pin_of $start] [dict get $pin_of $end]]
    }
  }
  set pairs [lsort -unique $pairs]
  set file [open $pairs_file w]
  foreach pair $pairs { puts $file [join $pair \t] }
  close $file
} else {
  if {![file readable $pairs_file]} { error "clocks: run func first; $pairs_file is missing" }
  set pairs [lmap line [split [string trim [read [open $pairs_file]]] \n] { split $line \t }]
}
puts "clocks: [llength $pairs] register pairs across clk_core and its divided clocks"
if {![llength $pairs]} { incr failed }
set crossing [dict create]
foreach pair $pairs {
  lassign $pair launch capture start end
  if {![dict exists $middle $start] || ![dict exists $middle $end]} {
    puts "clocks: no latency at $start or $end"
    incr failed
    continue
  }
  set skew [expr {abs([dict get $middle $end] - [dict get $middle $start])}]
  set key "$launch -> $capture"
  if {![dict exists $crossing $key] || $skew > [lindex [dict get $crossing $key] 0]} {
    dict set crossing $key [list $skew $start $end]
  }
}
dict for {key worst} $crossing {
  lassign $worst skew start end
  judge "skew at crossings $key, $mode" $skew $skew_limit
  puts "clocks:   from $start to $end"
}

# Share of SLVT cells among the logic cells of all levels, fill, taps and decaps aside
set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $ref] || [regexp {^(FILLER|DECAP|TAPCELL)} $ref]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $ref]} { incr slvt }
}
if {!$cells} { error "clocks: no logic cells found" }
judge "SLVT share of $cells cells (%)" [expr {100.0 * $slvt / $cells}] $slvt_limit

puts "clocks: $mode [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
