--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -135,8 +135,9 @@
   // registers
   logic [1:0]  feed_enable_q;
   logic [1:0]  feed_idle_q;
-  logic [1:0]  irq_enable_q;
+  logic [2:0]  irq_enable_q;
   logic        overflow_q;
+  logic        done_q;
   logic        irq_level_q;
   logic [31:0] cmd_secid_q;
   logic [31:0] cmd_seq_q;
@@ -155,6 +156,7 @@
   logic        fault;
   logic        pop;
   logic        overflow_clear;
+  logic        done_clear;
 
   assign register_write = access_q & write_q & ~unlisted_q & ~schema_q & ~counter_q;
   assign schema_allowed = ~feed_enable_q[schema_feed_q] & feed_idle_q[schema_feed_q];
@@ -162,6 +164,7 @@
   assign cmd_start = register_write & (word_q == WORD_CMD) & (bus_wdata[1:0] != 2'd0);
   assign pop = register_write & (word_q == WORD_RQ_POP);
   assign overflow_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[1];
+  assign done_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[2];
 
   always_comb begin
     fault = unlisted_q;
@@ -183,7 +186,7 @@
     end else if (register_write) begin
       case (word_q)
         WORD_CTRL: feed_enable_q <= bus_wdata[1:0];
-        WORD_IRQ_ENABLE: irq_enable_q <= bus_wdata[1:0];
+        WORD_IRQ_ENABLE: irq_enable_q <= bus_wdata[2:0];
         WORD_CMD_SECID: cmd_secid_q <= bus_wdata;
         WORD_CMD_SEQ: cmd_seq_q <= bus_wdata;
         WORD_CMD_FLAGS: cmd_flags_q <= bus_wdata[2:0];
@@ -352,10 +355,12 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       overflow_q <= 1'b0;
+      done_q <= 1'b0;
       irq_level_q <= 1'b0;
     end else begin
       overflow_q <= (overflow_q & ~overflow_clear) | (|counter_wrap);
-      irq_level_q <= (irq_enable_q[0] & rq_not_empty) | (irq_enable_q[1] & overflow_q);
+      done_q <= (done_q & ~done_clear) | (cmd_valid_q & cmd_done);
+      irq_level_q <= (irq_enable_q[0] & rq_not_empty) | (irq_enable_q[1] & overflow_q) | (irq_enable_q[2] & done_q);
     end
   end
 
@@ -374,8 +379,8 @@
       WORD_ID: register_read = {ID_VALUE[31:8], metal_revision};
       WORD_CTRL: register_read[1:0] = feed_enable_q;
       WORD_STATUS: register_read[9:0] = {feed_idle_q, rq_count, rq_count == 5'd16, rq_not_empty, table_ready};
-      WORD_IRQ_ENABLE: register_read[1:0] = irq_enable_q;
-      WORD_IRQ_STATUS: register_read[1:0] = {overflow_q, rq_not_empty};
+      WORD_IRQ_ENABLE: register_read[2:0] = irq_enable_q;
+      WORD_IRQ_STATUS: register_read[2:0] = {done_q, overflow_q, rq_not_empty};
       WORD_CMD_SECID: register_read = cmd_secid_q;
       WORD_CMD_SEQ: register_read = cmd_seq_q;
       WORD_CMD_FLAGS: register_read[2:0] = cmd_flags_q;
