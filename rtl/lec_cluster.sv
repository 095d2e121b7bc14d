// Logic-evaluation cluster

module lec_cluster (
  input  logic        clk_core,
  input  logic        clk_ring,
  output logic        clk_link_out,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_ring_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [15:0] west_in_data,
  input  logic        west_in_valid,
  output logic        west_in_credit,
  output logic [15:0] west_out_data,
  output logic        west_out_valid,
  input  logic        west_out_credit,

  input  logic [63:0] east_in_data,
  input  logic        east_in_valid,
  output logic        east_in_credit,
  output logic [63:0] east_out_data,
  output logic        east_out_valid,
  input  logic        east_out_credit,

  input  logic        ring_in,
  output logic        ring_out
);

  localparam int TILES = 8;
  localparam int WEST  = 8;
  localparam int EAST  = 9;

  logic clk_net;
  logic clk_link;
  logic core_rst_n;
  logic link_rst_n;
  logic ring_rst_n;
  logic div_clear;

  // Crossbar ports, tiles first, then west and east
  logic [9:0]        net_in_valid;
  logic [9:0][31:0]  net_in_data;
  logic [9:0]        net_in_ready;
  logic [9:0]        net_out_valid;
  logic [9:0][31:0]  net_out_data;
  logic [9:0]        net_out_ready;

  logic [TILES-1:0]       mem_req_valid;
  logic [TILES-1:0][31:0] mem_req_data;
  logic [TILES-1:0]       mem_req_ready;
  logic [TILES-1:0]       mem_rsp_valid;
  logic [TILES-1:0][31:0] mem_rsp_data;
  logic [TILES-1:0]       mem_rsp_ready;

  logic [TILES-1:0]       cycle_parity;
  logic [TILES-1:0]       cycle_go;
  logic [9:0]             barrier_mask;
  logic                   local_parity;
  logic                   west_parity;
  logic                   east_parity;
  logic                   east_lost;

  logic [TILES:0]         ring_chain;
  logic [TILES:0][1:0]    scan_chain;

  clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (rst_core_n),
    .rst_link_n (rst_link_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .clk_net    (clk_net),
    .clk_link   (clk_link),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .ring_rst_n (ring_rst_n),
    .div_clear  (div_clear)
  );

  assign clk_link_out = clk_link;

  // Tiles, with the ring and both scan chains threaded in order
  assign scan_chain[0] = scan_in;

  lec_tile u_tile_0 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .tile_id       (3'd0),
    .cycle_parity  (cycle_parity[0]),
    .cycle_go      (cycle_go[0]),
    .net_tx_data   (net_in_data[0]),
    .net_tx_valid  (net_in_valid[0]),
    .net_tx_ready  (net_in_ready[0]),
    .net_rx_data   (net_out_data[0]),
    .net_rx_valid  (net_out_valid[0]),
    .net_rx_ready  (net_out_ready[0]),
    .mem_req_data  (mem_req_data[0]),
    .mem_req_valid (mem_req_valid[0]),
    .mem_req_ready (mem_req_ready[0]),
    .mem_rsp_data  (mem_rsp_data[0]),
    .mem_rsp_valid (mem_rsp_valid[0]),
    .mem_rsp_ready (mem_rsp_ready[0]),
    .ring_in       (ring_chain[0]),
    .ring_out      (ring_chain[1])
  );

  lec_tile u_tile_1 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .tile_id       (3'd1),
    .cycle_parity  (cycle_parity[1]),
    .cycle_go      (cycle_go[1]),
    .net_tx_data   (net_in_data[1]),
    .net_tx_valid  (net_in_valid[1]),
    .net_tx_ready  (net_in_ready[1]),
    .net_rx_data   (net_out_data[1]),
    .net_rx_valid  (net_out_valid[1]),
    .net_rx_ready  (net_out_ready[1]),
    .mem_req_data  (mem_req_data[1]),
    .mem_req_valid (mem_req_valid[1]),
    .mem_req_ready (mem_req_ready[1]),
    .mem_rsp_data  (mem_rsp_data[1]),
    .mem_rsp_valid (mem_rsp_valid[1]),
    .mem_rsp_ready (mem_rsp_ready[1]),
    .ring_in       (ring_chain[1]),
    .ring_out      (ring_chain[2])
  );

  lec_tile u_tile_2 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .tile_id       (3'd2),
    .cycle_parity  (cycle_parity[2]),
    .cycle_go      (cycle_go[2]),
    .net_tx_data   (net_in_data[2]),
    .net_tx_valid  (net_in_valid[2]),
    .net_tx_ready  (net_in_ready[2]),
    .net_rx_data   (net_out_data[2]),
    .net_rx_valid  (net_out_valid[2]),
    .net_rx_ready  (net_out_ready[2]),
    .mem_req_data  (mem_req_data[2]),
    .mem_req_valid (mem_req_valid[2]),
    .mem_req_ready (mem_req_ready[2]),
    .mem_rsp_data  (mem_rsp_data[2]),
    .mem_rsp_valid (mem_rsp_valid[2]),
    .mem_rsp_ready (mem_rsp_ready[2]),
    .ring_in       (ring_chain[2]),
    .ring_out      (ring_chain[3])
  );

  lec_tile u_tile_3 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .tile_id       (3'd3),
    .cycle_parity  (cycle_parity[3]),
    .cycle_go      (cycle_go[3]),
    .net_tx_data   (net_in_data[3]),
    .net_tx_valid  (net_in_valid[3]),
    .net_tx_ready  (net_in_ready[3]),
    .net_rx_data   (net_out_data[3]),
    .net_rx_valid  (net_out_valid[3]),
    .net_rx_ready  (net_out_ready[3]),
    .mem_req_data  (mem_req_data[3]),
    .mem_req_valid (mem_req_valid[3]),
    .mem_req_ready (mem_req_ready[3]),
    .mem_rsp_data  (mem_rsp_data[3]),
    .mem_rsp_valid (mem_rsp_valid[3]),
    .mem_rsp_ready (mem_rsp_ready[3]),
    .ring_in       (ring_chain[3]),
    .ring_out      (ring_chain[4])
  );

  lec_tile u_tile_4 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5]),
    .tile_id       (3'd4),
    .cycle_parity  (cycle_parity[4]),
    .cycle_go      (cycle_go[4]),
    .net_tx_data   (net_in_data[4]),
    .net_tx_valid  (net_in_valid[4]),
    .net_tx_ready  (net_in_ready[4]),
    .net_rx_data   (net_out_data[4]),
    .net_rx_valid  (net_out_valid[4]),
    .net_rx_ready  (net_out_ready[4]),
    .mem_req_data  (mem_req_data[4]),
    .mem_req_valid (mem_req_valid[4]),
    .mem_req_ready (mem_req_ready[4]),
    .mem_rsp_data  (mem_rsp_data[4]),
    .mem_rsp_valid (mem_rsp_valid[4]),
    .mem_rsp_ready (mem_rsp_ready[4]),
    .ring_in       (ring_chain[4]),
    .ring_out      (ring_chain[5])
  );

  lec_tile u_tile_5 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6]),
    .tile_id       (3'd5),
    .cycle_parity  (cycle_parity[5]),
    .cycle_go      (cycle_go[5]),
    .net_tx_data   (net_in_data[5]),
    .net_tx_valid  (net_in_valid[5]),
    .net_tx_ready  (net_in_ready[5]),
    .net_rx_data   (net_out_data[5]),
    .net_rx_valid  (net_out_valid[5]),
    .net_rx_ready  (net_out_ready[5]),
    .mem_req_data  (mem_req_data[5]),
    .mem_req_valid (mem_req_valid[5]),
    .mem_req_ready (mem_req_ready[5]),
    .mem_rsp_data  (mem_rsp_data[5]),
    .mem_rsp_valid (mem_rsp_valid[5]),
    .mem_rsp_ready (mem_rsp_ready[5]),
    .ring_in       (ring_chain[5]),
    .ring_out      (ring_chain[6])
  );

  lec_tile u_tile_6 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7]),
    .tile_id       (3'd6),
    .cycle_parity  (cycle_parity[6]),
    .cycle_go      (cycle_go[6]),
    .net_tx_data   (net_in_data[6]),
    .net_tx_valid  (net_in_valid[6]),
    .net_tx_ready  (net_in_ready[6]),
    .net_rx_data   (net_out_data[6]),
    .net_rx_valid  (net_out_valid[6]),
    .net_rx_ready  (net_out_ready[6]),
    .mem_req_data  (mem_req_data[6]),
    .mem_req_valid (mem_req_valid[6]),
    .mem_req_ready (mem_req_ready[6]),
    .mem_rsp_data  (mem_rsp_data[6]),
    .mem_rsp_valid (mem_rsp_valid[6]),
    .mem_rsp_ready (mem_rsp_ready[6]),
    .ring_in       (ring_chain[6]),
    .ring_out      (ring_chain[7])
  );

  lec_tile u_tile_7 (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (core_rst_n),
    .rst_ring_n    (ring_rst_n),
    .div_clear     (div_clear),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8]),
    .tile_id       (3'd7),
    .cycle_parity  (cycle_parity[7]),
    .cycle_go      (cycle_go[7]),
    .net_tx_data   (net_in_data[7]),
    .net_tx_valid  (net_in_valid[7]),
    .net_tx_ready  (net_in_ready[7]),
    .net_rx_data   (net_out_data[7]),
    .net_rx_valid  (net_out_valid[7]),
    .net_rx_ready  (net_out_ready[7]),
    .mem_req_data  (mem_req_data[7]),
    .mem_req_valid (mem_req_valid[7]),
    .mem_req_ready (mem_req_ready[7]),
    .mem_rsp_data  (mem_rsp_data[7]),
    .mem_rsp_valid (mem_rsp_valid[7]),
    .mem_rsp_ready (mem_rsp_ready[7]),
    .ring_in       (ring_chain[7]),
    .ring_out      (ring_chain[8])
  );

  assign scan_out = scan_chain[TILES];

  xbar #(
    .PORTS (10)
  ) u_xbar (
    .clk_net   (clk_net),
    .rst_n     (core_rst_n),
    .in_valid  (net_in_valid),
    .in_data   (net_in_data),
    .in_ready  (net_in_ready),
    .out_valid (net_out_valid),
    .out_data  (net_out_data),
    .out_ready (net_out_ready)
  );

  emem u_emem (
    .clk_net   (clk_net),
    .rst_n     (core_rst_n),
    .mask      (barrier_mask[7:0]),
    .req_valid (mem_req_valid),
    .req_data  (mem_req_data),
    .req_ready (mem_req_ready),
    .rsp_valid (mem_rsp_valid),
    .rsp_data  (mem_rsp_data),
    .rsp_ready (mem_rsp_ready)
  );

  west_gearbox u_west_gearbox (
    .clk_core        (clk_core),
    .clk_net         (clk_net),
    .rst_n           (core_rst_n),
    .west_in_data    (west_in_data),
    .west_in_valid   (west_in_valid),
    .west_in_credit  (west_in_credit),
    .west_out_data   (west_out_data),
    .west_out_valid  (west_out_valid),
    .west_out_credit (west_out_credit),
    .xbar_in_valid   (net_in_valid[WEST]),
    .xbar_in_data    (net_in_data[WEST]),
    .xbar_in_ready   (net_in_ready[WEST]),
    .xbar_out_valid  (net_out_valid[WEST]),
    .xbar_out_data   (net_out_data[WEST]),
    .xbar_out_ready  (net_out_ready[WEST]),
    .local_parity    (local_parity),
    .west_parity     (west_parity)
  );

  east_gearbox u_east_gearbox (
    .clk_net         (clk_net),
    .clk_link        (clk_link),
    .rst_n           (link_rst_n),
    .east_in_data    (east_in_data),
    .east_in_valid   (east_in_valid),
    .east_in_credit  (east_in_credit),
    .east_out_data   (east_out_data),
    .east_out_valid  (east_out_valid),
    .east_out_credit (east_out_credit),
    .xbar_in_valid   (net_in_valid[EAST]),
    .xbar_in_data    (net_in_data[EAST]),
    .xbar_in_ready   (net_in_ready[EAST]),
    .xbar_out_valid  (net_out_valid[EAST]),
    .xbar_out_data   (net_out_data[EAST]),
    .xbar_out_ready  (net_out_ready[EAST]),
    .local_parity    (local_parity),
    .east_parity     (east_parity),
    .lost            (east_lost)
  );

  ring_master u_ring_master (
    .clk_ring     (clk_ring),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .tiles_in     (ring_chain[0]),
    .tiles_out    (ring_chain[TILES]),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .barrier_mask (barrier_mask),
    .east_lost    (east_lost)
  );

  cycle_barrier u_cycle_barrier (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .cycle_parity (cycle_parity),
    .west_parity  (west_parity),
    .east_parity  (east_parity),
    .mask         (barrier_mask),
    .cycle_go     (cycle_go),
    .local_parity (local_parity)
  );

endmodule
