// Cycles since the core reset was released

module release_window #(
  parameter int LIMIT = 6
) (
  input  logic clk_core,
  input  logic core_rst_n,
  output logic recent
);

  logic       released_q;
  logic [3:0] since_q;

  // Count clk_core edges from the first edge that sees the reset released, and stop at the limit
  always_ff @(posedge clk_core) begin
    released_q <= core_rst_n;
    if (core_rst_n && !released_q) begin
      since_q <= 4'd0;
    end else if (since_q != 4'(LIMIT)) begin
      since_q <= since_q + 4'd1;
    end
  end

  assign recent = since_q != 4'(LIMIT);

endmodule
