// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_out
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (clk_out)
  );

endmodule
