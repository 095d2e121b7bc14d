// Memory request register, request queue and responses

module mem_port #(
  parameter int PROCESSORS = 4
) (
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       net_edge,

  // Memory fields of the executing step
  input  logic                       exec,
  input  logic                       parity,
  input  logic                       response_parity,
  input  logic                       cycle_start,
  output logic                       marker_pending,
  input  logic [PROCESSORS-1:0]      memory_low,
  input  logic [PROCESSORS-1:0]      memory_high,
  input  logic [PROCESSORS-1:0][3:0] sel,
  input  logic [PROCESSORS-1:0]      request,
  input  logic [PROCESSORS-1:0]      result,
  output logic [3:0]                 request_used,

  // Response slot write
  output logic                       receive_valid,
  output logic                       receive_parity,
  output logic [6:0]                 receive_slot,
  output logic                       receive_value,

  // Memory ports
  output logic [31:0]                mem_req_data,
  output logic                       mem_req_valid,
  input  logic                       mem_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Response bits 31:9 are always 0.
  input  logic [31:0]                mem_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       mem_rsp_valid,
  output logic                       mem_rsp_ready
);

  // Request register bits 13 and 5:0 never reach a request.
  localparam logic [31:0] USED_BITS = 32'hFFFF_DFC0;

  typedef struct packed {
    logic [17:0] high;
    logic        parity;
    logic [6:0]  slot;
  } request_t;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          request_q;
  /* verilator lint_on UNUSEDSIGNAL */
  request_t [3:0]       queue_q;
  logic [2:0]           write_ptr_q;
  logic [2:0]           pending_q;
  logic [2:0]           read_ptr_q;
  logic                 req_ready_q;
  logic                 req_valid_q;
  request_t             req_data_q;
  logic                 req_marker_q;
  logic                 marker_pending_q;
  logic [2:0]           marker_position_q;
  logic                 marker_parity_q;
  logic                 rsp_valid_q;
  logic [8:0]           rsp_data_q;
  logic                 rsp_ready_q;

  logic [2:0]           potential;
  logic [2:0]           issued;
  logic [1:0]           base;
  logic [2:0]           used;
  request_t             snapshot;
  logic                 drain;
  logic                 marker_turn;
  logic                 marker_send;

  // Write request register bits, the last processor winning
  for (genvar b = 0; b < 32; b++) begin : g_bit
    if (USED_BITS[b]) begin : g_used
      always_ff @(posedge clk_core) begin
        if (!rst_n) begin
          request_q[b] <= 1'b0;
        end else if (exec) begin
          for (int p = 0; p < PROCESSORS; p++) begin
            if ((memory_low[p] && b < 16 && sel[p] == 4'(b))
                || (memory_high[p] && b >= 16 && sel[p] == 4'(b - 16))) begin
              request_q[b] <= result[p];
            end
          end
        end
      end
    end else begin : g_unused
      assign request_q[b] = 1'b0;
    end
  end

  // Count possible and issued requests
  always_comb begin
    potential = 3'd0;
    issued    = 3'd0;
    for (int p = 0; p < PROCESSORS; p++) begin
      potential += {2'd0, request[p]};
      issued    += {2'd0, request[p] && result[p]};
    end
  end

  // Queue every possible request of the step, commit the issued ones a cycle later
  // Only the count depends on the late results, so the pointer moves one
  // cycle after the entries are written.
  assign base     = write_ptr_q[1:0] + pending_q[1:0];
  assign snapshot = '{high: request_q[31:14], parity: response_parity, slot: request_q[12:6]};

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [1:0] offset;

    assign offset = 2'(k) - base;

    always_ff @(posedge clk_core) begin
      if (exec && {1'b0, offset} < potential) begin
        queue_q[k] <= snapshot;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      pending_q   <= 3'd0;
    end else begin
      write_ptr_q <= write_ptr_q + pending_q;
      pending_q   <= exec ? issued : 3'd0;
    end
  end

  assign used         = write_ptr_q - read_ptr_q;
  assign request_used = {1'b0, used} + {1'b0, pending_q};

  // Mark the start of a design cycle
  // The marker stands where step 0's requests begin, so it follows every
  // request of the previous design cycle.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      marker_pending_q <= 1'b0;
    end else if (cycle_start) begin
      marker_pending_q <= 1'b1;
    end else if (net_edge && marker_send) begin
      marker_pending_q <= 1'b0;
    end
    if (cycle_start) begin
      marker_position_q <= write_ptr_q + pending_q;
      marker_parity_q   <= parity;
    end
  end

  assign marker_turn    = marker_pending_q && read_ptr_q == marker_position_q;
  assign marker_pending = marker_pending_q;

  // Drain one request or the marker per net cycle
  assign drain       = req_ready_q && used != 3'd0 && !marker_turn;
  assign marker_send = req_ready_q && marker_turn;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_ptr_q <= 3'd0;
    end else if (net_edge && drain) begin
      read_ptr_q <= read_ptr_q + 3'd1;
    end
  end

  // Boundary registers, loaded on net edges
  always_ff @(posedge clk_core) begin
    if (net_edge) begin
      req_ready_q <= rst_n && mem_req_ready;
      req_valid_q <= rst_n && (drain || marker_send);
      if (drain) begin
        req_data_q   <= queue_q[read_ptr_q[1:0]];
        req_marker_q <= 1'b0;
      end else if (marker_send) begin
        req_data_q   <= '{high: '0, parity: marker_parity_q, slot: '0};
        req_marker_q <= 1'b1;
      end
      rsp_valid_q <= rst_n && mem_rsp_valid;
      rsp_data_q  <= mem_rsp_data[8:0];
      rsp_ready_q <= rst_n;
    end
  end

  assign mem_req_data  = {req_data_q.high, req_data_q.parity, req_data_q.slot, req_marker_q, 5'd0};
  assign mem_req_valid = req_valid_q;
  assign mem_rsp_ready = rsp_ready_q;

  // Write the response slot on the next net edge
  assign receive_valid  = net_edge && rsp_valid_q;
  assign receive_parity = rsp_data_q[8];
  assign receive_slot   = rsp_data_q[7:1];
  assign receive_value  = rsp_data_q[0];

endmodule
