// Lookup-table processor

module processor (
  input  logic             clk,
  input  logic             load,
  input  logic [63:0]      word,

  // Issue view of the word
  output logic             issue_await,
  output logic [6:0]       issue_slot,
  output logic             issue_send,
  output logic             issue_request,

  // Instruction register view
  output logic             ir_await,
  output logic [6:0]       ir_slot,
  output logic             ir_send,
  output logic [3:0]       ir_dest,
  output logic [3:0]       ir_sel,
  output logic             ir_request,
  output logic             ir_memory_low,
  output logic             ir_memory_high,
  output logic [3:0][15:0] select_low,
  output logic [3:0][15:0] select_high,

  // Evaluation
  input  logic [3:0]       operand,
  output logic             result
);

  logic [15:0]       table_q;
  logic [3:0][15:0]  select_low_q;
  logic [3:0][15:0]  select_high_q;
  logic              send_q;
  logic [3:0]        dest_q;
  logic [3:0]        sel_q;
  logic              request_q;
  logic              memory_low_q;
  logic              memory_high_q;
  logic              await_q;
  logic [6:0]        slot_q;

  logic [3:0]        word_dest;
  logic [3:0][15:0]  word_low;
  logic [3:0][15:0]  word_high;

  assign word_dest     = word[55:52];
  assign issue_await   = word[63];
  assign issue_slot    = word[62:56];
  assign issue_request = word_dest == 4'd12;

  // A cleared word (all zero) sends nothing, although its dest code is 0.
  assign issue_send = word_dest <= 4'd9 && word != 64'd0;

  // Predecode operand addresses into two one-hot halves
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_low[i]  = 16'd1 << word[16 + 8*i +: 4];
      word_high[i] = 16'd1 << word[20 + 8*i +: 4];
    end
  end

  // Load the instruction register
  always_ff @(posedge clk) begin
    if (load) begin
      table_q       <= word[15:0];
      select_low_q  <= word_low;
      select_high_q <= word_high;
      send_q        <= issue_send;
      dest_q        <= word_dest;
      sel_q         <= word[51:48];
      request_q     <= issue_request;
      memory_low_q  <= word_dest == 4'd10;
      memory_high_q <= word_dest == 4'd11;
      await_q       <= issue_await;
      slot_q        <= issue_slot;
    end
  end

  assign ir_await       = await_q;
  assign ir_slot        = slot_q;
  assign ir_send        = send_q;
  assign ir_dest        = dest_q;
  assign ir_sel         = sel_q;
  assign ir_request     = request_q;
  assign ir_memory_low  = memory_low_q;
  assign ir_memory_high = memory_high_q;
  assign select_low     = select_low_q;
  assign select_high    = select_high_q;

  // Look up the truth table
  assign result = table_q[operand];

endmodule
