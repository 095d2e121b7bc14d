diff -ru a/rtl/lec_tile.sv b/rtl/lec_tile.sv
--- a/rtl/lec_tile.sv
+++ b/rtl/lec_tile.sv
@@ -58,6 +58,7 @@
   logic                        marker_pending;
   logic [GROUPS-1:0]           write_group;
   logic                        running;
+  logic                        token_wait;
   logic [7:0]                  last_step;
   logic [15:0]                 cycles_done;
 
@@ -166,6 +167,7 @@
     .cycle_start    (cycle_start),
     .write_group    (write_group),
     .running        (running),
+    .token_wait     (token_wait),
     .last_step      (last_step),
     .cycles_done    (cycles_done),
     .cycle_parity   (cycle_parity)
@@ -302,6 +304,7 @@
     .last_step     (last_step),
     .cycles_done   (cycles_done),
     .overrun       (overrun),
+    .token_wait    (token_wait),
     .load_active   (load_active),
     .load_addr     (load_addr),
     .load_write    (load_write),
diff -ru a/rtl/ring_master.sv b/rtl/ring_master.sv
--- a/rtl/ring_master.sv
+++ b/rtl/ring_master.sv
@@ -19,8 +19,8 @@
   localparam logic [5:0]  INFO         = 6'd2;
   localparam logic [15:0] INFO_ID      = 16'h1EC0;
   localparam logic [7:0]  INFO_TILES   = 8'd8;
-  // Revision 1.1: major in bits 7:4, minor in bits 3:0
-  localparam logic [7:0]  REVISION     = 8'h11;
+  // Revision 1.2: major in bits 7:4, minor in bits 3:0
+  localparam logic [7:0]  REVISION     = 8'h12;
 
   logic        ring_in_q;
   logic        ring_out_q;
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -44,6 +44,7 @@
 
   // Status
   output logic                       running,
+  output logic                       token_wait,
   output logic [7:0]                 last_step,
   output logic [15:0]                cycles_done,
   output logic                       cycle_parity
@@ -218,6 +219,7 @@
   assign cycle_start  = exec && parity_q != cycle_parity_q;
   assign write_group  = write_group_q;
   assign running      = running_q;
+  assign token_wait   = ir_valid_next && |token_missing;
   assign last_step    = last_step_q;
   assign cycles_done  = cycles_done_q;
   assign cycle_parity = cycle_parity_q;
diff -ru a/rtl/tile_regs.sv b/rtl/tile_regs.sv
--- a/rtl/tile_regs.sv
+++ b/rtl/tile_regs.sv
@@ -22,6 +22,7 @@
   input  logic [7:0]                 last_step,
   input  logic [15:0]                cycles_done,
   input  logic                       overrun,
+  input  logic                       token_wait,
 
   // Instruction memory port
   output logic                       load_active,
@@ -38,14 +39,15 @@
   localparam logic [5:0] INSTR_DATA = 6'd4;
   localparam logic [5:0] TILE_INFO  = 6'd8;
 
-  // Revision 1.1: major in bits 7:4, minor in bits 3:0
-  localparam logic [7:0] REVISION   = 8'h11;
+  // Revision 1.2: major in bits 7:4, minor in bits 3:0
+  localparam logic [7:0] REVISION   = 8'h12;
 
   logic               run_q;
   logic               clearing_q;
   logic [7:0]         clear_addr_q;
   logic               overrun_q;
   logic               load_busy_q;
+  logic               waited_q;
   logic               access_q;
   logic               access_read_q;
   logic [1:0]         access_memory_q;
@@ -92,11 +94,13 @@
     if (!rst_n) begin
       overrun_q   <= 1'b0;
       load_busy_q <= 1'b0;
+      waited_q    <= 1'b0;
     end else begin
       overrun_q   <= overrun || (overrun_q && !(write_errors && reg_wdata[0]));
       load_busy_q <= (write_control && control_refused)
                   || (write_addr && addr_refused)
                   || (load_busy_q && !(write_errors && reg_wdata[1]));
+      waited_q    <= token_wait || (waited_q && !(write_errors && reg_wdata[2]));
     end
   end
 
@@ -159,7 +163,7 @@
     case (reg_index)
       CONTROL:    reg_rdata = {30'd0, clearing_q, run_q};
       STATUS:     reg_rdata = {cycles_done, last_step, 6'd0, clearing_q, running};
-      ERRORS:     reg_rdata = {30'd0, load_busy_q, overrun_q};
+      ERRORS:     reg_rdata = {29'd0, waited_q, load_busy_q, overrun_q};
       TILE_INFO:  reg_rdata = {16'd0, revision_value, 4'(PROCESSORS), 1'b0, tile_id};
       default: begin
         if (reg_index[5:2] == INSTR_DATA[5:2]) begin
