// Emulated memories

module emem (
  input  logic             clk_net,
  input  logic             rst_n,
  input  logic [7:0]       mask,
  input  logic [7:0]       req_valid,
  input  logic [7:0][31:0] req_data,
  output logic [7:0]       req_ready,
  output logic [7:0]       rsp_valid,
  output logic [7:0][31:0] rsp_data,
  input  logic [7:0]       rsp_ready
);

  // Request fields, bits 31:5 of the request flit
  localparam int WRITE  = 26;
  localparam int PARITY = 8;
  localparam int MARKER = 0;

  typedef struct packed {
    logic       write;
    logic       value;
    logic [1:0] bank;
    logic [7:0] word;
    logic [5:0] bits;
    logic       parity;
    logic [6:0] slot;
    logic [2:0] tile;
  } access_t;

  logic [7:0]        head_valid;
  logic [7:0][26:0]  head_data;
  logic [7:0]        head_marker;
  logic [7:0]        in_order;
  logic [7:0]        marker_take;
  logic [7:0]        passed;
  logic [7:0]        busy;
  logic [7:0]        eligible;
  logic [7:0]        grant;
  logic [26:0]       selected;
  logic [2:0]        selected_tile;
  logic              blocked;

  logic              serve_parity_q;
  logic [7:0]        marker_parity_q;

  logic              stage1_valid_q;
  access_t           stage1_q;
  logic              stage2_valid_q;
  access_t           stage2_q;

  logic              modify;
  logic [1:0]        access_bank;
  logic [7:0]        access_word;
  logic [3:0][63:0]  read_word;
  logic [63:0]       old_word;
  logic [63:0]       new_word;
  logic [63:0]       bit_mask;

  logic [7:0]        rsp_ready_q;
  logic [7:0]        rsp_pending_q;
  logic [7:0][8:0]   rsp_payload_q;

  // Request buffers
  for (genvar i = 0; i < 8; i++) begin : g_request
    flit_buffer #(
      .WIDTH (27)
    ) u_request (
      .clk        (clk_net),
      .rst_n      (rst_n),
      .in_valid   (req_valid[i]),
      .in_data    (req_data[i][31:5]),
      .in_ready   (req_ready[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .head_pop   (grant[i] || marker_take[i])
    );

    // Take a cycle marker at once, and hold the tile behind it until every
    // enabled tile has passed the marker of the same design cycle
    assign head_marker[i] = head_valid[i] && head_data[i][MARKER];
    assign in_order[i]    = !mask[i] || marker_parity_q[i] == serve_parity_q;
    assign marker_take[i] = head_marker[i] && in_order[i];

    // Hold reads while this tile's response slot may still be taken
    assign busy[i] = (stage1_valid_q && !stage1_q.write && stage1_q.tile == 3'(i))
                  || (stage2_valid_q && !stage2_q.write && stage2_q.tile == 3'(i))
                  || (rsp_pending_q[i] && !rsp_ready_q[i]);

    assign eligible[i] = head_valid[i] && !head_data[i][MARKER] && in_order[i] && !blocked
                      && (head_data[i][WRITE] || !busy[i]);
  end

  // Serve the next design cycle once every enabled tile has passed its marker
  assign passed = mask & (marker_parity_q ^ {8{serve_parity_q}});

  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      serve_parity_q  <= 1'b0;
      marker_parity_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (marker_take[i]) begin
          marker_parity_q[i] <= head_data[i][PARITY];
        end
      end
      if (passed == mask && mask != 8'd0) begin
        serve_parity_q <= !serve_parity_q;
      end
    end
  end

  // A write holds the memory for its second cycle
  assign blocked = stage1_valid_q && stage1_q.write;

  rr_arbiter #(
    .WIDTH (8)
  ) u_arbiter (
    .clk     (clk_net),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (grant)
  );

  // Select the granted request
  always_comb begin
    selected      = '0;
    selected_tile = '0;
    for (int i = 0; i < 8; i++) begin
      selected      |= head_data[i] & {27{grant[i]}};
      selected_tile |= 3'(i) & {3{grant[i]}};
    end
  end

  // Stage 1 reads the word, stage 2 answers or writes it back
  always_ff @(posedge clk_net) begin
    stage1_q <= {selected[WRITE:PARITY], selected[PARITY-1:1], selected_tile};
    stage2_q <= stage1_q;
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= grant != '0;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  // Memory access
  assign modify      = stage2_valid_q && stage2_q.write;
  assign access_bank = modify ? stage2_q.bank : stage1_q.bank;
  assign access_word = modify ? stage2_q.word : stage1_q.word;

  assign old_word = read_word[stage2_q.bank];
  assign bit_mask = 64'd1 << stage2_q.bits;
  assign new_word = stage2_q.value ? (old_word | bit_mask) : (old_word & ~bit_mask);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk   (clk_net),
      .ce    ((modify || stage1_valid_q) && access_bank == 2'(b)),
      .we    (modify),
      .addr  (access_word),
      .wdata (new_word),
      .rdata (read_word[b])
    );
  end

  // Responses wait for the tile's ready
  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      rsp_ready_q   <= '0;
      rsp_pending_q <= '0;
    end else begin
      rsp_ready_q <= rsp_ready;
      for (int i = 0; i < 8; i++) begin
        if (stage2_valid_q && !stage2_q.write && stage2_q.tile == 3'(i)) begin
          rsp_pending_q[i] <= 1'b1;
        end else if (rsp_ready_q[i]) begin
          rsp_pending_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_net) begin
    for (int i = 0; i < 8; i++) begin
      if (stage2_valid_q && !stage2_q.write && stage2_q.tile == 3'(i)) begin
        rsp_payload_q[i] <= {stage2_q.parity, stage2_q.slot, old_word[stage2_q.bits]};
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_response
    assign rsp_valid[i] = rsp_pending_q[i] && rsp_ready_q[i];
    assign rsp_data[i]  = {23'd0, rsp_payload_q[i]};
  end

endmodule
