# West input path, taken apart
source $env(FLAT_LOAD)
set endpoint_name $env(WEST_ENDPOINT)
set endpoint [get_pins -quiet -hierarchical $endpoint_name]
if {[llength $endpoint] != 1} { error "west: $endpoint_name matches [llength $endpoint] pins, not one" }
set tag ${level}_$corner
set failed 0

# Split a line of a full report into its numbers, edge and description
proc report_line {line} {
  if {![regexp {^\s*((?:-?[0-9]+(?:\.[0-9]+)?\s+)+)([\^v]\s+)?(.*)$} $line -> numbers edge description]} { return {} }
  return [list [regexp -all -inline {\S+} $numbers] [string trim $edge] [string trim $description]]
}

# Take one path report apart: clock at the reference and at the capture flop, each stage of the data, the check
proc take_apart {text check} {
  set part launch
  set parts [dict create reference_pin {} reference 0.0 external 0.0 capture_edge 0.0 capture_clock 0.0 uncertainty 0.0 crpr 0.0 \
    library 0.0 arrival 0.0 required 0.0 slack {} clock_levels 0]
  set stages {}
  set wire 0.0
  set data 0
  set last_pin {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set parts slack $value
      continue
    }
    set fields [report_line $line]
    if {$fields eq "" || $part eq "done"} continue
    lassign $fields numbers edge description
    set time [lindex $numbers end]
    set delay [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : 0.0}]
    switch -glob -- $description {
      "clock * edge)" {
        if {$part eq "capture"} { dict set parts capture_edge $time }
      }
      "clock source latency" - "clock network delay*" {}
      "input external delay" {
        dict set parts reference_pin $last_pin
        dict set parts reference [expr {$time - $delay}]
        dict set parts external $delay
        set data 1
      }
      "data arrival time" {
        dict set parts arrival $time
        set part capture
        set data 0
      }
      "clock uncertainty" { dict set parts uncertainty $delay }
      "clock reconvergence pessimism" { dict set parts crpr $delay }
      "library setup time" - "library hold time" { dict set parts library $delay }
      "data required time" {
        dict set parts required $time
        set part done
      }
      default {
        if {![regexp {^(\S+) \((.*)\)$} $description -> pin cell]} {
          error "west: unparsed line of the report: $line"
        }
        set last_pin $pin
        if {$data} {
          # An input pin's line carries the wire's delay; a driver's, which has a fanout and a load, the cell's
          if {$cell eq "in"} {
            lappend stages [list $pin port $delay 0.0]
          } elseif {[llength $numbers] >= 4} {
            lappend stages [list [file dirname $pin] $cell $wire $delay]
            set wire 0.0
          } else {
            set wire [expr {$wire + $delay}]
          }
        } elseif {$part eq "capture" && $edge ne ""} {
          if {[llength $numbers] >= 4 && $cell ne "in"} { dict incr parts clock_levels }
          dict set parts capture_clock [expr {$time - [dict get $parts capture_edge]}]
        }
      }
    }
  }
  # The wire into the capture pin stands as a stage of its own
  lappend stages [list endpoint wire $wire 0.0]
  if {[dict get $parts slack] eq ""} { error "west: the $check report gave no slack" }
  return [list $parts $stages]
}

# Report and take apart one check of the endpoint
proc west_check {check} {
  global endpoint out tag
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable text {
    report_checks -path_delay $delay -to $endpoint -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded
  }
  puts $text
  lassign [take_apart $text $check] parts stages
  if {![llength $stages] || [dict get $parts external] == 0.0 && [lindex $stages 0 1] ne "port"} {
    error "west: the $check path into [get_full_name $endpoint] does not start at an input port"
  }

  # Sum the parts and hold them to the report's slack
  set port 0.0
  set cells 0.0
  set wires 0.0
  foreach stage $stages {
    lassign $stage name cell wire cell_delay
    if {$cell eq "port"} {
      set port $wire
    } else {
      set wires [expr {$wires + $wire}]
      set cells [expr {$cells + $cell_delay}]
    }
  }
  dict with parts {
    if {$check eq "setup"} {
      set sum [expr {$capture_edge + $capture_clock + $uncertainty + $crpr + $library - $reference - $external - $port - $wires \
        - $cells}]
    } else {
      set sum [expr {$reference + $external + $port + $wires + $cells - $capture_edge - $capture_clock - $uncertainty - $crpr \
        - $library}]
    }
  }
  set gap [expr {abs($sum - [dict get $parts slack])}]
  puts [format "west: %s %s slack %.1f ps, parts sum to %.1f ps" $tag $check [dict get $parts slack] $sum]

  set table [open $out/west_${tag}_$check.tsv w]
  puts $table "part\tps\tdetail"
  dict with parts {
    puts $table "reference clock arrival\t[format %.1f $reference]\t$reference_pin, the pin that the input delay is set against"
    puts $table "input delay\t$external\t"
    foreach stage $stages {
      lassign $stage name cell wire cell_delay
      if {$cell eq "port"} {
        puts $table "port $name\t$wire\tdriving cell of the constraints into the port's net"
        continue
      }
      if {$cell eq "wire"} {
        puts $table "wire into the flop\t$wire\t"
        continue
      }
      puts $table "wire to $name\t$wire\t"
      puts $table "cell $name\t$cell_delay\t$cell"
    }
    puts $table "data wires\t[format %.1f $wires]\tsum"
    puts $table "data cells\t[format %.1f $cells]\tsum"
    puts $table "data arrival\t$arrival\t"
    puts $table "capture clock arrival\t[format %.1f $capture_clock]\t$clock_levels buffers from the clock port"
    puts $table "clock uncertainty\t$uncertainty\t"
    puts $table "reconvergence pessimism\t$crpr\t"
    puts $table "library $check\t$library\t"
    puts $table "slack\t$slack\t"
  }
  close $table
  puts "west: parts of the $check check in $out/west_${tag}_$check.tsv"

  # Keep the stage names for the placement session
  set names [open $out/west_${tag}_${check}_stages.txt w]
  foreach stage $stages { if {[lindex $stage 1] ni {port wire}} { puts $names [lindex $stage 0] } }
  puts $names [file dirname [get_full_name $endpoint]]
  close $names
  # Each part is rounded to 0.1 ps, so twenty of them may sum a few tenths away from the slack
  if {$gap > 0.5} {
    puts [format "west: the parts miss the slack by %.1f ps" $gap]
    return 1
  }
  return 0
}

set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks { incr failed [west_check $check] }

# Clock insertion over the whole level, for the reference pin's place in it
report_clock_latency -clock clk_core -digits 1
puts "west: $tag [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} { exit 1 }
