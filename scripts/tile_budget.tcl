# Tile port budgets from the flat cluster
source [file join [file dirname [info script]] flat_load.tcl]
set period $env(BUDGET_PERIOD)
set uncertainty $env(BUDGET_UNCERTAINTY)

# Mean clk_core arrival at each tile copy's registers, the point that the tile's own port budgets count from
set sinks [::clock_arrival::sinks clk_core]
set times [dict get $sinks [lindex [dict keys $sinks] 0]]
foreach tile $tiles {
  set sum 0.0
  set count 0
  dict for {pin time} $times {
    if {[string match $tile/* [get_full_name $pin]]} { set sum [expr {$sum + $time}]; incr count }
  }
  if {!$count} { error "budget: no clk_core register in $tile" }
  set mean($tile) [expr {$sum / $count}]
  puts [format "budget: %s mean clk_core arrival %.1f ps over %d registers" $tile $mean($tile) $count]
}

# Time taken outside each tile on the worst path through each of its core ports: an input's arrival after the
# tile's mean, and an output's time from its pin to the end of the period less the uncertainty
set out [open $env(FLAT_OUT)/tile_budget.tsv w]
puts $out "tile\tpin\tdirection\toutside_ps\tslack_ps"
set worst(input) {0 none}
set worst(output) {0 none}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {![string match $env(BUDGET_PORTS) $port] || [string match $env(BUDGET_SKIP) $port]} continue
    set direction [get_property $pin direction]
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    # The port is a hierarchical pin, which no path lists: take the first leaf pin inside the tile for an input
    # and the last for an output
    set arrival ""
    foreach point [get_property $path points] {
      set inside [string match $tile/* [get_full_name [get_property $point pin]]]
      if {$direction eq "input" && $inside && $arrival eq ""} { set arrival [get_property $point arrival] }
      if {$direction eq "output" && $inside} { set arrival [get_property $point arrival] }
    }
    if {$arrival eq ""} { error "budget: the worst path through $name has no pin inside $tile" }
    if {$direction eq "input"} {
      set outside [expr {$arrival - $mean($tile)}]
    } else {
      set outside [expr {$mean($tile) + $period - $uncertainty - ($arrival + $slack)}]
    }
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $tile $port $direction $outside $slack]
    if {$outside > [lindex $worst($direction) 0]} { set worst($direction) [list $outside $name] }
  }
}
close $out
foreach direction {input output} {
  lassign $worst($direction) outside name
  puts [format "budget: worst %s outside delay %.1f ps at %s" $direction $outside $name]
}
