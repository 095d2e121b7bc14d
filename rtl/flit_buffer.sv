// Port input buffer

module flit_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic             boundary_valid_q;
  logic [WIDTH-1:0] boundary_data_q;
  logic [WIDTH-1:0] entry_q [4];
  logic [1:0]       read_q;
  logic [1:0]       write_q;
  logic [2:0]       count_q;
  logic [2:0]       count_next;
  logic             ready_q;
  logic             buffered;
  logic             push;
  logic             pop;

  // Capture every arriving flit
  always_ff @(posedge clk) begin
    boundary_data_q <= in_data;
    if (!rst_n) begin
      boundary_valid_q <= 1'b0;
    end else begin
      boundary_valid_q <= in_valid;
    end
  end

  // Offer the boundary flit directly when the buffer is empty
  assign buffered   = count_q != 3'd0;
  assign head_valid = buffered || boundary_valid_q;
  assign head_data  = buffered ? entry_q[read_q] : boundary_data_q;

  assign pop        = head_pop && buffered;
  assign push       = boundary_valid_q && !(head_pop && !buffered);
  assign count_next = count_q + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= boundary_data_q;
    end
  end

  // Ready only with the buffer empty after this edge
  // The sender sees ready two net cycles late, so the boundary flit and three
  // more can still arrive after ready falls, which fills all four entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q  <= 2'd0;
      write_q <= 2'd0;
      count_q <= 3'd0;
      ready_q <= 1'b0;
    end else begin
      read_q  <= read_q + {1'b0, pop};
      write_q <= write_q + {1'b0, push};
      count_q <= count_next;
      ready_q <= count_next == 3'd0;
    end
  end

  assign in_ready = ready_q;

endmodule
