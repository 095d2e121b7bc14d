// Instruction memories

module instr_mem #(
  parameter int PROCESSORS = 4,
  localparam int MEMORIES = PROCESSORS / 2
) (
  input  logic                       clk,

  // Sequencer fetch
  input  logic [7:0]                 fetch_addr,

  // Ring load port
  input  logic                       load_active,
  input  logic [7:0]                 load_addr,
  input  logic [MEMORIES-1:0]        load_write,
  input  logic [127:0]               load_wdata,

  output logic [MEMORIES-1:0][127:0] rdata
);

  logic [7:0] addr;

  assign addr = load_active ? load_addr : fetch_addr;

  // Keep ce high, because the macro reads X while it is low.
  for (genvar m = 0; m < MEMORIES; m++) begin : g_sram
    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (1'b1),
      .we    (load_active && load_write[m]),
      .addr  (addr),
      .wdata (load_wdata),
      .rdata (rdata[m])
    );
  end

endmodule
