# Clock tree stage
source $env(FLOW_LIB)/setup.tcl
load_design 4_2_place
read_constraints 0
estimate_parasitics -placement

# Trees of the design
source $design_dir/clock.tcl

# Port budgets against the built tree
read_constraints 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_tree

# Timing repair behind the tree
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

flow_hook cts
estimate_parasitics -placement
report_clocks 5_cts
report_stage 5_cts
save_stage 5_cts
