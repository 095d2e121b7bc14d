# Hand-off constraints of one mode
source $env(FLOW_LIB)/setup.tcl
load_design $env(FINAL_STAGE)

# Read the mode's constraints on the final layout, so the port budgets take their clock arrivals from it
set env(SDC_FILE) $env(HANDOFF_MODE_SDC)
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $results/$env(FINAL_STAGE).spef

# Write them out with every value resolved
write_sdc -no_timestamp $env(HANDOFF_SDC)
puts "handoff: $env(HANDOFF_SDC) from $env(HANDOFF_MODE_SDC)"
