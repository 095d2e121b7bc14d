// Ring node against its mutant

module ring_node_pair (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] reg_rdata
);

  // Every instance ties node_id, so the proof holds it at one value of the solver's choice. The fault run lets
  // it change in any cycle, and must then find the difference.
`ifdef NODE_ID_FREE
  (* anyseq *) logic [3:0] node_id;
`else
  (* anyconst *) logic [3:0] node_id;
`endif

  logic        ring_out_original, ring_out_mutant;
  logic        valid_original, valid_mutant;
  logic        write_original, write_mutant;
  logic [5:0]  index_original, index_mutant;
  logic [31:0] wdata_original, wdata_mutant;

  ring_node_original u_original (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out_original),
    .node_id    (node_id),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .reg_valid  (valid_original),
    .reg_write  (write_original),
    .reg_index  (index_original),
    .reg_wdata  (wdata_original),
    .reg_rdata  (reg_rdata)
  );

  ring_node_mutant u_mutant (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out_mutant),
    .node_id    (node_id),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .reg_valid  (valid_mutant),
    .reg_write  (write_mutant),
    .reg_index  (index_mutant),
    .reg_wdata  (wdata_mutant),
    .reg_rdata  (reg_rdata)
  );

  // Compare every output in every step
  always_comb begin
    assert ({ring_out_original, valid_original, write_original, index_original, wdata_original}
            == {ring_out_mutant, valid_mutant, write_mutant, index_mutant, wdata_mutant});
  end

endmodule
