// Design-cycle barrier

module cycle_barrier (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic [7:0] cycle_parity,
  input  logic [7:0] mask,
  output logic [7:0] cycle_go
);

  logic       parity_q;
  logic       parity_next;
  logic [7:0] go_q;
  logic [7:0] flipped;

  // Flip when every enabled tile has flipped
  // An empty mask never flips, so the parity holds while no tile takes part.
  assign flipped     = mask & (cycle_parity ^ {8{parity_q}});
  assign parity_next = parity_q ^ (flipped == mask && mask != 8'd0);

  // Hold back tiles ahead of the new parity
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      go_q     <= 8'hFF;
    end else begin
      parity_q <= parity_next;
      go_q     <= ~mask | ~(cycle_parity ^ {8{parity_next}});
    end
  end

  assign cycle_go = go_q;

endmodule
