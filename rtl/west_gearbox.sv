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
  output logic        xbar_out_ready,

  input  logic        local_parity,
  output logic        west_parity
);

  localparam logic [3:0] MARKER = 4'hE;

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
  logic [3:0]  rx_marker_q;
  logic [2:0]  rx_write_q;
  logic [2:0]  rx_read_q;
  logic [2:0]  rx_credited_q;
  logic        rx_available;
  logic        head_marker;
  logic        rx_pop;
  logic        west_parity_q;
  logic [5:0]  grant_wait_q;
  logic        grant_open;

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
  logic        marker_high_q;
  logic        sent_parity_q;
  logic        start;
  logic        start_data;
  logic        start_marker;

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
      rx_entry_q[rx_write_q[1:0]]  <= {1'b0, low_half_q[3:1], in_data_q[11:0], low_half_q};
      rx_marker_q[rx_write_q[1:0]] <= in_data_q[15:12] == MARKER;
    end
  end

  // Offer the oldest flit to the crossbar, or take the neighbor's marker
  assign rx_available  = rx_read_q != rx_write_q;
  assign head_marker   = rx_marker_q[rx_read_q[1:0]];
  assign xbar_in_valid = rx_available && !head_marker && xbar_in_ready;
  assign xbar_in_data  = rx_entry_q[rx_read_q[1:0]];
  assign rx_pop        = xbar_in_valid || (rx_available && head_marker);

  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      rx_read_q     <= 3'd0;
      west_parity_q <= 1'b0;
    end else begin
      rx_read_q <= rx_read_q + {2'b00, rx_pop};
      if (rx_available && head_marker) begin
        west_parity_q <= xbar_in_data[27];
      end
    end
  end

  assign west_parity = west_parity_q;

  // Hold the first credits for 32 cycles after reset, so that a partner
  // leaving reset a little later still receives them
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      grant_wait_q <= 6'd0;
    end else if (!grant_open) begin
      grant_wait_q <= grant_wait_q + 6'd1;
    end
  end

  assign grant_open = grant_wait_q[5];

  // Return one credit per flit that left, four after the wait
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_out_q  <= 1'b0;
      rx_credited_q <= 3'd4;
    end else begin
      credit_out_q  <= grant_open && rx_credited_q != rx_read_q;
      rx_credited_q <= rx_credited_q + {2'b00, grant_open && rx_credited_q != rx_read_q};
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
  // crossbar side cannot overwrite before this edge. A cycle marker goes only
  // when no flit waits; a flit that comes just after it waits one flit time.
  assign start_data   = !send_high_q && tx_read_q != tx_write_q && credits_q != 3'd0;
  assign start_marker = !send_high_q && tx_read_q == tx_write_q && credits_q != 3'd0
                     && local_parity != sent_parity_q;
  assign start        = start_data || start_marker;
  assign tx_last      = tx_read_q[1:0] - 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credits_q     <= 3'd0;
      send_high_q   <= 1'b0;
      marker_high_q <= 1'b0;
      sent_parity_q <= 1'b0;
      tx_read_q     <= 3'd0;
      out_valid_q   <= 1'b0;
    end else begin
      credits_q     <= credits_q + {2'b00, credit_in_q} - {2'b00, start};
      send_high_q   <= start;
      marker_high_q <= start_marker;
      tx_read_q     <= tx_read_q + {2'b00, start_data};
      out_valid_q   <= start || send_high_q;
      if (start_marker) begin
        sent_parity_q <= local_parity;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (send_high_q && marker_high_q) begin
      out_data_q <= {MARKER, sent_parity_q, 11'd0};
    end else if (send_high_q) begin
      out_data_q <= tx_entry_q[tx_last][31:16];
    end else if (start_marker) begin
      out_data_q <= 16'd0;
    end else begin
      out_data_q <= tx_entry_q[tx_read_q[1:0]][15:0];
    end
  end

endmodule
