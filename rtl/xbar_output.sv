// Crossbar output port

module xbar_output #(
  parameter int INPUTS = 10
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [INPUTS-1:0]       request,
  input  logic [INPUTS-1:0][31:0] flit,
  output logic [INPUTS-1:0]       grant,
  output logic                    out_valid,
  output logic [31:0]             out_data,
  input  logic                    out_ready
);

  logic        ready_q;
  logic        valid_q;
  logic [31:0] data_q;
  logic [31:0] selected;

  // Boundary register for ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= out_ready;
    end
  end

  rr_arbiter #(
    .WIDTH (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & {INPUTS{ready_q}}),
    .grant   (grant)
  );

  // Switch the granted flit
  always_comb begin
    selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected |= flit[i] & {32{grant[i]}};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    data_q <= selected;
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= grant != '0;
    end
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
