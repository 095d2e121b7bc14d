--- a/tb/lec_cluster_tb.sv
+++ b/tb/lec_cluster_tb.sv
@@ -181,7 +181,8 @@
   int west_markers = 0;
   bit west_marker_parity = 0;
   int east_markers = 0;
-  bit east_marker_parity = 0;
+  bit east_marker_again = 0;
+  bit east_drop_marker = 0;
   bit east_link_reset_seen = 0;
   bit [9:0] barrier_mask_now = 10'h0FF;
 
@@ -291,23 +292,43 @@
   endfunction
 
   // Check a cycle marker sent by the cluster
+  // An east marker carries the design cycle's count modulo 4 in bits 26 (bit 1) and 27 (bit 0), and counts every
+  // design cycle up to it. The first east marker after a link reset may carry the count of the last one again, or
+  // count two when the reset took the one before.
   function automatic void check_marker(int port, bit [31:0] flit);
     string name = (port == PORT_WEST) ? "west" : "east";
-    bit last = (port == PORT_WEST) ? west_marker_parity : east_marker_parity;
-    if (flit[26:0] != '0) fail($sformatf("%s marker %08h carries nets", name, flit));
-    if (flit[27] == last) fail($sformatf("%s marker %08h repeats parity %0d", name, flit, last));
-    if (show_flits) note($sformatf("%s marker parity %0d", name, flit[27]));
     if (port == PORT_WEST) begin
+      bit last = west_marker_parity;
+      if (flit[26:0] != '0) fail($sformatf("west marker %08h carries nets", flit));
+      if (flit[27] == last) fail($sformatf("west marker %08h repeats parity %0d", flit, last));
+      if (show_flits) note($sformatf("west marker parity %0d", flit[27]));
       west_markers++;
       west_marker_parity = flit[27];
     end else begin
-      east_markers++;
-      east_marker_parity = flit[27];
+      int count = int'({flit[26], flit[27]});
+      int step = (count - east_markers) & 3;
+      if (flit[25:0] != '0) fail($sformatf("east marker %08h carries nets", flit));
+      if (show_flits) note($sformatf("east marker count %0d", count));
+      if (east_drop_marker) begin
+        note($sformatf("east marker of count %0d lost in the partner's link PCS", count));
+        east_drop_marker = 0;
+        return;
+      end
+      if (east_marker_again ? step > 2 : step != 1)
+        fail($sformatf("east marker %08h carries count %0d after %0d design cycles counted", flit, count, east_markers));
+      east_markers += step;
+      east_marker_again = 0;
     end
   endfunction
 
-  function automatic bit [31:0] marker_flit(bit parity);
-    return {DEST_MARKER, parity, 27'd0};
+  // A partner's cycle marker of design cycle count: the parity alone on the west link, the count modulo 4 on the east
+  function automatic bit [31:0] marker_flit(int count, bit east);
+    return {DEST_MARKER, count[0], east & count[1], 26'd0};
+  endfunction
+
+  // Count the design cycles that a partner's east marker counts, from the count modulo 4 that it carries
+  function automatic void east_marker_sent(bit [31:0] flit);
+    east_partner_markers_sent += (int'({flit[26], flit[27]}) - east_partner_markers_sent) & 3;
   endfunction
 
   // Check a flit sent by the cluster
@@ -621,7 +642,8 @@
     east_partner_markers_sent = 0;
     east_tx_hold = 0;
     east_markers = 0;
-    east_marker_parity = 0;
+    east_marker_again = 0;
+    east_drop_marker = 0;
     forget_transfers(PORT_EAST);
   endfunction
 
@@ -691,7 +713,8 @@
       end else begin
         word[63:32] = empty_flit();
       end
-      if (word[31:28] == DEST_MARKER || word[63:60] == DEST_MARKER) east_partner_markers_sent++;
+      if (word[31:28] == DEST_MARKER) east_marker_sent(word[31:0]);
+      if (word[63:60] == DEST_MARKER) east_marker_sent(word[63:32]);
       east_word_sent(word, 0);
     end else begin
       east_in_valid <= 0;
@@ -749,12 +772,12 @@
     if (east) begin
       while (east_partner_cycle < d) begin
         east_partner_cycle++;
-        east_tx_queue.push_back(marker_flit(east_partner_cycle[0]));
+        east_tx_queue.push_back(marker_flit(east_partner_cycle, 1));
       end
     end else begin
       while (west_partner_cycle < d) begin
         west_partner_cycle++;
-        west_tx_queue.push_back(marker_flit(west_partner_cycle[0]));
+        west_tx_queue.push_back(marker_flit(west_partner_cycle, 0));
       end
     end
   endfunction
@@ -818,10 +841,10 @@
     neighbor_started_at[port] = core_cycle;
     if (east) begin
       east_partner_cycle = next;
-      east_tx_queue.push_back(marker_flit(next[0]));
+      east_tx_queue.push_back(marker_flit(next, 1));
     end else begin
       west_partner_cycle = next;
-      west_tx_queue.push_back(marker_flit(next[0]));
+      west_tx_queue.push_back(marker_flit(next, 0));
     end
   endfunction
   // Core-side partners and output checks, once a cycle at the falling edge
@@ -1635,10 +1658,8 @@
     note($sformatf("%0d west and %0d east markers for %0d local parity changes", west_markers, east_markers, flips));
     note($sformatf("at most %0d west and %0d east markers owed", markers_owed_most[PORT_WEST], markers_owed_most[PORT_EAST]));
     if (west_markers != flips) fail($sformatf("%0d west markers for %0d changes of the local parity", west_markers, flips));
-    if (!east_link_reset_seen && east_markers != flips)
-      fail($sformatf("%0d east markers for %0d changes of the local parity", east_markers, flips));
-    if (east_link_reset_seen && east_marker_parity != flips[0])
-      fail($sformatf("last east marker carries parity %0d, local parity %0d", east_marker_parity, flips[0]));
+    if (east_markers != flips)
+      fail($sformatf("east markers count %0d design cycles for %0d changes of the local parity", east_markers, flips));
   endfunction
 
   // Cycle markers that the cluster owes a partner, from the design cycles that every barrier tile was seen to start
--- a/tb/lec_programs.sv
+++ b/tb/lec_programs.sv
@@ -798,6 +798,14 @@
       stop_marker = mark(0, 30, 1);
     endfunction
 
+    // Every tile reports early in each cycle and awaits nothing from the neighbors, which hold it back by their
+    // cycle markers alone
+    function void marker_program();
+      for (int t = 0; t < TILES; t++) void'(send(t, 2, 0, DEST_WEST));
+      void'(send(0, 250, 2, DEST_WEST));
+      stop_marker = mark(0, 2, 0);
+    endfunction
+
     // Tile 0 copies its input from the neighbor and sends nine nets a design cycle to it, one flit each, while the
     // other tiles send one net a design cycle to the other link
     function void owed_program(int cycles, bit east);
--- a/tb/lec_tests.svh
+++ b/tb/lec_tests.svh
@@ -240,7 +240,7 @@
           0, 1: word[63:32] = empty_flit();
           2: word[31:0] = empty_flit();
           default: begin
-            word = {empty_flit(), marker_flit(east_partner_cycle[0])};
+            word = {empty_flit(), marker_flit(east_partner_cycle, 1)};
             if (probe_random.below(2) == 1) word = {word[31:0], word[63:32]};
           end
         endcase
@@ -466,7 +466,7 @@
     east_partner_end = -1;
     east_partner_grant = -1;
     east_expect_credit = -1;
-    east_marker_parity = 0;
+    east_marker_again = 1;
     forget_transfers(PORT_EAST);
     east_link_reset_seen = 1;
     link_alone = 1;
@@ -540,6 +540,172 @@
     note($sformatf("%0d east nets lost in the link reset", lost_nets[PORT_EAST]));
     east_partner_lag = 0;
     test_reset_link_hold();
+    for (int variant = 0; variant < 7; variant++) test_reset_link_marker(variant);
+  endtask
+
+  // A link reset that takes cycle markers, with the east neighbor in the barrier at both ends
+  // Except in 5, the neighbor starts design cycle d and holds its link, so that its marker of d waits in its link
+  // PCS, and the reset takes it. The cluster has started d, and its tiles wait at step 0 of d + 1 for that marker.
+  //   0: d even; after the reset the neighbor sends nothing again, and its marker of d + 1 follows once it starts
+  //      d + 1, so that one marker counts for two design cycles.
+  //   1: d even; the neighbor sends its marker of d again after the reset.
+  //   2: d odd; the reset also takes the cluster's marker of d in the neighbor's PCS, so the neighbor waits for the
+  //      cluster to send it again, and sends its own again.
+  //   3: d even; the neighbor's marker of d leaves its PCS as the reset begins and reaches the east input while the
+  //      reset acts, so the port drops it. The neighbor sends nothing again.
+  //   4: d odd; the neighbor's marker of d lands in the port's receive buffer on the clk_link edge at which the reset
+  //      acts, and the reset clears it before the barrier counts it. The neighbor sends nothing again.
+  //   5: d = 5; the neighbor withholds its credits from the start, so that the cluster's marker of d waits for a
+  //      credit while the neighbor's marker of d arrives and the tiles start d + 1. The reset comes with two markers
+  //      owed, and the neighbor sends its marker of d again.
+  //   6: as 0, with both neighbors in the barrier, barrier mask 3ff; the west neighbor runs a design cycle ahead.
+  task automatic test_reset_link_marker(int variant);
+    program_builder builder;
+    int cycles = 12;
+    int d = (variant == 2 || variant == 4 || variant == 5) ? 5 : 4;
+    bit in_port = variant == 3 || variant == 4;
+    bit owed = variant == 5;
+    bit again = variant == 1 || variant == 2 || variant == 5;
+    bit [9:0] mask = (variant == 6) ? 10'h3FF : 10'h2FF;
+    int arrive = (variant == 3) ? 4 : 3;
+    int expect_completed;
+    int hold;
+    int stood;
+    int errors;
+    string who = "east neighbor";
+    string what;
+    case (variant)
+      0: what = $sformatf("a link reset takes its marker of cycle %0d and it sends nothing again", d);
+      1: what = $sformatf("a link reset takes its marker of cycle %0d and it sends that marker again", d);
+      2: what = $sformatf("a link reset takes its marker of cycle %0d, and the cluster's marker of it", d);
+      3: what = $sformatf("its marker of cycle %0d reaches the east input in a link reset", d);
+      4: what = $sformatf("a link reset clears its marker of cycle %0d from the receive buffer", d);
+      5: what = $sformatf("credits withheld, a link reset with the cluster's markers of %0d and %0d owed", d, d + 1);
+      default: what = $sformatf("a link reset takes the east neighbor's marker of cycle %0d and it sends nothing again",
+                                d);
+    endcase
+    fresh_model();
+    builder = new(model, 32'h0012_5E5C + variant);
+    builder.marker_program();
+    neighbor_mode = 1;
+    neighbor_port = PORT_EAST;
+    neighbor_both = variant == 6;
+    if (neighbor_both) who = "both neighbors";
+    if (!owed) begin
+      neighbor_late_cycle[PORT_EAST] = d;
+      neighbor_late[PORT_EAST] = 1_000_000;
+      neighbor_hold_cycle[PORT_EAST] = d + 1;
+      neighbor_hold[PORT_EAST] = 800;
+    end
+    note($sformatf("%s in the barrier, barrier mask %03h, %s", who, mask, what));
+    power_on();
+    ring_write(NODE_CLUSTER, REG_BARRIER_MASK, 32'(mask));
+    if (owed) east_hold = 1;
+
+    // Cases 0 to 2 read back a loaded word of each tile; the later ones load the same program and skip the reads,
+    // which would take a quarter of their run time
+    load_and_start(cycles, '1, (variant < 3) ? '1 : '0);
+
+    // The cluster starts d once the neighbor has started d - 1, and its marker of d reaches the neighbor's PCS, or
+    // in 5 waits for a credit
+    wait_markers(PORT_EAST, d - 1, 6000);
+    if (variant == 2) east_drop_marker = 1;
+    if (variant == 2) begin
+      int limit = core_cycle + 2000;
+      while (east_drop_marker) begin
+        @(negedge clk_core);
+        if (core_cycle > limit) begin
+          fail($sformatf("the cluster never sent its east marker of cycle %0d", d));
+          break;
+        end
+      end
+    end else if (owed) begin
+      wait_seen(1, d + 1, 2, 2000);
+    end else begin
+      wait_markers(PORT_EAST, d, 2000);
+    end
+    wait_core(400);
+    if (!owed && (east_partner_cycle != d || east_tx_queue.size() == 0))
+      fail($sformatf("the neighbor is at cycle %0d with %0d flits queued, not holding its marker of cycle %0d",
+                     east_partner_cycle, east_tx_queue.size(), d));
+    if (east_markers != ((variant == 2 || owed) ? d - 1 : d))
+      fail($sformatf("the cluster's east markers count %0d design cycles before the reset", east_markers));
+    if (owed && (seen_cycle[1] != d + 1 || east_rx_credit != 0))
+      fail($sformatf("tile 1 is at cycle %0d with %0d east credits left, not at cycle %0d with a marker owed",
+                     seen_cycle[1], east_rx_credit, d + 1));
+    if (neighbor_both && west_partner_cycle != d + 1)
+      fail($sformatf("the west neighbor is at cycle %0d, not a design cycle ahead of the cluster", west_partner_cycle));
+
+    // Link reset alone, 4 to 7 clk_link cycles, which takes the neighbor's held marker; tile 1 has sent its net of
+    // step 2 of d, or of d + 1 in 5, and stands at step 0 of the next
+    stood = seen_cycle[1];
+    hold = 4 * (4 + int'(bench_random.below(4)));
+    if (in_port) what = $sformatf("its marker of cycle %0d arrives on clk_link edge %0d after it", d, arrive);
+    else if (owed) what = $sformatf("tile 1 at cycle %0d, %0d east markers sent", stood, east_markers);
+    else what = $sformatf("the neighbor's PCS loses its marker of cycle %0d", d);
+    note($sformatf("link reset for %0d clk_core cycles; %s", hold, what));
+
+    // Where the timing matters, assert rst_link_n just after a clk_link edge. link_last_rise may still hold the edge
+    // before, which has the same phase.
+    @(negedge clk_core);
+    if (in_port) while (core_cycle % 4 != link_last_rise % 4) @(negedge clk_core);
+    east_tx_queue.delete();
+    east_tx_hold = 0;
+    east_hold = 0;
+    neighbor_late_end[PORT_EAST] = -1;
+    neighbor_late_cycle[PORT_EAST] = -1;
+    begin_link_reset();
+
+    // The reset acts on the third clk_link edge after rst_link_n falls, and a word that the partner drives after one
+    // edge arrives on the next
+    if (in_port) begin
+      wait_core(4 * (arrive - 1) - 2);
+      east_inject_word = {empty_flit(), marker_flit(d, 1)};
+      if (bench_random.below(2) == 1) east_inject_word = {east_inject_word[31:0], east_inject_word[63:32]};
+      east_inject = 1;
+      east_marker_sent(marker_flit(d, 1));
+      wait_core(hold - 4 * (arrive - 1) + 2);
+    end else begin
+      wait_core(hold);
+    end
+    if (again) east_tx_queue.push_front(marker_flit(east_partner_cycle, 1));
+    end_link_reset();
+
+    // The port flags the word it lost, and the tiles stand until the neighbor's marker of d + 1
+    if (in_port) begin
+      int limit = core_cycle + 2000;
+      ring_expect(NODE_CLUSTER, REG_CLUSTER_ERRORS, 32'h1);
+      ring_idle();
+      while (east_partner_cycle == d && core_cycle < limit) @(negedge clk_core);
+      if (seen_cycle[1] != stood)
+        fail($sformatf("tile 1 reached cycle %0d before the neighbor started %0d, so the port took its marker of %0d",
+                       seen_cycle[1], d + 1, d));
+      else
+        note($sformatf("tile 1 stood at cycle %0d until the neighbor started cycle %0d", stood, east_partner_cycle));
+    end
+
+    // Both clusters go on: tile 1 reaches step 2 of d + 2, and the cluster sends its markers of d + 1 and d + 2
+    errors = error_count;
+    wait_seen(1, d + 2, 2, 4000);
+    if (error_count == errors) wait_markers(PORT_EAST, d + 2, 400);
+    if (error_count > errors) begin
+      note($sformatf("the tiles stand, so the run ends here; neighbor at cycle %0d", east_partner_cycle));
+    end else begin
+      what = "";
+      if (neighbor_both) what = $sformatf(", west neighbor at cycle %0d", west_partner_cycle);
+      note($sformatf("the cluster went on past cycle %0d, neighbor at cycle %0d%s", d + 2, east_partner_cycle, what));
+      stop_tiles(cycles - 2, builder.stop_marker, expect_completed);
+      final_checks();
+    end
+    neighbor_mode = 0;
+    neighbor_port = PORT_WEST;
+    neighbor_both = 0;
+    neighbor_hold_cycle[PORT_EAST] = -1;
+    neighbor_late_cycle[PORT_EAST] = -1;
+    neighbor_late_end[PORT_EAST] = -1;
+    east_tx_hold = 0;
+    east_drop_marker = 0;
+    fresh_model();
   endtask
 
   // East nets of a burst from two steps that arrived in a design cycle, and how many came first, on one link edge
@@ -1287,6 +1453,7 @@
       "reset_core": test_reset_core();
       "reset_link": test_reset_link();
       "reset_link_hold": test_reset_link_hold();
+      "reset_link_marker": for (int variant = 0; variant < 7; variant++) test_reset_link_marker(variant);
       "reset_ring": test_reset_ring();
       "memory": test_memory();
       "credits": test_credits();
