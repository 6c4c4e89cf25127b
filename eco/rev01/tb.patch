diff -ruN a/tb/mdd_ref_pkg.sv b/tb/mdd_ref_pkg.sv
--- a/tb/mdd_ref_pkg.sv
+++ b/tb/mdd_ref_pkg.sv
@@ -34,6 +34,14 @@
     bit [31:0] clear_sid;
     state_t clear_before;
 
+    // recovery queue level and interrupt registers, with IRQ_STATUS[1] low because no counter wraps in these runs
+    int rq_level;
+    bit rq_sure;
+    bit [2:0] irq_enable;
+    bit drop_status;
+    bit drop_sure;
+    bit status_cleared;
+
     function new();
       errors = 0;
       printed = 0;
@@ -93,6 +101,12 @@
       clear_active = 0;
       clear_applied = 0;
       delivered = 0;
+      rq_level = 0;
+      rq_sure = 1;
+      irq_enable = 0;
+      drop_status = 0;
+      drop_sure = 1;
+      status_cleared = 0;
     endfunction
 
     function void add_count(int counter, longint lo, longint hi);
@@ -243,6 +257,7 @@
           CLASS_GAP: begin
             add_count(CNT_GAP, 1, 1);
             requests.push_back(request);
+            queue_request();
           end
           default: add_count(CNT_UNTRACKED, 1, 1);
         endcase
@@ -313,6 +328,73 @@
                        popped.size(), dropped));
     endfunction
 
+    // The level is followed while pops are made with nothing in flight. A pop in traffic may act before or after
+    // a request that is still on its way to the port, so from then on a gap only widens RQ_DROPPED's range.
+    function void queue_request();
+      if (!rq_sure) begin
+        add_count(CNT_RQ_DROPPED, 0, 1);
+        if (!drop_status)
+          drop_sure = 0;
+        return;
+      end
+      if (rq_level < 16) begin
+        rq_level++;
+        return;
+      end
+      add_count(CNT_RQ_DROPPED, 1, 1);
+      drop_status = 1;
+      drop_sure = 1;
+    endfunction
+
+    function void pop_request(bit quiet);
+      if (!quiet)
+        rq_sure = 0;
+      else if (rq_level > 0)
+        rq_level--;
+    endfunction
+
+    // a write of IRQ_ENABLE or IRQ_STATUS answered OKAY
+    function void write_enable(bit [31:0] data);
+      irq_enable = data[2:0];
+    endfunction
+
+    function void write_status(bit [31:0] data, bit quiet);
+      if (!data[2])
+        return;
+      drop_status = 0;
+      status_cleared = 1;
+      if (!quiet || !rq_sure)
+        drop_sure = 0;
+    endfunction
+
+    // The queue was popped until empty and RQ_DROPPED read, so the drops since the last time are known. Where the
+    // level was not followed and a clear came between, the bit stays unknown until a clear with nothing in flight.
+    function void requests_drained(bit [31:0] total, bit [31:0] moved, bit quiet);
+      count_lo[CNT_RQ_DROPPED] = total;
+      count_hi[CNT_RQ_DROPPED] = total;
+      if (moved == 0)
+        drop_sure = 1;
+      else if (!rq_sure && !status_cleared) begin
+        drop_status = 1;
+        drop_sure = 1;
+      end
+      if (quiet) begin
+        rq_level = 0;
+        rq_sure = 1;
+        status_cleared = 0;
+      end
+    endfunction
+
+    function bit [31:0] irq_status(bit queue_not_empty);
+      return {29'b0, drop_status, 1'b0, queue_not_empty};
+    endfunction
+
+    // known is low while a drop may or may not have set the status bit that an enable lets through
+    function bit irq_term(bit queue_not_empty, output bit known);
+      known = drop_sure || !irq_enable[2];
+      return (irq_enable[0] && queue_not_empty) || (irq_enable[2] && drop_status);
+    endfunction
+
     // table commands, applied when nothing is in flight
     function state_t install(bit [31:0] sid, bit [31:0] seq, bit [2:0] flags);
       state_t prior;
