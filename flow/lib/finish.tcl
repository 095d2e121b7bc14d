# Finishing stage
source $env(FLOW_LIB)/setup.tcl
load_design 6_2_route
read_constraints 1
set_propagated_clock [all_clocks]

# Fillers and supplies
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# Database, DEF and netlist before extraction, which drops the router's patches
flow_hook finish
save_stage 7_final
write_verilog $results/7_final.v
write_sdc $results/7_final.sdc

# Parasitics and final timing at each corner
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $results/7_final.spef
foreach corner $env(CORNERS) { read_spef -corner $corner $results/7_final.spef }
report_stage 7_final
report_clocks 7_final
