// WAITED error bit testbench
`timescale 1ns/1ps

module waited_tb;

  localparam int PROCESSORS = 4;
  localparam int MEMORIES = PROCESSORS / 2;
  localparam logic [5:0] ERRORS = 6'd2;
  localparam logic [5:0] INSTR_ADDR = 6'd3;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       reg_valid = 1'b0;
  logic                       reg_write = 1'b0;
  logic [5:0]                 reg_index = ERRORS;
  logic [31:0]                reg_wdata = 32'd0;
  logic [31:0]                reg_rdata;
  logic                       run_bit;
  logic                       start_allowed;
  logic                       running = 1'b0;
  logic                       overrun = 1'b0;
  logic                       token_wait = 1'b0;
  logic                       load_active;
  logic [7:0]                 load_addr;
  logic [MEMORIES-1:0]        load_write;
  logic [127:0]               load_wdata;

  int checks = 0;
  int failures = 0;

  tile_regs #(
    .PROCESSORS (PROCESSORS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_id       (3'd5),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .run_bit       (run_bit),
    .start_allowed (start_allowed),
    .running       (running),
    .last_step     (8'd0),
    .cycles_done   (16'd0),
    .overrun       (overrun),
    .token_wait    (token_wait),
    .load_active   (load_active),
    .load_addr     (load_addr),
    .load_write    (load_write),
    .load_wdata    (load_wdata),
    .memory_rdata  ('0)
  );

  always #5 clk = !clk;

  // Drive one cycle from a falling edge, then idle and leave ERRORS selected for the read
  task automatic cycle(input logic set_wait, input logic set_overrun, input logic write, input logic [5:0] index,
                       input logic [31:0] data);
    @(negedge clk);
    token_wait = set_wait;
    overrun = set_overrun;
    reg_valid = write;
    reg_write = write;
    reg_index = index;
    reg_wdata = data;
    @(negedge clk);
    token_wait = 1'b0;
    overrun = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_index = ERRORS;
    reg_wdata = 32'd0;
  endtask

  // Compare the whole ERRORS word, so bits 0 and 1 are checked with WAITED
  task automatic check(input string name, input logic [31:0] expected);
    #1;
    checks++;
    if (reg_rdata !== expected) begin
      failures++;
      $display("waited: %s: ERRORS 0x%h, expected 0x%h FAIL", name, reg_rdata, expected);
    end else begin
      $display("waited: %s: ERRORS 0x%h pass", name, reg_rdata);
    end
  endtask

  initial begin
    // Reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check("after reset", 32'h0);

    // WAITED alone
    cycle(1'b1, 1'b0, 1'b0, ERRORS, 32'd0);
    check("set", 32'h4);
    cycle(1'b0, 1'b0, 1'b1, ERRORS, 32'h3);
    check("write of 0 to bit 2", 32'h4);
    cycle(1'b0, 1'b0, 1'b1, ERRORS, 32'h4);
    check("clear", 32'h0);

    // Set and clear in one cycle
    cycle(1'b1, 1'b0, 1'b1, ERRORS, 32'h4);
    check("set and clear in one cycle from 0", 32'h4);
    cycle(1'b1, 1'b0, 1'b1, ERRORS, 32'h4);
    check("set and clear in one cycle from 1", 32'h4);
    cycle(1'b1, 1'b0, 1'b1, ERRORS, 32'hffff_ffff);
    check("set and clear of every bit in one cycle", 32'h4);
    cycle(1'b0, 1'b0, 1'b1, ERRORS, 32'h4);
    check("clear after set and clear", 32'h0);

    // Set OVERRUN and LOAD_BUSY beside WAITED
    cycle(1'b0, 1'b1, 1'b0, ERRORS, 32'd0);
    running = 1'b1;
    cycle(1'b0, 1'b0, 1'b1, INSTR_ADDR, 32'h0000_0010);
    running = 1'b0;
    check("OVERRUN and LOAD_BUSY set", 32'h3);
    cycle(1'b1, 1'b0, 1'b1, ERRORS, 32'h4);
    check("set and clear in one cycle beside bits 0 and 1", 32'h7);
    cycle(1'b0, 1'b0, 1'b1, ERRORS, 32'h3);
    check("clear of bits 0 and 1", 32'h4);
    cycle(1'b0, 1'b1, 1'b1, ERRORS, 32'h4);
    check("clear of WAITED as OVERRUN sets", 32'h1);
    cycle(1'b0, 1'b0, 1'b1, ERRORS, 32'h7);
    check("clear of every bit", 32'h0);

    // Verdict
    $display("waited: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $error("waited: WAITED or its neighbours read wrong");
    end
    $finish;
  end

endmodule
