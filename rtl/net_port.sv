// Net send queue, flit packer and receive unpacker

module net_port #(
  parameter int PROCESSORS = 4
) (
  input  logic                       clk_core,
  input  logic                       clk_net,
  input  logic                       rst_n,
  input  logic                       net_edge,
  input  logic [2:0]                 tile_id,

  // Sends of the executing step
  input  logic                       exec,
  input  logic                       parity,
  input  logic [PROCESSORS-1:0]      send,
  input  logic [PROCESSORS-1:0][3:0] dest,
  input  logic [PROCESSORS-1:0][3:0] sel,
  input  logic [PROCESSORS-1:0]      result,
  output logic [3:0]                 send_used,

  // Receive slot writes
  output logic [2:0]                 receive_valid,
  output logic [2:0]                 receive_parity,
  output logic [2:0][6:0]            receive_slot,
  output logic [2:0]                 receive_value,

  // Crossbar ports
  output logic [31:0]                net_tx_data,
  output logic                       net_tx_valid,
  input  logic                       net_tx_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // The destination field of a received flit is not needed.
  input  logic [31:0]                net_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       net_rx_valid,
  output logic                       net_rx_ready
);

  typedef struct packed {
    logic [3:0] dest;
    logic       parity;
    logic [3:0] sel;
    logic       value;
  } entry_t;

  entry_t [7:0]               queue_q;
  logic [3:0]                 write_ptr_q;
  logic [3:0]                 read_ptr_q;
  logic                       tx_ready_q;
  logic                       tx_valid_q;
  logic [30:0]                tx_data_q;
  logic                       rx_valid_q;
  logic [27:0]                rx_data_q;
  logic                       rx_ready_q;

  logic [PROCESSORS-1:0][2:0] position;
  logic [3:0]                 send_count;
  logic [3:0]                 used;
  entry_t                     head;
  entry_t                     second;
  entry_t                     third;
  logic                       second_joins;
  logic                       third_joins;
  logic                       pack;
  logic [3:0]                 packed_count;
  logic [30:0]                flit;

  // Place each send after those of lower processors
  always_comb begin
    send_count = 4'd0;
    for (int p = 0; p < PROCESSORS; p++) begin
      position[p] = write_ptr_q[2:0] + send_count[2:0];
      send_count += {3'd0, send[p]};
    end
  end

  // Write the queue
  for (genvar k = 0; k < 8; k++) begin : g_entry
    logic [PROCESSORS-1:0] hit;

    for (genvar p = 0; p < PROCESSORS; p++) begin : g_hit
      assign hit[p] = send[p] && position[p] == 3'(k);
    end

    always_ff @(posedge clk_core) begin
      for (int p = 0; p < PROCESSORS; p++) begin
        if (exec && hit[p]) begin
          queue_q[k] <= '{dest: dest[p], parity: parity, sel: sel[p], value: result[p]};
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
    end else if (exec) begin
      write_ptr_q <= write_ptr_q + send_count;
    end
  end

  assign used      = write_ptr_q - read_ptr_q;
  assign send_used = used;

  // Pack the head and up to two following nets of the same destination
  assign head         = queue_q[read_ptr_q[2:0]];
  assign second       = queue_q[read_ptr_q[2:0] + 3'd1];
  assign third        = queue_q[read_ptr_q[2:0] + 3'd2];
  assign second_joins = used >= 4'd2
                     && second.dest == head.dest && second.parity == head.parity;
  assign third_joins  = second_joins && used >= 4'd3
                     && third.dest == head.dest && third.parity == head.parity;
  assign pack         = tx_ready_q && used != 4'd0;
  assign packed_count = 4'd1 + {3'd0, second_joins} + {3'd0, third_joins};

  // Net 0 is valid in every flit, so its valid bit is added at the output
  assign flit = {head.dest, head.parity,
                 third_joins, third.sel, tile_id, third.value,
                 second_joins, second.sel, tile_id, second.value,
                 head.sel, tile_id, head.value};

  // Pop packed nets on clk_net
  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      read_ptr_q <= 4'd0;
    end else if (pack) begin
      read_ptr_q <= read_ptr_q + packed_count;
    end
  end

  // Boundary registers, loaded on net edges
  always_ff @(posedge clk_core) begin
    if (net_edge) begin
      tx_ready_q <= rst_n && net_tx_ready;
      tx_valid_q <= rst_n && pack;
      if (pack) begin
        tx_data_q <= flit;
      end
      rx_valid_q <= rst_n && net_rx_valid;
      rx_data_q  <= net_rx_data[27:0];
      rx_ready_q <= rst_n;
    end
  end

  assign net_tx_data  = {tx_data_q[30:8], 1'b1, tx_data_q[7:0]};
  assign net_tx_valid = tx_valid_q;
  assign net_rx_ready = rx_ready_q;

  // Unpack into receive slots on the next net edge
  for (genvar n = 0; n < 3; n++) begin : g_unpack
    assign receive_valid[n]  = net_edge && rx_valid_q && rx_data_q[9*n + 8];
    assign receive_parity[n] = rx_data_q[27];
    assign receive_slot[n]   = rx_data_q[9*n + 1 +: 7];
    assign receive_value[n]  = rx_data_q[9*n];
  end

endmodule
