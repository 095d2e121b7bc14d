// Net-value window and receive tokens

module window #(
  parameter int PROCESSORS = 4,
  localparam int PORTS  = 4 * PROCESSORS,
  localparam int GROUP  = (PROCESSORS % 4 == 0) ? 4 : 2,
  localparam int GROUPS = 128 / GROUP,
  localparam int WRITERS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Read ports
  input  logic                            parity,
  input  logic [PORTS-1:0][15:0]          select_low,
  input  logic [PORTS-1:0][15:0]          select_high,
  output logic [PORTS-1:0]                operand,

  // Local results
  input  logic [PROCESSORS-1:0]           result,
  input  logic [GROUPS-1:0]               write_group,

  // Token clears of the executing step
  input  logic                            exec,
  input  logic [PROCESSORS-1:0]           clear_await,
  input  logic [PROCESSORS-1:0][6:0]      clear_slot,

  // Received nets and memory responses
  input  logic [WRITERS-1:0]              receive_valid,
  input  logic [WRITERS-1:0]              receive_parity,
  input  logic [WRITERS-1:0][6:0]         receive_slot,
  input  logic [WRITERS-1:0]              receive_value,

  output logic [1:0][127:0]               tokens,
  output logic                            overrun
);

  logic [127:0]      local_q;
  logic [1:0][127:0] receive_q;
  logic [1:0][127:0] token_q;
  logic [1:0][127:0] token_overrun;
  logic [255:0]      cells;

  // Write local results
  // Slot i takes processor p when the step's base, a multiple of GROUP,
  // equals i - p modulo 128.
  for (genvar i = 0; i < 128; i++) begin : g_local
    logic [PROCESSORS/GROUP-1:0] hit;
    logic [PROCESSORS/GROUP-1:0] data;

    for (genvar j = 0; j < PROCESSORS / GROUP; j++) begin : g_writer
      localparam int P = i % GROUP + GROUP * j;
      localparam int K = ((i - P + 128) % 128) / GROUP;

      assign hit[j]  = write_group[K];
      assign data[j] = write_group[K] && result[P];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_q[i] <= 1'b0;
      end else if (|hit) begin
        local_q[i] <= |data;
      end
    end
  end

  // Write receive slots and tokens
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar i = 0; i < 128; i++) begin : g_slot
      logic [WRITERS-1:0]    hit;
      logic [PROCESSORS-1:0] await_hit;
      logic                  clear;

      for (genvar w = 0; w < WRITERS; w++) begin : g_writer
        assign hit[w] = receive_valid[w]
                     && receive_parity[w] == c[0]
                     && receive_slot[w] == i[6:0];
      end

      for (genvar p = 0; p < PROCESSORS; p++) begin : g_await
        assign await_hit[p] = clear_await[p] && clear_slot[p] == i[6:0];
      end

      assign clear = exec && parity == c[0] && |await_hit;
      assign token_overrun[c][i] = |hit && token_q[c][i];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          receive_q[c][i] <= 1'b0;
          token_q[c][i]   <= 1'b0;
        end else begin
          if (|hit) begin
            receive_q[c][i] <= |(hit & receive_value);
          end
          token_q[c][i] <= |hit || (token_q[c][i] && !clear);
        end
      end
    end
  end

  assign tokens  = token_q;
  assign overrun = |token_overrun;

  // Read ports, local results below address 128
  assign cells = {parity ? receive_q[1] : receive_q[0], local_q};

  for (genvar r = 0; r < PORTS; r++) begin : g_read
    logic [15:0] group;

    for (genvar g = 0; g < 16; g++) begin : g_group
      assign group[g] = |(cells[16*g +: 16] & select_low[r]);
    end

    assign operand[r] = |(group & select_high[r]);
  end

endmodule
