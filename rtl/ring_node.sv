// Ring node

module ring_node #(
  parameter bit BROADCAST = 1
) (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic [3:0]  node_id,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [5:0] LAST_HEADER = 6'd11;
  localparam logic [5:0] GAP_START   = 6'd12;
  localparam logic [5:0] GAP_END     = 6'd21;
  localparam logic [5:0] FIRST_DATA  = 6'd22;
  localparam logic [5:0] LAST_DATA   = 6'd53;
  localparam logic [5:0] BUSY_BIT    = 6'd54;
  localparam logic [5:0] DONE_BIT    = 6'd55;

  // Ring side state
  logic        in_frame_q;
  logic [5:0]  count_q;
  logic [10:0] header_q;
  logic [31:0] data_q;
  logic        hit_q;
  logic        requested_q;
  logic        request_q;
  logic        response_q;
  logic        response_ok_q;
  logic        answer_q;
  logic        write_q;
  logic [5:0]  index_q;

  // Core side state
  logic        request_seen_q;
  logic        ok_q;
  logic [31:0] rdata_q;

  // Crossing signals
  logic        request_sync;
  logic        ack_sync;
  logic        core_up_sync;

  logic        header_write;
  logic [3:0]  header_node;
  logic        node_match;
  logic        idle;
  logic        start_read;
  logic        start_write;

  assign header_write = header_q[0];
  assign header_node  = header_q[4:1];
  assign node_match   = (header_node == node_id)
                     || (BROADCAST && header_write && header_node == 4'd15);
  assign idle         = !request_q && !ack_sync && core_up_sync;

  // Start a read after the header, a write after the data
  assign start_read  = in_frame_q && count_q == GAP_START
                    && node_match && !header_write && idle;
  assign start_write = in_frame_q && count_q == BUSY_BIT
                    && hit_q && header_write && idle;

  // Track the frame position
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      in_frame_q <= 1'b0;
      count_q    <= 6'd0;
    end else if (!in_frame_q) begin
      in_frame_q <= ring_in;
      count_q    <= 6'd1;
    end else begin
      in_frame_q <= count_q != DONE_BIT;
      count_q    <= count_q + 6'd1;
    end
  end

  // Shift in header and data
  // Read data leaves through the same shift register, because the data bits
  // of a read frame arrive as zeros.
  always_ff @(posedge clk_ring) begin
    if (in_frame_q && count_q <= LAST_HEADER) begin
      header_q <= {ring_in, header_q[10:1]};
    end
    if (in_frame_q && count_q >= FIRST_DATA && count_q <= LAST_DATA) begin
      data_q <= {ring_in, data_q[31:1]};
    end else if (request_q && ack_sync && !write_q) begin
      data_q <= rdata_q;
    end
  end

  // Decide hit, request and answer
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      hit_q         <= 1'b0;
      requested_q   <= 1'b0;
      request_q     <= 1'b0;
      response_q    <= 1'b0;
      response_ok_q <= 1'b0;
      answer_q      <= 1'b0;
      write_q       <= 1'b0;
      index_q       <= 6'd0;
    end else begin
      if (!in_frame_q && ring_in) begin
        hit_q       <= 1'b0;
        requested_q <= 1'b0;
        answer_q    <= 1'b0;
      end
      if (in_frame_q && count_q == GAP_START) begin
        hit_q <= node_match;
      end

      if (start_read || start_write) begin
        request_q   <= 1'b1;
        requested_q <= 1'b1;
        response_q  <= 1'b0;
        write_q     <= header_write;
        index_q     <= header_q[10:5];
      end else if (request_q && ack_sync) begin
        request_q     <= 1'b0;
        response_q    <= 1'b1;
        response_ok_q <= ok_q;
      end

      if (in_frame_q && count_q == GAP_END) begin
        answer_q <= requested_q && response_q && response_ok_q;
      end
      if (start_write) begin
        answer_q <= 1'b1;
      end
    end
  end

  // Drive the line
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out <= 1'b0;
    end else if (answer_q && !write_q && in_frame_q
                 && count_q >= FIRST_DATA && count_q <= LAST_DATA) begin
      ring_out <= data_q[0];
    end else if (in_frame_q && count_q == BUSY_BIT) begin
      ring_out <= ring_in || (hit_q && !answer_q && !start_write);
    end else if (in_frame_q && count_q == DONE_BIT) begin
      ring_out <= ring_in || (hit_q && answer_q);
    end else begin
      ring_out <= ring_in;
    end
  end

  // Cross the request, acknowledge and core reset
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (request_seen_q),
    .q     (ack_sync)
  );

  sync_2ff u_core_up_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (rst_core_n),
    .q     (core_up_sync)
  );

  // Perform the access on a rising request edge
  // A request seen during core reset is acknowledged without an access, so
  // the handshake never hangs and a request held across the reset is dropped.
  always_ff @(posedge clk_core) begin
    if (request_sync && !request_seen_q) begin
      request_seen_q <= 1'b1;
      ok_q           <= rst_core_n;
      rdata_q        <= reg_rdata;
    end else if (!request_sync) begin
      request_seen_q <= 1'b0;
    end
  end

  assign reg_valid = request_sync && !request_seen_q && rst_core_n;
  assign reg_write = write_q;
  assign reg_index = index_q;
  assign reg_wdata = data_q;

endmodule
