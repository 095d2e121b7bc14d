# Stage setup
set design $env(DESIGN)
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)
set design_dir $env(DESIGN_DIR)
file mkdir $results $reports

# Tool hooks
if {[info exists env(FLOW_HOOKS)] && $env(FLOW_HOOKS) ne ""} {
  source $env(FLOW_HOOKS)
}
proc flow_hook {point} {
  if {[info commands tool_hook_$point] ne ""} { tool_hook_$point }
}

# Technology and cells
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEFS) $env(MACRO_LEFS)] { read_lef $lef }

# Corners
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  set key [string toupper $corner]_LIB_FILES
  foreach lib [concat $env($key) $env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
}

# Design
proc load_design {from} {
  global design results env
  if {$from eq "netlist"} {
    read_verilog $env(SYNTH_NETLIST)
    link_design $design
  } else {
    read_db $results/$from.odb
  }
  flow_hook after_load
}

# Constraints, with the tree flag for the port budgets
proc read_constraints {tree_built} {
  global env
  set ::clock_tree_built $tree_built
  read_sdc $env(SDC_FILE)
  source $env(DESIGN_DIR)/setup.tcl
  source $env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $env(CLOCK_WIRE_LAYER)
  set_dont_use $env(DONT_USE_CELLS)
  flow_hook after_constraints
}

# Save a stage: database for the router, DEF for sign-off
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Report a stage
proc report_stage {name} {
  global reports
  set file $reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "$name: wns [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]] tns [format %.1f [total_negative_slack -max]]"
}

# Report clock latencies and mean arrivals at each corner
proc report_clocks {name} {
  global reports env
  set file $reports/${name}_clocks.rpt
  set out [open $file w]
  foreach corner $env(CORNERS) {
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set mean [mean_clock_arrival $clock_name $corner]
      puts $out [format "%-8s %-10s mean register arrival %7.1f" $corner $clock_name $mean]
      puts "$name: $corner $clock_name mean arrival [format %.1f $mean]"
    }
  }
  close $out
  foreach corner $env(CORNERS) {
    report_clock_latency -corner $corner >> $file
    report_clock_skew -corner $corner >> $file
  }
}
