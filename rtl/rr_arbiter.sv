// Round-robin arbiter

module rr_arbiter #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE  = WIDTH'(1);
  localparam logic [WIDTH-1:0] LAST = ONE << (WIDTH - 1);

  logic [WIDTH-1:0] last_q;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] request_after;

  // Prefer requests above the last grant
  assign after_last    = ~((last_q << 1) - ONE);
  assign request_after = request & after_last;

  // Take the lowest request of the preferred set
  always_comb begin
    if (request_after != '0) begin
      grant = request_after & (~request_after + ONE);
    end else begin
      grant = request & (~request + ONE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= LAST;
    end else if (grant != '0) begin
      last_q <= grant;
    end
  end

endmodule
