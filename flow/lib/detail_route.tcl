# Detailed routing stage
source $env(FLOW_LIB)/setup.tcl
load_design 6_1_groute
read_constraints 1
set_propagated_clock [all_clocks]

# Start only from a global route without overflow
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read [open $env(LOGS_DIR)/6_1_groute.log]]]
if {![llength $totals]} { error "route: no congestion report in 6_1_groute.log" }
set overflow [lindex $totals end]
puts "route: global route overflow $overflow"
if {$overflow > 0 && !$env(ROUTE_WITH_OVERFLOW)} {
  error "route: the global route overflows on $overflow tracks; see 6_1_congestion.rpt"
}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
global_route -allow_congestion
detailed_route -output_drc $reports/6_2_route_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
  -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter $env(ROUTE_ITERATIONS)

flow_hook detail_route
report_stage 6_2_route
save_stage 6_2_route
