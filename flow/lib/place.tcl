# Global placement stage
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/scan.tcl
source $env(FLOW_LIB)/spares.tcl
if {[file exists $design_dir/scan.tcl]} { source $design_dir/scan.tcl }
load_design 3_pdn
read_constraints 0

# First placement
set options [list -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED) \
  -pad_left $env(PLACE_PADDING) -pad_right $env(PLACE_PADDING)]
global_placement {*}$options

# Spare groups on a grid over the logic, fixed, then chains by location and the placement again from there
spare_insert
scan_stitch
global_placement -incremental {*}$options

flow_hook global_place
estimate_parasitics -placement
report_stage 4_1_gplace
save_stage 4_1_gplace
