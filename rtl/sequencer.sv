// Step sequencer and issue stall

module sequencer #(
  parameter int PROCESSORS = 4,
  localparam int GROUP  = (PROCESSORS % 4 == 0) ? 4 : 2,
  localparam int GROUPS = 128 / GROUP
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Run control
  input  logic                       run_bit,
  input  logic                       start_allowed,
  input  logic                       cycle_go,
  input  logic                       marker_pending,

  // Fetch
  output logic [7:0]                 fetch_addr,
  output logic                       ir_load,

  // Issue view of the fetched word
  input  logic [PROCESSORS-1:0]      issue_await,
  input  logic [PROCESSORS-1:0][6:0] issue_slot,
  input  logic [PROCESSORS-1:0]      issue_send,
  input  logic [PROCESSORS-1:0]      issue_request,

  // Instruction register
  input  logic [PROCESSORS-1:0]      ir_await,
  input  logic [PROCESSORS-1:0][6:0] ir_slot,
  input  logic [PROCESSORS-1:0]      ir_send,
  input  logic [PROCESSORS-1:0]      ir_request,

  // Occupancy and tokens
  input  logic [1:0][127:0]          tokens,
  input  logic [3:0]                 send_used,
  input  logic [3:0]                 request_used,

  // Evaluate control
  output logic                       exec,
  output logic                       parity,
  output logic                       send_parity,
  output logic                       cycle_start,
  output logic [GROUPS-1:0]          write_group,

  // Status
  output logic                       running,
  output logic [7:0]                 last_step,
  output logic [15:0]                cycles_done,
  output logic                       cycle_parity
);

  // Nets sent from the late steps are used in the next design cycle
  localparam logic [7:0] LATE_STEP = 8'd242;

  logic        running_q;
  logic        fetch_valid_q;
  logic        ir_valid_q;
  logic        stall_q;
  logic [7:0]  addr_q;
  logic [7:0]  issue_step_q;
  logic [7:0]  ir_step_q;
  logic        ir_last_q;
  logic        ir_late_q;
  logic        parity_q;
  logic        cycle_parity_q;
  logic [7:0]  last_step_q;
  logic [15:0] cycles_done_q;
  logic [GROUPS-1:0] write_group_q;

  logic                       hold;
  logic                       wrap;
  logic                       running_next;
  logic                       ir_valid_next;
  logic                       stall_next;
  logic                       hold_next;
  logic [PROCESSORS-1:0]      candidate_await;
  logic [PROCESSORS-1:0][6:0] candidate_slot;
  logic [PROCESSORS-1:0]      candidate_send;
  logic [PROCESSORS-1:0]      candidate_request;
  logic [7:0]                 candidate_step;
  logic                       candidate_late;
  logic                       candidate_parity;
  logic [PROCESSORS-1:0]      token_missing;
  logic [3:0]                 candidate_sends;
  logic [3:0]                 candidate_requests;
  logic [3:0]                 executing_sends;
  logic [3:0]                 executing_requests;
  logic                       send_full;
  logic                       request_full;
  logic                       barrier_wait;
  logic [6:0]                 candidate_base;

  assign exec = !stall_q;
  assign hold = stall_q && ir_valid_q;
  assign wrap = exec && ir_last_q;

  // Pick the step to issue
  // A held step is checked again from the instruction register; otherwise the
  // fetched word is checked against the state left by the executing step.
  assign candidate_await   = hold ? ir_await   : issue_await;
  assign candidate_slot    = hold ? ir_slot    : issue_slot;
  assign candidate_send    = hold ? ir_send    : issue_send;
  assign candidate_request = hold ? ir_request : issue_request;
  assign candidate_step    = hold ? ir_step_q  : issue_step_q;
  assign candidate_parity  = parity_q ^ wrap;
  assign candidate_late    = candidate_step >= LATE_STEP;

  // Check awaited tokens, less those the executing step clears
  always_comb begin
    for (int p = 0; p < PROCESSORS; p++) begin
      logic cleared;
      cleared = 1'b0;
      for (int q = 0; q < PROCESSORS; q++) begin
        cleared |= ir_await[q] && ir_slot[q] == candidate_slot[p];
      end
      cleared &= exec && !ir_last_q;
      token_missing[p] = candidate_await[p]
                      && !(tokens[candidate_parity][candidate_slot[p]] && !cleared);
    end
  end

  // Count queue entries
  always_comb begin
    candidate_sends    = 4'd0;
    candidate_requests = 4'd0;
    executing_sends    = 4'd0;
    executing_requests = 4'd0;
    for (int p = 0; p < PROCESSORS; p++) begin
      candidate_sends    += {3'd0, candidate_send[p]};
      candidate_requests += {3'd0, candidate_request[p]};
      executing_sends    += {3'd0, exec && ir_send[p]};
      executing_requests += {3'd0, exec && ir_request[p]};
    end
  end

  assign send_full    = {1'b0, send_used} + {1'b0, executing_sends}
                      + {1'b0, candidate_sends} > 5'd8;
  assign request_full = {1'b0, request_used} + {1'b0, executing_requests}
                      + {1'b0, candidate_requests} > 5'd4;
  // Hold step 0 at the barrier and behind an unsent cycle marker, and hold a
  // late step's sends until every tile has started this design cycle
  assign barrier_wait = (candidate_step == 8'd0 && (!cycle_go || marker_pending))
                     || (candidate_late && |candidate_send && !cycle_go);

  // Decide run state and stall
  always_comb begin
    if (!running_q) begin
      running_next = run_bit && start_allowed;
    end else begin
      running_next = !(wrap && !run_bit);
    end
    ir_valid_next = running_next && (hold || fetch_valid_q);
    stall_next    = !ir_valid_next || |token_missing || send_full
                 || request_full || barrier_wait;
    hold_next     = stall_next && ir_valid_next;
  end

  // Base slot of the issued step
  assign candidate_base = 7'(candidate_step * PROCESSORS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      fetch_valid_q <= 1'b0;
      ir_valid_q    <= 1'b0;
      stall_q       <= 1'b1;
      addr_q        <= 8'd0;
      write_group_q <= '0;
    end else begin
      running_q     <= running_next;
      fetch_valid_q <= running_next;
      ir_valid_q    <= ir_valid_next;
      stall_q       <= stall_next;
      if (!running_next) begin
        addr_q <= 8'd0;
      end else if (!hold_next) begin
        addr_q <= addr_q + 8'd1;
      end
      for (int k = 0; k < GROUPS; k++) begin
        write_group_q[k] <= !stall_next && candidate_base == 7'(k * GROUP);
      end
    end
  end

  // Track steps
  always_ff @(posedge clk) begin
    issue_step_q <= addr_q;
    if (!hold) begin
      ir_step_q <= issue_step_q;
      ir_last_q <= issue_step_q == 8'd255;
      ir_late_q <= issue_step_q >= LATE_STEP;
    end
  end

  // Count design cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q       <= 1'b0;
      cycle_parity_q <= 1'b0;
      last_step_q    <= 8'd0;
      cycles_done_q  <= 16'd0;
    end else begin
      if (wrap) begin
        parity_q      <= !parity_q;
        cycles_done_q <= cycles_done_q + 16'd1;
      end
      if (exec) begin
        cycle_parity_q <= parity_q;
        last_step_q    <= ir_step_q;
      end
    end
  end

  assign fetch_addr   = addr_q;
  assign ir_load      = !hold;
  assign parity       = parity_q;
  assign send_parity  = parity_q ^ ir_late_q;
  assign cycle_start  = exec && parity_q != cycle_parity_q;
  assign write_group  = write_group_q;
  assign running      = running_q;
  assign last_step    = last_step_q;
  assign cycles_done  = cycles_done_q;
  assign cycle_parity = cycle_parity_q;

endmodule
