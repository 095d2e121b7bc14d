--- a/tb/lec_cluster_tb.sv
+++ b/tb/lec_cluster_tb.sv
@@ -192,10 +192,18 @@
   int east_partner_markers_sent = 0;
   bit neighbor_mode = 0;
   int neighbor_port = PORT_WEST;
+  bit neighbor_both = 0;
   bit neighbor_free = 0;
-  int neighbor_started_at = 0;
-  int neighbor_hold_cycle = -1;
-  int neighbor_hold = 0;
+  int neighbor_started_at[2] = '{0, 0};
+  int neighbor_hold_cycle[2] = '{-1, -1};
+  int neighbor_hold[2] = '{0, 0};
+  int neighbor_late_cycle[2] = '{-1, -1};
+  int neighbor_late[2] = '{0, 0};
+  int neighbor_late_end[2] = '{-1, -1};
+
+  function automatic bit is_neighbor(int port);
+    return neighbor_mode && (neighbor_both || neighbor_port == port);
+  endfunction
 
   // Expected nets, per port and source tile
   net_t expected[2][TILES][$];
@@ -247,9 +255,10 @@
                        name, source, net.cycle, net.step, net.processor, value, net.value));
       arrival[net_key(port, net.cycle, source, net.step, net.processor)] = when;
       if (slack > 0) marker_slack[net_key(port, net.cycle, source, net.step, net.processor)] = slack;
-      if (neighbor_mode) begin
-        int started = (neighbor_port == PORT_WEST) ? west_partner_markers_sent : east_partner_markers_sent;
-        string side = (neighbor_port == PORT_WEST) ? "west" : "east";
+      for (int p = 0; p < 2; p++) begin
+        int started = (p == PORT_WEST) ? west_partner_markers_sent : east_partner_markers_sent;
+        string side = (p == PORT_WEST) ? "west" : "east";
+        if (!is_neighbor(p) || !barrier_mask_now[source]) continue;
         if (net.cycle > started + 1)
           fail($sformatf("tile %0d started cycle %0d while the %s neighbor had started only cycle %0d", source, net.cycle,
                          side, started));
@@ -391,6 +400,7 @@
   int west_rx_held = 0;
   int west_rx_timer = 0;
   bit west_hold = 0;
+  bit west_tx_hold = 0;
   int west_flits_received = 0;
   bit [31:0] west_tx_queue[$];
   int west_tx_credit = 0;
@@ -415,6 +425,7 @@
     west_tx_half = 0;
     west_partner_cycle = 0;
     west_partner_markers_sent = 0;
+    west_tx_hold = 0;
     west_markers = 0;
     west_marker_parity = 0;
     forget_transfers(PORT_WEST);
@@ -461,7 +472,7 @@
         west_in_data <= west_tx_high;
         west_tx_half = 0;
       end
