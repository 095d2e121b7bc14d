# Tile constraints, scan shift, 1 GHz grade
source /opt/signoff/sdc.tcl

# Core clock
# The divider's clock gate passes every clk_core edge here, so the clk_net registers are clk_core registers.
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Ring clock
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
set_clock_uncertainty -setup 150 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# Mode
# Shift mode: test_mode holds the divider's clock gate open. The timer passes no edge through a gate whose
# test enable is held at 1, so the gated registers stay untimed in the flow's own reports of this mode.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes 10% either way in place of the 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Ring to core crossings
# clk_ring stays asynchronous to clk_core in shift, and the chains never cross between them. The paths left
# (into the synchronizers' first stages) are bounded by one shift period without clock latency, and hold is
# not checked.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Core ports and scan chain 0
set core_inputs [get_ports {rst_core_n div_clear cycle_go scan_in[0]}]
lappend core_inputs {*}[get_ports {net_tx_ready net_rx_data[*] net_rx_valid mem_req_ready mem_rsp_data[*] mem_rsp_valid}]
set core_outputs [get_ports {cycle_parity scan_out[0]}]
lappend core_outputs {*}[get_ports {net_tx_data[*] net_tx_valid net_rx_ready mem_req_data[*] mem_req_valid mem_rsp_ready}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Tile number
# tile_id is tied off at the cluster and also reaches the ring node's registers, so its outside delay is only
# a token 100 ps.
set_input_delay {*}$core_outside -max 100 [get_ports {tile_id[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tile_id[*]}]

# Ring ports and scan chain 1
set ring_inputs [get_ports {rst_ring_n ring_in scan_in[1]}]
set ring_outputs [get_ports {ring_out scan_out[1]}]
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
