// Ring master and cluster registers

module ring_master (
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       ring_in,
  output logic       ring_out,
  output logic       tiles_in,
  input  logic       tiles_out,

  input  logic       clk_core,
  input  logic       core_rst_n,
  output logic [9:0] barrier_mask,
  input  logic       east_lost
);

  localparam logic [5:0]  BARRIER_MASK = 6'd0;
  localparam logic [5:0]  ERRORS       = 6'd1;
  localparam logic [5:0]  INFO         = 6'd2;
  localparam logic [15:0] INFO_ID      = 16'h1EC0;
  localparam logic [7:0]  INFO_TILES   = 8'd8;
  // Revision 1.1: major in bits 7:4, minor in bits 3:0
  localparam logic [7:0]  REVISION     = 8'h11;

  logic        ring_in_q;
  logic        ring_out_q;
  logic        reg_valid;
  logic        reg_write;
  logic [5:0]  reg_index;
  // Only bits 9:0 of a write are defined for the cluster registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] reg_rdata;
  logic [9:0]  mask_q;
  logic        east_lost_q;
  logic [7:0]  revision_value;

  // Register the ring at both pins
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_in_q  <= 1'b0;
      ring_out_q <= 1'b0;
    end else begin
      ring_in_q  <= ring_in;
      ring_out_q <= tiles_out;
    end
  end

  assign ring_out = ring_out_q;

  ring_node #(
    .BROADCAST (1'b0)
  ) u_ring_node (
    .clk_ring   (clk_ring),
    .rst_ring_n (ring_rst_n),
    .ring_in    (ring_in_q),
    .ring_out   (tiles_in),
    .node_id    (4'd8),
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_index  (reg_index),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Write and clear
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      mask_q      <= 10'h0FF;
      east_lost_q <= 1'b0;
    end else begin
      if (reg_valid && reg_write && reg_index == BARRIER_MASK) begin
        mask_q <= reg_wdata[9:0];
      end
      if (east_lost) begin
        east_lost_q <= 1'b1;
      end else if (reg_valid && reg_write && reg_index == ERRORS && reg_wdata[0]) begin
        east_lost_q <= 1'b0;
      end
    end
  end

  revision #(
    .VALUE (REVISION)
  ) u_revision (
    .value (revision_value)
  );

  // Read
  always_comb begin
    case (reg_index)
      BARRIER_MASK: reg_rdata = {22'd0, mask_q};
      ERRORS:       reg_rdata = {31'd0, east_lost_q};
      INFO:         reg_rdata = {INFO_ID, revision_value, INFO_TILES};
      default:      reg_rdata = 32'd0;
    endcase
  end

  assign barrier_mask = mask_q;

endmodule
