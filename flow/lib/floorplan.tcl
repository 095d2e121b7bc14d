# Floorplan stage
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/scan.tcl
if {[file exists $design_dir/scan.tcl]} { source $design_dir/scan.tcl }
load_design netlist
read_constraints 0

# Outline, tracks, macros, keep-outs and pins of the design
source $design_dir/floorplan.tcl

# Taps and end caps, with rows cut around the macros
tapcell -distance $env(TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

# Scan flops in place of plain ones
scan_swap

flow_hook floorplan
report_stage 2_floorplan
save_stage 2_floorplan
