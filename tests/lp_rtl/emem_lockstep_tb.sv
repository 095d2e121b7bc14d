// Emulated memory lockstep testbench
`timescale 1ns/1ps

module emem_lockstep_tb;

  localparam int TILES = 8;
  localparam int BANKS = 4;
  localparam int HOT = 4;
  localparam int QUEUE_LIMIT = 24;
  localparam int REPORT_LIMIT = 10;

  typedef enum int {SAME_BANK, SPREAD, ANY_BANK} traffic_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [TILES-1:0]      mask = '1;
  logic [TILES-1:0]      req_valid = '0;
  logic [TILES-1:0][31:0] req_data = '0;
  logic [TILES-1:0]      rsp_ready = '0;
  logic [TILES-1:0]      base_req_ready;
  logic [TILES-1:0]      base_rsp_valid;
  logic [TILES-1:0][31:0] base_rsp_data;
  logic [TILES-1:0]      lp_req_ready;
  logic [TILES-1:0]      lp_rsp_valid;
  logic [TILES-1:0][31:0] lp_rsp_data;

  int unsigned cycles = 400000;
  int unsigned seed = 11;
  int unsigned reset_gap = 30000;

  longint cycle = 0;
  longint compared = 0;
  longint known = 0;
  longint mismatches = 0;
  longint resets = 0;
  longint base_clocks [BANKS];
  longint lp_clocks [BANKS];
  longint lp_x_clocks [BANKS];
  longint accesses [BANKS];
  longint x_clocks = 0;
  logic   started = 1'b0;

  // Traffic seen inside release 1.2's copy
  longint reads = 0;
  longint writes = 0;
  longint responses = 0;
  longint same_bank = 0;
  longint other_bank = 0;
  longint read_after_write = 0;
  longint held_responses = 0;
  longint overflows = 0;
  logic        access_prev = 1'b0;
  logic [1:0]  bank_prev = '0;
  logic [9:0]  written [3];

  // Tile senders
  logic [31:0]      queue [TILES][$];
  logic [TILES-1:0] ready_seen = '0;
  logic [TILES-1:0] ready_late = '0;
  int               burst [TILES];
  logic             parity = 1'b0;
  int               next_marker = 100;
  traffic_t         traffic = ANY_BANK;
  int               traffic_left = 0;
  int               write_share = 50;
  int               ready_share = 90;
  int               burst_gap = 40;
  logic [1:0]       traffic_bank = '0;
  logic [7:0]       hot [HOT];

  emem_base base (
    .clk_net   (clk),
    .rst_n     (rst_n),
    .mask      (mask),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (base_req_ready),
    .rsp_valid (base_rsp_valid),
    .rsp_data  (base_rsp_data),
    .rsp_ready (rsp_ready)
  );

  emem_lp lp (
    .clk_net   (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .mask      (mask),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (lp_req_ready),
    .rsp_valid (lp_rsp_valid),
    .rsp_data  (lp_rsp_data),
    .rsp_ready (rsp_ready)
  );

  always #5 clk = !clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    initial begin
      base_clocks[b] = 0;
      lp_clocks[b] = 0;
      lp_x_clocks[b] = 0;
      accesses[b] = 0;
    end

    // Count the clock edges that reach each bank, and the edges with ce high
    always @(posedge base.g_bank[b].u_sram.clk) begin
      base_clocks[b]++;
      if (base.g_bank[b].u_sram.ce === 1'b1) begin
        accesses[b]++;
      end
    end

    always @(posedge lp.g_bank[b].u_sram.clk) begin
      lp_clocks[b]++;
      if ($isunknown(lp.g_bank[b].u_sram.clk) && started) begin
        lp_x_clocks[b]++;
      end
    end

    // Fill both copies of the bank with the same words, so that every read is known
    initial begin
      logic [63:0] word;
      for (int w = 0; w < 256; w++) begin
        word = {$urandom, $urandom};
        base.g_bank[b].u_sram.u_ram.mem[w] = word;
        lp.g_bank[b].u_sram.u_ram.mem[w] = word;
      end
    end
  end

  // Watch the traffic and the request buffers of release 1.2's copy
  always @(posedge clk) begin
    if (rst_n === 1'b1 && started) begin
      if (base.stage1_valid_q && !base.stage1_q.write && !base.modify) begin
        reads++;
        if ({base.stage1_q.bank, base.stage1_q.word} inside {written[0], written[1], written[2]}) begin
          read_after_write++;
        end
      end
      if (base.modify) begin
        writes++;
      end
      if (base.modify || base.stage1_valid_q) begin
        if (access_prev && base.access_bank == bank_prev) begin
          same_bank++;
        end else if (access_prev) begin
          other_bank++;
        end
      end
      access_prev = base.modify || base.stage1_valid_q;
      bank_prev = base.access_bank;
      written[2] = written[1];
      written[1] = written[0];
      written[0] = base.modify ? {base.stage2_q.bank, base.stage2_q.word} : 10'h3ff;
      responses += $countones(base_rsp_valid);
      held_responses += $countones(base.rsp_pending_q & ~base.rsp_ready_q);
    end
  end

  for (genvar i = 0; i < TILES; i++) begin : g_buffer
    always @(posedge clk) begin
      if (base.g_request[i].u_request.count_q > 3'd4) begin
        overflows++;
      end
    end
  end

  function automatic logic [31:0] request(input int tile);
    logic       write;
    logic       value;
    logic [1:0] bank;
    logic [7:0] word;

    write = $urandom_range(0, 99) < write_share;
    value = $urandom_range(0, 1);
    case (traffic)
      SAME_BANK: bank = traffic_bank;
      SPREAD:    bank = 2'(tile);
      default:   bank = 2'($urandom);
    endcase
    word = ($urandom_range(0, 9) < 7) ? hot[$urandom_range(0, HOT - 1)] : 8'($urandom);
    return {write, value, bank, word, 6'($urandom), parity, 7'($urandom), 1'b0, 5'd0};
  endfunction

  function automatic logic [31:0] marker();
    return {18'd0, parity, 7'd0, 1'b1, 5'd0};
  endfunction

  // Compare the outputs left by the last edge, where an X on the release 1.2 side matches anything
  task automatic compare();
    compared++;
    if ((lp_req_ready ==? base_req_ready) !== 1'b1) begin
      report("req_ready", 32'(base_req_ready), 32'(lp_req_ready));
    end
    if ((lp_rsp_valid ==? base_rsp_valid) !== 1'b1) begin
      report("rsp_valid", 32'(base_rsp_valid), 32'(lp_rsp_valid));
    end
    for (int i = 0; i < TILES; i++) begin
      if ((lp_rsp_data[i] ==? base_rsp_data[i]) !== 1'b1) begin
        report($sformatf("rsp_data[%0d]", i), base_rsp_data[i], lp_rsp_data[i]);
      end
    end
    if (!$isunknown({base_req_ready, base_rsp_valid, base_rsp_data})) begin
      known++;
    end
  endtask

  task automatic report(input string name, input logic [31:0] expected, input logic [31:0] actual);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("lockstep emem: cycle %0d %s 1.2 %h patched %h MISMATCH", cycle, name, expected, actual);
    end
  endtask

  // Drive the ports as the tiles' memory ports do: a request goes out only where ready was seen two cycles
  // earlier, and a design cycle starts with a marker from every tile
  task automatic drive();
    if (--traffic_left <= 0) begin
      traffic = traffic_t'($urandom_range(0, 2));
      traffic_bank = 2'($urandom);
      traffic_left = $urandom_range(100, 2000);
      write_share = $urandom_range(10, 80);
      ready_share = ($urandom_range(0, 2) == 0) ? $urandom_range(30, 90) : 100;
      burst_gap = ($urandom_range(0, 3) == 0) ? $urandom_range(100, 800) : $urandom_range(10, 60);
    end

    if (--next_marker <= 0) begin
      parity = !parity;
      for (int i = 0; i < TILES; i++) begin
        queue[i].push_back(marker());
      end
      next_marker = $urandom_range(20, 400);
    end

    for (int i = 0; i < TILES; i++) begin
      if (burst[i] == 0 && $urandom_range(1, burst_gap) == 1) begin
        burst[i] = $urandom_range(1, 16);
      end
      if (burst[i] > 0 && $urandom_range(0, 3) != 0 && queue[i].size() < QUEUE_LIMIT) begin
        queue[i].push_back(request(i));
        burst[i]--;
      end

      if (rst_n && ready_late[i] && queue[i].size() != 0 && $urandom_range(0, 7) != 0) begin
        req_valid[i] = 1'b1;
        req_data[i] = queue[i].pop_front();
      end else begin
        req_valid[i] = 1'b0;
      end
      rsp_ready[i] = rst_n && $urandom_range(1, 100) <= ready_share;
    end
    ready_late = ready_seen;
    ready_seen = base_req_ready;
  endtask

  // A reset empties the tiles' queues, and a new mask may come with it
  task automatic clear();
    for (int i = 0; i < TILES; i++) begin
      queue[i].delete();
      burst[i] = 0;
    end
    ready_seen = '0;
    ready_late = '0;
    case ($urandom_range(0, 7))
      0:       mask = 8'($urandom);
      1:       mask = 8'd0;
      default: mask = '1;
    endcase
  endtask

  // Advance one cycle: check at the falling edge, then pull reset now and then
  task automatic step();
    @(negedge clk);
    cycle++;
    if (started) begin
      compare();
    end
    if (rst_n && $urandom_range(1, reset_gap) == 1) begin
      rst_n = 1'b0;
      resets++;
    end else if (!rst_n && $urandom_range(0, 2) == 0) begin
      rst_n = 1'b1;
    end
    if (!rst_n) begin
      clear();
    end
    drive();
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int h = 0; h < HOT; h++) begin
      hot[h] = 8'($urandom);
    end
    for (int i = 0; i < TILES; i++) begin
      burst[i] = 0;
    end
    written = '{10'h3ff, 10'h3ff, 10'h3ff};
    $display("lockstep emem: %0d cycles from seed %0d", cycles, seed);

    // Power-up reset
    repeat (4) step();
    rst_n = 1'b1;
    started = 1'b1;

    while (cycle < cycles) begin
      step();
    end

    // Summary
    for (int b = 0; b < BANKS; b++) begin
      $display("lockstep emem: bank %0d clocked %0d times in 1.2, %0d times patched (%.1f%%), %0d accesses", b,
               base_clocks[b], lp_clocks[b], 100.0 * lp_clocks[b] / base_clocks[b], accesses[b]);
      x_clocks += lp_x_clocks[b];
    end
    $display("lockstep emem: traffic: %0d reads, %0d writes, %0d responses, %0d reads within 3 cycles of a write",
             reads, writes, responses, read_after_write);
    $display("lockstep emem: %0d accesses after one to the same bank, %0d after one to another bank", same_bank,
             other_bank);
    $display("lockstep emem: %0d response cycles held by ready, %0d resets, %0d X clock edges at the patched banks",
             held_responses, resets, x_clocks);
    if (overflows != 0) begin
      $display("lockstep emem: the bench overran a request buffer in %0d cycles", overflows);
    end
    if (mismatches == 0 && known > 0 && reads > 0 && writes > 0 && read_after_write > 0 && resets > 0
        && x_clocks == 0 && overflows == 0) begin
      $display("lockstep emem: %0d cycles compared, %0d with 1.2 known, 0 mismatches, PASS", compared, known);
    end else begin
      $display("lockstep emem: %0d cycles compared, %0d with 1.2 known, %0d mismatches, FAIL", compared, known,
               mismatches);
      $error("lockstep emem: the patched emulated memory departs from release 1.2");
    end
    $finish;
  end

endmodule
