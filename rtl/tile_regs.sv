// Tile registers and instruction memory access

module tile_regs #(
  parameter int PROCESSORS = 4,
  localparam int MEMORIES = PROCESSORS / 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 tile_id,

  // Ring access
  input  logic                       reg_valid,
  input  logic                       reg_write,
  input  logic [5:0]                 reg_index,
  input  logic [31:0]                reg_wdata,
  output logic [31:0]                reg_rdata,

  // Sequencer
  output logic                       run_bit,
  output logic                       start_allowed,
  input  logic                       running,
  input  logic [7:0]                 last_step,
  input  logic [15:0]                cycles_done,
  input  logic                       overrun,

  // Instruction memory port
  output logic                       load_active,
  output logic [7:0]                 load_addr,
  output logic [MEMORIES-1:0]        load_write,
  output logic [127:0]               load_wdata,
  input  logic [MEMORIES-1:0][127:0] memory_rdata
);

  localparam logic [5:0] CONTROL    = 6'd0;
  localparam logic [5:0] STATUS     = 6'd1;
  localparam logic [5:0] ERRORS     = 6'd2;
  localparam logic [5:0] INSTR_ADDR = 6'd3;
  localparam logic [5:0] INSTR_DATA = 6'd4;
  localparam logic [5:0] TILE_INFO  = 6'd8;

  // Revision 1.1: major in bits 7:4, minor in bits 3:0
  localparam logic [7:0] REVISION   = 8'h11;

  logic               run_q;
  logic               clearing_q;
  logic [7:0]         clear_addr_q;
  logic               overrun_q;
  logic               load_busy_q;
  logic               access_q;
  logic               access_read_q;
  logic [1:0]         access_memory_q;
  logic [7:0]         access_addr_q;
  logic               capture_q;
  logic [3:0][31:0]   data_q;
  logic [7:0]         revision_value;

  logic               write_control;
  logic               write_errors;
  logic               write_addr;
  logic               control_refused;
  logic               addr_refused;
  logic               memory_exists;

  assign write_control   = reg_valid && reg_write && reg_index == CONTROL;
  assign write_errors    = reg_valid && reg_write && reg_index == ERRORS;
  assign write_addr      = reg_valid && reg_write && reg_index == INSTR_ADDR;
  assign control_refused = clearing_q && (reg_wdata[0] || reg_wdata[1]);
  assign addr_refused    = running || clearing_q;
  assign memory_exists   = 32'(reg_wdata[9:8]) < MEMORIES;

  // Control and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      clearing_q   <= 1'b0;
      clear_addr_q <= 8'd0;
    end else begin
      if (write_control && !control_refused) begin
        run_q <= reg_wdata[0];
      end
      if (clearing_q) begin
        clearing_q   <= clear_addr_q != 8'd255;
        clear_addr_q <= clear_addr_q + 8'd1;
      end else if (write_control && reg_wdata[1] && !running) begin
        clearing_q <= 1'b1;
      end
    end
  end

  // Errors, set wins over clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_q   <= 1'b0;
      load_busy_q <= 1'b0;
    end else begin
      overrun_q   <= overrun || (overrun_q && !(write_errors && reg_wdata[0]));
      load_busy_q <= (write_control && control_refused)
                  || (write_addr && addr_refused)
                  || (load_busy_q && !(write_errors && reg_wdata[1]));
    end
  end

  // Start a word access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q  <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      access_q  <= write_addr && !addr_refused && memory_exists;
      capture_q <= access_q && access_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_addr) begin
      access_addr_q   <= reg_wdata[7:0];
      access_memory_q <= reg_wdata[9:8];
      access_read_q   <= reg_wdata[16];
    end
  end

  // Instruction data words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (capture_q) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (access_memory_q == 2'(m)) begin
          data_q <= memory_rdata[m];
        end
      end
    end else if (reg_valid && reg_write && reg_index[5:2] == 4'd1) begin
      data_q[reg_index[1:0]] <= reg_wdata;
    end
  end

  // Drive the memory port while stopped
  assign load_active = clearing_q || access_q;
  assign load_addr   = clearing_q ? clear_addr_q : access_addr_q;
  assign load_wdata  = clearing_q ? 128'd0 : data_q;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_write
    assign load_write[m] = clearing_q
                        || (access_q && !access_read_q && access_memory_q == 2'(m));
  end

  assign run_bit       = run_q;
  assign start_allowed = !clearing_q && !access_q && !capture_q && !reg_valid;

  revision #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision_value)
  );

  // Read registers
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_index)
      CONTROL:    reg_rdata = {30'd0, clearing_q, run_q};
      STATUS:     reg_rdata = {cycles_done, last_step, 6'd0, clearing_q, running};
      ERRORS:     reg_rdata = {30'd0, load_busy_q, overrun_q};
      TILE_INFO:  reg_rdata = {16'd0, revision_value, 4'(PROCESSORS), 1'b0, tile_id};
      default: begin
        if (reg_index[5:2] == INSTR_DATA[5:2]) begin
          reg_rdata = data_q[reg_index[1:0]];
        end
      end
    endcase
  end

endmodule
