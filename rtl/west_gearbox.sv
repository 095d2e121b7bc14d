// West port gearbox

module west_gearbox (
  input  logic        clk_core,
  input  logic        clk_net,
  input  logic        rst_n,

  input  logic [15:0] west_in_data,
  input  logic        west_in_valid,
  output logic        west_in_credit,
  output logic [15:0] west_out_data,
  output logic        west_out_valid,
  input  logic        west_out_credit,

  output logic        xbar_in_valid,
  output logic [31:0] xbar_in_data,
  input  logic        xbar_in_ready,
  input  logic        xbar_out_valid,
  input  logic [31:0] xbar_out_data,
  output logic        xbar_out_ready
);

  // Pin registers
  logic [15:0] in_data_q;
  logic        in_valid_q;
  logic        credit_in_q;
  logic [15:0] out_data_q;
  logic        out_valid_q;
  logic        credit_out_q;

  // Receive side
  logic        high_half_q;
  logic [15:0] low_half_q;
  logic [31:0] rx_entry_q [4];
  logic [2:0]  rx_write_q;
  logic [2:0]  rx_read_q;
  logic [2:0]  rx_credited_q;
  logic        rx_available;

  // Transmit side
  logic [31:0] tx_entry_q [4];
  logic [2:0]  tx_write_q;
  logic [2:0]  tx_write_next;
  logic [2:0]  tx_read_q;
  logic [1:0]  tx_last;
  logic [2:0]  tx_count;
  logic        tx_ready_q;
  logic [2:0]  credits_q;
  logic        send_high_q;
  logic        start;

  // Keep the pin registers free of logic but the reset gate
  always_ff @(posedge clk_core) begin
    in_data_q <= west_in_data;
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      credit_in_q <= 1'b0;
    end else begin
      in_valid_q  <= west_in_valid;
      credit_in_q <= west_out_credit;
    end
  end

  assign west_in_credit = credit_out_q;
  assign west_out_data  = out_data_q;
  assign west_out_valid = out_valid_q;

  // Pair halves, low half first
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      high_half_q <= 1'b0;
      rx_write_q  <= 3'd0;
    end else if (in_valid_q) begin
      high_half_q <= !high_half_q;
      rx_write_q  <= rx_write_q + {2'b00, high_half_q};
    end
  end

  // Store the flit for tile slot[2:0] of net 0
  always_ff @(posedge clk_core) begin
    if (in_valid_q && !high_half_q) begin
      low_half_q <= in_data_q;
    end
    if (in_valid_q && high_half_q) begin
      rx_entry_q[rx_write_q[1:0]] <= {1'b0, low_half_q[3:1], in_data_q[11:0], low_half_q};
    end
  end

  // Offer the oldest flit to the crossbar
  assign rx_available  = rx_read_q != rx_write_q;
  assign xbar_in_valid = rx_available && xbar_in_ready;
  assign xbar_in_data  = rx_entry_q[rx_read_q[1:0]];

  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      rx_read_q <= 3'd0;
    end else begin
      rx_read_q <= rx_read_q + {2'b00, xbar_in_valid};
    end
  end

  // Return one credit per flit that left, four after reset
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_out_q  <= 1'b0;
      rx_credited_q <= 3'd4;
    end else begin
      credit_out_q  <= rx_credited_q != rx_read_q;
      rx_credited_q <= rx_credited_q + {2'b00, rx_credited_q != rx_read_q};
    end
  end

  // Take flits from the crossbar
  // The read pointer comes from clk_core and may be one cycle old, which
  // only overstates the count.
  assign tx_write_next = tx_write_q + {2'b00, xbar_out_valid};
  assign tx_count      = tx_write_next - tx_read_q;

  always_ff @(posedge clk_net) begin
    if (xbar_out_valid) begin
      tx_entry_q[tx_write_q[1:0]] <= xbar_out_data;
    end
    if (!rst_n) begin
      tx_write_q <= 3'd0;
      tx_ready_q <= 1'b0;
    end else begin
      tx_write_q <= tx_write_next;
      tx_ready_q <= tx_count <= 3'd1;
    end
  end

  assign xbar_out_ready = tx_ready_q;

  // Send the low half on a credit, then the high half
  // The high half is read from the entry already released, which the
  // crossbar side cannot overwrite before this edge.
  assign start   = !send_high_q && tx_read_q != tx_write_q && credits_q != 3'd0;
  assign tx_last = tx_read_q[1:0] - 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits_q   <= 3'd0;
      send_high_q <= 1'b0;
      tx_read_q   <= 3'd0;
      out_valid_q <= 1'b0;
    end else begin
      credits_q   <= credits_q + {2'b00, credit_in_q} - {2'b00, start};
      send_high_q <= start;
      tx_read_q   <= tx_read_q + {2'b00, start};
      out_valid_q <= start || send_high_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_high_q) begin
      out_data_q <= tx_entry_q[tx_last][31:16];
    end else begin
      out_data_q <= tx_entry_q[tx_read_q[1:0]][15:0];
    end
  end

endmodule
