// East port gearbox

module east_gearbox (
  input  logic        clk_net,
  input  logic        clk_link,
  input  logic        rst_n,

  input  logic [63:0] east_in_data,
  input  logic        east_in_valid,
  output logic        east_in_credit,
  output logic [63:0] east_out_data,
  output logic        east_out_valid,
  input  logic        east_out_credit,

  output logic        xbar_in_valid,
  output logic [31:0] xbar_in_data,
  input  logic        xbar_in_ready,
  input  logic        xbar_out_valid,
  input  logic [31:0] xbar_out_data,
  output logic        xbar_out_ready,

  input  logic        local_parity,
  output logic        east_parity,

  output logic        lost
);

  localparam logic [31:0] EMPTY_FLIT = 32'hF000_0000;
  localparam logic [3:0]  MARKER     = 4'hE;

  // Receive side
  logic [63:0] rx_word_q [4];
  logic [2:0]  rx_write_q;
  logic [2:0]  rx_read_q;
  logic [2:0]  rx_credited_q;
  logic        rx_second_q;
  logic        credit_out_q;
  logic        rx_available;
  logic [63:0] rx_word;
  logic        first_empty;
  logic        second_empty;
  logic        first_marker;
  logic        second_marker;
  logic        second;
  logic        at_marker;
  logic        east_parity_q;
  logic [3:0]  grant_wait_q;
  logic        grant_open;
  logic [27:0] rx_flit;
  logic        rx_flit_valid;
  logic        rx_advance;

  // Transmit side
  logic [31:0] tx_entry_q [8];
  logic [3:0]  tx_write_q;
  logic [3:0]  tx_write_next;
  logic [3:0]  tx_read_q;
  logic [2:0]  tx_read_pair;
  logic [3:0]  tx_count;
  logic [3:0]  tx_stored;
  logic        tx_ready_q;
  logic [2:0]  credits_q;
  logic        send;
  logic        pair;
  logic        with_marker;
  logic        sent_parity_q;
  logic [63:0] out_data_q;
  logic        out_valid_q;

  // Loss of cut nets
  logic        reset_seen_q;
  logic        lost_net_q;
  logic        lost_link_q;

  // Store words from the link
  always_ff @(posedge clk_link) begin
    if (rst_n && east_in_valid) begin
      rx_word_q[rx_write_q[1:0]] <= east_in_data;
    end
    if (!rst_n) begin
      rx_write_q <= 3'd0;
    end else begin
      rx_write_q <= rx_write_q + {2'b00, east_in_valid};
    end
  end

  // Hold the first credits for 8 cycles after reset, so that a partner
  // leaving reset a little later still receives them
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      grant_wait_q <= 4'd0;
    end else if (!grant_open) begin
      grant_wait_q <= grant_wait_q + 4'd1;
    end
  end

  assign grant_open = grant_wait_q[3];

  // Return one credit per word read out, four after the wait
  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      credit_out_q  <= 1'b0;
      rx_credited_q <= 3'd4;
    end else begin
      credit_out_q  <= grant_open && rx_credited_q != rx_read_q;
      rx_credited_q <= rx_credited_q + {2'b00, grant_open && rx_credited_q != rx_read_q};
    end
  end

  assign east_in_credit = credit_out_q;

  // Unpack flits, dropping empty ones and taking the neighbor's marker
  assign rx_available  = rx_read_q != rx_write_q;
  assign rx_word       = rx_word_q[rx_read_q[1:0]];
  assign first_empty   = rx_word[31:28] == 4'hF;
  assign second_empty  = rx_word[63:60] == 4'hF;
  assign first_marker  = rx_word[31:28] == MARKER;
  assign second_marker = rx_word[63:60] == MARKER;
  assign second        = rx_second_q || first_empty;
  assign at_marker     = second ? second_marker : first_marker;
  assign rx_flit       = second ? rx_word[59:32] : rx_word[27:0];
  assign rx_flit_valid = rx_available && !at_marker && !(second ? second_empty : first_empty);
  assign rx_advance    = rx_available && (xbar_in_ready || !rx_flit_valid);

  // Deliver to tile slot[2:0] of net 0
  // Gate with the reset, because the net side clears its read pointer one net
  // cycle before the link side clears the write pointer.
  assign xbar_in_valid = rx_flit_valid && xbar_in_ready && rst_n;
  assign xbar_in_data  = {1'b0, rx_flit[3:1], rx_flit[27:0]};

  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      rx_read_q   <= 3'd0;
      rx_second_q <= 1'b0;
    end else if (rx_advance) begin
      if (second || second_empty) begin
        rx_read_q   <= rx_read_q + 3'd1;
        rx_second_q <= 1'b0;
      end else begin
        rx_second_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_net) begin
    if (!rst_n) begin
      east_parity_q <= 1'b0;
    end else if (rx_available && at_marker) begin
      east_parity_q <= rx_flit[27];
    end
  end

  assign east_parity = east_parity_q;

  // Take flits from the crossbar
  // The link side moves the read pointer two flits at a time and the net side
  // sees it one net cycle late, so ready keeps three entries for the skid.
  assign tx_write_next = tx_write_q + {3'b000, xbar_out_valid};
  assign tx_count      = tx_write_next - tx_read_q;

  always_ff @(posedge clk_net) begin
    if (rst_n && xbar_out_valid) begin
      tx_entry_q[tx_write_q[2:0]] <= xbar_out_data;
    end
    if (!rst_n) begin
      tx_write_q <= 4'd0;
      tx_ready_q <= 1'b0;
    end else begin
      tx_write_q <= tx_write_next;
      tx_ready_q <= tx_count <= 4'd5;
    end
  end

  assign xbar_out_ready = tx_ready_q;

  // Send one or two flits per word on a credit
  // A cycle marker rides as the second flit of a word, or alone when no flit
  // waits; a flit that comes just after a lone marker waits for the next word.
  assign tx_stored    = tx_write_q - tx_read_q;
  assign tx_read_pair = tx_read_q[2:0] + 3'd1;
  assign pair         = tx_stored >= 4'd2;
  assign with_marker  = !pair && local_parity != sent_parity_q;
  assign send         = (tx_stored != 4'd0 || with_marker) && credits_q != 3'd0;

  always_ff @(posedge clk_link) begin
    if (!rst_n) begin
      credits_q     <= 3'd0;
      tx_read_q     <= 4'd0;
      out_valid_q   <= 1'b0;
      sent_parity_q <= 1'b0;
    end else begin
      credits_q   <= credits_q + {2'b00, east_out_credit} - {2'b00, send};
      tx_read_q   <= tx_read_q + (send ? (pair ? 4'd2 : {3'd0, tx_stored != 4'd0}) : 4'd0);
      out_valid_q <= send;
      if (send && with_marker) begin
        sent_parity_q <= local_parity;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (tx_stored == 4'd0) begin
      out_data_q[31:0] <= EMPTY_FLIT;
    end else begin
      out_data_q[31:0] <= tx_entry_q[tx_read_q[2:0]];
    end
    if (pair) begin
      out_data_q[63:32] <= tx_entry_q[tx_read_pair];
    end else if (with_marker) begin
      out_data_q[63:32] <= {MARKER, local_parity, 27'd0};
    end else begin
      out_data_q[63:32] <= EMPTY_FLIT;
    end
  end

  assign east_out_data  = out_data_q;
  assign east_out_valid = out_valid_q;

  // Flag flits held when the reset began or arriving during it
  // The net side sees the reset one net cycle before the link side, so both
  // buffers still hold their state at its first reset edge.
  always_ff @(posedge clk_net) begin
    reset_seen_q <= !rst_n;
    lost_net_q   <= !rst_n && ((!reset_seen_q && (rx_available || tx_stored != 4'd0))
                               || xbar_out_valid);
  end

  always_ff @(posedge clk_link) begin
    lost_link_q <= !rst_n && east_in_valid;
  end

  assign lost = lost_net_q || lost_link_q;

endmodule
