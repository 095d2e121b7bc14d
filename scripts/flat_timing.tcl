# Flat timing across the hierarchy
source [file join [file dirname [info script]] flat_load.tcl]
set failed 0
set sdc $env(FLAT_SDC)

# Every driver with a load must carry parasitics; carry outputs that drive nothing need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  error "flat: report_parasitic_annotation gave no count of unannotated drivers"
}
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "flat: no parasitics on $name"
    incr loaded
  }
}
puts "flat: $count drivers without parasitics, $loaded of them with loads"
if {$loaded} { incr failed }

# Clocks that the constraints define, each present with its source
set text [read [open $sdc]]
set defined [regexp -all -inline -line {^create(?:_generated)?_clock -name (\S+)} $text]
set defined [lmap {match name} $defined { set name }]
foreach name $defined {
  set clock [get_clocks -quiet $name]
  if {![llength $clock] || ![llength [get_property $clock sources]]} {
    puts "flat: clock $name of $sdc is missing"
    incr failed
    continue
  }
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  set more [expr {[llength $sources] > 1 ? " and [expr {[llength $sources] - 1}] more" : ""}]
  set registers [llength [all_registers -clock $clock -clock_pins]]
  puts "flat: clock $name from [lindex $sources 0]$more, $registers register clock pins"
}

# Endpoints with no check. A reset synchronizer's first stage has its setup bounded by a path delay and its hold
# cut, so the timer lists it too, and a forwarded clock's port carries the clock itself.
set clock_pins [concat {*}[lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]]
with_output_to_variable unchecked { check_setup -verbose -unconstrained_endpoints }
set bounded 0
foreach line [split $unchecked \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$} $line] || [string trim $line] eq ""} continue
  if {![regexp {^  (\S+)$} $line -> name]} {
    puts "flat: unparsed line of check_setup: $line"
    incr failed
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
  set paths {}
  if {[llength $endpoint]} { set paths [find_timing_paths -to $endpoint -path_delay max] }
  if {$name in $clock_pins} {
    puts "flat: $name is the source of a clock"
  } elseif {[llength $paths] && [get_full_name [get_property [lindex $paths 0] endpoint]] eq $name} {
    incr bounded
  } else {
    puts "flat: unconstrained endpoint $name"
    incr failed
  }
}
puts "flat: $bounded endpoints bounded by a path delay only"

# The worst of all paths, those from unclocked inputs included
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
puts [format "flat: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} { incr failed }

# Worst setup and hold slack of each clock pair, both directions
set pair_clocks {clk_core clk_net clk_link clk_link_out clk_ring}
foreach clock [all_clocks] {
  if {[get_full_name $clock] ni $pair_clocks} {
    puts "flat: clock [get_full_name $clock] is outside the table"
    incr failed
  }
}
set rows {}
set open_pairs {}
foreach launch $pair_clocks {
  foreach capture $pair_clocks {
    foreach check {setup hold} delay {max min} {
      set missing {}
      foreach clock [lsort -unique [list $launch $capture]] {
        if {![llength [get_clocks -quiet $clock]]} { lappend missing $clock }
      }
      if {[llength $missing]} {
        lappend rows [list $launch $capture $check absent "[join $missing ,]@$sdc"]
        continue
      }
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend open_pairs [list $launch $capture $check $delay]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      lappend rows [list $launch $capture $check [format %.1f $slack] $endpoint]
      puts [format "flat: %-12s -> %-12s %-5s %9.1f ps at %s" $launch $capture $check $slack $endpoint]
      if {$slack < 0} { incr failed }
    }
  }
}

# False paths of the constraints, each with its line and its objects as the constraints name them. The lines
# that set the names run again here, and each false path is caught in place of being applied a second time.
namespace eval constraint {
  proc set_false_path {args} { lappend ::caught $args }
}
set false_paths {}
set number 0
set command ""
foreach line [split $text \n] {
  incr number
  if {$command eq ""} { set first $number }
  append command $line
  if {[string match {*\\} $line]} {
    set command [string range $command 0 end-1]
    continue
  }
  if {[regexp {^set \w+ \[get_(clocks|ports) [^]]*\]$} $command] || [string match set_false_path* $command]} {
    set caught {}
    namespace eval constraint $command
    foreach options $caught {
      set from {}
      set to {}
      set only {}
      for {set index 0} {$index < [llength $options]} {incr index} {
        switch -- [lindex $options $index] {
          -setup { set only setup }
          -hold { set only hold }
          -from { set from [lmap object [lindex $options [incr index]] { get_full_name $object }] }
          -to { set to [lmap object [lindex $options [incr index]] { get_full_name $object }] }
          default { error "flat: unparsed false path at $sdc:$first" }
        }
      }
      lappend false_paths [list $first $only $from $to]
    }
  }
  set command ""
}
puts "flat: [llength $false_paths] false paths in $sdc"
# Clock groups and disabled arcs would hide a pair as a false path does, yet no false path names them.
if {[regexp -line {^\s*(set_clock_groups|set_disable_timing)} $text -> command]} {
  error "flat: $command in $sdc would show its pairs as having no path"
}

# Pairs with no timed path. An exception that covers the pair is taken off, and the pair is timed again: a path
# then shows the exception cut it, and none shows that no path runs between the two clocks at all.
foreach pair $open_pairs {
  lassign $pair launch capture check delay
  set cut ""
  foreach false_path $false_paths {
    lassign $false_path number only from to
    if {$only in [list "" $check] && ($from eq "" || $launch in $from) && ($to eq "" || $capture in $to)} {
      set cut $number
      break
    }
  }
  if {$cut ne ""} { unset_path_exceptions -$check -from [get_clocks $launch] -to [get_clocks $capture] }
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
    -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend rows [list $launch $capture $check none -]
    puts [format "flat: %-12s -> %-12s %-5s no path, constrained or not" $launch $capture $check]
  } elseif {$cut ne ""} {
    lappend rows [list $launch $capture $check cut $sdc:$cut]
    puts [format "flat: %-12s -> %-12s %-5s cut by %s:%s, %9.1f ps without it at %s" $launch $capture $check \
      $sdc $cut [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] endpoint]]]
  } else {
    lappend rows [list $launch $capture $check unconstrained [get_full_name [get_property [lindex $paths 0] endpoint]]]
    puts [format "flat: %-12s -> %-12s %-5s unconstrained" $launch $capture $check]
    incr failed
  }
}

# Table of this session
set table [open $out/slack_${mode}_$corner.tsv w]
puts $table "mode\tcorner\tlaunch\tcapture\tcheck\tslack_ps\tdetail"
foreach row $rows { puts $table [join [list $mode $corner {*}$row] \t] }
close $table
puts "flat: $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
