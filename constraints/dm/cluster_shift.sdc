# Cluster constraints of the deep-memory derivative, scan shift
source /opt/signoff/sdc.tcl

# Core clock
# Every divider's clock gate passes each clk_core pulse, so clk_core also clocks the clk_net and clk_link registers.
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Forwarded link clock
# The link divider's clock gate passes clk_core on to clk_link_out, which stays a clock at its pin.
create_generated_clock -name clk_link_out -source [get_pins u_clock_reset/u_link_div/u_gate/u_icg/GCLK] \
  -master_clock clk_core -divide_by 1 [get_ports clk_link_out]
set_clock_uncertainty -setup 150 [get_clocks clk_link_out]
set_clock_uncertainty -hold 8 [get_clocks clk_link_out]

# Ring clock
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Mode
# Shift mode: every divider's clock gate is held open.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank SRAMs have a typical view only, so they take 10% either way in place of the 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core chain and the ports of the core family
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {scan_in[0] west_* east_*}]
set core_outputs [get_ports -filter "direction == output" {scan_out[0] west_* east_*}]
set_input_delay {*}$core_outside -max 1500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring chain and the ring port
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {scan_in[1] ring_in}]
set ring_outputs [get_ports {scan_out[1] ring_out}]
set_input_delay {*}$ring_outside -max 1500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Tile outputs
# Each tile ties net_tx_data[8] high, as in functional mode.
set_case_analysis 1 [get_pins {u_tile_*/net_tx_data[8]}]

# Reset inputs
# The resets enter through two-flop synchronizers as in functional mode. Their paths are bounded by one shift
# period without clock latency, and hold is not checked.
set reset_inputs [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay -ignore_clock_latency 5000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring crossings
# clk_ring stays asynchronous to clk_core in shift, and no chain crosses between them. What is left (into the
# synchronizers' first stages) is bounded by one shift period without clock latency, and hold is not checked.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
