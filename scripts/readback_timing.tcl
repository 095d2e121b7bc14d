# Boundary timing of a hand-off block
# One session times one level at one corner, either through its timing model or through its netlist and
# parasitics, under the same port constraints, and writes the worst slack of every timed port and check.

set level $env(READBACK_LEVEL)
set kind $env(READBACK_KIND)
set corner $env(READBACK_CORNER)
set design $env(READBACK_DESIGN)
set out $env(READBACK_OUT)
file mkdir [file dirname $out]
proc need {path} {
  if {![file readable $path]} { error "readback: missing $path" }
  return $path
}
puts "readback: $level $kind at $corner"

# Port declarations of the block, taken from its netlist's header
proc port_declarations {netlist design} {
  set file [open [need $netlist]]
  set found {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend found [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $file
  if {![llength $found]} { error "readback: no ports of $design in $netlist" }
  return $found
}

# Design: the block's model under a wrapper of the same ports, or its netlist and parasitics
set ports [port_declarations $env(READBACK_NETLIST) $design]
if {$kind eq "model"} {
  read_liberty [need $env(READBACK_MODEL)]
  set wrapper [file rootname $out].v
  set file [open $wrapper w]
  puts $file "module readback_top ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  puts $file "  $design u_block ([join [lmap port $ports { set name [lindex $port 2]; list .$name\($name\) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design readback_top
} else {
  foreach lib $env(READBACK_LIBS) { read_liberty [need $lib] }
  read_verilog [need $env(READBACK_NETLIST)]
  link_design $design
  read_spef [need $env(READBACK_SPEF)]
}
puts "readback: linked [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Clocks and exceptions: the block's own constraints for its netlist, without port budgets, drivers, loads and
# uncertainty; the model takes clocks on its ports and, at the cluster, the integration constraints. The resets'
# path bound without clock latency is left out too, because a model has no such bound, so both sessions time the
# resets as plain inputs.
set ::clock_tree_built 1
if {$kind eq "model"} {
  create_clock -name clk_core -period 1176.5 [get_ports clk_core]
  create_clock -name clk_ring -period 10000 [get_ports clk_ring]
  # Derate the model as a top derates every cell, because the model's arcs carry none of their own
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  if {[info exists env(READBACK_INTEGRATION_SDC)] && $env(READBACK_INTEGRATION_SDC) ne ""} {
    set cluster_instances u_block
    source [need $env(READBACK_INTEGRATION_SDC)]
  }
  set_max_delay -ignore_clock_latency 1176.5 -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_max_delay -ignore_clock_latency 1176.5 -from [get_clocks clk_core] -to [get_clocks clk_ring]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
} else {
  set text [read [open [need $env(READBACK_SDC)]]]
  set sdc [file rootname $out].sdc
  set file [open $sdc w]
  set skip {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty}
  set joined [string map [list "\\\n" " "] $text]
  foreach line [split $joined \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command in $skip || [string match "set_max_delay*reset_inputs*" [string trim $line]]} continue
    puts $file $line
  }
  close $file
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Port budgets of zero against each port's clock, the same in both sessions
proc port_clock {level name} {
  if {$name in {clk_core clk_ring clk_link_out test_mode scan_en}} { return "" }
  if {[regexp {^(ring_|rst_ring_n$|scan_(in|out)\[1\])} $name]} { return clk_ring }
  if {[regexp {^east_} $name]} { return clk_link_out }
  return clk_core
}
set link_clock clk_link_out
if {$kind eq "model" && [llength [get_clocks -quiet u_block_clk_link_out]]} { set link_clock u_block_clk_link_out }
set timed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set clock [port_clock $level $name]
  if {$clock eq ""} continue
  if {$clock eq "clk_link_out"} { set clock $link_clock }
  if {![llength [get_clocks -quiet $clock]]} { error "readback: no clock $clock for $name" }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
  lappend timed $port
}
puts "readback: [llength $timed] ports with budgets"

# Worst slack of each port, setup and hold
set table [open $out w]
puts $table "port\tdirection\tcheck\tslack_ps\tclocks"
foreach port $timed {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach check {setup hold} delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      puts $table "$name\t$direction\t$check\tnone\t-"
      continue
    }
    set path [lindex $paths 0]
    set clocks "[get_full_name [get_property $path startpoint_clock]]>[get_full_name [get_property $path endpoint_clock]]"
    puts $table [format "%s\t%s\t%s\t%.1f\t%s" $name $direction $check [get_property $path slack] $clocks]
  }
}
close $table
puts "readback: $out written"
