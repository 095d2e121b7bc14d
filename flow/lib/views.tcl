# Hand-off views, one corner a session
source $env(FLOW_LIB)/setup.tcl
load_design $env(FINAL_STAGE)
set corner $env(VIEW_CORNER)

# Constraints without the drivers, which the timing model would count into every arc
set text [read [open $env(SDC_FILE)]]
set sdc $results/views_$corner.sdc
set out [open $sdc w]
foreach line [split $text \n] { if {![string match set_driving_cell* $line]} { puts $out $line } }
close $out
set env(SDC_FILE) $sdc
read_constraints 1
set_propagated_clock [all_clocks]
read_spef $results/$env(FINAL_STAGE).spef

# Timing model of this corner
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib

# Abstract, once
if {$env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef

  # Keep supply pins on the layer that the next level connects, and any other supply shape that the writer
  # lists as a pin shape as an obstruction
  puts [exec python3 $env(FLOW_LIB)/supply_pins.py $results/$design.lef --layer $env(PDN_PIN_LAYER)]
}
