// Cluster crossbar ready registers against the mutant, and the requests that they mask

module cluster106_pair #(
  parameter int WINDOW = 4
) (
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
  input  logic [31:0]  used,
  input  logic [247:0] flit,
  input  logic         local_parity
);

  // Functional mode: test_mode changes only with the clocks stopped, and every reset follows it
  logic test_mode;
  assign test_mode = 1'b0;

  logic core_rst_n;
  logic recent;

`ifdef READY

  // Check that the ready registers differ only in the first WINDOW cycles after the core reset is released
  logic [7:0] ready_original, ready_mutant;

  lec_cluster_original u_original (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .observe_ready      (ready_original),
    .observe_core_rst_n (core_rst_n)
  );

  lec_cluster_mutant u_mutant (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .observe_ready      (ready_mutant),
    .observe_core_rst_n ()
  );

  always_comb begin
    assert (recent || ready_original == ready_mutant);
  end

`else

  // Check that no flit asks for a tile's output in those cycles. The ready register is read only as the mask of
  // its output's requests, so the masked requests, and all that follows from them, are then the same in both.
  logic [99:0] request;

  lec_cluster_original u_original (
    .clk_core, .clk_ring, .rst_core_n, .rst_link_n, .rst_ring_n, .test_mode, .scan_en, .scan_in,
    .west_in_data, .west_in_valid, .west_out_credit, .east_in_data, .east_in_valid, .east_out_credit, .ring_in,
    .cut_used           (used),
    .cut_flit           (flit),
    .cut_local_parity   (local_parity),
    .observe_request    (request),
    .observe_core_rst_n (core_rst_n)
  );

  always_comb begin
    assert (!recent || request[79:0] == '0);
  end

`endif

  release_window #(
    .LIMIT (WINDOW)
  ) u_window (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .recent     (recent)
  );

endmodule
