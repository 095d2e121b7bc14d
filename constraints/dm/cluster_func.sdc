# Cluster constraints of the deep-memory derivative, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 1176.5 [get_ports clk_core]
set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Net clock
# Defined on the output of the crossbar divider's clock gate, which passes one clk_core pulse in two.
create_generated_clock -name clk_net -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins u_clock_reset/u_net_div/u_gate/u_icg/GCLK]
set_clock_uncertainty -setup 70.6 [get_clocks clk_net]
set_clock_uncertainty -hold 8 [get_clocks clk_net]

# Link clock
# Defined on the output of the link divider's clock gate, which passes one clk_core pulse in four.
create_generated_clock -name clk_link -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins u_clock_reset/u_link_div/u_gate/u_icg/GCLK]
set_clock_uncertainty -setup 141.2 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# Forwarded link clock
create_generated_clock -name clk_link_out -source [get_pins u_clock_reset/u_link_div/u_gate/u_icg/GCLK] \
  -master_clock clk_link -divide_by 1 [get_ports clk_link_out]
set_clock_uncertainty -setup 141.2 [get_clocks clk_link_out]
set_clock_uncertainty -hold 8 [get_clocks clk_link_out]

# Ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Mode
# Functional mode: every divider's clock gate follows its count.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off, so every scan flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank SRAMs have a typical view only, so they take 10% either way in place of the 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_2048x39]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# West port
set west_outside [at_mean_arrival clk_core]
set west_inputs [get_ports -filter "direction == input" west_*]
set west_outputs [get_ports -filter "direction == output" west_*]
set_input_delay {*}$west_outside -max 765 $west_inputs
set_input_delay {*}$west_outside -min 0 $west_inputs
set_output_delay {*}$west_outside -max 765 $west_outputs
set_output_delay {*}$west_outside -min 0 $west_outputs

# East port, against the forwarded clock at its pin
set east_outside [at_mean_arrival clk_link_out]
set east_inputs [get_ports -filter "direction == input" east_*]
set east_outputs [get_ports -filter "direction == output" east_*]
set_input_delay {*}$east_outside -max 2100 $east_inputs
set_input_delay {*}$east_outside -min 0 $east_inputs
set_output_delay {*}$east_outside -max 2100 $east_outputs
set_output_delay {*}$east_outside -min 0 $east_outputs

# Ring port
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan ports
# Scan shift is off, but each chain's first and last flops still reach the scan ports, so each port takes the
# budget of the port group that shares its clock.
set_input_delay {*}$west_outside -max 765 [get_ports {scan_in[0]}]
set_input_delay {*}$west_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$west_outside -max 765 [get_ports {scan_out[0]}]
set_output_delay {*}$west_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[1]}]

# Tile outputs
# Net 0 is valid in every flit that a tile sends, so each tile ties net_tx_data[8] high and its timing view marks
# the pin constant. The crossbar's boundary registers behind it take the constant.
set_case_analysis 1 [get_pins {u_tile_*/net_tx_data[8]}]

# Reset inputs
# The three resets are asserted asynchronously and each enters through a two-flop synchronizer in its own domain.
# Their paths are bounded by one core period without clock latency, and hold is not checked.
set reset_inputs [get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay -ignore_clock_latency 1176.5 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring crossings
# clk_ring is asynchronous to the core family and crosses only through two-flop synchronizers, with the data of a
# ring access held stable behind the synchronized handshake. Setup is bounded by one core period without clock
# latency, so the held data settles within a core cycle of its request, and hold is not checked.
set core_family [get_clocks {clk_core clk_net clk_link}]
set_max_delay -ignore_clock_latency 1176.5 -from [get_clocks clk_ring] -to $core_family
set_false_path -hold -from [get_clocks clk_ring] -to $core_family
# The same holds from the core family into the ring domain's synchronizers.
set_max_delay -ignore_clock_latency 1176.5 -from $core_family -to [get_clocks clk_ring]
set_false_path -hold -from $core_family -to [get_clocks clk_ring]
