# Clock insertion and skew of one mode
source $env(FLOW_LIB)/setup.tcl
load_design $env(FINAL_STAGE)
set mode $env(CLOCK_MODE)
set ::clock_tree_built 1
read_sdc $env(CLOCK_MODE_SDC)

# Free the ports named for this mode: the timer passes no edge through a clock gate whose test enable is
# held at 1, so the gate's registers would drop out of the figures.
if {[info exists env(CLOCK_FREE_PORTS)]} {
  foreach port $env(CLOCK_FREE_PORTS) { unset_case_analysis [get_ports $port] }
}

# Wires of the final layout
source $env(PLATFORM_DIR)/setRC.tcl
foreach corner $env(CORNERS) { read_spef -corner $corner $results/$env(FINAL_STAGE).spef }
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
  list $early $late
}

# Register clock pins of each clock, without the divider and the macros
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set name [string map {\\ ""} [get_full_name $pin]]
    set skip [get_property [get_cells -of_objects $pin] is_macro]
    foreach pattern $::env(CLOCK_ROOT_PINS) { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend sinks $pin }
  }
  return $sinks
}

set out [open $reports/8_clocks_$mode.rpt w]
set failures 0
proc figure {text ok} {
  global out failures
  set line "clocks: [expr {$ok ? "pass" : "FAIL"}]: $text"
  puts $line
  puts $out $line
  if {!$ok} { incr failures }
}

foreach corner $env(CORNERS) {
  set groups {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mids {}
    set latest 0
    foreach pin [clock_sinks $name] {
      set times [rise_arrival $pin $name $corner]
      if {![llength $times]} continue
      lassign $times early late
      lappend mids [expr {($early + $late) / 2}]
      set latest [expr {max($latest, $late)}]
    }
    if {![llength $mids]} continue
    set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    figure [format "%s %s %s: %d registers, insertion %.1f ps (late), skew %.1f ps" $mode $corner $name [llength $mids] $latest $skew] \
      [expr {$latest <= $env(CLOCK_INSERTION_MAX) && $skew <= $env(CLOCK_SKEW_MAX)}]
    dict set groups $name $mids
  }

  # Skew between the synchronous family's registers
  set family {}
  set members {}
  foreach name $env(CLOCK_FAMILY) {
    if {![dict exists $groups $name]} continue
    lappend family {*}[dict get $groups $name]
    lappend members $name
  }
  set skew [expr {[tcl::mathfunc::max {*}$family] - [tcl::mathfunc::min {*}$family]}]
  figure [format "%s %s %s together: skew %.1f ps" $mode $corner [join $members " and "] $skew] \
    [expr {$skew <= $env(CLOCK_SKEW_MAX)}]
}
# Clock slew at the registers, where one corner alone is loaded
if {[llength $env(CORNERS)] == 1} {
  set slew 0
  foreach clock [all_clocks] {
    foreach pin [clock_sinks [get_name $clock]] { set slew [expr {max($slew, [get_property $pin slew_max])}] }
  }
  figure [format "%s %s largest clock slew at a register %.1f ps (at most %s)" $mode $env(CORNERS) $slew $env(CLOCK_SLEW_MAX)] \
    [expr {$slew <= $env(CLOCK_SLEW_MAX)}]
}
close $out
if {$failures} { error "clocks: $failures figure(s) over the limits in $mode" }
