# Synthesis with clock gates
set design $env(DESIGN)
set out $env(SYNTH_DIR)

# Libraries, slow corner, macros last
foreach lib $env(SYNTH_LIB_FILES) { read_liberty $lib }
foreach lef $env(SYNTH_LEF_FILES) { read_lef $lef }
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Sources, with the blocks that are laid out apart left as boxes
set boxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  foreach module $env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $design {*}$boxes {*}$env(RTL_FILES)
set_flatten_separator /

# Registers pair by name with the RTL, as in release 1.2
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the main mode
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# Clock gates on register enables, except where the structure must stay as written
set_clock_gating -cells $env(SYNTH_GATE_CELL) -min_bits $env(SYNTH_GATE_MIN_BITS) -except $env(SYNTH_GATE_EXCEPT)

# Activity of the workload, by which the gates that pay are chosen
read_activity -scope $env(SYNTH_ACTIVITY_SCOPE) -clock clk_core $env(SYNTH_ACTIVITY)

# Build, with a weight on power
synthesize -effort $env(SYNTH_EFFORT) -power $env(SYNTH_POWER_WEIGHT) -stages $out/stages

# Results
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$design.v

# Stop on a netlist without inserted gates, since the build exists to gate
set netlist [open $out/$design.v]
set gates [regexp -all "\n *$env(SYNTH_GATE_CELL) " [read $netlist]]
close $netlist
if {$gates == 0} { error "synthesis: no $env(SYNTH_GATE_CELL) inserted in $design" }
puts "synthesis: $gates clock gates ($env(SYNTH_GATE_CELL)) in $design"
