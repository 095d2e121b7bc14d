# Router hooks

# Effort of every step
proc tool_hook_after_load {} {
  set_effort $::env(PNR_EFFORT)
}

# Repair on extracted wires after the detailed route
proc tool_hook_detail_route {} {
  repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
}
