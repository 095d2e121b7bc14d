--- a/rtl/cycle_barrier.sv
+++ b/rtl/cycle_barrier.sv
@@ -3,19 +3,22 @@
 module cycle_barrier (
   input  logic       clk_core,
   input  logic       rst_n,
-  input  logic       east_rst_n,
   input  logic [7:0] cycle_parity,
   input  logic       west_parity,
-  input  logic       east_parity,
+  input  logic [1:0] east_count,
   input  logic [9:0] mask,
   output logic [7:0] cycle_go,
-  output logic       local_parity
+  output logic       local_parity,
+  output logic [1:0] local_count,
+  output logic       local_moved
 );
 
   logic       parity_q;
   logic       parity_next;
   logic       flip;
-  logic       local_q;
+  logic [1:0] local_q;
+  logic       moved_q;
+  logic       local_flip;
   logic [7:0] go_q;
   logic [9:0] flipped;
   logic [7:0] tiles_flipped;
@@ -24,9 +27,8 @@
   logic       west_marker;
   logic [1:0] west_ahead_q;
   logic [1:0] west_ahead;
-  logic       east_seen_q;
-  logic       east_resync_q;
-  logic       east_marker;
+  logic [1:0] east_seen_q;
+  logic [1:0] east_new;
   logic [1:0] east_ahead_q;
   logic [1:0] east_ahead;
 
