// Design-cycle barrier

module cycle_barrier (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic [7:0] cycle_parity,
  input  logic       west_parity,
  input  logic       east_parity,
  input  logic [9:0] mask,
  output logic [7:0] cycle_go,
  output logic       local_parity
);

  logic       parity_q;
  logic       parity_next;
  logic       local_q;
  logic [7:0] go_q;
  logic [9:0] flipped;
  logic [7:0] tiles_flipped;

  // Flip when every enabled tile and neighbor has flipped
  // An empty mask never flips, so the parity holds while nothing takes part.
  assign flipped     = mask & ({east_parity, west_parity, cycle_parity} ^ {10{parity_q}});
  assign parity_next = parity_q ^ (flipped == mask && mask != 10'd0);

  // Flip the parity sent to the neighbors on the tiles alone
  // Counting the neighbors here would make each cluster wait for the other.
  assign tiles_flipped = mask[7:0] & (cycle_parity ^ {8{local_q}});

  // Hold back tiles ahead of the new parity
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
      local_q  <= 1'b0;
      go_q     <= 8'hFF;
    end else begin
      parity_q <= parity_next;
      local_q  <= local_q ^ (tiles_flipped == mask[7:0] && mask[7:0] != 8'd0);
      go_q     <= ~mask[7:0] | ~(cycle_parity ^ {8{parity_next}});
    end
  end

  assign cycle_go     = go_q;
  assign local_parity = local_q;

endmodule
