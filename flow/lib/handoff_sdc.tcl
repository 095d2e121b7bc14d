# Hand-off constraints of one mode
source $env(FLOW_LIB)/setup.tcl
load_design $env(FINAL_STAGE)

# Read the mode's constraints on the final layout, so the port budgets take their clock arrivals from it
set env(SDC_FILE) $env(HANDOFF_MODE_SDC)
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $results/$env(FINAL_STAGE).spef

# Set the mode's case values again
# The level's setup frees scan_en for hold repair in layout, so every set_case_analysis command of the mode file
# is run again here, and the resolved file holds the case values that the mode was signed off with.
set mode_file [open $env(HANDOFF_MODE_SDC)]
set command ""
set case_count 0
foreach line [split [read $mode_file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} { continue }
  if {[regexp {^\s*set_case_analysis\s} $command]} {
    eval $command
    incr case_count
    puts "handoff: [string trim $command]"
  }
  set command ""
}
close $mode_file
if {$case_count == 0} { error "handoff: no set_case_analysis in $env(HANDOFF_MODE_SDC)" }

# Write them out with every value resolved
write_sdc -no_timestamp $env(HANDOFF_SDC)
puts "handoff: $env(HANDOFF_SDC) from $env(HANDOFF_MODE_SDC)"
