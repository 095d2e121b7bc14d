--- a/rtl/cycle_barrier.sv
+++ b/rtl/cycle_barrier.sv
@@ -3,6 +3,7 @@
 module cycle_barrier (
   input  logic       clk_core,
   input  logic       rst_n,
+  input  logic       east_rst_n,
   input  logic [7:0] cycle_parity,
   input  logic       west_parity,
   input  logic       east_parity,
@@ -13,15 +14,42 @@
 
   logic       parity_q;
   logic       parity_next;
+  logic       flip;
   logic       local_q;
   logic [7:0] go_q;
   logic [9:0] flipped;
   logic [7:0] tiles_flipped;
 
+  logic       west_seen_q;
+  logic       west_marker;
+  logic [1:0] west_ahead_q;
+  logic [1:0] west_ahead;
+  logic       east_seen_q;
+  logic       east_resync_q;
+  logic       east_marker;
+  logic [1:0] east_ahead_q;
+  logic [1:0] east_ahead;
+
+  // Count neighbor markers ahead of the cluster parity
+  // A neighbor can be two markers ahead, and its level then matches the
+  // cluster parity again. Each marker changes the level from its port, which
+  // then holds for at least one net cycle, so every change is seen here.
+  assign west_marker = west_parity != west_seen_q;
+  assign west_ahead  = west_ahead_q + {1'b0, west_marker};
+
+  // Judge the first east marker after a link reset by its parity
+  // The link reset clears the east level to 0, and a partner at parity 1 then
+  // sends its marker again, so a first marker counts only when the last one
+  // counted had parity 0.
+  assign east_marker = east_resync_q ? east_rst_n && east_parity && !east_seen_q
+                                     : east_parity != east_seen_q;
+  assign east_ahead  = east_ahead_q + {1'b0, east_marker};
+
   // Flip when every enabled tile and neighbor has flipped
   // An empty mask never flips, so the parity holds while nothing takes part.
-  assign flipped     = mask & ({east_parity, west_parity, cycle_parity} ^ {10{parity_q}});
-  assign parity_next = parity_q ^ (flipped == mask && mask != 10'd0);
+  assign flipped     = mask & {east_ahead != 2'd0, west_ahead != 2'd0, cycle_parity ^ {8{parity_q}}};
+  assign flip        = flipped == mask && mask != 10'd0;
+  assign parity_next = parity_q ^ flip;
 
   // Flip the parity sent to the neighbors on the tiles alone
   // Counting the neighbors here would make each cluster wait for the other.
@@ -40,6 +68,38 @@
     end
   end
 
+  // Follow the level of a neighbor left out
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      west_seen_q  <= 1'b0;
+      west_ahead_q <= 2'd0;
+    end else if (!mask[8]) begin
+      west_seen_q  <= west_parity;
+      west_ahead_q <= {1'b0, west_parity ^ parity_next};
+    end else begin
+      west_seen_q  <= west_parity;
+      west_ahead_q <= west_ahead - {1'b0, flip};
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      east_seen_q   <= 1'b0;
+      east_resync_q <= 1'b0;
+      east_ahead_q  <= 2'd0;
+    end else if (!mask[9]) begin
+      east_seen_q   <= east_parity;
+      east_resync_q <= 1'b0;
+      east_ahead_q  <= {1'b0, east_parity ^ parity_next};
+    end else begin
+      if (!east_resync_q || (east_rst_n && east_parity)) begin
+        east_seen_q <= east_resync_q || east_parity;
+      end
+      east_resync_q <= !east_rst_n || (east_resync_q && !east_parity);
+      east_ahead_q  <= east_ahead - {1'b0, flip};
+    end
+  end
+
   assign cycle_go     = go_q;
   assign local_parity = local_q;
 
--- a/rtl/east_gearbox.sv
+++ b/rtl/east_gearbox.sv
@@ -18,6 +18,7 @@
   input  logic        xbar_out_valid,
   input  logic [31:0] xbar_out_data,
   output logic        xbar_out_ready,
+  output logic        xbar_out_hold,
 
   input  logic        local_parity,
   output logic        east_parity,
@@ -64,6 +65,10 @@
   logic        pair;
   logic        with_marker;
   logic        sent_parity_q;
+  logic        local_seen_q;
+  logic        local_change;
+  logic [1:0]  owed_q;
+  logic [1:0]  owed;
   logic [63:0] out_data_q;
   logic        out_valid_q;
 
@@ -155,6 +160,8 @@
   // Take flits from the crossbar
   // The link side moves the read pointer two flits at a time and the net side
   // sees it one net cycle late, so ready keeps three entries for the skid.
+  // The crossbar keeps its east flit while the port is in reset, and the port
+  // writes an entry only while the hold is low, so every flit is written once.
   assign tx_write_next = tx_write_q + {3'b000, xbar_out_valid};
   assign tx_count      = tx_write_next - tx_read_q;
 
@@ -172,6 +179,7 @@
   end
 
   assign xbar_out_ready = tx_ready_q;
+  assign xbar_out_hold  = !rst_n;
 
   // Send one or two flits per word on a credit
   // A cycle marker rides as the second flit of a word, or alone when no flit
@@ -179,9 +187,26 @@
   assign tx_stored    = tx_write_q - tx_read_q;
   assign tx_read_pair = tx_read_q[2:0] + 3'd1;
   assign pair         = tx_stored >= 4'd2;
-  assign with_marker  = !pair && local_parity != sent_parity_q;
+  assign with_marker  = !pair && owed != 2'd0;
   assign send         = (tx_stored != 4'd0 || with_marker) && credits_q != 3'd0;
 
+  // Owe one cycle marker for each change of the local parity
+  // The parity can change twice while a marker waits for a credit, so each
+  // change is counted and each marker carries its own parity. The barrier
+  // rules hold the count to two.
+  assign local_change = local_parity != local_seen_q;
+  assign owed         = owed_q + {1'b0, local_change};
+
+  always_ff @(posedge clk_link) begin
+    if (!rst_n) begin
+      local_seen_q <= 1'b0;
+      owed_q       <= 2'd0;
+    end else begin
+      local_seen_q <= local_parity;
+      owed_q       <= owed - {1'b0, send && with_marker};
+    end
+  end
+
   always_ff @(posedge clk_link) begin
     if (!rst_n) begin
       credits_q     <= 3'd0;
@@ -193,7 +218,7 @@
       tx_read_q   <= tx_read_q + (send ? (pair ? 4'd2 : {3'd0, tx_stored != 4'd0}) : 4'd0);
       out_valid_q <= send;
       if (send && with_marker) begin
-        sent_parity_q <= local_parity;
+        sent_parity_q <= !sent_parity_q;
       end
     end
   end
@@ -207,7 +232,7 @@
     if (pair) begin
       out_data_q[63:32] <= tx_entry_q[tx_read_pair];
     end else if (with_marker) begin
-      out_data_q[63:32] <= {MARKER, local_parity, 27'd0};
+      out_data_q[63:32] <= {MARKER, !sent_parity_q, 27'd0};
     end else begin
       out_data_q[63:32] <= EMPTY_FLIT;
     end
@@ -216,13 +241,12 @@
   assign east_out_data  = out_data_q;
   assign east_out_valid = out_valid_q;
 
-  // Flag flits held when the reset began or arriving during it
+  // Flag words and flits held when the reset began, and words arriving during it
   // The net side sees the reset one net cycle before the link side, so both
   // buffers still hold their state at its first reset edge.
   always_ff @(posedge clk_net) begin
     reset_seen_q <= !rst_n;
-    lost_net_q   <= !rst_n && ((!reset_seen_q && (rx_available || tx_stored != 4'd0))
-                               || xbar_out_valid);
+    lost_net_q   <= !rst_n && !reset_seen_q && (rx_available || tx_stored != 4'd0);
   end
 
   always_ff @(posedge clk_link) begin
--- a/rtl/lec_cluster.sv
+++ b/rtl/lec_cluster.sv
@@ -48,6 +48,7 @@
   logic [9:0]        net_out_valid;
   logic [9:0][31:0]  net_out_data;
   logic [9:0]        net_out_ready;
+  logic [9:0]        net_out_hold;
 
   logic [TILES-1:0]       mem_req_valid;
   logic [TILES-1:0][31:0] mem_req_data;
@@ -331,9 +332,13 @@
     .in_ready  (net_in_ready),
     .out_valid (net_out_valid),
     .out_data  (net_out_data),
-    .out_ready (net_out_ready)
+    .out_ready (net_out_ready),
+    .out_hold  (net_out_hold)
   );
 
+  // Only the east port holds its crossbar output
+  assign net_out_hold[EAST-1:0] = '0;
+
   emem u_emem (
     .clk_net   (clk_net),
     .rst_n     (core_rst_n),
@@ -382,6 +387,7 @@
     .xbar_out_valid  (net_out_valid[EAST]),
     .xbar_out_data   (net_out_data[EAST]),
     .xbar_out_ready  (net_out_ready[EAST]),
+    .xbar_out_hold   (net_out_hold[EAST]),
     .local_parity    (local_parity),
     .east_parity     (east_parity),
     .lost            (east_lost)
@@ -403,6 +409,7 @@
   cycle_barrier u_cycle_barrier (
     .clk_core     (clk_core),
     .rst_n        (core_rst_n),
+    .east_rst_n   (link_rst_n),
     .cycle_parity (cycle_parity),
     .west_parity  (west_parity),
     .east_parity  (east_parity),
--- a/rtl/lec_tile.sv
+++ b/rtl/lec_tile.sv
@@ -55,6 +55,7 @@
   logic                        parity;
   logic                        send_parity;
   logic                        cycle_start;
+  logic                        cycle_end;
   logic                        marker_pending;
   logic [GROUPS-1:0]           write_group;
   logic                        running;
@@ -165,6 +166,7 @@
     .parity         (parity),
     .send_parity    (send_parity),
     .cycle_start    (cycle_start),
+    .cycle_end      (cycle_end),
     .write_group    (write_group),
     .running        (running),
     .token_wait     (token_wait),
@@ -301,6 +303,7 @@
     .run_bit       (run_bit),
     .start_allowed (start_allowed),
     .running       (running),
+    .cycle_end     (cycle_end),
     .last_step     (last_step),
     .cycles_done   (cycles_done),
     .overrun       (overrun),
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -19,8 +19,8 @@
   localparam logic [5:0]  INFO         = 6'd2;
   localparam logic [15:0] INFO_ID      = 16'h1EC0;
   localparam logic [7:0]  INFO_TILES   = 8'd8;
-  // Revision 1.2: major in bits 7:4, minor in bits 3:0
-  localparam logic [7:0]  REVISION     = 8'h12;
+  // Revision 1.3: major in bits 7:4, minor in bits 3:0
+  localparam logic [7:0]  REVISION     = 8'h13;
 
   logic        ring_in_q;
   logic        ring_out_q;
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -40,6 +40,7 @@
   output logic                       parity,
   output logic                       send_parity,
   output logic                       cycle_start,
+  output logic                       cycle_end,
   output logic [GROUPS-1:0]          write_group,
 
   // Status
@@ -70,6 +71,7 @@
 
   logic                       hold;
   logic                       wrap;
+  logic                       stop_point;
   logic                       running_next;
   logic                       ir_valid_next;
   logic                       stall_next;
@@ -95,6 +97,11 @@
   assign hold = stall_q && ir_valid_q;
   assign wrap = exec && ir_last_q;
 
+  // Stop before step 0 executes, at the wrap or while step 0 is held
+  // A tile held at step 0 with RUN at 0 stops there, so that a later release
+  // by the barrier cannot start a design cycle after the stop was written.
+  assign stop_point = wrap || (hold && ir_step_q == 8'd0);
+
   // Pick the step to issue
   // A held step is checked again from the instruction register; otherwise the
   // fetched word is checked against the state left by the executing step.
@@ -148,7 +155,7 @@
     if (!running_q) begin
       running_next = run_bit && start_allowed;
     end else begin
-      running_next = !(wrap && !run_bit);
+      running_next = !(stop_point && !run_bit);
     end
     ir_valid_next = running_next && (hold || fetch_valid_q);
     stall_next    = !ir_valid_next || |token_missing || send_full
@@ -217,6 +224,7 @@
   assign parity       = parity_q;
   assign send_parity  = parity_q ^ ir_late_q;
   assign cycle_start  = exec && parity_q != cycle_parity_q;
+  assign cycle_end    = wrap;
   assign write_group  = write_group_q;
   assign running      = running_q;
   assign token_wait   = ir_valid_next && |token_missing;
--- a/rtl/tile_regs.sv
+++ b/rtl/tile_regs.sv
@@ -19,6 +19,7 @@
   output logic                       run_bit,
   output logic                       start_allowed,
   input  logic                       running,
+  input  logic                       cycle_end,
   input  logic [7:0]                 last_step,
   input  logic [15:0]                cycles_done,
   input  logic                       overrun,
@@ -39,10 +40,11 @@
   localparam logic [5:0] INSTR_DATA = 6'd4;
   localparam logic [5:0] TILE_INFO  = 6'd8;
 
-  // Revision 1.2: major in bits 7:4, minor in bits 3:0
-  localparam logic [7:0] REVISION   = 8'h12;
+  // Revision 1.3: major in bits 7:4, minor in bits 3:0
+  localparam logic [7:0] REVISION   = 8'h13;
 
   logic               run_q;
+  logic               once_q;
   logic               clearing_q;
   logic [7:0]         clear_addr_q;
   logic               overrun_q;
@@ -71,14 +73,20 @@
   assign memory_exists   = 32'(reg_wdata[9:8]) < MEMORIES;
 
   // Control and clear
+  // With ONCE set, RUN clears on the cycle in which step 255 executes, and a
+  // write of CONTROL in that cycle wins.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run_q        <= 1'b0;
+      once_q       <= 1'b0;
       clearing_q   <= 1'b0;
       clear_addr_q <= 8'd0;
     end else begin
       if (write_control && !control_refused) begin
-        run_q <= reg_wdata[0];
+        run_q  <= reg_wdata[0];
+        once_q <= reg_wdata[2];
+      end else if (once_q && cycle_end) begin
+        run_q <= 1'b0;
       end
       if (clearing_q) begin
         clearing_q   <= clear_addr_q != 8'd255;
@@ -148,7 +156,8 @@
                         || (access_q && !access_read_q && access_memory_q == 2'(m));
   end
 
-  assign run_bit       = run_q;
+  // Stop at the wrap that ends a single design cycle
+  assign run_bit       = run_q && !(once_q && cycle_end);
   assign start_allowed = !clearing_q && !access_q && !capture_q && !reg_valid;
 
   revision #(
@@ -161,7 +170,7 @@
   always_comb begin
     reg_rdata = 32'd0;
     case (reg_index)
-      CONTROL:    reg_rdata = {30'd0, clearing_q, run_q};
+      CONTROL:    reg_rdata = {29'd0, once_q, clearing_q, run_q};
       STATUS:     reg_rdata = {cycles_done, last_step, 6'd0, clearing_q, running};
       ERRORS:     reg_rdata = {29'd0, waited_q, load_busy_q, overrun_q};
       TILE_INFO:  reg_rdata = {16'd0, revision_value, 4'(PROCESSORS), 1'b0, tile_id};
--- a/rtl/west_gearbox.sv
+++ b/rtl/west_gearbox.sv
@@ -60,6 +60,10 @@
   logic        send_high_q;
   logic        marker_high_q;
   logic        sent_parity_q;
+  logic        local_seen_q;
+  logic        local_change;
+  logic [1:0]  owed_q;
+  logic [1:0]  owed;
   logic        start;
   logic        start_data;
   logic        start_marker;
@@ -167,13 +171,20 @@
 
   assign xbar_out_ready = tx_ready_q;
 
+  // Owe one cycle marker for each change of the local parity
+  // The parity can change twice while a marker waits for a credit, so each
+  // change is counted and each marker carries its own parity. The barrier
+  // rules hold the count to two.
+  assign local_change = local_parity != local_seen_q;
+  assign owed         = owed_q + {1'b0, local_change};
+
   // Send the low half on a credit, then the high half
   // The high half is read from the entry already released, which the
   // crossbar side cannot overwrite before this edge. A cycle marker goes only
   // when no flit waits; a flit that comes just after it waits one flit time.
   assign start_data   = !send_high_q && tx_read_q != tx_write_q && credits_q != 3'd0;
   assign start_marker = !send_high_q && tx_read_q == tx_write_q && credits_q != 3'd0
-                     && local_parity != sent_parity_q;
+                     && owed != 2'd0;
   assign start        = start_data || start_marker;
   assign tx_last      = tx_read_q[1:0] - 2'd1;
 
@@ -183,6 +194,8 @@
       send_high_q   <= 1'b0;
       marker_high_q <= 1'b0;
       sent_parity_q <= 1'b0;
+      local_seen_q  <= 1'b0;
+      owed_q        <= 2'd0;
       tx_read_q     <= 3'd0;
       out_valid_q   <= 1'b0;
     end else begin
@@ -191,8 +204,10 @@
       marker_high_q <= start_marker;
       tx_read_q     <= tx_read_q + {2'b00, start_data};
       out_valid_q   <= start || send_high_q;
+      local_seen_q  <= local_parity;
+      owed_q        <= owed - {1'b0, start_marker};
       if (start_marker) begin
-        sent_parity_q <= local_parity;
+        sent_parity_q <= !sent_parity_q;
       end
     end
   end
--- a/rtl/xbar.sv
+++ b/rtl/xbar.sv
@@ -10,7 +10,8 @@
   output logic [PORTS-1:0]       in_ready,
   output logic [PORTS-1:0]       out_valid,
   output logic [PORTS-1:0][31:0] out_data,
-  input  logic [PORTS-1:0]       out_ready
+  input  logic [PORTS-1:0]       out_ready,
+  input  logic [PORTS-1:0]       out_hold
 );
 
   logic [PORTS-1:0]             head_valid;
@@ -67,7 +68,8 @@
       .grant     (grant[o]),
       .out_valid (out_valid[o]),
       .out_data  (out_data[o]),
-      .out_ready (out_ready[o])
+      .out_ready (out_ready[o]),
+      .out_hold  (out_hold[o])
     );
   end
 
--- a/rtl/xbar_output.sv
+++ b/rtl/xbar_output.sv
@@ -10,7 +10,8 @@
   output logic [INPUTS-1:0]       grant,
   output logic                    out_valid,
   output logic [31:0]             out_data,
-  input  logic                    out_ready
+  input  logic                    out_ready,
+  input  logic                    out_hold
 );
 
   logic        ready_q;
@@ -32,7 +33,7 @@
   ) u_arbiter (
     .clk     (clk),
     .rst_n   (rst_n),
-    .request (request & {INPUTS{ready_q}}),
+    .request (request & {INPUTS{ready_q && !out_hold}}),
     .grant   (grant)
   );
 
@@ -45,11 +46,15 @@
   end
 
   // Output register
+  // A hold keeps the registered flit and grants nothing, because the receiver
+  // takes no flit while it holds the output.
   always_ff @(posedge clk) begin
-    data_q <= selected;
+    if (!out_hold) begin
+      data_q <= selected;
+    end
     if (!rst_n) begin
       valid_q <= 1'b0;
-    end else begin
+    end else if (!out_hold) begin
       valid_q <= grant != '0;
     end
   end