diff -ruN a/tb/mdd_tb.sv b/tb/mdd_tb.sv
--- a/tb/mdd_tb.sv
+++ b/tb/mdd_tb.sv
@@ -160,6 +160,41 @@
   always @(posedge hclk)
     hcycle <= hcycle + 1;
 
+  // edges that the interrupt tests are timed against
+  realtime clk_rise_time;
+  realtime core_fall_time;
+  realtime fabric_rise_time;
+  realtime irq_rise_time;
+  realtime irq_fall_time;
+  realtime gap_record_time;
+  int irq_rises;
+
+  initial begin
+    clk_rise_time = 0;
+    core_fall_time = 0;
+    fabric_rise_time = 0;
+    irq_rise_time = 0;
+    irq_fall_time = 0;
+    gap_record_time = 0;
+    irq_rises = 0;
+  end
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  always @(negedge rst_n)
+    core_fall_time = $realtime;
+
+  always @(posedge hresetn)
+    fabric_rise_time = $realtime;
+
+  always @(ahb_irq)
+    if (ahb_irq === 1'b1) begin
+      irq_rises++;
+      irq_rise_time = $realtime;
+    end else if (ahb_irq === 1'b0)
+      irq_fall_time = $realtime;
+
   // watchdog
   initial begin
     deadline_ns = 400000.0;
@@ -428,6 +463,8 @@
       fail($sformatf("record with unknown bits: %h", r));
       return;
     end
+    if (r[185:184] == CLASS_GAP)
+      gap_record_time = $realtime;
     if (capture_mode) begin
       captured[r[186]].push_back(r);
       return;
@@ -590,6 +627,10 @@
   bit [31:0] scenario_seq[bit [31:0]];
   bit [31:0] scenario_filler[8];
 
+  // the instrument whose gap records fill the recovery queue
+  bit [31:0] drop_sid;
+  bit [31:0] drop_seq;
+
   // test sequences, as class methods so that Verilator compiles each once
   class bench;
 
@@ -930,6 +971,11 @@
     return feed_queue[0].size() == 0 && feed_queue[1].size() == 0;
   endfunction
 
+  // no record queued, in the design or on its way to the port
+  function bit quiet();
+    return feeds_empty() && sb.pending_count() == 0 && rec_valid == 0;
+  endfunction
+
   task bus_acquire();
     while (bus_busy)
       @(posedge hclk);
@@ -1001,9 +1047,18 @@
   task write_ok(bit [15:0] address, bit [31:0] data);
     bit [31:0] rdata;
     int resp;
+    bit quiet_before;
+    quiet_before = quiet();
     access(1, address, data, 3'd2, rdata, resp);
     if (resp != RESP_OKAY)
       fail($sformatf("write of %h to %h answered %0d", data, address, resp));
+    else
+      case (address)
+        REG_IRQ_ENABLE: sb.write_enable(data);
+        REG_IRQ_STATUS: sb.write_status(data, quiet_before && quiet());
+        REG_RQ_POP: sb.pop_request(quiet_before && quiet());
+        default: ;
+      endcase
   endtask
 
   task read_ok(input bit [15:0] address, output bit [31:0] data);
@@ -1180,10 +1235,34 @@
     end while (got && guard < 40);
     read_check(REG_RQ_SECID, 0, "RQ_SECID with the queue empty");
     read_ok(REG_COUNTERS + 16'(4 * CNT_RQ_DROPPED), dropped);
+    sb.check_counter(CNT_RQ_DROPPED, dropped, where);
     sb.check_requests(popped, dropped - rq_dropped_base, where);
+    sb.requests_drained(dropped, dropped - rq_dropped_base, quiet());
     popped.delete();
     sb.requests.delete();
     rq_dropped_base = dropped;
+    check_irq_status(0, where);
+  endtask
+
+  // IRQ_STATUS against the reference, bit 2 only where it is known
+  task check_irq_status(bit queue_not_empty, string where);
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [31:0] mask;
+    read_ok(REG_IRQ_STATUS, value);
+    expected = sb.irq_status(queue_not_empty);
+    mask = sb.drop_sure ? 32'hFFFF_FFFF : 32'hFFFF_FFFB;
+    if ((value & mask) != (expected & mask))
+      fail($sformatf("%s: IRQ_STATUS %h, expected %h", where, value, expected));
+  endtask
+
+  // ahb_irq against the reference, a few cycles of each clock after the last change
+  task check_irq_term(bit queue_not_empty, string where);
+    bit known;
+    bit expected;
+    expected = sb.irq_term(queue_not_empty, known);
+    if (known)
+      check_irq(expected, where);
   endtask
 
   task popper();
@@ -1707,6 +1786,9 @@
       kind = case_setup[i][55:52];
       address = case_setup[i][47:32];
       data = case_setup[i][31:0];
+      // the cases were written for revision 0x00, so an ID read expects this bench's metal revision instead
+      if (kind == 4'd2 && address == REG_ID)
+        data[7:0] = ID_VALUE[7:0];
       case (kind)
         4'd1: write_ok(address, data);
         4'd2: read_check(address, data, {"case ", name, " setup"});
@@ -2305,9 +2387,9 @@
     write_ok(REG_IRQ_ENABLE, 3);
     check_irq(1, "both enabled");
     write_ok(REG_IRQ_STATUS, 2);
-    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS, overflow never set");
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS, overflow never set, requests dropped");
     write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    read_check(REG_IRQ_ENABLE, 3, "IRQ_ENABLE reads its fields only");
+    read_check(REG_IRQ_ENABLE, 7, "IRQ_ENABLE reads its fields only");
     write_ok(REG_IRQ_ENABLE, 0);
     check_irq(0, "interrupts disabled");
     drain_requests("recovery queue");
@@ -2664,6 +2746,7 @@
         if (after_count == before_count - 1) begin
           popped.push_back(sb.requests[rq_taken]);
           rq_taken++;
+          sb.pop_request(0);
         end
         if (after_count > 0) begin
           read_check(REG_RQ_SECID, sb.requests[rq_taken].sid, "head after a fabric reset");
@@ -3533,7 +3616,7 @@
             seen[i] = value;
           end
         5: begin
-          enable = gen.range(0, 3);
+          enable = gen.range(0, 7);
           write_ok(REG_IRQ_ENABLE, enable);
           read_check(REG_IRQ_ENABLE, enable, "IRQ_ENABLE in traffic");
         end
@@ -3557,6 +3640,390 @@
       table_read(spare[i]);
   endtask
 
+  // dropped-request status bit of revision 0x01
+
+  task test_revision();
+    bit [31:0] id;
+    read_ok(REG_ID, id);
+    if (id[31:8] != 24'h4D4401)
+      fail($sformatf("ID[31:8] reads %h, expected 4d4401", id[31:8]));
+    if (id[7:0] != 8'h01)
+      fail($sformatf("ID[7:0] reads metal revision %h, expected 01", id[7:0]));
+    write_ok(REG_ID, ~id);
+    read_check(REG_ID, 32'h4D44_0101, "ID after a write");
+  endtask
+
+  task drop_setup();
+    if (t_dense == null)
+      standard_setup(16, 8, 0);
+    drop_sid = fresh_sid();
+    drop_seq = 1000;
+    install(drop_sid, drop_seq, 3'b001);
+  endtask
+
+  // gap records of the drop instrument, two numbers apart
+  task send_gaps(int feed, int count);
+    update_t updates[$];
+    for (int i = 0; i < count; i++) begin
+      drop_seq += 2;
+      updates.push_back(source.random_fields(drop_sid, drop_seq));
+    end
+    send_fixed(feed, updates);
+  endtask
+
+  task fill_queue();
+    bit [31:0] status;
+    read_ok(REG_STATUS, status);
+    if (status[7:3] < 16) begin
+      send_gaps(0, 16 - status[7:3]);
+      drain(32);
+    end
+    check_status(16, "recovery queue filled");
+  endtask
+
+  task read_dropped(output bit [31:0] value);
+    read_ok(REG_COUNTERS + 16'(4 * CNT_RQ_DROPPED), value);
+  endtask
+
+  task check_dropped(bit [31:0] base, int count, string where);
+    bit [31:0] after;
+    read_dropped(after);
+    if (after - base != count)
+      fail($sformatf("%s: RQ_DROPPED moved by %0d, expected %0d", where, after - base, count));
+  endtask
+
+  // ahb_irq must reach the level within limit hclk cycles
+  task wait_irq(bit level, int limit, string where);
+    int waited;
+    waited = 0;
+    while (ahb_irq !== level && waited < limit) begin
+      @(posedge hclk);
+      waited++;
+    end
+    if (ahb_irq !== level)
+      fail($sformatf("%s: ahb_irq still %b after %0d hclk cycles", where, ahb_irq, limit));
+  endtask
+
+  task test_drop_flag();
+    bit [31:0] base;
+    bit got;
+    drop_setup();
+
+    // enable and status fields
+    write_ok(REG_IRQ_ENABLE, 4);
+    read_check(REG_IRQ_ENABLE, 4, "IRQ_ENABLE[2] alone");
+    write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
+    read_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE with its fields written 0");
+    write_ok(REG_IRQ_ENABLE, 7);
+    read_check(REG_IRQ_ENABLE, 7, "IRQ_ENABLE, every field");
+    write_ok(REG_IRQ_ENABLE, 0);
+    write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS before any drop");
+
+    // a full queue, then one request more
+    fill_queue();
+    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS with the queue full and nothing dropped");
+    read_dropped(base);
+    send_gaps(0, 1);
+    drain(32);
+    check_dropped(base, 1, "one request dropped");
+    check_status(16, "one request dropped");
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a drop");
+    check_irq_status(1, "after a drop");
+
+    // writes that leave the bit
+    write_ok(REG_IRQ_STATUS, 0);
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a write of 0");
+    write_ok(REG_IRQ_STATUS, 32'hFFFF_FFFB);
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a write of 1 to every bit but 2");
+
+    // a write of 1 clears it and leaves the counter
+    write_ok(REG_IRQ_STATUS, 4);
+    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS after a write of 1 to bit 2");
+    check_dropped(base, 1, "after the clear");
+    check_irq_status(1, "after the clear");
+
+    // four requests of one packet, up to two a cycle
+    read_dropped(base);
+    send_gaps(0, 4);
+    drain(32);
+    check_dropped(base, 4, "four requests dropped");
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after four drops");
+    write_ok(REG_IRQ_STATUS, 4);
+    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS cleared after four drops");
+
+    // a pop makes room, so the next request is queued and the bit stays clear
+    pop_request(got);
+    check_status(15, "one request popped");
+    read_dropped(base);
+    send_gaps(0, 1);
+    drain(32);
+    check_dropped(base, 0, "a request with room in the queue");
+    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS with room for the request");
+
+    // a drop from feed B
+    send_gaps(1, 1);
+    drain(32);
+    check_dropped(base, 1, "a request of feed B dropped");
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a drop from feed B");
+    settle("drop flag");
+    read_check(REG_IRQ_STATUS, 4, "IRQ_STATUS with the queue drained");
+    write_ok(REG_IRQ_STATUS, 4);
+    read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS at the end");
+  endtask
+
+  task test_drop_irq();
+    int rises;
+    realtime answered;
+    drop_setup();
+    fill_queue();
+    write_ok(REG_IRQ_ENABLE, 0);
+    check_irq(0, "queue full, interrupts disabled");
+
+    // IRQ_ENABLE 0, and then the overflow enable alone, let no drop through
+    rises = irq_rises;
+    send_gaps(0, 1);
+    drain(32);
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a drop");
+    write_ok(REG_IRQ_ENABLE, 2);
+    check_irq(0, "a drop with IRQ_ENABLE[1] alone");
+    if (irq_rises != rises)
+      fail("ahb_irq rose on a drop with IRQ_ENABLE[2] low");
+
+    // the enable gates a bit that is set
+    write_ok(REG_IRQ_ENABLE, 4);
+    answered = $realtime;
+    wait_irq(1, 8, "IRQ_ENABLE[2] set with the bit set");
+    note($sformatf("ahb_irq high %0.2f ns after the enable was answered", irq_rise_time - answered));
+    write_ok(REG_IRQ_ENABLE, 0);
+    wait_irq(0, 8, "IRQ_ENABLE[2] cleared with the bit set");
+    write_ok(REG_IRQ_ENABLE, 4);
+    wait_irq(1, 8, "IRQ_ENABLE[2] set again");
+
+    // the clear takes it down, with the queue still full
+    write_ok(REG_IRQ_STATUS, 4);
+    answered = $realtime;
+    wait_irq(0, 8, "IRQ_STATUS[2] cleared");
+    note($sformatf("ahb_irq low %0.2f ns after the clear was answered", irq_fall_time - answered));
+    rises = irq_rises;
+    check_irq(0, "IRQ_STATUS[2] cleared, queue full");
+    if (irq_rises != rises)
+      fail("ahb_irq rose after the clear with only IRQ_ENABLE[2] set");
+
+    // a drop with the enable set raises it a few cycles after its record leaves
+    send_gaps(0, 1);
+    wait_irq(1, 400, "a drop with IRQ_ENABLE[2] set");
+    drain(32);
+    note($sformatf("ahb_irq high %0.2f ns after the dropped request's record", irq_rise_time - gap_record_time));
+    if (irq_rise_time - gap_record_time > 4 * 1.241 + 4 * 2.5)
+      fail($sformatf("ahb_irq high %0.2f ns after the record of the dropped request",
+                     irq_rise_time - gap_record_time));
+    check_irq_term(1, "after a drop with IRQ_ENABLE[2] set");
+    write_ok(REG_IRQ_STATUS, 4);
+    wait_irq(0, 8, "IRQ_STATUS[2] cleared after the drop");
+    settle("drop interrupt");
+    check_irq_term(0, "drop interrupt at the end");
+    write_ok(REG_IRQ_ENABLE, 0);
+  endtask
+
+  // In a timed trial the gap packet is queued behind some idle beats at an hclk edge of a fixed clk phase, and a
+  // write is presented a fixed number of hclk cycles later. A write of RQ_POP and one of IRQ_STATUS take the same
+  // path through the bridge, so at the same timing they act in the same clk cycle.
+  localparam int MEET_DELAY = 6;
+
+  task aligned_edge();
+    realtime phase;
+    int guard;
+    guard = 0;
+    forever begin
+      @(posedge hclk);
+      phase = $realtime - clk_rise_time;
+      if (phase > 0.45 && phase < 0.6)
+        break;
+      if (++guard > 200) begin
+        fail("no hclk edge at the chosen clk phase");
+        break;
+      end
+    end
+  endtask
+
+  task meet_trial(int idle, bit [15:0] address, bit [31:0] wdata, output bit [31:0] moved,
+                  output bit [31:0] irq_status);
+    bit [31:0] base;
+    bit [31:0] after;
+    request_t head;
+    fill_queue();
+    read_ok(REG_RQ_SECID, head.sid);
+    read_ok(REG_RQ_EXPECTED, head.expected);
+    read_ok(REG_RQ_RECEIVED, head.received);
+    read_ok(REG_IRQ_STATUS, irq_status);
+    if (irq_status[2])
+      write_ok(REG_IRQ_STATUS, 4);
+    read_dropped(base);
+    bus_acquire();
+    aligned_edge();
+    push_idle(0, idle);
+    send_gaps(0, 1);
+    repeat (MEET_DELAY)
+      @(posedge hclk);
+    post_transfer(1, address, wdata);
+    wait (!bus_pending);
+    bus_busy = 0;
+    if (answer_resp != RESP_OKAY)
+      fail($sformatf("timed write of %h to %h answered %0d", wdata, address, answer_resp));
+    if (address == REG_RQ_POP) begin
+      popped.push_back(head);
+      sb.pop_request(0);
+    end else
+      sb.write_status(wdata, 0);
+    drain(32);
+    read_dropped(after);
+    moved = after - base;
+    read_ok(REG_IRQ_STATUS, irq_status);
+  endtask
+
+  task test_drop_meet();
+    bit [31:0] moved;
+    bit [31:0] status;
+    int boundary;
+    bit expected;
+    drop_setup();
+    extend_deadline(400000.0);
+
+    // a pop wins over a request of its own cycle, so the first idle count with no drop puts the request in the
+    // cycle of the write
+    boundary = -1;
+    for (int idle = 0; idle <= 24; idle++) begin
+      meet_trial(idle, REG_RQ_POP, 1, moved, status);
+      if (moved > 1)
+        fail($sformatf("pop trial at %0d idle beats: RQ_DROPPED moved by %0d", idle, moved));
+      if (moved == 0 && boundary < 0)
+        boundary = idle;
+      if (moved != 0 && boundary >= 0)
+        fail($sformatf("pop trial at %0d idle beats dropped, after none dropped from %0d on", idle, boundary));
+    end
+    if (boundary < 3) begin
+      fail($sformatf("pop trials found no drop ahead of the write (boundary %0d)", boundary));
+      settle("drop meet");
+      return;
+    end
+    note($sformatf("drop meet: a pop acts first from %0d idle beats on", boundary));
+
+    // The status bit is set at the edge after the one at which the request met the full queue. One idle beat
+    // fewer than the boundary puts the clear in that cycle, and two fewer put it after the set.
+    for (int idle = boundary - 3; idle <= boundary + 1; idle++) begin
+      meet_trial(idle, REG_IRQ_STATUS, 4, moved, status);
+      expected = idle >= boundary - 1;
+      if (moved != 1)
+        fail($sformatf("clear trial at %0d idle beats: RQ_DROPPED moved by %0d, expected 1", idle, moved));
+      if (status[2] != expected)
+        fail($sformatf("clear in cycle %0d after the request met the full queue: IRQ_STATUS %h, bit 2 expected %b",
+                       boundary - idle, status, expected));
+    end
+    settle("drop meet");
+    write_ok(REG_IRQ_STATUS, 4);
+    read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS at the end");
+  endtask
+
+  // each reset alone in traffic, with an access presented in the first hclk cycle after it ends
+  task reset_stream();
+    for (int i = 0; i < 24; i++) begin
+      packet p;
+      p = workload_packet();
+      send(0, p, 10);
+      send(1, p, 10);
+    end
+  endtask
+
+  task test_drop_resets();
+    int rises;
+    longint start;
+    drop_setup();
+    extend_deadline(400000.0);
+    fill_queue();
+    send_gaps(0, 1);
+    drain(32);
+    write_ok(REG_IRQ_ENABLE, 4);
+    wait_irq(1, 8, "a drop before the resets");
+
+    // hresetn alone: both bits kept, ahb_irq back after the bridge leaves reset
+    start = next_beat(0);
+    reset_stream();
+    wait_driven(0, start + 40);
+    bus_acquire();
+    @(posedge hclk);
+    follow = 1;
+    follow_write = 0;
+    follow_address = REG_IRQ_STATUS;
+    post_reset(2, 0, 16);
+    wait_servers();
+    bus_busy = 0;
+    if (follow_resp != RESP_OKAY || follow_rdata != 5)
+      fail($sformatf("IRQ_STATUS read right after hresetn rose answered %0d with %h, expected 5", follow_resp,
+                     follow_rdata));
+    wait_irq(1, 8, "after hresetn");
+    if (irq_rise_time < fabric_rise_time)
+      fail("ahb_irq did not fall during hresetn");
+    else
+      note($sformatf("ahb_irq high %0.2f ns after hresetn rose", irq_rise_time - fabric_rise_time));
+    if (irq_rise_time - fabric_rise_time > 8 * 2.5)
+      fail($sformatf("ahb_irq high %0.2f ns after hresetn rose", irq_rise_time - fabric_rise_time));
+    read_check(REG_IRQ_ENABLE, 4, "IRQ_ENABLE after hresetn alone");
+    check_irq_status(1, "after hresetn alone");
+    settle("traffic across hresetn");
+    read_check(REG_IRQ_STATUS, 4, "IRQ_STATUS after hresetn alone and the queue drained");
+    check_irq(1, "bit 2 kept through hresetn");
+
+    // rst_n alone: both bits cleared, ahb_irq low through the sweep
+    start = next_beat(0);
+    reset_stream();
+    wait_driven(0, start + 40);
+    sb.loosen(0);
+    sb.loosen(1);
+    rises = irq_rises;
+    bus_acquire();
+    @(posedge clk);
+    follow = 1;
+    follow_write = 0;
+    follow_address = REG_IRQ_STATUS;
+    post_reset(1, 0, 16);
+    wait_servers();
+    bus_busy = 0;
+    sb.reset();
+    rq_dropped_base = 0;
+    truncate_feed(0);
+    truncate_feed(1);
+    if (follow_resp != RESP_ERROR)
+      fail($sformatf("IRQ_STATUS read right after rst_n rose answered %0d during the sweep", follow_resp));
+    if (ahb_irq !== 1'b0 || irq_fall_time < core_fall_time)
+      fail($sformatf("ahb_irq %b when rst_n rose", ahb_irq));
+    else
+      note($sformatf("ahb_irq low %0.2f ns after rst_n fell", irq_fall_time - core_fall_time));
+    wait_ready();
+    if (irq_rises != rises)
+      fail("ahb_irq rose during the core reset or the sweep");
+    read_check(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n alone");
+    read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_n alone");
+    read_check(REG_COUNTERS + 16'(4 * CNT_RQ_DROPPED), 0, "RQ_DROPPED after rst_n alone");
+    check_irq(0, "after rst_n alone");
+
+    // the bit works again after the sweep
+    set_enable(2'b11);
+    drop_sid = fresh_sid();
+    drop_seq = 5000;
+    install(drop_sid, drop_seq, 3'b001);
+    write_ok(REG_IRQ_ENABLE, 4);
+    fill_queue();
+    send_gaps(0, 1);
+    wait_irq(1, 400, "a drop after rst_n");
+    drain(32);
+    read_check(REG_IRQ_STATUS, 5, "IRQ_STATUS after a drop following rst_n");
+    settle("after rst_n");
+    write_ok(REG_IRQ_STATUS, 4);
+    write_ok(REG_IRQ_ENABLE, 0);
+    check_irq(0, "drop resets at the end");
+  endtask
+
   endclass
 
   bench tests;
@@ -3582,14 +4049,33 @@
       "backpressure": tests.test_backpressure();
       "mixed": tests.test_mixed();
       "counterexamples": tests.test_counterexamples();
+      "revision": tests.test_revision();
+      "drop_flag": tests.test_drop_flag();
+      "drop_irq": tests.test_drop_irq();
+      "drop_meet": tests.test_drop_meet();
+      "drop_resets": tests.test_drop_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    // sign-off takes twelve runs at most, so a run can name a second test
+    // sign-off takes twelve runs at most, so a run can name more tests, separated by commas
     if ($value$plusargs("then=%s", then_test)) begin
-      if (then_test == "counterexamples")
-        tests.test_counterexamples();
-      else
-        fail($sformatf("unknown test %s", then_test));
+      string name;
+      name = "";
+      for (int index = 0; index <= then_test.len(); index++) begin
+        if (index == then_test.len() || then_test[index] == ",") begin
+          case (name)
+            "counterexamples": tests.test_counterexamples();
+            "revision": tests.test_revision();
+            "drop_flag": tests.test_drop_flag();
+            "drop_irq": tests.test_drop_irq();
+            "drop_meet": tests.test_drop_meet();
+            "drop_resets": tests.test_drop_resets();
+            default: fail($sformatf("unknown test %s", name));
+          endcase
+          name = "";
+        end else begin
+          name = {name, then_test.substr(index, index)};
+        end
+      end
     end
     finish_bench();
   end
diff -ruN a/tb/mdd_tb_pkg.sv b/tb/mdd_tb_pkg.sv
--- a/tb/mdd_tb_pkg.sv
+++ b/tb/mdd_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam bit [15:0] REG_COUNTERS = 16'h0080;
   localparam bit [15:0] REG_SCHEMA_A = 16'h1000;
   localparam bit [15:0] REG_SCHEMA_B = 16'h1400;
-  localparam bit [31:0] ID_VALUE = 32'h4D44_0100;
+  localparam bit [31:0] ID_VALUE = 32'h4D44_0101;
 
   // counter numbers, 0x80 + 4 * n
   localparam int CNT_PACKETS = 0;
