# Repair and detailed placement stage
source $env(FLOW_LIB)/setup.tcl
load_design 4_1_gplace
read_constraints 0
estimate_parasitics -placement

# Buffers at the ports and on long or heavy nets
buffer_ports -buffer_cell $env(PORT_BUFFER)
repair_design -slew_margin $env(SLEW_MARGIN) -cap_margin $env(CAP_MARGIN)

# Legal places
detailed_placement
check_placement -verbose

flow_hook detail_place
estimate_parasitics -placement
report_stage 4_2_place
save_stage 4_2_place
