# Netlist and DEF of a saved stage
source $env(FLOW_LIB)/setup.tcl
set stage $env(EXPORT_STAGE)
set out $env(EXPORT_DIR)
file mkdir $out
load_design $stage

# Write both from the database
write_verilog $out/$stage.v
write_def $out/$stage.def
puts "export: $stage to $out"
