diff -ru a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -53,8 +53,15 @@
   // beside it by the layout, so that a change to the metal layers alone can move the bit.
   logic [7:0] metal_revision;
 
+  // metal revision 0x01: bit 0 takes the high tie that stands beside its low one
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+
   for (genvar index = 0; index < 8; index++) begin : g_metal_revision
-    (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(metal_revision[index]));
+    if (METAL_REVISION[index]) begin : g_high
+      (* keep *) TIEHIx1_ASAP7_75t_R u_tie (.H(metal_revision[index]));
+    end else begin : g_low
+      (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(metal_revision[index]));
+    end
   end
 
   // word indices in the low page
@@ -135,8 +142,9 @@
   // registers
   logic [1:0]  feed_enable_q;
   logic [1:0]  feed_idle_q;
-  logic [1:0]  irq_enable_q;
+  logic [2:0]  irq_enable_q;
   logic        overflow_q;
+  logic        rq_drop_q;
   logic        irq_level_q;
   logic [31:0] cmd_secid_q;
   logic [31:0] cmd_seq_q;
@@ -155,6 +163,7 @@
   logic        fault;
   logic        pop;
   logic        overflow_clear;
+  logic        rq_drop_clear;
 
   assign register_write = access_q & write_q & ~unlisted_q & ~schema_q & ~counter_q;
   assign schema_allowed = ~feed_enable_q[schema_feed_q] & feed_idle_q[schema_feed_q];
@@ -162,6 +171,7 @@
   assign cmd_start = register_write & (word_q == WORD_CMD) & (bus_wdata[1:0] != 2'd0);
   assign pop = register_write & (word_q == WORD_RQ_POP);
   assign overflow_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[1];
+  assign rq_drop_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[2];
 
   always_comb begin
     fault = unlisted_q;
@@ -183,7 +193,7 @@
     end else if (register_write) begin
       case (word_q)
         WORD_CTRL: feed_enable_q <= bus_wdata[1:0];
-        WORD_IRQ_ENABLE: irq_enable_q <= bus_wdata[1:0];
+        WORD_IRQ_ENABLE: irq_enable_q <= bus_wdata[2:0];
         WORD_CMD_SECID: cmd_secid_q <= bus_wdata;
         WORD_CMD_SEQ: cmd_seq_q <= bus_wdata;
         WORD_CMD_FLAGS: cmd_flags_q <= bus_wdata[2:0];
@@ -253,6 +263,7 @@
   logic [4:0]                rq_count;
   logic [95:0]               rq_head;
   logic [1:0]                rq_dropped;
+  logic                      rq_dropped_counted;
 
   for (genvar f = 0; f < 2; f++) begin : g_feed
     event_counter #(.STEP_BITS(1)) u_packets (
@@ -329,7 +340,8 @@
     .step  (rq_dropped),
     .count (counter_value[15]),
     .carry (counter_carry[15]),
-    .wrap  (counter_wrap[15])
+    .wrap  (counter_wrap[15]),
+    .stepped (rq_dropped_counted)
   );
 
   // recovery queue
@@ -352,10 +364,13 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       overflow_q <= 1'b0;
+      rq_drop_q <= 1'b0;
       irq_level_q <= 1'b0;
     end else begin
       overflow_q <= (overflow_q & ~overflow_clear) | (|counter_wrap);
-      irq_level_q <= (irq_enable_q[0] & rq_not_empty) | (irq_enable_q[1] & overflow_q);
+      // set at the edge at which RQ_DROPPED counts the dropped request
+      rq_drop_q <= (rq_drop_q & ~rq_drop_clear) | rq_dropped_counted;
+      irq_level_q <= (irq_enable_q[0] & rq_not_empty) | (irq_enable_q[1] & overflow_q) | (irq_enable_q[2] & rq_drop_q);
     end
   end
 
@@ -374,8 +389,8 @@
       WORD_ID: register_read = {ID_VALUE[31:8], metal_revision};
       WORD_CTRL: register_read[1:0] = feed_enable_q;
       WORD_STATUS: register_read[9:0] = {feed_idle_q, rq_count, rq_count == 5'd16, rq_not_empty, table_ready};
-      WORD_IRQ_ENABLE: register_read[1:0] = irq_enable_q;
-      WORD_IRQ_STATUS: register_read[1:0] = {overflow_q, rq_not_empty};
+      WORD_IRQ_ENABLE: register_read[2:0] = irq_enable_q;
+      WORD_IRQ_STATUS: register_read[2:0] = {rq_drop_q, overflow_q, rq_not_empty};
       WORD_CMD_SECID: register_read = cmd_secid_q;
       WORD_CMD_SEQ: register_read = cmd_seq_q;
       WORD_CMD_FLAGS: register_read[2:0] = cmd_flags_q;
diff -ru a/rtl/event_counter.sv b/rtl/event_counter.sv
--- a/rtl/event_counter.sv
+++ b/rtl/event_counter.sv
@@ -6,7 +6,8 @@
   input  logic [STEP_BITS-1:0] step,
   output logic [31:0]          count,
   output logic                 carry,
-  output logic                 wrap
+  output logic                 wrap,
+  output logic                 stepped
 );
 
   // the upper half takes the carry of the lower half a cycle late, so a reader
@@ -41,5 +42,7 @@
   assign count = {high_q, low_q};
   assign carry = carry_q;
   assign wrap = wrap_q;
+  // the step that the count takes at the next edge is not zero
+  assign stepped = |step_q;
 
 endmodule
