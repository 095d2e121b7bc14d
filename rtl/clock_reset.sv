// Clocks and resets

module clock_reset (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  output logic clk_net,
  output logic clk_link,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic ring_rst_n,
  output logic div_clear
);

  // Clear for four cycles, then hold the reset until the count reaches 21.
  // The dividers rise again six edges after the clear starts, so the release
  // falls one edge before a link edge and the first edge out of reset is a
  // net and link edge, after eight net and four link edges in reset.
  localparam logic [4:0] CLEAR_END = 5'd4;
  localparam logic [4:0] RELEASE   = 5'd21;

  logic       core_request_n;
  logic       link_request_n;
  logic       ring_request_n;
  logic [4:0] count_q;
  logic       core_rst_n_q;
  logic       div_clear_q;
  logic       link_rst_n_q;
  logic       ring_rst_n_q;

  // Synchronize each reset in its own domain
  sync_2ff u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_request_n)
  );

  sync_2ff u_link_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_link_n),
    .q     (link_request_n)
  );

  sync_2ff u_ring_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_request_n)
  );

  // Sequence the core reset
  // The clear starts when the reset input rises, not when it falls, because
  // the sequencer has no reset of its own and only the input level tells a
  // power-up apart; the dividers keep running while the input is low.
  always_ff @(posedge clk_core) begin
    if (!core_request_n || test_mode) begin
      count_q <= 5'd0;
    end else if (!core_rst_n_q) begin
      count_q <= count_q + 5'd1;
    end

    div_clear_q <= test_mode || (core_request_n && !core_rst_n_q && count_q < CLEAR_END);

    if (!core_request_n) begin
      core_rst_n_q <= 1'b0;
    end else if (count_q == RELEASE) begin
      core_rst_n_q <= 1'b1;
    end
  end

  // Dividers
  clock_div #(
    .DIVIDE (2)
  ) u_net_div (
    .clk_core  (clk_core),
    .div_clear (div_clear_q),
    .test_mode (test_mode),
    .clk_out   (clk_net)
  );

  clock_div #(
    .DIVIDE (4)
  ) u_link_div (
    .clk_core  (clk_core),
    .div_clear (div_clear_q),
    .test_mode (test_mode),
    .clk_out   (clk_link)
  );

  // The link side also follows the core reset
  always_ff @(posedge clk_link) begin
    link_rst_n_q <= link_request_n && core_rst_n_q;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_n_q <= ring_request_n;
  end

  assign core_rst_n = core_rst_n_q;
  assign link_rst_n = link_rst_n_q;
  assign ring_rst_n = ring_rst_n_q;
  assign div_clear  = div_clear_q;

endmodule
