// Divider phase testbench
`timescale 1ns/1ps

// Clocks, resets, scan shift and the edge record of every divided clock
module divider_phase_check #(
  parameter bit SCRAMBLE = 1'b0
) (
  output logic        clk_core,
  output logic        clk_ring,
  output logic        rst_core_n,
  output logic        rst_link_n,
  output logic        rst_ring_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [1:0]  scan_in,
  output logic        scramble,
  input  logic        clear,
  input  logic [10:0] probe
);

  // Probes 0 to 7 are the tiles, 8 the crossbar, 9 the link divider and 10 the clk_link_out port
  localparam int PROBES = 11;
  localparam int NET_PROBES = 9;
  localparam int LINK = 9;
  localparam int LINK_OUT = 10;
  localparam real CORE_PERIOD_NS = 1.1765;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 5.0;

  int window = 64;
  int shift = 300;
  int seed = 1;

  real core_half = CORE_PERIOD_NS / 2.0;
  real ring_half = RING_PERIOD_NS / 2.0;
  bit core_on = 1'b1;
  bit ring_on = 1'b1;

  // Index of the last rising clk_core edge, counted before the edge is driven so that every process woken by
  // the edge, the divided clocks included, reads the new index
  int core_edge = 0;
  int rises [PROBES][$];
  int last_unknown [PROBES];
  int clear_edges [$];
  int checks = 0;
  int failures = 0;

  string names [PROBES] = '{"tile 0", "tile 1", "tile 2", "tile 3", "tile 4", "tile 5", "tile 6", "tile 7",
                            "crossbar", "link", "clk_link_out"};

  // Run each clock while it is on
  // A stopped clock rests low, and a clock started again rises half a period later, never at the instant of
  // the start.
  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_half);
      if (core_on) begin
        core_edge++;
        clk_core = 1'b1;
        #(core_half);
        clk_core = 1'b0;
      end else begin
        wait (core_on);
      end
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      #(ring_half);
      if (ring_on) begin
        clk_ring = 1'b1;
        #(ring_half);
        clk_ring = 1'b0;
      end else begin
        wait (ring_on);
      end
    end
  end

  // Record the core edges after which the divider clear is not low
  always @(negedge clk_core) begin
    if (clear !== 1'b0) clear_edges.push_back(core_edge);
  end

  // Record the core edge of each rise and of each unknown level
  for (genvar i = 0; i < PROBES; i++) begin : g_record
    always @(probe[i]) begin
      if ($isunknown(probe[i])) begin
        last_unknown[i] = core_edge;
      end else if (probe[i]) begin
        rises[i].push_back(core_edge);
      end
    end
  end

  function automatic void verdict(string name, int wrong);
    checks++;
    if (wrong) failures++;
    $display("divider phase: %s %s", name, wrong ? "FAIL" : "PASS");
  endfunction

  // Rises of one probe after core edge start, at most span edges on, as offsets from start
  function automatic void offsets(int i, int start, int span, ref int found[$]);
    found.delete();
    for (int k = 0; k < rises[i].size(); k++) begin
      if (rises[i][k] > start && rises[i][k] <= start + span) found.push_back(rises[i][k] - start);
    end
  endfunction

  function automatic string list(int found[$]);
    string text;
    text = "";
    foreach (found[k]) begin
      if (k == 8) return {text, " ..."};
      text = {text, $sformatf(" %0d", found[k])};
    end
    return text;
  endfunction

  // Check that the ten dividers and the port rise together after the divider clear that followed start, or
  // from start on: one first rise, every net divider on the same edges two apart, the link divider four apart
  // on net edges, and no unknown level once they run. Offsets count from start.
  function automatic int phase_errors(string name, int start, int span, bit after_clear, bit quiet);
    int found [PROBES][$];
    int first;
    int from;
    int errors;
    errors = 0;
    from = start;
    if (after_clear) begin
      from = -1;
      foreach (clear_edges[k]) begin
        if (clear_edges[k] >= start && clear_edges[k] <= start + span / 2) from = clear_edges[k];
      end
      if (from < 0) begin
        if (!quiet) $display("divider phase: %s: no divider clear in %0d core edges", name, span / 2);
        return 1;
      end
      if (!quiet) $display("divider phase: %s: divider clear last high after core edge +%0d", name, from - start);
    end
    for (int i = 0; i < PROBES; i++) begin
      offsets(i, from, start + span - from, found[i]);
      for (int k = 0; k < found[i].size(); k++) found[i][k] += from - start;
      if (found[i].size() == 0) begin
        if (!quiet) $display("divider phase: %s: %s never rises in %0d edges", name, names[i], span);
        return 1;
      end
    end

    // First rise, common to all
    first = found[0][0];
    for (int i = 1; i < PROBES; i++) begin
      if (found[i][0] < first) first = found[i][0];
    end
    for (int i = 0; i < PROBES; i++) begin
      if (found[i][0] != first) begin
        errors++;
        if (!quiet) $display("divider phase: %s: %s first rises on edge +%0d, the earliest divider on +%0d",
                             name, names[i], found[i][0], first);
      end
      if (last_unknown[i] >= start + first) begin
        errors++;
        if (!quiet) $display("divider phase: %s: %s unknown on edge +%0d, after the first rise on +%0d",
                             name, names[i], last_unknown[i] - start, first);
      end
    end

    // Net dividers: same edges, two apart
    for (int i = 0; i < NET_PROBES; i++) begin
      for (int k = 1; k < found[i].size(); k++) begin
        if (found[i][k] - found[i][k - 1] != 2) begin
          errors++;
          if (!quiet) $display("divider phase: %s: %s rises on +%0d and +%0d", name, names[i], found[i][k - 1],
                               found[i][k]);
          break;
        end
      end
      if (found[i] != found[0]) begin
        errors++;
        if (!quiet) $display("divider phase: %s: %s rises on%s, tile 0 on%s", name, names[i], list(found[i]),
                             list(found[0]));
      end
    end
    if (found[0].size() < span / 2 - 16) begin
      errors++;
      if (!quiet) $display("divider phase: %s: %0d net edges in %0d core edges", name, found[0].size(), span);
    end

    // Link divider: four apart, each on a net edge, and the port alike
    for (int k = 1; k < found[LINK].size(); k++) begin
      if (found[LINK][k] - found[LINK][k - 1] != 4) begin
        errors++;
        if (!quiet) $display("divider phase: %s: link rises on +%0d and +%0d", name, found[LINK][k - 1],
                             found[LINK][k]);
        break;
      end
    end
    for (int k = 0; k < found[LINK].size(); k++) begin
      bit on_net;
      on_net = 1'b0;
      for (int j = 0; j < found[0].size(); j++) on_net |= found[0][j] == found[LINK][k];
      if (!on_net) begin
        errors++;
        if (!quiet) $display("divider phase: %s: link rises on +%0d, no net edge", name, found[LINK][k]);
      end
    end
    if (found[LINK_OUT] != found[LINK]) begin
      errors++;
      if (!quiet) $display("divider phase: %s: clk_link_out rises on%s, the link divider on%s", name,
                           list(found[LINK_OUT]), list(found[LINK]));
    end

    if (!quiet) begin
      $display("divider phase: %s: first rise on core edge +%0d, %0d net and %0d link edges in %0d core edges",
               name, first, found[0].size(), found[LINK].size(), span);
      $display("divider phase: %s: net edges on%s, link edges on%s", name, list(found[0]), list(found[LINK]));
    end
    return errors;
  endfunction

  // Pulse rst_core_n low for a number of clk_core cycles, with the clocks running
  task automatic core_reset(int cycles, output int start);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    start = core_edge;
  endtask

  // Stop both clocks after a falling clk_core edge
  task automatic stop_clocks();
    core_on = 1'b0;
    ring_on = 1'b0;
    #(4 * SHIFT_PERIOD_NS);
  endtask

  task automatic start_clocks(real core_period, real ring_period);
    core_half = core_period / 2.0;
    ring_half = ring_period / 2.0;
    core_on = 1'b1;
    ring_on = 1'b1;
  endtask

  initial begin
    int start;
    int shift_start;
    int shifted [PROBES][$];

    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (last_unknown[i]) last_unknown[i] = -1;

    // Power-up: every reset low from the start, clocks running
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 2'b00;
    scramble   = 1'b0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk_core);
        rst_core_n = 1'b1;
        start = core_edge;
      end
      begin
        repeat (16) @(negedge clk_core);
        rst_link_n = 1'b1;
      end
      begin
        repeat (4) @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join
    $display("divider phase: power-up, rst_core_n rose after core edge %0d", start);
    repeat (window) @(negedge clk_core);
    verdict("power-up reset", phase_errors("power-up reset", start, window, 1'b1, 1'b0));

    // Put a tile and the link divider out of step, where the bench can reach them, and see the check notice
    if (SCRAMBLE) begin
      @(negedge clk_core);
      scramble = 1'b1;
      start = core_edge;
      repeat (16) @(negedge clk_core);
      scramble = 1'b0;
      verdict("dividers forced out of step",
              phase_errors("forced out of step", start, 16, 1'b0, 1'b1) == 0);
    end

    // Core reset of the running cluster
    core_reset(6, start);
    $display("divider phase: core reset, rst_core_n rose after core edge %0d", start);
    repeat (window) @(negedge clk_core);
    verdict("core reset", phase_errors("core reset", start, window, 1'b1, 1'b0));

    // Scan shift: clocks stopped around each change of the test controls, every divider bypassed while shifting
    @(negedge clk_core);
    stop_clocks();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    shift_start = core_edge;
    start_clocks(SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);
    $display("divider phase: shifting %0d clocks of %0.1f ns from core edge %0d", shift, SHIFT_PERIOD_NS,
             shift_start);
    for (int clock = 0; clock < shift; clock++) begin
      @(negedge clk_core);
      scan_in = 2'($urandom);
    end
    stop_clocks();
    begin
      int bypass_errors;
      bypass_errors = 0;
      for (int i = 0; i < PROBES; i++) begin
        offsets(i, shift_start, shift, shifted[i]);
        if (shifted[i].size() != shift) begin
          bypass_errors++;
          $display("divider phase: shift: %s rose on %0d of %0d core edges", names[i], shifted[i].size(), shift);
        end
      end
      if (!bypass_errors) $display("divider phase: shift: every divided clock rose on all %0d core edges", shift);
      verdict("bypass in shift", bypass_errors);
    end
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 2'b00;
    start = core_edge;
    start_clocks(CORE_PERIOD_NS, RING_PERIOD_NS);
    $display("divider phase: test_mode fell after core edge %0d", start);
    repeat (window) @(negedge clk_core);
    verdict("scan shift", phase_errors("scan shift", start, window, 1'b1, 1'b0));

    $display("divider phase: %0d checks, %0d failed", checks, failures);
    if (failures) $error("divider phase: %0d checks failed", failures);
    $finish;
  end

endmodule

module divider_phase_rtl_tb;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_ring_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic        scramble;
  logic        clk_link_out;
  logic        clear;
  logic [10:0] probe;

  divider_phase_check #(
    .SCRAMBLE (1'b1)
  ) u_check (.*);

  assign clear = dut.u_tile_0.div_clear;
  assign probe = {clk_link_out, dut.u_clock_reset.u_link_div.clk_out, dut.u_clock_reset.u_net_div.clk_out,
                  dut.u_tile_7.u_clock_div.clk_out, dut.u_tile_6.u_clock_div.clk_out,
                  dut.u_tile_5.u_clock_div.clk_out, dut.u_tile_4.u_clock_div.clk_out,
                  dut.u_tile_3.u_clock_div.clk_out, dut.u_tile_2.u_clock_div.clk_out,
                  dut.u_tile_1.u_clock_div.clk_out, dut.u_tile_0.u_clock_div.clk_out};

  // Move tile 3 by one core cycle and the link divider by two
  // The counts are forced for one instant at a falling edge and keep the value until the next rising edge.
  always @(posedge scramble) begin
    force dut.u_tile_3.u_clock_div.count_q = ~dut.u_tile_3.u_clock_div.count_q;
    force dut.u_clock_reset.u_link_div.count_q = dut.u_clock_reset.u_link_div.count_q + 2'd2;
    release dut.u_tile_3.u_clock_div.count_q;
    release dut.u_clock_reset.u_link_div.count_q;
  end

  lec_cluster dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_link_out    (clk_link_out),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (),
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

module divider_phase_netlist_tb;

  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_ring_n;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic        scramble;
  logic        clk_link_out;
  logic        clear;
  logic [10:0] probe;

  divider_phase_check u_check (.*);

  // Probe the clock gate of each divider
  assign clear = dut.u_tile_0.div_clear;
  assign probe = {clk_link_out, dut.\u_clock_reset/u_link_div/u_gate/u_icg .GCLK,
                  dut.\u_clock_reset/u_net_div/u_gate/u_icg .GCLK,
                  dut.u_tile_7.\u_clock_div/u_gate/u_icg .GCLK, dut.u_tile_6.\u_clock_div/u_gate/u_icg .GCLK,
                  dut.u_tile_5.\u_clock_div/u_gate/u_icg .GCLK, dut.u_tile_4.\u_clock_div/u_gate/u_icg .GCLK,
                  dut.u_tile_3.\u_clock_div/u_gate/u_icg .GCLK, dut.u_tile_2.\u_clock_div/u_gate/u_icg .GCLK,
                  dut.u_tile_1.\u_clock_div/u_gate/u_icg .GCLK, dut.u_tile_0.\u_clock_div/u_gate/u_icg .GCLK};

  lec_cluster dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_link_out    (clk_link_out),
    .rst_core_n      (rst_core_n),
    .rst_link_n      (rst_link_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (),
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
