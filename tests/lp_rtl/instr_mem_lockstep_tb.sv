// Instruction memory lockstep testbench
`timescale 1ns/1ps

module instr_mem_lockstep_tb;

  localparam int PROCESSORS = 4;
  localparam int MEMORIES = PROCESSORS / 2;
  localparam int HOT = 6;
  localparam int REPORT_LIMIT = 10;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [7:0]                 fetch_addr = 8'd0;
  logic                       load_active = 1'b0;
  logic [7:0]                 load_addr = 8'd0;
  logic [MEMORIES-1:0]        load_write = '0;
  logic [127:0]               load_wdata = '0;
  logic [MEMORIES-1:0][127:0] base_rdata;
  logic [MEMORIES-1:0][127:0] lp_rdata;

  int unsigned cycles = 500000;
  int unsigned seed = 7;
  int unsigned reset_gap = 40000;
  logic [7:0]  hot [HOT];

  longint cycle = 0;
  longint compared = 0;
  longint known = 0;
  longint mismatches = 0;
  longint resets = 0;
  longint base_clocks [MEMORIES];
  longint lp_clocks [MEMORIES];
  longint lp_x_clocks [MEMORIES];
  longint x_clocks = 0;

  // Edges by the reason the patched gate must open, or its absence
  longint open_reset = 0;
  longint open_write = 0;
  longint open_after_write = 0;
  longint open_address = 0;
  longint closed = 0;
  logic [7:0]          addr_prev = 8'd0;
  logic [MEMORIES-1:0] write_prev = '0;
  logic                rst_n_prev = 1'b0;
  logic                started = 1'b0;

  instr_mem_base #(
    .PROCESSORS (PROCESSORS)
  ) base (
    .clk         (clk),
    .fetch_addr  (fetch_addr),
    .load_active (load_active),
    .load_addr   (load_addr),
    .load_write  (load_write),
    .load_wdata  (load_wdata),
    .rdata       (base_rdata)
  );

  instr_mem_lp #(
    .PROCESSORS (PROCESSORS)
  ) lp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .fetch_addr  (fetch_addr),
    .load_active (load_active),
    .load_addr   (load_addr),
    .load_write  (load_write),
    .load_wdata  (load_wdata),
    .rdata       (lp_rdata)
  );

  always #5 clk = !clk;

  // Count the clock edges that reach each macro
  for (genvar m = 0; m < MEMORIES; m++) begin : g_count
    initial begin
      base_clocks[m] = 0;
      lp_clocks[m] = 0;
      lp_x_clocks[m] = 0;
    end

    always @(posedge base.g_sram[m].u_sram.clk) base_clocks[m]++;

    always @(posedge lp.g_sram[m].u_sram.clk) begin
      lp_clocks[m]++;
      if ($isunknown(lp.g_sram[m].u_sram.clk) && cycle > 2) begin
        lp_x_clocks[m]++;
      end
    end

    // Fill both copies of the macro with the same words, so that every read is known
    initial begin
      logic [127:0] word;
      for (int w = 0; w < 256; w++) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        base.g_sram[m].u_sram.u_ram.mem[w] = word;
        lp.g_sram[m].u_sram.u_ram.mem[w] = word;
      end
    end
  end

  function automatic logic [7:0] pick_addr();
    return ($urandom_range(0, 3) != 0) ? hot[$urandom_range(0, HOT - 1)] : 8'($urandom);
  endfunction

  function automatic logic [MEMORIES-1:0] pick_write();
    return MEMORIES'($urandom_range(1, (1 << MEMORIES) - 1));
  endfunction

  // Start the patched gate from the power-up state that keeps it closed: the address at its input, no write
  // behind it and no reset seen. The four-state default of X would clock the macro at the first edge anyway.
  initial begin
    lp.addr_q = 8'd0;
    lp.write_q = '0;
    lp.read_q = 1'b1;
  end

  // Compare the outputs left by the last edge, where an X on the release 1.2 side matches anything
  task automatic compare();
    compared++;
    for (int m = 0; m < MEMORIES; m++) begin
      if ((lp_rdata[m] ==? base_rdata[m]) !== 1'b1) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("lockstep instr_mem: cycle %0d rdata[%0d] 1.2 %h patched %h MISMATCH", cycle, m, base_rdata[m],
                   lp_rdata[m]);
        end
      end
    end
    if (!$isunknown(base_rdata)) begin
      known++;
    end
  endtask

  // Sort the last edge by what the patched gate has to do with it
  task automatic classify();
    logic [7:0] addr;

    addr = load_active ? load_addr : fetch_addr;
    for (int m = 0; m < MEMORIES; m++) begin
      if (!rst_n_prev) begin
        open_reset++;
      end else if (load_active && load_write[m]) begin
        open_write++;
      end else if (write_prev[m] && addr == addr_prev) begin
        open_after_write++;
      end else if (addr != addr_prev) begin
        open_address++;
      end else begin
        closed++;
      end
    end
    addr_prev = addr;
    write_prev = load_active ? load_write : '0;
    rst_n_prev = rst_n;
  endtask

  // Advance one cycle: check at the falling edge, then pull reset now and then. Comparison starts after the
  // power-up reset, because the patched macro may still hold its power-up word until the gate opens in reset.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (started) begin
      compare();
    end
    classify();
    if (rst_n && $urandom_range(1, reset_gap) == 1) begin
      rst_n = 1'b0;
      resets++;
    end else if (!rst_n && $urandom_range(0, 2) == 0) begin
      rst_n = 1'b1;
    end
  endtask

  // Stimulus patterns
  task automatic fetch_hold();
    load_active = 1'b0;
    load_write = '0;
    fetch_addr = pick_addr();
    repeat ($urandom_range(50, 2000)) begin
      step();
      if ($urandom_range(0, 63) == 0) begin
        fetch_addr = pick_addr();
      end
      if ($urandom_range(0, 7) == 0) begin
        load_addr = 8'($urandom);
        load_wdata = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  task automatic fetch_run();
    load_active = 1'b0;
    load_write = '0;
    repeat ($urandom_range(20, 300)) begin
      step();
      case ($urandom_range(0, 7))
        0, 1, 2: fetch_addr = fetch_addr + 8'd1;
        3:       fetch_addr = pick_addr();
        default: ;
      endcase
    end
  endtask

  task automatic load_burst();
    logic [7:0] addr;

    addr = pick_addr();
    load_active = 1'b1;
    repeat ($urandom_range(1, 40)) begin
      step();
      load_addr = addr;
      load_write = ($urandom_range(0, 3) != 0) ? pick_write() : '0;
      load_wdata = {$urandom, $urandom, $urandom, $urandom};
      addr = ($urandom_range(0, 1) != 0) ? addr + 8'd1 : pick_addr();
    end
  endtask

  // Write a word, then read it back through the load or the fetch port, sometimes writing it again
  task automatic write_read();
    logic [7:0] addr;

    addr = pick_addr();
    repeat ($urandom_range(1, 4)) begin
      step();
      load_active = 1'b1;
      load_addr = addr;
      load_write = pick_write();
      load_wdata = {$urandom, $urandom, $urandom, $urandom};
      repeat ($urandom_range(1, 20)) begin
        step();
        load_write = '0;
        if ($urandom_range(0, 1) != 0) begin
          load_active = 1'b0;
          fetch_addr = addr;
        end
        if ($urandom_range(0, 3) == 0) begin
          load_wdata = {$urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  endtask

  task automatic switch_ports();
    repeat ($urandom_range(10, 200)) begin
      step();
      if ($urandom_range(0, 2) == 0) begin
        load_active = !load_active;
      end
      if ($urandom_range(0, 3) == 0) begin
        fetch_addr = pick_addr();
      end
      if ($urandom_range(0, 3) == 0) begin
        load_addr = ($urandom_range(0, 1) != 0) ? fetch_addr : pick_addr();
      end
      load_write = ($urandom_range(0, 3) == 0) ? pick_write() : '0;
      load_wdata = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int h = 0; h < HOT; h++) begin
      hot[h] = 8'($urandom);
    end
    $display("lockstep instr_mem: %0d cycles from seed %0d", cycles, seed);

    // Power-up reset with the address held
    repeat (4) step();
    rst_n = 1'b1;
    started = 1'b1;

    // Random patterns
    while (cycle < cycles) begin
      case ($urandom_range(0, 9))
        0, 1:    fetch_hold();
        2, 3:    fetch_run();
        4, 5:    load_burst();
        6, 7:    write_read();
        default: switch_ports();
      endcase
    end

    // Summary
    for (int m = 0; m < MEMORIES; m++) begin
      $display("lockstep instr_mem: SRAM %0d clocked %0d times in 1.2, %0d times patched (%.1f%%)", m,
               base_clocks[m], lp_clocks[m], 100.0 * lp_clocks[m] / base_clocks[m]);
    end
    $display("lockstep instr_mem: gate edges: %0d after reset, %0d write, %0d after write, %0d new address, %0d held",
             open_reset, open_write, open_after_write, open_address, closed);
    for (int m = 0; m < MEMORIES; m++) begin
      x_clocks += lp_x_clocks[m];
    end
    $display("lockstep instr_mem: %0d resets, %0d X clock edges at the patched macros", resets, x_clocks);
    if (mismatches == 0 && known > 0 && resets > 0 && open_after_write > 0 && closed > 0 && x_clocks == 0) begin
      $display("lockstep instr_mem: %0d cycles compared, %0d with 1.2 known, 0 mismatches, PASS", compared, known);
    end else begin
      $display("lockstep instr_mem: %0d cycles compared, %0d with 1.2 known, %0d mismatches, FAIL", compared, known,
               mismatches);
      $error("lockstep instr_mem: the patched instruction memory departs from release 1.2");
    end
    $finish;
  end

endmodule
