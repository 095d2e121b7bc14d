// Cluster memory responses against the mutant

module cluster93_pair (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  input  logic [15:0]  west_in_data,
  input  logic         west_in_valid,
  input  logic         west_out_credit,
  input  logic [63:0]  east_in_data,
  input  logic         east_in_valid,
  input  logic         east_out_credit,
  input  logic         ring_in,
  input  logic [7:0]   req_valid,
  input  logic [255:0] req_data,
  input  logic [7:0]   mask,
  input  logic         stage2_valid,
  input  logic [28:0]  stage2,
  input  logic [255:0] read_word
);

  // Functional mode: test_mode changes only with the clocks stopped, and every reset follows it
  logic test_mode;
  assign test_mode = 1'b0;

  // The last stage holds a read for tile i, whose response the next net edge loads (write is bit 28, tile bits 2:0)
  logic        stage2_valid_q;
  logic [28:0] stage2_q;
  logic [7:0]  answer;
  logic [7:0]  rsp_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      answer[i] = stage2_valid_q && !stage2_q[28] && stage2_q[2:0] == 3'(i);
    end
  end

`ifdef RECEIVE

  // Assume the rule that the answer task proves, and compare the memory ports' receive slot writes. The window
  // takes a write's parity, slot and value only with its valid bit, so they count only then.
  assign stage2_valid_q = stage2_valid;
  assign stage2_q       = stage2;

  typedef struct packed {
    logic [7:0]  receive_valid;
    logic [7:0]  receive_parity;
    logic [55:0] receive_slot;
    logic [7:0]  receive_value;
  } view_t;

  view_t original, mutant;

  lec_cluster_original u_original (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .cut_stage2_valid       (stage2_valid),
    .cut_stage2             (stage2),
    .cut_read_word          (read_word),
    .observe_rsp_valid      (rsp_valid),
    .observe_receive_valid  (original.receive_valid),
    .observe_receive_parity (original.receive_parity),
    .observe_receive_slot   (original.receive_slot),
    .observe_receive_value  (original.receive_value)
  );

  lec_cluster_mutant u_mutant (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .cut_stage2_valid       (stage2_valid),
    .cut_stage2             (stage2),
    .cut_read_word          (read_word),
    .observe_rsp_valid      (),
    .observe_receive_valid  (mutant.receive_valid),
    .observe_receive_parity (mutant.receive_parity),
    .observe_receive_slot   (mutant.receive_slot),
    .observe_receive_value  (mutant.receive_value)
  );

  always_comb begin
    assume ((rsp_valid & answer) == '0);
    assert (original.receive_valid == mutant.receive_valid);
`ifndef STRICT
    for (int t = 0; t < 8; t++) begin
      assert (!original.receive_valid[t]
              || {original.receive_parity[t], original.receive_slot[7*t +: 7], original.receive_value[t]}
                 == {mutant.receive_parity[t], mutant.receive_slot[7*t +: 7], mutant.receive_value[t]});
    end
`else
    assert ({original.receive_parity, original.receive_slot, original.receive_value}
            == {mutant.receive_parity, mutant.receive_slot, mutant.receive_value});
`endif
  end

`else

  // Check that the memory block never answers a tile in a net cycle in which that tile's previous response is
  // valid, so the payload that the tile loaded at the start of the cycle stays until the next net edge

  lec_cluster_original u_original (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .cut_req_valid        (req_valid),
    .cut_req_data         (req_data),
    .cut_mask             (mask),
    .cut_read_word        (read_word),
    .observe_rsp_valid    (rsp_valid),
    .observe_stage2_valid (stage2_valid_q),
    .observe_stage2       (stage2_q)
  );

  always_comb begin
    assert ((rsp_valid & answer) == '0);
  end

`endif

endmodule
