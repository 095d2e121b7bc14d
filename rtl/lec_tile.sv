// Logic-evaluation tile

module lec_tile #(
  parameter int PROCESSORS = 4
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        div_clear,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan enable and inputs serve the chains, which are inserted after the floorplan.
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [2:0]  tile_id,
  output logic        cycle_parity,
  input  logic        cycle_go,
  output logic [31:0] net_tx_data,
  output logic        net_tx_valid,
  input  logic        net_tx_ready,
  input  logic [31:0] net_rx_data,
  input  logic        net_rx_valid,
  output logic        net_rx_ready,
  output logic [31:0] mem_req_data,
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  input  logic [31:0] mem_rsp_data,
  input  logic        mem_rsp_valid,
  output logic        mem_rsp_ready,
  input  logic        ring_in,
  output logic        ring_out
);

  localparam int MEMORIES = PROCESSORS / 2;
  localparam int PORTS    = 4 * PROCESSORS;
  localparam int GROUP    = (PROCESSORS % 4 == 0) ? 4 : 2;
  localparam int GROUPS   = 128 / GROUP;

  logic                        core_reset_n_q;
  logic                        ring_reset_n_q;
  logic                        ring_in_q;
  logic                        cycle_go_q;
  logic                        net_edge_q;
  logic                        clk_net;

  // Sequencer
  logic                        run_bit;
  logic                        start_allowed;
  logic [7:0]                  fetch_addr;
  logic                        ir_load;
  logic                        exec;
  logic                        parity;
  logic                        send_parity;
  logic                        cycle_start;
  logic                        marker_pending;
  logic [GROUPS-1:0]           write_group;
  logic                        running;
  logic [7:0]                  last_step;
  logic [15:0]                 cycles_done;

  // Instruction memories
  logic                        load_active;
  logic [7:0]                  load_addr;
  logic [MEMORIES-1:0]         load_write;
  logic [127:0]                load_wdata;
  logic [MEMORIES-1:0][127:0]  memory_rdata;

  // Processors
  logic [PROCESSORS-1:0]       issue_await;
  logic [PROCESSORS-1:0][6:0]  issue_slot;
  logic [PROCESSORS-1:0]       issue_send;
  logic [PROCESSORS-1:0]       issue_request;
  logic [PROCESSORS-1:0]       ir_await;
  logic [PROCESSORS-1:0][6:0]  ir_slot;
  logic [PROCESSORS-1:0]       ir_send;
  logic [PROCESSORS-1:0][3:0]  ir_dest;
  logic [PROCESSORS-1:0][3:0]  ir_sel;
  logic [PROCESSORS-1:0]       ir_request;
  logic [PROCESSORS-1:0]       ir_memory_low;
  logic [PROCESSORS-1:0]       ir_memory_high;
  logic [PORTS-1:0][15:0]      select_low;
  logic [PORTS-1:0][15:0]      select_high;
  logic [PORTS-1:0]            operand;
  logic [PROCESSORS-1:0]       result;

  // Window
  logic [1:0][127:0]           tokens;
  logic                        overrun;
  logic [3:0]                  receive_valid;
  logic [3:0]                  receive_parity;
  logic [3:0][6:0]             receive_slot;
  logic [3:0]                  receive_value;

  // Ports
  logic [3:0]                  send_used;
  logic [3:0]                  request_used;

  // Ring access
  logic                        reg_valid;
  logic                        reg_write;
  logic [5:0]                  reg_index;
  logic [31:0]                 reg_wdata;
  logic [31:0]                 reg_rdata;

  // Register resets and barrier input at the boundary
  always_ff @(posedge clk_core) begin
    core_reset_n_q <= rst_core_n;
    cycle_go_q     <= cycle_go;
  end

  always_ff @(posedge clk_ring) begin
    ring_reset_n_q <= rst_ring_n;
    ring_in_q      <= ring_in;
  end

  // Divide clk_core for the flit packer
  clock_div #(
    .DIVIDE (2)
  ) u_clock_div (
    .clk_core  (clk_core),
    .div_clear (div_clear),
    .test_mode (test_mode),
    .clk_out   (clk_net)
  );

  // Follow the net phase
  // The register is cleared one cycle ahead of the divider's own clear
  // register, so it is 1 exactly in the clk_core cycles that end on a
  // rising clk_net edge.
  always_ff @(posedge clk_core) begin
    if (div_clear) begin
      net_edge_q <= 1'b0;
    end else begin
      net_edge_q <= !net_edge_q;
    end
  end

  sequencer #(
    .PROCESSORS (PROCESSORS)
  ) u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_reset_n_q),
    .run_bit        (run_bit),
    .start_allowed  (start_allowed),
    .cycle_go       (cycle_go_q),
    .marker_pending (marker_pending),
    .fetch_addr     (fetch_addr),
    .ir_load        (ir_load),
    .issue_await    (issue_await),
    .issue_slot     (issue_slot),
    .issue_send     (issue_send),
    .issue_request  (issue_request),
    .ir_await       (ir_await),
    .ir_slot        (ir_slot),
    .ir_send        (ir_send),
    .ir_request     (ir_request),
    .tokens         (tokens),
    .send_used      (send_used),
    .request_used   (request_used),
    .exec           (exec),
    .parity         (parity),
    .send_parity    (send_parity),
    .cycle_start    (cycle_start),
    .write_group    (write_group),
    .running        (running),
    .last_step      (last_step),
    .cycles_done    (cycles_done),
    .cycle_parity   (cycle_parity)
  );

  instr_mem #(
    .PROCESSORS (PROCESSORS)
  ) u_instr_mem (
    .clk         (clk_core),
    .fetch_addr  (fetch_addr),
    .load_active (load_active),
    .load_addr   (load_addr),
    .load_write  (load_write),
    .load_wdata  (load_wdata),
    .rdata       (memory_rdata)
  );

  for (genvar p = 0; p < PROCESSORS; p++) begin : g_processor
    processor u_processor (
      .clk            (clk_core),
      .load           (ir_load),
      .word           (memory_rdata[p / 2][64 * (p % 2) +: 64]),
      .issue_await    (issue_await[p]),
      .issue_slot     (issue_slot[p]),
      .issue_send     (issue_send[p]),
      .issue_request  (issue_request[p]),
      .ir_await       (ir_await[p]),
      .ir_slot        (ir_slot[p]),
      .ir_send        (ir_send[p]),
      .ir_dest        (ir_dest[p]),
      .ir_sel         (ir_sel[p]),
      .ir_request     (ir_request[p]),
      .ir_memory_low  (ir_memory_low[p]),
      .ir_memory_high (ir_memory_high[p]),
      .select_low     (select_low[4*p +: 4]),
      .select_high    (select_high[4*p +: 4]),
      .operand        (operand[4*p +: 4]),
      .result         (result[p])
    );
  end

  window #(
    .PROCESSORS (PROCESSORS)
  ) u_window (
    .clk            (clk_core),
    .rst_n          (core_reset_n_q),
    .parity         (parity),
    .select_low     (select_low),
    .select_high    (select_high),
    .operand        (operand),
    .result         (result),
    .write_group    (write_group),
    .exec           (exec),
    .clear_await    (ir_await),
    .clear_slot     (ir_slot),
    .receive_valid  (receive_valid),
    .receive_parity (receive_parity),
    .receive_slot   (receive_slot),
    .receive_value  (receive_value),
    .tokens         (tokens),
    .overrun        (overrun)
  );

  net_port #(
    .PROCESSORS (PROCESSORS)
  ) u_net_port (
    .clk_core       (clk_core),
    .clk_net        (clk_net),
    .rst_n          (core_reset_n_q),
    .net_edge       (net_edge_q),
    .tile_id        (tile_id),
    .exec           (exec),
    .parity         (send_parity),
    .send           (ir_send),
    .dest           (ir_dest),
    .sel            (ir_sel),
    .result         (result),
    .send_used      (send_used),
    .receive_valid  (receive_valid[2:0]),
    .receive_parity (receive_parity[2:0]),
    .receive_slot   (receive_slot[2:0]),
    .receive_value  (receive_value[2:0]),
    .net_tx_data    (net_tx_data),
    .net_tx_valid   (net_tx_valid),
    .net_tx_ready   (net_tx_ready),
    .net_rx_data    (net_rx_data),
    .net_rx_valid   (net_rx_valid),
    .net_rx_ready   (net_rx_ready)
  );

  mem_port #(
    .PROCESSORS (PROCESSORS)
  ) u_mem_port (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n_q),
    .net_edge        (net_edge_q),
    .exec            (exec),
    .parity          (parity),
    .response_parity (send_parity),
    .cycle_start     (cycle_start),
    .marker_pending  (marker_pending),
    .memory_low      (ir_memory_low),
    .memory_high     (ir_memory_high),
    .sel             (ir_sel),
    .request         (ir_request),
    .result          (result),
    .request_used    (request_used),
    .receive_valid   (receive_valid[3]),
    .receive_parity  (receive_parity[3]),
    .receive_slot    (receive_slot[3]),
    .receive_value   (receive_value[3]),
    .mem_req_data    (mem_req_data),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_rsp_data    (mem_rsp_data),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_ready   (mem_rsp_ready)
  );

  tile_regs #(
    .PROCESSORS (PROCESSORS)
  ) u_tile_regs (
    .clk           (clk_core),
    .rst_n         (core_reset_n_q),
    .tile_id       (tile_id),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .run_bit       (run_bit),
    .start_allowed (start_allowed),
    .running       (running),
    .last_step     (last_step),
    .cycles_done   (cycles_done),
    .overrun       (overrun),
    .load_active   (load_active),
    .load_addr     (load_addr),
    .load_write    (load_write),
    .load_wdata    (load_wdata),
    .memory_rdata  (memory_rdata)
  );

  ring_node #(
    .BROADCAST (1'b1)
  ) u_ring_node (
    .clk_ring   (clk_ring),
    .rst_ring_n (ring_reset_n_q),
    .ring_in    (ring_in_q),
    .ring_out   (ring_out),
    .node_id    ({1'b0, tile_id}),
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n_q),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  assign scan_out = 2'b00;

endmodule
