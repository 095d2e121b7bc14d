// Scan shift testbench
`timescale 1ns/1ps

// Clocks, pattern and check of both chains
module scan_shift_check (
  output logic       clk_core,
  output logic       clk_ring,
  output logic [1:0] scan_in,
  input  logic [1:0] scan_out
);

  localparam int CHAINS = 2;
  localparam real HALF_PERIOD_NS = 2.5;

  int length [CHAINS];
  int invert [CHAINS];
  int bits = 300;
  int margin = 40;
  int seed = 1;
  int cycles;
  int failures = 0;
  bit driven [CHAINS][$];
  logic sampled [CHAINS][$];

  // Start the clocks low and in phase
  initial begin
    clk_core = 1'b0;
    forever #(HALF_PERIOD_NS) clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    forever #(HALF_PERIOD_NS) clk_ring = ~clk_ring;
  end

  // True if the output after each clock from offset on matches the pattern in the given polarity
  function automatic bit pattern_at(int chain, int offset, bit inverted);
    for (int k = 0; k < bits; k++) begin
      if (sampled[chain][offset + k - 1] !== (driven[chain][k] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int step;

    // Read the chains' lengths and polarities
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: length%0d or invert%0d not given", chain, chain);
      end
    end
    void'($value$plusargs("bits=%d", bits));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("seed=%d", seed));
    cycles = (length[0] > length[1] ? length[0] : length[1]) + bits + margin;

    // Draw a bit for every clock of each chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      repeat (cycles) driven[chain].push_back(1'($urandom));
    end

    // Shift: sample the outputs at each falling edge, then drive the next bits
    scan_in = {driven[1][0], driven[0][0]};
    step = cycles / 10 > 0 ? cycles / 10 : 1;
    for (int clock = 1; clock <= cycles; clock++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) sampled[chain].push_back(scan_out[chain]);
      if (clock < cycles) scan_in = {driven[1][clock], driven[0][clock]};
      if (clock % step == 0) $display("scan shift: clock %0d of %0d", clock, cycles);
    end

    // Bit k must leave after exactly length + k clocks
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = -1;
      for (int k = 0; k < bits && wrong < 0; k++) begin
        if (sampled[chain][length[chain] + k - 1] !== (driven[chain][k] ^ invert[chain][0])) wrong = k;
      end
      if (wrong < 0) begin
        $display("scan shift: chain %0d PASS, %0d bits %s after %0d clocks", chain, bits,
                 invert[chain] ? "inverted" : "true", length[chain]);
        continue;
      end
      failures++;
      $display("scan shift: chain %0d FAIL at bit %0d (clock %0d): expected %b, got %b", chain, wrong,
               length[chain] + wrong, driven[chain][wrong] ^ invert[chain][0],
               sampled[chain][length[chain] + wrong - 1]);

      // Report where the pattern does come out, to tell a wrong length from a wrong polarity
      for (int offset = 1; offset + bits - 1 <= cycles; offset++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (pattern_at(chain, offset, inverted[0])) begin
            $display("scan shift: chain %0d shows the pattern %s after %0d clocks", chain,
                     inverted ? "inverted" : "true", offset);
          end
        end
      end
    end

    if (failures) $error("scan shift: %0d chains FAIL", failures);
    $finish;
  end

endmodule

module scan_shift_tile_tb;

  logic       clk_core;
  logic       clk_ring;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_check u_check (.*);

  // Shift mode, with every other input held
  lec_tile u_dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
    .div_clear     (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_id       (3'd0),
    .cycle_parity  (),
    .cycle_go      (1'b0),
    .net_tx_data   (),
    .net_tx_valid  (),
    .net_tx_ready  (1'b0),
    .net_rx_data   (32'd0),
    .net_rx_valid  (1'b0),
    .net_rx_ready  (),
    .mem_req_data  (),
    .mem_req_valid (),
    .mem_req_ready (1'b0),
    .mem_rsp_data  (32'd0),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (),
    .ring_in       (1'b0),
    .ring_out      ()
  );

endmodule

module scan_shift_cluster_tb;

  logic       clk_core;
  logic       clk_ring;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_check u_check (.*);

  // Shift mode, with every other input held
  lec_cluster u_dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_link_out    (),
    .rst_core_n      (1'b1),
    .rst_link_n      (1'b1),
    .rst_ring_n      (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .west_in_data    (16'd0),
    .west_in_valid   (1'b0),
    .west_in_credit  (),
    .west_out_data   (),
    .west_out_valid  (),
    .west_out_credit (1'b0),
    .east_in_data    (64'd0),
    .east_in_valid   (1'b0),
    .east_in_credit  (),
    .east_out_data   (),
    .east_out_valid  (),
    .east_out_credit (1'b0),
    .ring_in         (1'b0),
    .ring_out        ()
  );

endmodule
