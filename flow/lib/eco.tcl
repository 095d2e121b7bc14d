# ECO helpers

# Open a routed stage for edits, timed on its extracted wires
proc eco_open {stage} {
  global results env
  load_design $stage
  read_constraints 1
  set_propagated_clock [all_clocks]
  foreach corner $env(CORNERS) { read_spef -corner $corner $results/$stage.spef }
  remove_fillers
  global_route -start_incremental
}

# Put a delay cell in front of load pins that miss hold
proc eco_hold_cell {cell pins} {
  insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets -buffer_name eco_hold -net_name eco_hold
}

# Close the edits: legal places, routes of what changed, fill, supplies, and every view of the stage
proc eco_close {stage} {
  global results reports env
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose
  detailed_route -output_drc $reports/${stage}_drc.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer $env(MAX_ROUTING_LAYER) -droute_end_iter $env(ROUTE_ITERATIONS)
  filler_placement $env(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_stage $stage
  write_verilog $results/$stage.v
  extract_parasitics -ext_model_file $env(RCX_RULES)
  write_spef $results/$stage.spef
  foreach corner $env(CORNERS) { read_spef -corner $corner $results/$stage.spef }
  report_stage $stage
}
