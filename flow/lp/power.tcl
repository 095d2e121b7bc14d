# Power recovery behind the clock tree

# Give the spare setup slack of the placed design to power: smaller cells and regular threshold where the paths
# allow, keeping a margin for the routes to come. The clock tree stage calls this after its own repair.
proc tool_hook_cts {} {
  repair_timing -recover_power $::env(POWER_RECOVER_PCT) -setup_margin $::env(POWER_RECOVER_MARGIN)
  detailed_placement
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  puts "power: spare slack given to power on $::env(POWER_RECOVER_PCT)% of the paths"
}