-    end else if (west_tx_queue.size() > 0 && west_tx_credit > 0 &&
+    end else if (west_tx_queue.size() > 0 && west_tx_credit > 0 && !west_tx_hold &&
                  (west_tx_fast || bench_random.below(100) >= west_gap_percent)) begin
       bit [31:0] flit = west_tx_queue.pop_front();
       if (flit[31:28] == DEST_MARKER) west_partner_markers_sent++;
@@ -524,6 +535,8 @@
   int east_rx_held = 0;
   int east_rx_timer = 0;
   bit east_hold = 0;
+  bit east_drain_fast = 0;
+  bit east_tx_hold = 0;
   int east_words_received = 0;
   bit [31:0] east_tx_queue[$];
   int east_tx_credit = 0;
@@ -606,6 +619,7 @@
     east_tx_sent = 0;
     east_partner_cycle = 0;
     east_partner_markers_sent = 0;
+    east_tx_hold = 0;
     east_markers = 0;
     east_marker_parity = 0;
     forget_transfers(PORT_EAST);
@@ -653,7 +667,7 @@
       end else begin
         east_rx_held--;
         east_rx_owed++;
-        east_rx_timer = bench_random.below(2);
+        east_rx_timer = east_drain_fast ? 0 : bench_random.below(2);
       end
     end
     // Send a word with the credits held before this cycle, probe words ahead of the others
@@ -665,7 +679,7 @@
       bit [63:0] word = east_probe_words.pop_front();
       east_probe_idle = east_probe_gaps.pop_front();
       east_word_sent(word, 1);
-    end else if (east_tx_queue.size() > 0 && east_tx_credit > 0) begin
+    end else if (east_tx_queue.size() > 0 && east_tx_credit > 0 && !east_tx_hold) begin
       bit [63:0] word;
       word[31:0] = east_tx_queue.pop_front();
       if (word[31:28] == DEST_MARKER) begin
@@ -724,14 +738,14 @@
   endfunction
 
   function automatic bit input_due(int tile, bit east, int d);
-    if (neighbor_mode && east == (neighbor_port == PORT_EAST)) return d <= (east ? east_partner_cycle : west_partner_cycle);
+    if (is_neighbor(east ? PORT_EAST : PORT_WEST)) return d <= (east ? east_partner_cycle : west_partner_cycle);
     if (!east && west_gate_tile[tile] >= 0) return reached(west_gate_tile[tile], d + 1, west_gate_step[tile]);
     return d <= 1 || reached(tile, d - 1, input_after_step[tile]);
   endfunction
 
   // Start the partner's design cycle d with a marker ahead of its flits
   function automatic void partner_start(bit east, int d);
-    if (neighbor_mode && east == (neighbor_port == PORT_EAST)) return;
+    if (is_neighbor(east ? PORT_EAST : PORT_WEST)) return;
     if (east) begin
       while (east_partner_cycle < d) begin
         east_partner_cycle++;
@@ -779,15 +793,29 @@
   endfunction
 
   // Neighbor: start the next design cycle once its own cycle has passed and the cluster's markers allow
-  function automatic void neighbor_step();
-    bit east = neighbor_port == PORT_EAST;
+  // A late neighbor starts its design cycle on time but holds its link, markers included, for a while.
+  function automatic void neighbor_step(int port);
+    bit east = port == PORT_EAST;
+    string side = east ? "east" : "west";
     int next = (east ? east_partner_cycle : west_partner_cycle) + 1;
-    int earliest = neighbor_started_at + STEPS + ((next == neighbor_hold_cycle) ? neighbor_hold : 0);
+    int earliest = neighbor_started_at[port] + STEPS + ((next == neighbor_hold_cycle[port]) ? neighbor_hold[port] : 0);
+    if (neighbor_late_end[port] >= 0 && core_cycle >= neighbor_late_end[port]) begin
+      note($sformatf("%s neighbor sends again", side));
+      neighbor_late_end[port] = -1;
+      if (east) east_tx_hold = 0;
+      else west_tx_hold = 0;
+    end
     if (core_cycle < earliest) return;
     if (!neighbor_free && (east ? east_markers : west_markers) < next - 1) return;
-    if (next == neighbor_hold_cycle)
-      note($sformatf("%s neighbor starts cycle %0d after holding it back", east ? "east" : "west", next));
-    neighbor_started_at = core_cycle;
+    if (next == neighbor_hold_cycle[port])
+      note($sformatf("%s neighbor starts cycle %0d after holding it back", side, next));
+    if (next == neighbor_late_cycle[port]) begin
+      note($sformatf("%s neighbor starts cycle %0d and holds its link for %0d cycles", side, next, neighbor_late[port]));
+      neighbor_late_end[port] = core_cycle + neighbor_late[port];
+      if (east) east_tx_hold = 1;
+      else west_tx_hold = 1;
+    end
+    neighbor_started_at[port] = core_cycle;
     if (east) begin
       east_partner_cycle = next;
       east_tx_queue.push_back(marker_flit(next[0]));
@@ -855,14 +883,15 @@
         west_tx_credit = 1;
         west_tx_granted = 1;
         west_up_age = 1;
-        neighbor_started_at = core_cycle;
+        neighbor_started_at = '{core_cycle, core_cycle};
       end
     end else begin
       if (west_up_age < 4 && west_in_credit !== 1'b1)
         fail($sformatf("west_in_credit low in cycle %0d after the core reset", west_up_age));
       west_step();
       west_up_age++;
-      if (neighbor_mode && (neighbor_port == PORT_WEST || east_up)) neighbor_step();
+      for (int p = 0; p < 2; p++) if (is_neighbor(p) && (p == PORT_WEST || east_up)) neighbor_step(p);
+      check_markers_owed();
     end
     west_partner_credit();
 
@@ -1390,9 +1419,10 @@
   // a broadcast for every tile, or where asked, and else one write for each tile of the mask.
   task automatic stop_tiles(int cycle, marker_t marker, output int expect_completed, input bit [TILES-1:0] mask = '1,
                             input bit broadcast = 0);
-    bit [31:0] status;
     int landing;
     int delay;
+    bit done;
+    int rounds;
     ring_idle();
 
     // Take the next marker not yet seen, so that the estimate starts from its arrival
@@ -1421,13 +1451,35 @@
     else for (int t = 0; t < TILES; t++) if (mask[t]) ring_write(t, REG_CONTROL, 32'h0);
     ring_idle();
 
-    // A tile that stopped a design cycle behind the others holds their late sends and memory requests, so run it one more cycle
     for (int t = 0; t < TILES; t++) west_gate_tile[t] = -1;
-    for (int round = 0; round < 3; round++) begin
-      bit running[TILES];
-      int count[TILES];
-      int target = -1;
+    stop_procedure(mask, stop_round_limit, done, rounds);
+    if (!done) fail($sformatf("the stop procedure did not end in %0d rounds", rounds));
+    read_stopped(mask);
+  endtask
+
+  // Stop procedure of the register map, after the write of RUN 0
+  // A stopped tile one design cycle behind the others holds their late sends and memory requests. Each round
+  // writes CONTROL 0x5 (RUN and ONCE) in the stopped tiles of the barrier with the lowest CYCLES, so that they run
+  // exactly one design cycle. With +stop_procedure=old it writes RUN 1 and then RUN 0 instead, and acts only while
+  // some tile runs.
+  bit stop_old = 0;
+  int stop_round_limit = 3;
+
+  task automatic stop_procedure(bit [TILES-1:0] mask, int limit, output bit done, output int rounds);
+    bit [31:0] status;
+    bit running[TILES];
+    int count[TILES];
+    done = 0;
+    rounds = 0;
+    for (int round = 0; round <= limit; round++) begin
+      bit any_running = 0;
+      int lowest = -1;
+      int highest = -1;
+      int running_highest = -1;
+      string state = "";
       wait_core(700);
+
+      // Read every tile's state
       for (int t = 0; t < TILES; t++) begin
         running[t] = 0;
         count[t] = 0;
@@ -1435,19 +1487,44 @@
         ring_read(t, REG_STATUS, status);
         running[t] = status[0];
         count[t] = int'(status[31:16]);
-        if (status[0] && count[t] + 1 > target) target = count[t] + 1;
+        state = {state, $sformatf(" %0d%s", count[t], running[t] ? "r" : "")};
+        if (running[t]) any_running = 1;
+        if (!barrier_mask_now[t]) continue;
+        if (highest < 0 || count[t] > highest) highest = count[t];
+        if (!running[t] && (lowest < 0 || count[t] < lowest)) lowest = count[t];
+        if (running[t] && count[t] > running_highest) running_highest = count[t];
+      end
+      note($sformatf("stop round %0d: CYCLES of the tiles%s (r: running)", round, state));
+      if (!any_running && (stop_old || lowest == highest)) begin
+        done = 1;
+        break;
+      end
+      if (round == limit) break;
+      rounds++;
+
+      // Run the lowest stopped tiles one more design cycle, unless every running tile is behind them
+      // A running tile whose CYCLES is below every stopped tile's still completes that design cycle alone, and
+      // running the stopped tiles on ahead of it would leave the two groups a design cycle apart again.
+      if (lowest >= 0 && running_highest >= 0 && running_highest < lowest) begin
+        note($sformatf("stop round %0d: the running tiles are behind, no write", round));
+        continue;
       end
-      if (target < 0) break;
       for (int t = 0; t < TILES; t++) begin
-        if (!mask[t] || !barrier_mask_now[t] || running[t] || count[t] >= target) continue;
-        note($sformatf("tile %0d stopped after %0d cycles runs one more, the others finish cycle %0d", t, count[t],
-                       target - 1));
-        ring_write(t, REG_CONTROL, 32'h1);
-        ring_write(t, REG_CONTROL, 32'h0);
+        if (!mask[t] || !barrier_mask_now[t] || running[t] || count[t] != lowest) continue;
+        if (stop_old) begin
+          ring_write(t, REG_CONTROL, CONTROL_RUN);
+          ring_write(t, REG_CONTROL, 32'h0);
+        end else begin
+          ring_write(t, REG_CONTROL, CONTROL_RUN | CONTROL_ONCE);
+        end
       end
       ring_idle();
     end
+  endtask
 
+  // Wait for every tile of the mask to stop and take its design cycle count
+  task automatic read_stopped(bit [TILES-1:0] mask);
+    bit [31:0] status;
     for (int t = 0; t < TILES; t++) begin
       if (!mask[t]) continue;
       for (int attempt = 0; attempt < 40; attempt++) begin
@@ -1556,6 +1633,7 @@
     end
     if (flips < 0) flips = 0;
     note($sformatf("%0d west and %0d east markers for %0d local parity changes", west_markers, east_markers, flips));
+    note($sformatf("at most %0d west and %0d east markers owed", markers_owed_most[PORT_WEST], markers_owed_most[PORT_EAST]));
     if (west_markers != flips) fail($sformatf("%0d west markers for %0d changes of the local parity", west_markers, flips));
     if (!east_link_reset_seen && east_markers != flips)
       fail($sformatf("%0d east markers for %0d changes of the local parity", east_markers, flips));
@@ -1563,6 +1641,34 @@
       fail($sformatf("last east marker carries parity %0d, local parity %0d", east_marker_parity, flips[0]));
   endfunction
 
+  // Cycle markers that the cluster owes a partner, from the design cycles that every barrier tile was seen to start
+  // With the neighbor in the barrier at both ends a port owes at most two markers; its count has room for three.
+  int markers_owed_most[2] = '{0, 0};
+  bit markers_owed_failed[2] = '{0, 0};
+
+  function automatic void check_markers_owed();
+    int started = -1;
+    for (int t = 0; t < TILES; t++) begin
+      if (!barrier_mask_now[t]) continue;
+      if (seen_cycle[t] < 0) return;
+      if (started < 0 || seen_cycle[t] < started) started = seen_cycle[t];
+    end
+    if (started < 0) return;
+    for (int p = 0; p < 2; p++) begin
+      int received = (p == PORT_WEST) ? west_markers : east_markers;
+      int limit = (is_neighbor(p) && !neighbor_free && barrier_mask_now[8 + p]) ? 2 : 3;
+      int owed = started - received;
+      string side = (p == PORT_WEST) ? "west" : "east";
+      if (p == PORT_EAST && (east_link_reset_seen || !east_up)) continue;
+      if (owed > markers_owed_most[p]) markers_owed_most[p] = owed;
+      if (owed > limit && !markers_owed_failed[p]) begin
+        fail($sformatf("%s port owes %0d cycle markers, more than %0d: every barrier tile started cycle %0d, %0d markers arrived",
+                       side, owed, limit, started, received));
+        markers_owed_failed[p] = 1;
+      end
+    end
+  endfunction
+
   function automatic void check_completed(int cycles, bit [TILES-1:0] mask = '1);
     for (int t = 0; t < TILES; t++)
       if (mask[t] && completed[t] != cycles)
@@ -1617,6 +1723,10 @@
     show_flits = $test$plusargs("show_flits");
     partner_no_wait = $test$plusargs("partner_no_wait");
     neighbor_free = $test$plusargs("neighbor_free");
+    begin
+      string procedure;
+      if ($value$plusargs("stop_procedure=%s", procedure)) stop_old = procedure == "old";
+    end
     model = new();
     bench_random = new(32'h5EED_0001);
     for (int t = 0; t < TILES; t++) begin
--- a/tb/lec_model.sv
+++ b/tb/lec_model.sv
@@ -96,10 +96,18 @@
 
   // Identification registers
   localparam bit [3:0] REVISION_MAJOR = 4'd1;
-  localparam bit [3:0] REVISION_MINOR = 4'd2;
+  localparam bit [3:0] REVISION_MINOR = 4'd3;
   localparam bit [7:0] REVISION = {REVISION_MAJOR, REVISION_MINOR};
   localparam bit [15:0] CLUSTER_ID = 16'h1EC0;
 
+  // Tile CONTROL fields
+  // RUN and ONCE read back as written, and CLEAR reads 1 while the clear runs. With ONCE set, RUN clears itself
+  // when the tile executes step 255.
+  localparam bit [31:0] CONTROL_RUN = 32'h1;
+  localparam bit [31:0] CONTROL_CLEAR = 32'h2;
+  localparam bit [31:0] CONTROL_ONCE = 32'h4;
+  localparam bit [31:0] CONTROL_STORED = CONTROL_RUN | CONTROL_ONCE;
+
   function automatic bit [31:0] tile_info(int tile);
     return {16'h0, REVISION, 4'(PROCESSORS), 1'b0, 3'(tile)};
   endfunction
--- a/tb/lec_programs.sv
+++ b/tb/lec_programs.sv
@@ -776,6 +776,19 @@
       stop_marker = mark(0, 1, 0);
     endfunction
 
+    // The first tiles send three nets east from each of two steps in a row, twice, and tile 0 reports west
+    // Six nets fit the send queue, so no step waits for it and a design cycle takes 256 clk_core cycles.
+    function void east_bursts(int first_step, int second_step, int tiles);
+      for (int k = 0; k < 12; k++) begin
+        int step = ((k < 6) ? first_step : second_step) + (k % 6) / 3;
+        bit [63:0] word = compute(step);
+        for (int t = 0; t < tiles; t++)
+          model.program_word[t][step][k % 3] = with_send(word, next_sel(t, DEST_EAST), DEST_EAST);
+      end
+      void'(send(0, 20, 3, DEST_WEST));
+      stop_marker = mark(0, 20, 3);
+    endfunction
+
     // Every tile reports early in each cycle; tile 0 uses one net per cycle from the west neighbor
     function void neighbor_program(int cycles, bit east);
       for (int t = 0; t < TILES; t++) void'(send(t, 2, 0, DEST_WEST));
@@ -785,6 +798,18 @@
       stop_marker = mark(0, 30, 1);
     endfunction
 
+    // Tile 0 copies its input from the neighbor and sends nine nets a design cycle to it, one flit each, while the
+    // other tiles send one net a design cycle to the other link
+    function void owed_program(int cycles, bit east);
+      int near = east ? DEST_EAST : DEST_WEST;
+      int far = east ? DEST_WEST : DEST_EAST;
+      for (int t = 1; t < TILES; t++) void'(send(t, 2, 0, far));
+      inputs(0, 0, cycles, 0, east);
+      model.program_word[0][30][1] = copy_slot(0, near, next_sel(0, near));
+      for (int k = 0; k < 8; k++) void'(send(0, 55 + 25 * k, 2, near));
+      stop_marker = east ? mark(1, 2, 0) : mark(0, 30, 1);
+    endfunction
+
     // Every tile fills receive slots 0 to 119 of every tile and folds them into two chains reported west.
     // Consecutive sends go to different tiles, so each net travels alone as net 0. Processors 2 and 3 are left
     // almost empty because their instruction memory then costs no load frames.
@@ -921,6 +946,25 @@
       model.program_word[idle][0][0] = copy_slot(70);
       stop_marker = mark(ring[0], 40, 0);
     endfunction
+
+    // Odd tiles feed the next odd and even tiles, and every tile but tile 7 sends west from a late step
+    // Every net goes to a tile that a broadcast starts later, so that no tile waits. The even tiles feed no tile,
+    // so a stopped even tile holds the others back only through the barrier.
+    function void late_sends();
+      for (int t = 1; t < TILES; t += 2) begin
+        int slot;
+        if (t + 1 < TILES) begin
+          slot = send(t, 100, 0, t + 1);
+          model.program_word[t + 1][120][0] = copy_slot(slot, DEST_WEST, next_sel(t + 1, DEST_WEST));
+        end
+        if (t + 2 < TILES) begin
+          slot = send(t, 100, 1, t + 2);
+          model.program_word[t + 2][120][1] = copy_slot(slot, DEST_WEST, next_sel(t + 2, DEST_WEST));
+        end
+      end
+      for (int t = 0; t < TILES - 1; t++) void'(send(t, 250, 2, DEST_WEST));
+      stop_marker = mark(0, 250, 2);
+    endfunction
   endclass
 
 endpackage
--- a/tb/lec_regmap.svh
+++ b/tb/lec_regmap.svh
@@ -47,7 +47,7 @@
         endcase
       end else begin
         case (index)
-          REG_CONTROL: regmap_value[n][index] = data & 32'h1;
+          REG_CONTROL: regmap_value[n][index] = data & CONTROL_STORED;
           REG_ERRORS: regmap_value[n][index] &= ~(data & 32'h7);
           REG_INSTR_DATA0, REG_INSTR_DATA0 + 1, REG_INSTR_DATA0 + 2, REG_INSTR_DATA0 + 3:
             regmap_value[n][index] = data;
@@ -74,6 +74,7 @@
 
   task automatic test_regmap();
     int status_id[TILES];
+    int once_cycles[TILES];
     int revision_id[REG_NODES];
     int frames_before;
     int cycles_low;
@@ -122,7 +123,7 @@
     if (14.0 * ring_period_ns > 200.0 * core_period_ns)
       fail($sformatf("regmap: clk_ring %.2f ns is too slow to see CLEAR under way", ring_period_ns));
     regmap_write(NODE_ALL, REG_CONTROL, 32'hFFFF_FFFE);
-    ring_expect(0, REG_CONTROL, 32'h2);
+    ring_expect(0, REG_CONTROL, regmap_value[0][REG_CONTROL] | CONTROL_CLEAR);
 
     // Write the data words in every tile, the complement by single writes; read-only and reserved by broadcast
     for (int i = 0; i < 4; i++) regmap_write(NODE_ALL, REG_INSTR_DATA0 + i, regmap_pattern(0, i));
@@ -136,9 +137,10 @@
 
     // Run the cleared program with the empty mask, so that no tile waits and no marker leaves
     // INSTR_ADDR names memory 3, which does not exist, so the write could change no word even if it were taken.
+    // ONCE stays 0 here, so that the run lasts until RUN is written 0.
     ring_idle();
     note("regmap: RUN on the cleared program, INSTR_ADDR refused while running");
-    regmap_write(NODE_ALL, REG_CONTROL, 32'hFFFF_FFFD);
+    regmap_write(NODE_ALL, REG_CONTROL, 32'hFFFF_FFF9);
     regmap_write(NODE_ALL, REG_INSTR_ADDR, 32'hFFFF_FFFF);
     for (int t = 0; t < TILES; t++) regmap_value[t][REG_ERRORS][1] = 1;
     for (int t = 0; t < TILES; t++) regmap_check(t, REG_CONTROL);
@@ -169,6 +171,7 @@
         fail($sformatf("regmap: tile %0d completed %0d design cycles, expected %0d to %0d", t, cycles, cycles_low,
                        cycles_high));
       for (int d = 0; d < cycles; d++) model.run_cycle(TILES'(1 << t));
+      once_cycles[t] = cycles + 1;
       regmap_value[t][REG_ERRORS][0] = model.overrun[t];
     end
     begin
@@ -181,9 +184,23 @@
     regmap_write(NODE_ALL, REG_ERRORS, 32'h0000_0002);
     for (int t = 0; t < TILES; t++) regmap_check(t, REG_ERRORS);
 
+    // Run exactly one more design cycle with RUN and ONCE, and the unused bits written 1
+    note("regmap: RUN with ONCE runs one design cycle");
+    regmap_write(NODE_ALL, REG_CONTROL, 32'hFFFF_FFFD);
+    ring_idle();
+    wait_core(2 * STEPS);
+    for (int t = 0; t < TILES; t++) begin
+      regmap_value[t][REG_CONTROL] &= ~CONTROL_RUN;
+      regmap_check(t, REG_CONTROL);
+      ring_expect(t, REG_STATUS, {16'(once_cycles[t]), 8'd255, 8'd0});
+    end
+    ring_idle();
+
     // Give the barrier its reset mask back
     regmap_write(NODE_CLUSTER, REG_BARRIER_MASK, 32'h0000_00FF);
     regmap_check(NODE_CLUSTER, REG_BARRIER_MASK);
     ring_idle();
     note($sformatf("regmap: %0d ring frames", ring_frames_done - frames_before));
+    fresh_model();
+    test_stop_rounds();
   endtask
--- a/tb/lec_tests.svh
+++ b/tb/lec_tests.svh
@@ -452,6 +452,35 @@
     east_partner_lag = 0;
   endtask
 
+  // Assert and release rst_link_n alone, with the east partner reset beside it
+  function automatic void begin_link_reset();
+    rst_link_n = 0;
+    link_assert_cycle = core_cycle;
+    east_up = 0;
+    east_rx_credit = 0;
+    east_rx_owed = 0;
+    east_rx_held = 0;
+    east_tx_credit = 0;
+    east_tx_granted = 0;
+    east_tx_sent = 0;
+    east_partner_end = -1;
+    east_partner_grant = -1;
+    east_expect_credit = -1;
+    east_marker_parity = 0;
+    forget_transfers(PORT_EAST);
+    east_link_reset_seen = 1;
+    link_alone = 1;
+  endfunction
+
+  task automatic end_link_reset();
+    @(negedge clk_core);
+    rst_link_n = 1;
+    link_release_edges = 0;
+    link_release_cycle = core_cycle;
+    link_release_bound = 6 + EAST_GRANT_WAIT;
+    wait_ports_up();
+  endtask
+
   // Link reset alone, with a word sent into it
   task automatic test_reset_link();
     program_builder builder = new(model, 32'h0004_11CC);
@@ -477,23 +506,8 @@
 
     note("link reset in mid-traffic");
     @(negedge clk_core);
-    rst_link_n = 0;
-    link_assert_cycle = core_cycle;
-    east_up = 0;
+    begin_link_reset();
     lossy_budget[PORT_EAST] = 12;
-    east_rx_credit = 0;
-    east_rx_owed = 0;
-    east_rx_held = 0;
-    east_tx_credit = 0;
-    east_tx_granted = 0;
-    east_tx_sent = 0;
-    east_partner_end = -1;
-    east_partner_grant = -1;
-    east_expect_credit = -1;
-    east_marker_parity = 0;
-    forget_transfers(PORT_EAST);
-    east_link_reset_seen = 1;
-    link_alone = 1;
 
     // A word that arrives during the reset must be lost; it carries the wrong value for a later slot
     target = seen_cycle[2] + 2;
@@ -511,12 +525,7 @@
     wait_core(16);
     east_partner_lag = 4;
     void'($value$plusargs("east_lag=%d", east_partner_lag));
-    @(negedge clk_core);
-    rst_link_n = 1;
-    link_release_edges = 0;
-    link_release_cycle = core_cycle;
-    link_release_bound = 6 + EAST_GRANT_WAIT;
-    wait_ports_up();
+    end_link_reset();
     wait_core(300);
     lossy_budget[PORT_EAST] = 0;
     ring_expect(NODE_CLUSTER, REG_CLUSTER_ERRORS, 32'h1);
@@ -530,6 +539,133 @@
     final_checks();
     note($sformatf("%0d east nets lost in the link reset", lost_nets[PORT_EAST]));
     east_partner_lag = 0;
+    test_reset_link_hold();
+  endtask
+
+  // East nets of a burst from two steps that arrived in a design cycle, and how many came first, on one link edge
+  // Only tiles 0 and 1 send the bursts. The ring starts them close together, so at every ring speed the other
+  // burst is far from the link when a reset meets one.
+  localparam int BURST_TILES = 2;
+
+  function automatic bit in_burst(net_t net, int cycle, int step);
+    return net.cycle == cycle && net.step >= step && net.step < step + 2 && net.dest == DEST_EAST;
+  endfunction
+
+  function automatic int burst_arrivals(int cycle, int step, output int first, output int first_nets);
+    int arrived = 0;
+    int when;
+    first = -1;
+    first_nets = 0;
+    foreach (history[i]) begin
+      if (!in_burst(history[i], cycle, step)) continue;
+      when = arrival_of(history[i], cycle);
+      if (when < 0) continue;
+      arrived++;
+      if (first < 0 || when < first) first = when;
+    end
+    foreach (history[i])
+      if (in_burst(history[i], cycle, step) && arrival_of(history[i], cycle) == first) first_nets++;
+    return arrived;
+  endfunction
+
+  // Wait for a whole burst of a design cycle; single tells that its first word carried one flit
+  task automatic wait_burst(int cycle, int step, output int first, output bit single);
+    int first_nets;
+    int limit = core_cycle + 4000;
+    single = 0;
+    while (burst_arrivals(cycle, step, first, first_nets) < 6 * BURST_TILES) begin
+      @(negedge clk_core);
+      if (core_cycle > limit) begin
+        fail($sformatf("the east burst of step %0d never arrived in design cycle %0d", step, cycle));
+        first = -1;
+        return;
+      end
+    end
+    if (first_nets != 3 && first_nets != 6)
+      fail($sformatf("first word of the east burst of step %0d carried %0d nets", step, first_nets));
+    single = first_nets == 3;
+  endtask
+
+  // Reset the link alone as a burst reaches the crossbar, timed from the same burst in an earlier design cycle
+  // Design cycles take 256 clk_core cycles. A first word of one flit leaves three net cycles after the crossbar
+  // grants it and a pair four, so the reset is made to act one or two clk_link cycles before that word would
+  // leave. The first grant then falls in the net cycle before the reset or in the one at its start, the rest
+  // follow, and the port itself holds nothing.
+  task automatic reset_under_burst(int measured, int step, output bit register_held);
+    int first;
+    int first_nets;
+    int cycle;
+    int reset_edge;
+    int limit;
+    wait_burst(measured, step, first, register_held);
+    if (first < 0) return;
+
+    // Take the first design cycle whose burst is still far enough ahead
+    cycle = measured + 1;
+    reset_edge = first + STEPS - (register_held ? 4 : 8);
+    while (core_cycle > reset_edge - 10) begin
+      cycle++;
+      reset_edge += STEPS;
+    end
+    note($sformatf("link reset on clk_core cycle %0d under the burst of step %0d in design cycle %0d, first grant %s",
+                   reset_edge, step, cycle, register_held ? "in the net cycle before it" : "in its first net cycle"));
+
+    // Assert rst_link_n so that the reset acts on the third clk_link edge after it
+    while (core_cycle < reset_edge - 10) @(negedge clk_core);
+    begin_link_reset();
+    wait_core(28);
+    end_link_reset();
+    ring_expect(NODE_CLUSTER, REG_CLUSTER_ERRORS, 32'h0);
+
+    // Check that the whole burst was held and crossed after the reset
+    // Stop looking two design cycles on, because those nets carry the same slots and parity.
+    limit = reset_edge + STEPS + STEPS / 2;
+    while (burst_arrivals(cycle, step, first, first_nets) < 6 * BURST_TILES && core_cycle < limit) @(negedge clk_core);
+    note($sformatf("%0d of %0d east nets of the held burst arrived, the first on clk_core cycle %0d",
+                   burst_arrivals(cycle, step, first, first_nets), 6 * BURST_TILES, first));
+    if (burst_arrivals(cycle, step, first, first_nets) < 6 * BURST_TILES)
+      fail($sformatf("east nets of the burst of step %0d held through the link reset never arrived", step));
+    else if (first <= reset_edge)
+      fail($sformatf("the burst of step %0d left before the link reset, so the reset missed it", step));
+  endtask
+
+  // Link resets alone with the link side empty, as bursts of east flits reach the crossbar
+  // The second reset takes the burst that meets it in the other net cycle, so one reset finds the first flit in
+  // the crossbar's output register and the other finds the first grants still to come.
+  task automatic test_reset_link_hold();
+    program_builder builder;
+    int cycles = 8;
+    int expect_completed;
+    int first;
+    bit first_held;
+    bit second_held;
+    bit single[2];
+    int steps[2] = '{120, 186};
+    int second_step = -1;
+    int measured;
+    fresh_model();
+    builder = new(model, 32'h000F_4E1D);
+    builder.east_bursts(steps[0], steps[1], BURST_TILES);
+    note("link resets alone as east bursts of tiles 0 and 1 reach the crossbar, partner draining every clk_link cycle");
+    east_drain_fast = 1;
+    power_on();
+    load_and_start(cycles);
+    reset_under_burst(1, steps[0], first_held);
+
+    // Take the burst that meets the second reset in the other net cycle, from a design cycle after the first reset
+    measured = seen_cycle[0] + 1;
+    for (int b = 0; b < 2; b++) begin
+      wait_burst(measured, steps[b], first, single[b]);
+      if (first >= 0 && single[b] != first_held && second_step < 0) second_step = steps[b];
+    end
+    if (second_step < 0) fail("no burst meets a link reset in the other net cycle");
+    else reset_under_burst(measured, second_step, second_held);
+
+    stop_tiles(cycles - 2, builder.stop_marker, expect_completed);
+    check_completed(expect_completed);
+    final_checks();
+    east_drain_fast = 0;
+    fresh_model();
   endtask
 
   // Ring reset in mid-frame while the tiles run
@@ -606,6 +742,7 @@
     final_checks();
     check_memory_corners();
     check_east_turnaround();
+    test_marker_owed();
   endtask
 
   // Two tiles stream into one
@@ -616,6 +753,7 @@
     power_on();
     simple_run(cycles, builder.stop_marker);
     test_queue_space();
+    test_barrier_ahead();
   endtask
 
   // Token waits at both steps of a pair, at step 255 and at step 0
@@ -679,6 +817,7 @@
     note($sformatf("tiles completed %p", completed));
     test_neighbor(PORT_WEST);
     test_neighbor(PORT_EAST);
+    test_stop_rounds();
   endtask
 
   // Register access with clk_ring at its own period
@@ -809,8 +948,8 @@
     builder = new(model, 32'h000E_4E1B);
     builder.neighbor_program(cycles + 4, port == PORT_EAST);
     void'($value$plusargs("barrier_mask=%h", mask));
-    neighbor_hold_cycle = 3;
-    neighbor_hold = 700;
+    neighbor_hold_cycle[port] = 3;
+    neighbor_hold[port] = 700;
     neighbor_mode = 1;
     neighbor_port = port;
     if (port == PORT_WEST) note($sformatf("west neighbor paced by markers, barrier mask %03h", mask));
@@ -847,6 +986,98 @@
     final_checks();
     neighbor_mode = 0;
     neighbor_port = PORT_WEST;
+    neighbor_hold_cycle[port] = -1;
+    fresh_model();
+  endtask
+
+  task automatic wait_markers(int port, int count, int limit_cycles);
+    int limit = core_cycle + limit_cycles;
+    while (((port == PORT_WEST) ? west_markers : east_markers) < count) begin
+      @(negedge clk_core);
+      if (core_cycle > limit) begin
+        fail($sformatf("the cluster never sent its %s marker of cycle %0d", (port == PORT_WEST) ? "west" : "east", count));
+        return;
+      end
+    end
+  endtask
+
+  // A neighbor that holds its credits while the cluster's local parity changes twice
+  // Tile 0 is left out of the barrier and spends the link's credits, so the markers of design cycles 5 and 6 both
+  // wait. Each must leave once credits return, or the neighbor and the cluster wait for each other.
+  task automatic test_marker_owed();
+    program_builder builder;
+    int cycles = 10;
+    int port = $test$plusargs("owed_west") ? PORT_WEST : PORT_EAST;
+    string side = (port == PORT_WEST) ? "west" : "east";
+    bit [31:0] mask = (port == PORT_WEST) ? 32'h1FE : 32'h2FE;
+    int hold = 800;
+    int expect_completed;
+    void'($value$plusargs("owed_hold=%d", hold));
+    fresh_model();
+    builder = new(model, 32'h000F_0ED5);
+    builder.owed_program(cycles + 4, port == PORT_EAST);
+    neighbor_mode = 1;
+    neighbor_port = port;
+    note($sformatf("%s neighbor paced by markers, barrier mask %03h, credits held %0d cycles", side, mask, hold));
+    if (neighbor_free) note("the neighbor ignores the cluster's markers");
+    power_on();
+    ring_write(NODE_CLUSTER, REG_BARRIER_MASK, mask);
+    load_and_start(cycles);
+
+    wait_markers(port, 4, 6000);
+    note($sformatf("%s credits withheld after the marker of cycle 4", side));
+    if (port == PORT_WEST) west_hold = 1;
+    else east_hold = 1;
+    wait_core(hold);
+    note($sformatf("%s credits returned, tiles at cycle %0d, %0d markers", side, seen_cycle[1],
+                   (port == PORT_WEST) ? west_markers : east_markers));
+    west_hold = 0;
+    east_hold = 0;
+
+    // Markers 5 and 6 let the neighbor go on, and so the tiles
+    wait_markers(port, 6, 200);
+    wait_seen(1, 8, 2, 2000);
+    if (error_count > 0) begin
+      note("the tiles stand, so the run ends here");
+    end else begin
+      stop_tiles(cycles - 2, builder.stop_marker, expect_completed);
+      final_checks();
+    end
+    neighbor_mode = 0;
+    neighbor_port = PORT_WEST;
+    fresh_model();
+  endtask
+
+  // Both neighbors in the barrier, one two design cycles ahead of the cluster parity while the other is late
+  // The late neighbor's link holds its markers of design cycles 3 and 4 for about four design cycles.
+  task automatic test_barrier_ahead();
+    program_builder builder;
+    int cycles = 9;
+    int late = $test$plusargs("ahead_west") ? PORT_EAST : PORT_WEST;
+    int expect_completed;
+    fresh_model();
+    builder = new(model, 32'h0010_A4EA);
+    builder.neighbor_program(cycles + 4, late == PORT_WEST);
+    neighbor_mode = 1;
+    neighbor_both = 1;
+    neighbor_late_cycle[late] = 3;
+    neighbor_late[late] = 1000;
+    note($sformatf("both neighbors paced by markers, the %s neighbor late", (late == PORT_WEST) ? "west" : "east"));
+    power_on();
+    ring_write(NODE_CLUSTER, REG_BARRIER_MASK, 32'h3FF);
+    load_and_start(cycles);
+
+    // The late neighbor's marker of 3 lets every tile start cycle 4
+    wait_seen(1, 5, 2, 4000 + neighbor_late[late]);
+    if (error_count > 0) begin
+      note("the tiles stand, so the run ends here");
+    end else begin
+      stop_tiles(cycles - 2, builder.stop_marker, expect_completed);
+      final_checks();
+    end
+    neighbor_mode = 0;
+    neighbor_both = 0;
+    neighbor_late_cycle[late] = -1;
     fresh_model();
   endtask
 
@@ -988,6 +1219,59 @@
     ring_idle();
   endtask
 
+  // Stop with RUN 0 written in tiles 0, 2, 4 and 6 just before the broadcast, so that tile 0 stops a design cycle
+  // behind the others, and with tile 7, which sends nothing late, held at step 0 when RUN falls
+  localparam int STOP_HELD = 7;
+
+  task automatic test_stop_rounds();
+    program_builder builder = new(model, 32'h0011_5709);
+    bit [TILES-1:0] lagging = 8'h55;
+    int cycles = 200;
+    int held_cycles;
+    int lowest;
+    int highest;
+    bit done;
+    int rounds;
+    bit [31:0] status;
+    builder.late_sends();
+    power_on();
+    load_and_start(cycles, '1, '0);
+    clear_waited(builder.stop_marker, 1);
+
+    // Stop the lagging tiles one at a time
+    wait_seen(builder.stop_marker.tile, 2, builder.stop_marker.step, 4000);
+    note($sformatf("stop_rounds: RUN 0 in tiles %b, then a broadcast", lagging));
+    for (int t = 0; t < TILES; t++) if (lagging[t]) ring_write(t, REG_CONTROL, 32'h0);
+    ring_idle();
+    wait_core(3 * STEPS);
+
+    // Expect tile 7 held at step 0 and stopped there by the broadcast, with CYCLES unchanged
+    ring_read(STOP_HELD, REG_STATUS, status);
+    held_cycles = int'(status[31:16]);
+    note($sformatf("stop_rounds: tile %0d status %08h before the broadcast", STOP_HELD, status));
+    if (status[15:0] != 16'hFF01)
+      fail($sformatf("stop_rounds: tile %0d is not held at step 0 after step 255, status %08h", STOP_HELD, status));
+    ring_write(NODE_ALL, REG_CONTROL, 32'h0);
+    ring_read(STOP_HELD, REG_STATUS, status);
+    if (status != {16'(held_cycles), 8'd255, 8'd0})
+      fail($sformatf("stop_rounds: tile %0d held at step 0 reads %08h after RUN 0, expected %08h", STOP_HELD, status,
+                     {16'(held_cycles), 8'd255, 8'd0}));
+
+    // Follow the stop procedure for a bounded number of rounds
+    stop_procedure('1, 8, done, rounds);
+    if (!done) fail($sformatf("stop_rounds: the stop procedure did not end in %0d rounds", rounds));
+    else note($sformatf("stop_rounds: the stop procedure ended after %0d rounds", rounds));
+    read_stopped('1);
+    lowest = completed[0];
+    highest = completed[0];
+    for (int t = 1; t < TILES; t++) begin
+      if (completed[t] < lowest) lowest = completed[t];
+      if (completed[t] > highest) highest = completed[t];
+    end
+    if (lowest != highest) fail($sformatf("stop_rounds: tiles stopped after different design cycles %p", completed));
+    final_checks();
+  endtask
+
   // Reads of absent nodes come back unanswered with zero data
   task automatic check_silent_reads();
     ring_expect(11, REG_INFO, 32'h0, '1, STATUS_NONE);
@@ -1002,6 +1286,7 @@
       "latency": test_latency();
       "reset_core": test_reset_core();
       "reset_link": test_reset_link();
+      "reset_link_hold": test_reset_link_hold();
       "reset_ring": test_reset_ring();
       "memory": test_memory();
       "credits": test_credits();
@@ -1018,6 +1303,9 @@
       "queue_space": test_queue_space();
       "neighbor": test_neighbor(PORT_WEST);
       "neighbor_east": test_neighbor(PORT_EAST);
+      "marker_owed": test_marker_owed();
+      "barrier_ahead": test_barrier_ahead();
+      "stop_rounds": test_stop_rounds();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
