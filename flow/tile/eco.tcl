# Tile ECO
source $env(FLOW_LIB)/setup.tcl
source $env(FLOW_LIB)/eco.tcl
eco_open 7_final

# Repair on the extracted wires of the final layout
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# Delay cells in front of the pins listed for hold
foreach pin $env(ECO_HOLD_PINS) { eco_hold_cell $env(ECO_HOLD_CELL) [get_pins $pin] }

eco_close 7_eco
