// Cut-net crossbar

module xbar #(
  parameter int PORTS = 10
) (
  input  logic                   clk_net,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       in_valid,
  input  logic [PORTS-1:0][31:0] in_data,
  output logic [PORTS-1:0]       in_ready,
  output logic [PORTS-1:0]       out_valid,
  output logic [PORTS-1:0][31:0] out_data,
  input  logic [PORTS-1:0]       out_ready
);

  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][31:0]       head_data;
  logic [PORTS-1:0]             head_pop;
  logic [PORTS-1:0][PORTS-1:0]  request;
  logic [PORTS-1:0][PORTS-1:0]  grant;

  // Input buffers
  for (genvar i = 0; i < PORTS; i++) begin : g_input
    logic [3:0] dest;
    logic       granted;

    flit_buffer #(
      .WIDTH (32)
    ) u_input (
      .clk        (clk_net),
      .rst_n      (rst_n),
      .in_valid   (in_valid[i]),
      .in_data    (in_data[i]),
      .in_ready   (in_ready[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .head_pop   (head_pop[i])
    );

    assign dest = head_data[i][31:28];

    // Route by destination
    for (genvar o = 0; o < PORTS; o++) begin : g_request
      assign request[o][i] = head_valid[i] && dest == 4'(o);
    end

    always_comb begin
      granted = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        granted |= grant[o][i];
      end
    end

    // Drop a flit addressed past the last port, so it never blocks the input
    assign head_pop[i] = granted || (head_valid[i] && dest >= 4'(PORTS));
  end

  // Output arbiters and registers
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    xbar_output #(
      .INPUTS (PORTS)
    ) u_output (
      .clk       (clk_net),
      .rst_n     (rst_n),
      .request   (request[o]),
      .flit      (head_data),
      .grant     (grant[o]),
      .out_valid (out_valid[o]),
      .out_data  (out_data[o]),
      .out_ready (out_ready[o])
    );
  end

endmodule
