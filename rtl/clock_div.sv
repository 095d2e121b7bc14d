// Clock divider by clock gate

module clock_div #(
  parameter int DIVIDE = 2
) (
  input  logic clk_core,
  input  logic div_clear,
  input  logic test_mode,
  output logic clk_out
);

  localparam int WIDTH = (DIVIDE > 2) ? $clog2(DIVIDE) : 1;

  logic             clear_q;
  logic [WIDTH-1:0] count_q;
  logic             enable;

  // Register the clear once
  always_ff @(posedge clk_core) begin
    clear_q <= div_clear;
  end

  // Count clk_core cycles
  always_ff @(posedge clk_core) begin
    if (clear_q) begin
      count_q <= '0;
    end else if (count_q == WIDTH'(DIVIDE - 1)) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 1'b1;
    end
  end

  // Pass the edge after a zero count
  assign enable = !clear_q && count_q == '0;

  clock_gate u_gate (
    .clk       (clk_core),
    .enable    (enable),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

endmodule