@@ -37,13 +39,13 @@
   assign west_marker = west_parity != west_seen_q;
   assign west_ahead  = west_ahead_q + {1'b0, west_marker};
 
-  // Judge the first east marker after a link reset by its parity
-  // The link reset clears the east level to 0, and a partner at parity 1 then
-  // sends its marker again, so a first marker counts only when the last one
-  // counted had parity 0.
-  assign east_marker = east_resync_q ? east_rst_n && east_parity && !east_seen_q
-                                     : east_parity != east_seen_q;
-  assign east_ahead  = east_ahead_q + {1'b0, east_marker};
+  // Count east markers by the design-cycle count that each one carries
+  // The east port keeps the count of the last marker received through a link
+  // reset. A marker sent again after the reset carries that count and adds
+  // nothing, and the marker that follows one lost in the reset adds two. The
+  // barrier rules keep the east neighbor within two markers of this count.
+  assign east_new    = east_count - east_seen_q;
+  assign east_ahead  = east_ahead_q + east_new;
 
   // Flip when every enabled tile and neighbor has flipped
   // An empty mask never flips, so the parity holds while nothing takes part.
@@ -51,19 +53,23 @@
   assign flip        = flipped == mask && mask != 10'd0;
   assign parity_next = parity_q ^ flip;
 
-  // Flip the parity sent to the neighbors on the tiles alone
+  // Count the design cycles sent to the neighbors on the tiles alone
   // Counting the neighbors here would make each cluster wait for the other.
-  assign tiles_flipped = mask[7:0] & (cycle_parity ^ {8{local_q}});
+  // The east port sends again after a link reset once the count has moved.
+  assign tiles_flipped = mask[7:0] & (cycle_parity ^ {8{local_q[0]}});
+  assign local_flip    = tiles_flipped == mask[7:0] && mask[7:0] != 8'd0;
 
   // Hold back tiles ahead of the new parity
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
       parity_q <= 1'b0;
-      local_q  <= 1'b0;
+      local_q  <= 2'd0;
+      moved_q  <= 1'b0;
       go_q     <= 8'hFF;
     end else begin
       parity_q <= parity_next;
-      local_q  <= local_q ^ (tiles_flipped == mask[7:0] && mask[7:0] != 8'd0);
+      local_q  <= local_q + {1'b0, local_flip};
+      moved_q  <= moved_q || local_flip;
       go_q     <= ~mask[7:0] | ~(cycle_parity ^ {8{parity_next}});
     end
   end
@@ -84,23 +90,20 @@
 
   always_ff @(posedge clk_core) begin
     if (!rst_n) begin
-      east_seen_q   <= 1'b0;
-      east_resync_q <= 1'b0;
-      east_ahead_q  <= 2'd0;
+      east_seen_q  <= 2'd0;
+      east_ahead_q <= 2'd0;
     end else if (!mask[9]) begin
-      east_seen_q   <= east_parity;
-      east_resync_q <= 1'b0;
-      east_ahead_q  <= {1'b0, east_parity ^ parity_next};
+      east_seen_q  <= east_count;
+      east_ahead_q <= {1'b0, east_count[0] ^ parity_next};
     end else begin
-      if (!east_resync_q || (east_rst_n && east_parity)) begin
-        east_seen_q <= east_resync_q || east_parity;
-      end
-      east_resync_q <= !east_rst_n || (east_resync_q && !east_parity);
-      east_ahead_q  <= east_ahead - {1'b0, flip};
+      east_seen_q  <= east_count;
+      east_ahead_q <= east_ahead - {1'b0, flip};
     end
   end
 
   assign cycle_go     = go_q;
-  assign local_parity = local_q;
+  assign local_parity = local_q[0];
+  assign local_count  = local_q;
+  assign local_moved  = moved_q;
 
 endmodule
--- a/rtl/east_gearbox.sv
+++ b/rtl/east_gearbox.sv
@@ -4,6 +4,7 @@
   input  logic        clk_net,
   input  logic        clk_link,
   input  logic        rst_n,
+  input  logic        core_rst_n,
 
   input  logic [63:0] east_in_data,
   input  logic        east_in_valid,
@@ -20,8 +21,9 @@
   output logic        xbar_out_ready,
   output logic        xbar_out_hold,
 
-  input  logic        local_parity,
-  output logic        east_parity,
+  input  logic [1:0]  local_count,
+  input  logic        local_moved,
+  output logic [1:0]  east_count,
 
   output logic        lost
 );
@@ -44,7 +46,7 @@
   logic        second_marker;
   logic        second;
   logic        at_marker;
-  logic        east_parity_q;
+  logic [1:0]  east_count_q;
   logic [3:0]  grant_wait_q;
   logic        grant_open;
   logic [27:0] rx_flit;
@@ -64,10 +66,8 @@
   logic        send;
   logic        pair;
   logic        with_marker;
-  logic        sent_parity_q;
-  logic        local_seen_q;
-  logic        local_change;
-  logic [1:0]  owed_q;
+  logic [1:0]  sent_q;
+  logic [1:0]  marker_count;
   logic [1:0]  owed;
   logic [63:0] out_data_q;
   logic        out_valid_q;
@@ -147,15 +147,17 @@
     end
   end
 
+  // Keep the count of the last marker received through a link reset, so that
+  // the barrier can tell a marker sent again from a new one
   always_ff @(posedge clk_net) begin
-    if (!rst_n) begin
-      east_parity_q <= 1'b0;
-    end else if (rx_available && at_marker) begin
-      east_parity_q <= rx_flit[27];
+    if (!core_rst_n) begin
+      east_count_q <= 2'd0;
+    end else if (rst_n && rx_available && at_marker) begin
+      east_count_q <= {rx_flit[26], rx_flit[27]};
     end
   end
 
-  assign east_parity = east_parity_q;
+  assign east_count = east_count_q;
 
   // Take flits from the crossbar
   // The link side moves the read pointer two flits at a time and the net side
@@ -190,20 +192,20 @@
   assign with_marker  = !pair && owed != 2'd0;
   assign send         = (tx_stored != 4'd0 || with_marker) && credits_q != 3'd0;
 
-  // Owe one cycle marker for each change of the local parity
-  // The parity can change twice while a marker waits for a credit, so each
-  // change is counted and each marker carries its own parity. The barrier
-  // rules hold the count to two.
-  assign local_change = local_parity != local_seen_q;
-  assign owed         = owed_q + {1'b0, local_change};
+  // Owe one cycle marker for each design cycle counted since the last one sent
+  // The count can rise twice while a marker waits for a credit, so each marker
+  // carries its own count, modulo 4. The barrier rules hold the markers owed to
+  // two. In a link reset the port owes the marker of the present count again
+  // once the count has moved since the core reset, since the reset may have
+  // taken the last marker sent.
+  assign owed         = local_count - sent_q;
+  assign marker_count = sent_q + 2'd1;
 
   always_ff @(posedge clk_link) begin
     if (!rst_n) begin
-      local_seen_q <= 1'b0;
-      owed_q       <= 2'd0;
-    end else begin
-      local_seen_q <= local_parity;
-      owed_q       <= owed - {1'b0, send && with_marker};
+      sent_q <= local_count - {1'b0, local_moved};
+    end else if (send && with_marker) begin
+      sent_q <= marker_count;
     end
   end
 
@@ -212,14 +214,10 @@
       credits_q     <= 3'd0;
       tx_read_q     <= 4'd0;
       out_valid_q   <= 1'b0;
-      sent_parity_q <= 1'b0;
     end else begin
       credits_q   <= credits_q + {2'b00, east_out_credit} - {2'b00, send};
       tx_read_q   <= tx_read_q + (send ? (pair ? 4'd2 : {3'd0, tx_stored != 4'd0}) : 4'd0);
       out_valid_q <= send;
-      if (send && with_marker) begin
-        sent_parity_q <= !sent_parity_q;
-      end
     end
   end
 
@@ -232,7 +230,7 @@
     if (pair) begin
       out_data_q[63:32] <= tx_entry_q[tx_read_pair];
     end else if (with_marker) begin
-      out_data_q[63:32] <= {MARKER, !sent_parity_q, 27'd0};
+      out_data_q[63:32] <= {MARKER, marker_count[0], marker_count[1], 26'd0};
     end else begin
       out_data_q[63:32] <= EMPTY_FLIT;
     end
--- a/rtl/lec_cluster.sv
+++ b/rtl/lec_cluster.sv
@@ -62,7 +62,9 @@
   logic [9:0]             barrier_mask;
   logic                   local_parity;
   logic                   west_parity;
-  logic                   east_parity;
+  logic [1:0]             local_count;
+  logic                   local_moved;
+  logic [1:0]             east_count;
   logic                   east_lost;
 
   logic [TILES:0]         ring_chain;
@@ -375,6 +377,7 @@
     .clk_net         (clk_net),
     .clk_link        (clk_link),
     .rst_n           (link_rst_n),
+    .core_rst_n      (core_rst_n),
     .east_in_data    (east_in_data),
     .east_in_valid   (east_in_valid),
     .east_in_credit  (east_in_credit),
@@ -388,8 +391,9 @@
     .xbar_out_data   (net_out_data[EAST]),
     .xbar_out_ready  (net_out_ready[EAST]),
     .xbar_out_hold   (net_out_hold[EAST]),
-    .local_parity    (local_parity),
-    .east_parity     (east_parity),
+    .local_count     (local_count),
+    .local_moved     (local_moved),
+    .east_count      (east_count),
     .lost            (east_lost)
   );
 
@@ -409,13 +413,14 @@
   cycle_barrier u_cycle_barrier (
     .clk_core     (clk_core),
     .rst_n        (core_rst_n),
-    .east_rst_n   (link_rst_n),
     .cycle_parity (cycle_parity),
     .west_parity  (west_parity),
-    .east_parity  (east_parity),
+    .east_count   (east_count),
     .mask         (barrier_mask),
     .cycle_go     (cycle_go),
-    .local_parity (local_parity)
+    .local_parity (local_parity),
+    .local_count  (local_count),
+    .local_moved  (local_moved)
   );
 
 endmodule
