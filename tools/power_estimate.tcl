# Power estimate of a tile layout on a workload dump
source $env(FLOW_LIB)/setup.tcl
load_design $env(STAGE)
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $results/$env(STAGE).spef

# Simulate the netlist on the dump's port values, then report by group
report_power_profile -input_vcd $env(POWER_VCD) -scope $env(POWER_SCOPE)
report_power
