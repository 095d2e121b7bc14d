# Global routing stage
source $env(FLOW_LIB)/setup.tcl
load_design 5_cts
read_constraints 1
set_propagated_clock [all_clocks]

# Layers and capacity
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layers share} $env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layers $share }

# Routes, then repair on their parasitics; the router writes a congestion report only where it finds some
file delete -force $reports/6_1_congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_groute_before

# Check the gcell pitch that the floorplan aligned the block rows to
if {[info exists env(CLUSTER_GCELL)]} {
  set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
  set gcell [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double([[ord::get_db_block] getDefUnits])}]
  if {abs($gcell - $env(CLUSTER_GCELL)) > 1e-6} { error "route: gcell of $gcell um, the floorplan assumed $env(CLUSTER_GCELL)" }
}

global_route -start_incremental
repair_design -slew_margin $env(SLEW_MARGIN) -cap_margin $env(CAP_MARGIN)
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -verbose -allow_congestion -congestion_report_file $reports/6_1_congestion.rpt
check_placement -verbose

flow_hook global_route
estimate_parasitics -global_routing
report_stage 6_1_groute
save_stage 6_1_groute
