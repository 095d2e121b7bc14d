// Reset from unknown state
`timescale 1ns/1ps

// Control outputs of one tile, probed inside the cluster
`define RESET_X_TILE(n) \
  dut.u_tile_``n``.cycle_parity, dut.u_tile_``n``.mem_rsp_ready, dut.u_tile_``n``.mem_req_valid, \
  dut.u_tile_``n``.net_rx_ready, dut.u_tile_``n``.net_tx_valid

module reset_x_tb;

  localparam int TILES = 8;
  localparam int TILE_SIGNALS = 5;
  localparam int PORT_SIGNALS = 8;
  localparam int PROBES = PORT_SIGNALS + TILES * TILE_SIGNALS;
  localparam real CORE_PERIOD_NS = 1.1765;

  // Minimum reset lengths in cycles of each reset's own clock, and the limits after release
  localparam int RESET_CYCLES = 4;
  localparam int LINK_DIVIDE = 4;
  localparam int CORE_RESET_END = 32;
  localparam int LINK_RESET_END = 6;
  localparam int RING_RESET_END = 4;

  // Deadline groups
  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int RING = 2;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        clk_link_out;
  logic [1:0]  scan_out;
  logic        west_in_credit;
  logic        west_out_valid;
  logic        east_in_credit;
  logic        east_out_valid;
  logic        ring_out;
  logic [PROBES-1:0] probe;

  int idle = 400;
  real ring_period_ns = 10.0;
  int core_edge = 0;
  int core_rise;
  int link_rise;
  int ring_rise;
  int deadline [3];
  int last_unknown [PROBES];
  int group [PROBES];
  string names [PROBES];

  // Clocks, counted before each rising edge
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_edge++;
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  // Probes, ports first, then the tiles from 7 down to 0, which puts tile 0 in the lowest bits
  assign probe = {clk_link_out, scan_out[1], scan_out[0], ring_out, east_out_valid, east_in_credit, west_out_valid,
                  west_in_credit, `RESET_X_TILE(7), `RESET_X_TILE(6), `RESET_X_TILE(5), `RESET_X_TILE(4),
                  `RESET_X_TILE(3), `RESET_X_TILE(2), `RESET_X_TILE(1), `RESET_X_TILE(0)};

  string port_names [PORT_SIGNALS] = '{"west_in_credit", "west_out_valid", "east_in_credit", "east_out_valid",
                                       "ring_out", "scan_out[0]", "scan_out[1]", "clk_link_out"};
  string tile_names [TILE_SIGNALS] = '{"net_tx_valid", "net_rx_ready", "mem_req_valid", "mem_rsp_ready",
                                       "cycle_parity"};

  // Name and deadline group of each probe
  initial begin
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < TILE_SIGNALS; s++) begin
        names[t * TILE_SIGNALS + s] = $sformatf("u_tile_%0d.%s", t, tile_names[s]);
        group[t * TILE_SIGNALS + s] = CORE;
      end
    end
    for (int s = 0; s < PORT_SIGNALS; s++) begin
      names[TILES * TILE_SIGNALS + s] = port_names[s];
      group[TILES * TILE_SIGNALS + s] = port_names[s] == "ring_out" ? RING
                                      : port_names[s].substr(0, 3) == "east" ? LINK : CORE;
    end
    foreach (last_unknown[i]) last_unknown[i] = -1;
  end

  // Pad a column of the report to width characters, text on the left or on the right
  function automatic string column(string text, int width, bit right);
    string pad;
    pad = "";
    for (int k = text.len(); k < width; k++) pad = {pad, " "};
    return right ? {pad, text} : {text, pad};
  endfunction

  // Sample in both halves of every clk_core cycle; the high half shows an unknown divided clock
  task automatic sample();
    for (int i = 0; i < PROBES; i++) begin
      if ($isunknown(probe[i])) last_unknown[i] = core_edge;
    end
  endtask

  always @(posedge clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    sample();
  end

  always @(negedge clk_core) begin
    #(CORE_PERIOD_NS / 4.0);
    sample();
  end

  lec_cluster dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_link_out    (clk_link_out),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .west_in_data    (16'd0),
    .west_in_valid   (1'b0),
    .west_in_credit  (west_in_credit),
    .west_out_data   (),
    .west_out_valid  (west_out_valid),
    .west_out_credit (1'b0),
    .east_in_data    (64'd0),
    .east_in_valid   (1'b0),
    .east_in_credit  (east_in_credit),
    .east_out_data   (),
    .east_out_valid  (east_out_valid),
    .east_out_credit (1'b0),
    .ring_in         (1'b0),
    .ring_out        (ring_out)
  );

  initial begin
    int failures;
    int checked;
    void'($value$plusargs("idle=%d", idle));

    // Hold each reset low for its minimum from the start, in the power-up order, then idle
    // The link reset counts clk_core cycles, because clk_link is unknown until the core reset clears the
    // dividers.
    fork
      begin
        // Release the core reset only after the ring reset has seen four clk_ring edges
        fork
          repeat (RESET_CYCLES) @(negedge clk_core);
          repeat (4) @(posedge clk_ring);
        join
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_rise = core_edge;
      end
      begin
        repeat (RESET_CYCLES * LINK_DIVIDE) @(negedge clk_core);
        rst_link_n = 1'b1;
        link_rise = core_edge;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_rise = core_edge;
        repeat (RING_RESET_END) @(posedge clk_ring);
        deadline[RING] = core_edge;
      end
    join
    deadline[CORE] = core_rise + CORE_RESET_END;
    deadline[LINK] = link_rise + LINK_RESET_END * LINK_DIVIDE;
    if (deadline[LINK] < deadline[CORE]) deadline[LINK] = deadline[CORE];
    $display("reset x: clk_core %0.4f ns, clk_ring %0.1f ns", CORE_PERIOD_NS, ring_period_ns);
    $display("reset x: rst_core_n rose after core cycle %0d, rst_link_n after %0d, rst_ring_n after %0d",
             core_rise, link_rise, ring_rise);
    $display("reset x: known from core cycle %0d (core), %0d (link), %0d (ring) on", deadline[CORE],
             deadline[LINK], deadline[RING]);
    for (int k = 1; k <= 4; k++) begin
      repeat (idle / 4) @(negedge clk_core);
      $display("reset x: core cycle %0d", core_edge);
    end
    repeat (2) @(negedge clk_core);

    // Report the cycle from which each probe stays known
    failures = 0;
    checked = 0;
    $display("reset x: %s %s %s %s", column("signal", 24, 0), column("known from", 10, 1),
             column("after rise", 10, 1), column("deadline", 8, 1));
    for (int k = 0; k < PROBES; k++) begin
      int index;
      int known;
      bit late;

      // Ports first, then the tiles in order
      index = k < PORT_SIGNALS ? TILES * TILE_SIGNALS + k : k - PORT_SIGNALS;
      known = last_unknown[index] + 1;
      late = known > deadline[group[index]];
      checked++;
      failures += late;
      $display("reset x: %s %s %s %s %s", column(names[index], 24, 0),
               column(known > core_edge ? "never" : $sformatf("%0d", known), 10, 1),
               column(known > core_edge ? "-" : $sformatf("%s%0d", known < core_rise ? "" : "+", known - core_rise),
                      10, 1),
               column($sformatf("%0d", deadline[group[index]]), 8, 1), late ? "FAIL" : "PASS");
    end
    $display("reset x: %0d signals, %0d unknown after their deadline", checked, failures);
    if (failures) $error("reset x: %0d signals unknown after reset", failures);
    $finish;
  end

endmodule
