module feed_miter
  import mdd_pkg::*;
(
  input logic         clk,
  input logic         reset,
  input logic         scan_en,
  input logic [127:0] tdata,
  input logic [15:0]  tkeep,
  input logic         tlast,
  input logic         tvalid,
  input logic         enable,
  input logic         table_ready,
  input logic         schema_req,
  input logic         schema_write,
  input logic [7:0]   schema_addr,
  input logic [31:0]  schema_wdata,
  input logic         push_room
);
  logic idle_reference;
  logic ev_packet_reference;
  logic ev_message_reference;
  logic [1:0] ev_entries_reference;
  logic ev_dropped_reference;
  logic ev_unknown_reference;
  logic [31:0] schema_rdata_reference;
  logic schema_done_reference;
  logic [1:0] push_valid_reference;
  entry_t [1:0] push_entry_reference;
  logic idle_mutant;
  logic ev_packet_mutant;
  logic ev_message_mutant;
  logic [1:0] ev_entries_mutant;
  logic ev_dropped_mutant;
  logic ev_unknown_mutant;
  logic [31:0] schema_rdata_mutant;
  logic schema_done_mutant;
  logic [1:0] push_valid_mutant;
  entry_t [1:0] push_entry_mutant;

  feed_front u_reference (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tdata        (tdata),
    .tkeep        (tkeep),
    .tlast        (tlast),
    .tvalid       (tvalid),
    .enable       (enable),
    .table_ready  (table_ready),
    .idle         (idle_reference),
    .ev_packet    (ev_packet_reference),
    .ev_message   (ev_message_reference),
    .ev_entries   (ev_entries_reference),
    .ev_dropped   (ev_dropped_reference),
    .ev_unknown   (ev_unknown_reference),
    .schema_req   (schema_req),
    .schema_write (schema_write),
    .schema_addr  (schema_addr),
    .schema_wdata (schema_wdata),
    .schema_rdata (schema_rdata_reference),
    .schema_done  (schema_done_reference),
    .push_valid   (push_valid_reference),
    .push_entry   (push_entry_reference),
    .push_room    (push_room)
  );

  feed_front_mutant #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .tdata        (tdata),
    .tkeep        (tkeep),
    .tlast        (tlast),
    .tvalid       (tvalid),
    .enable       (enable),
    .table_ready  (table_ready),
    .idle         (idle_mutant),
    .ev_packet    (ev_packet_mutant),
    .ev_message   (ev_message_mutant),
    .ev_entries   (ev_entries_mutant),
    .ev_dropped   (ev_dropped_mutant),
    .ev_unknown   (ev_unknown_mutant),
    .schema_req   (schema_req),
    .schema_write (schema_write),
    .schema_addr  (schema_addr),
    .schema_wdata (schema_wdata),
    .schema_rdata (schema_rdata_mutant),
    .schema_done  (schema_done_mutant),
    .push_valid   (push_valid_mutant),
    .push_entry   (push_entry_mutant),
    .push_room    (push_room)
  );

  // the macro's x checks mean nothing with two-valued signals, and their comparisons with x would become free values
  defparam u_reference.u_schema.u_ram.corrupt_mem_on_X_p = 1'b0;

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // the walkers load their position from write_index in the reset cycle, before feed_in's own reset has acted,
  // and reload it in the next cycle, when active is still 0
  logic settled = 1'b0;

  always_ff @(posedge clk)
    settled <= !first;

  // registers without a reset start apart in the two walkers, so their equality counts from their first load
  logic message_loaded;
  logic [6:0] word_written;

  always_ff @(posedge clk) begin
    if (first) begin
      message_loaded <= 1'b0;
      word_written <= 7'd0;
    end else begin
      message_loaded <= message_loaded | u_reference.u_walker.msg_take | u_reference.u_walker.end_take;
      word_written <= word_written | u_reference.u_walker.word_arriving |
                      {6'd0, u_reference.u_walker.new_read & u_reference.u_walker.new_held};
    end
  end

  // a realign slot and its keep count start apart in the two copies and agree from their first write
  logic [7:0] slot_written;

  always_ff @(posedge clk) begin
    if (first)
      slot_written <= 8'd0;
    else if (u_reference.u_feed_in.accept)
      slot_written[u_reference.u_feed_in.write_index[2:0]] <= 1'b1;
  end

  // outputs of feed_front, the entries and the host's read data with their valid
  always_comb begin
    if (first)
      assume (reset);
    if (!first) begin
      idle: assert (idle_mutant == idle_reference);
      ev_packet: assert (ev_packet_mutant == ev_packet_reference);
      ev_message: assert (ev_message_mutant == ev_message_reference);
      ev_entries: assert (ev_entries_mutant == ev_entries_reference);
      ev_dropped: assert (ev_dropped_mutant == ev_dropped_reference);
      ev_unknown: assert (ev_unknown_mutant == ev_unknown_reference);
      schema_done: assert (schema_done_mutant == schema_done_reference);
      if (schema_done_reference)
        schema_rdata: assert (schema_rdata_mutant == schema_rdata_reference);
      push_valid: assert (push_valid_mutant == push_valid_reference);
      if (push_valid_reference[0])
        push_entry_0: assert (push_entry_mutant[0] == push_entry_reference[0]);
      if (push_valid_reference[1])
        push_entry_1: assert (push_entry_mutant[1] == push_entry_reference[1]);
      push_in_order: assert (!push_valid_reference[1] || push_valid_reference[0]);
    end
  end

  // the walkers' ports toward the schema RAM, which the two copies share
  always_comb begin
    if (!first) begin
      ram_ce: assert (u_mutant.ram_ce == u_reference.ram_ce);
      ram_we: assert (u_mutant.ram_we == u_reference.ram_we);
      if (u_reference.ram_ce)
        ram_addr: assert (u_mutant.ram_addr == u_reference.ram_addr);
      ram_wdata: assert (u_mutant.ram_wdata == u_reference.ram_wdata);
    end
  end

  // walker outputs as in the walker's own miter
  always_comb begin
    if (!first) begin
      issue_valid: assert (u_mutant.issue_valid == u_reference.issue_valid);
      if (u_reference.issue_valid[0])
        issue_start_0: assert (u_mutant.issue_start[0] == u_reference.issue_start[0]);
      if (u_reference.issue_valid[1])
        issue_start_1: assert (u_mutant.issue_start[1] == u_reference.issue_start[1]);
      if (u_reference.issue_valid != 2'd0)
        issue_fields: assert (u_mutant.issue_length == u_reference.issue_length &&
                              u_mutant.issue_offsets_a == u_reference.issue_offsets_a &&
                              u_mutant.issue_offsets_b == u_reference.issue_offsets_b &&
                              u_mutant.issue_msg_num == u_reference.issue_msg_num &&
                              u_mutant.issue_window == u_reference.issue_window);
      walker_events: assert (u_mutant.message_taken == u_reference.message_taken &&
                             u_mutant.packet_dropped == u_reference.packet_dropped &&
                             u_mutant.message_unknown == u_reference.message_unknown &&
                             u_mutant.walker_busy == u_reference.walker_busy);
    end
  end

  // port register and realign buffer
  always_comb begin
    if (!first) begin
      same_active: assert (u_mutant.active == u_reference.active);
      same_port: assert (u_mutant.u_feed_in.u_own.port_valid == u_reference.u_feed_in.port_valid &&
                         u_mutant.u_feed_in.u_own.port_data == u_reference.u_feed_in.port_data &&
                         u_mutant.u_feed_in.u_own.port_keep == u_reference.u_feed_in.port_keep &&
                         u_mutant.u_feed_in.u_own.port_last == u_reference.u_feed_in.port_last);
      same_packet: assert (u_mutant.u_feed_in.u_own.at_start == u_reference.u_feed_in.at_start &&
                           u_mutant.u_feed_in.u_own.writing == u_reference.u_feed_in.writing &&
                           u_mutant.u_feed_in.u_own.write_index == u_reference.u_feed_in.write_index &&
                           u_mutant.u_feed_in.u_own.slot_last == u_reference.u_feed_in.slot_last);
    end
  end

  logic [7:0] slot_differs;

  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_differs[s] = u_mutant.u_feed_in.own_window[s] != u_reference.window[s] ||
                        u_mutant.u_feed_in.own_slot_keep[s] != u_reference.slot_keep[s];
  end

  always_comb begin
    if (!first)
      same_slots: assert ((slot_differs & slot_written) == 8'd0);
  end

  // extractor stages, data registers while their valid is set
  always_comb begin
    if (!first) begin
      same_extract_valid_0: assert (u_mutant.g_extractor[0].u_extractor.stage_valid == u_reference.g_extractor[0].u_extractor.stage_valid &&
                                u_mutant.g_extractor[0].u_extractor.out_valid == u_reference.g_extractor[0].u_extractor.out_valid);
      if (u_reference.g_extractor[0].u_extractor.stage_valid)
        same_stage_0: assert (u_mutant.g_extractor[0].u_extractor.stage_bytes == u_reference.g_extractor[0].u_extractor.stage_bytes &&
                               u_mutant.g_extractor[0].u_extractor.stage_offsets_a == u_reference.g_extractor[0].u_extractor.stage_offsets_a &&
                               u_mutant.g_extractor[0].u_extractor.stage_offsets_b == u_reference.g_extractor[0].u_extractor.stage_offsets_b &&
                               u_mutant.g_extractor[0].u_extractor.stage_msg_num == u_reference.g_extractor[0].u_extractor.stage_msg_num);
      if (u_reference.g_extractor[0].u_extractor.out_valid)
        same_entry_0: assert (u_mutant.g_extractor[0].u_extractor.out_entry == u_reference.g_extractor[0].u_extractor.out_entry);
      same_extract_valid_1: assert (u_mutant.g_extractor[1].u_extractor.stage_valid == u_reference.g_extractor[1].u_extractor.stage_valid &&
                                u_mutant.g_extractor[1].u_extractor.out_valid == u_reference.g_extractor[1].u_extractor.out_valid);
      if (u_reference.g_extractor[1].u_extractor.stage_valid)
        same_stage_1: assert (u_mutant.g_extractor[1].u_extractor.stage_bytes == u_reference.g_extractor[1].u_extractor.stage_bytes &&
                               u_mutant.g_extractor[1].u_extractor.stage_offsets_a == u_reference.g_extractor[1].u_extractor.stage_offsets_a &&
                               u_mutant.g_extractor[1].u_extractor.stage_offsets_b == u_reference.g_extractor[1].u_extractor.stage_offsets_b &&
                               u_mutant.g_extractor[1].u_extractor.stage_msg_num == u_reference.g_extractor[1].u_extractor.stage_msg_num);
      if (u_reference.g_extractor[1].u_extractor.out_valid)
        same_entry_1: assert (u_mutant.g_extractor[1].u_extractor.out_entry == u_reference.g_extractor[1].u_extractor.out_entry);
    end
  end

  localparam logic [2:0] S_ROOT = 3'd1;
  localparam logic [2:0] S_GHDR = 3'd2;
  localparam logic [2:0] S_ENT = 3'd3;
  localparam logic [2:0] S_DROP = 3'd4;

  logic [2:0] state;
  logic       in_message;
  logic [2:0] issue_b_index;
  logic [2:0] top_word_index;

  assign state = u_reference.u_walker.state;
  assign in_message = state == S_ROOT || state == S_GHDR || state == S_ENT;
  assign issue_b_index = {u_reference.u_walker.issue_group, 1'b0} + 3'd2;
  assign top_word_index = {u_reference.u_walker.top_group, 1'b1};

  logic [6:0] word_differs;

  always_comb begin
    for (int o = 0; o < 7; o++)
      word_differs[o] = u_mutant.u_walker.words[o] != u_reference.u_walker.words[o];
  end

  // the reference walker alone
  always_comb begin
    if (!first) begin
      top_group_below_3: assert (u_reference.u_walker.top_group != 2'd3);
      root_at_top: assert (state != S_ROOT || (!u_reference.u_walker.in_nested && u_reference.u_walker.top_group == 2'd0));
      nested_verified: assert (!u_reference.u_walker.in_nested || u_reference.u_walker.verified);
      verified_template: assert (!u_reference.u_walker.verified || u_reference.u_walker.word_ready[0]);
      template_first: assert ((u_reference.u_walker.word_ready[6:1] | u_reference.u_walker.word_arriving[6:1]) == 6'd0 ||
                              u_reference.u_walker.word_ready[0]);
      loader_cached: assert ((u_reference.u_walker.word_ready == 7'd0 && u_reference.u_walker.word_arriving == 7'd0 &&
                              !u_reference.u_walker.load_active) || u_reference.u_walker.cache_valid);
      cached_template: assert (!u_reference.u_walker.cache_valid || u_reference.u_walker.word_ready[0] || u_reference.u_walker.word_arriving[0]);
      top_word_ready: assert (!(state == S_ENT || u_reference.u_walker.in_nested) || u_reference.u_walker.word_ready[top_word_index]);
      message_before: assert (!(in_message || u_reference.u_walker.verdict_wait || u_reference.u_walker.cache_valid ||
                                u_reference.u_walker.issue_raw != 2'd0) || message_loaded);
      ready_written: assert ((u_reference.u_walker.word_ready & ~word_written) == 7'd0);
      issue_word_b: assert (u_reference.u_walker.issue_raw == 2'd0 || word_written[issue_b_index] ||
                            u_reference.u_walker.word_arriving[issue_b_index]);
    end
  end

  // the two walkers side by side
  always_comb begin
    if (settled) begin
      same_state: assert (u_mutant.u_walker.state == u_reference.u_walker.state);
      same_progress: assert (u_mutant.u_walker.end_seen == u_reference.u_walker.end_seen && u_mutant.u_walker.tail == u_reference.u_walker.tail &&
                             u_mutant.u_walker.post == u_reference.u_walker.post && u_mutant.u_walker.started == u_reference.u_walker.started);
      same_verdict: assert (u_mutant.u_walker.next_num == u_reference.u_walker.next_num && u_mutant.u_walker.verified == u_reference.u_walker.verified &&
                            u_mutant.u_walker.verdict_wait == u_reference.u_walker.verdict_wait &&
                            u_mutant.u_walker.top_group == u_reference.u_walker.top_group);
      same_successor: assert (u_mutant.u_walker.next_first == u_reference.u_walker.next_first &&
                              u_mutant.u_walker.next_valid == u_reference.u_walker.next_valid &&
                              u_mutant.u_walker.next_beats == u_reference.u_walker.next_beats &&
                              u_mutant.u_walker.next_end == u_reference.u_walker.next_end);
      if (u_reference.u_walker.next_end)
        same_next_keep: assert (u_mutant.u_walker.next_keep == u_reference.u_walker.next_keep);
      same_loader: assert (u_mutant.u_walker.load_active == u_reference.u_walker.load_active &&
                           u_mutant.u_walker.load_index == u_reference.u_walker.load_index &&
                           u_mutant.u_walker.word_ready == u_reference.u_walker.word_ready &&
                           u_mutant.u_walker.word_arriving == u_reference.u_walker.word_arriving &&
                           u_mutant.u_walker.cache_slot == u_reference.u_walker.cache_slot &&
                           u_mutant.u_walker.cache_valid == u_reference.u_walker.cache_valid);
      if (u_reference.u_walker.cache_valid)
        same_load_slot: assert (u_mutant.u_walker.load_slot == u_reference.u_walker.load_slot);
      same_words: assert ((word_differs & word_written) == 7'd0);
      same_prefetch: assert (u_mutant.u_walker.pre_valid == u_reference.u_walker.pre_valid &&
                             u_mutant.u_walker.pre_arriving == u_reference.u_walker.pre_arriving);
      if (u_reference.u_walker.pre_valid)
        same_prefetch_word: assert (u_mutant.u_walker.pre_slot == u_reference.u_walker.pre_slot &&
                                    u_mutant.u_walker.pre_word == u_reference.u_walker.pre_word);
      if (u_reference.u_walker.pre_arriving)
        same_prefetch_slot: assert (u_mutant.u_walker.pre_arriving_slot == u_reference.u_walker.pre_arriving_slot);
      same_host: assert (u_mutant.u_walker.host_pending == u_reference.u_walker.host_pending &&
                         u_mutant.u_walker.host_answer == u_reference.u_walker.host_answer);
      if (u_reference.u_walker.host_answer)
        same_host_data: assert (u_mutant.u_walker.host_data == u_reference.u_walker.host_data);
      same_issue_valid: assert (u_mutant.u_walker.issue_raw == u_reference.u_walker.issue_raw);
      if (u_reference.u_walker.issue_raw != 2'd0)
        same_issue: assert (u_mutant.u_walker.issue_start == u_reference.u_walker.issue_start &&
                            u_mutant.u_walker.issue_length == u_reference.u_walker.issue_length &&
                            u_mutant.u_walker.issue_offsets_a == u_reference.u_walker.issue_offsets_a &&
                            u_mutant.u_walker.issue_group == u_reference.u_walker.issue_group &&
                            u_mutant.u_walker.issue_msg_num == u_reference.u_walker.issue_msg_num &&
                            u_mutant.u_walker.issue_window == u_reference.u_walker.issue_window);
      if (message_loaded)
        same_message: assert (u_mutant.u_walker.msg_size == u_reference.u_walker.msg_size &&
                              u_mutant.u_walker.msg_root == u_reference.u_walker.msg_root &&
                              u_mutant.u_walker.msg_template == u_reference.u_walker.msg_template &&
                              u_mutant.u_walker.msg_num == u_reference.u_walker.msg_num &&
                              u_mutant.u_walker.msg_end_pos == u_reference.u_walker.msg_end_pos);

      // mutant 26 takes a group header in the cycle of the short block drop, which moves these registers. each
      // is reloaded before it is next read, so equality is asked only where they are read.
      if (state != S_DROP)
        same_position: assert (u_mutant.u_walker.cursor == u_reference.u_walker.cursor &&
                               u_mutant.u_walker.header_pos == u_reference.u_walker.header_pos &&
                               u_mutant.u_walker.avail == u_reference.u_walker.avail &&
                               u_mutant.u_walker.in_nested == u_reference.u_walker.in_nested);
      if (in_message)
        same_left: assert (u_mutant.u_walker.left == u_reference.u_walker.left);
      if (u_reference.u_walker.in_nested)
        same_parent: assert (u_mutant.u_walker.nested_group == u_reference.u_walker.nested_group &&
                             u_mutant.u_walker.parent_left_count == u_reference.u_walker.parent_left_count &&
                             u_mutant.u_walker.parent_length == u_reference.u_walker.parent_length);
      if (state == S_ENT || (state == S_GHDR && u_reference.u_walker.in_nested))
        same_top_nested: assert (u_mutant.u_walker.top_nested_raw == u_reference.u_walker.top_nested_raw);
      if (state == S_ENT)
        same_group: assert (u_mutant.u_walker.cur_length == u_reference.u_walker.cur_length &&
                            u_mutant.u_walker.cur_length_sat == u_reference.u_walker.cur_length_sat &&
                            u_mutant.u_walker.cur_count == u_reference.u_walker.cur_count &&
                            u_mutant.u_walker.cur_extract == u_reference.u_walker.cur_extract &&
                            u_mutant.u_walker.cur_least == u_reference.u_walker.cur_least &&
                            u_mutant.u_walker.cur_offsets == u_reference.u_walker.cur_offsets &&
                            u_mutant.u_walker.empty_short == u_reference.u_walker.empty_short);
    end
  end
endmodule

// the mutant copy's schema RAM: the reference copy's macro answers both walkers
module sram_schema_shared (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);
  assign rdata = feed_miter.u_reference.u_schema.rdata;
endmodule

// the mutant copy's realign buffer: its own registers are checked against the reference copy's, whose contents
// both walkers read
module feed_in_shared (
  input  logic              clk,
  input  logic              reset,
  input  logic [127:0]      tdata,
  input  logic [15:0]       tkeep,
  input  logic              tlast,
  input  logic              tvalid,
  input  logic              active,
  output logic [7:0][127:0] window,
  output logic [7:0][4:0]   slot_keep,
  output logic [15:0]       slot_last,
  output logic [3:0]        write_index,
  output logic              write_valid,
  output logic [4:0]        write_keep,
  output logic              write_last,
  output logic [39:0]       write_head,
  output logic              packet_start,
  output logic              busy
);
  logic [7:0][127:0] own_window;
  logic [7:0][4:0]   own_slot_keep;

  feed_in u_own (
    .clk          (clk),
    .reset        (reset),
    .tdata        (tdata),
    .tkeep        (tkeep),
    .tlast        (tlast),
    .tvalid       (tvalid),
    .active       (active),
    .window       (own_window),
    .slot_keep    (own_slot_keep),
    .slot_last    (slot_last),
    .write_index  (write_index),
    .write_valid  (write_valid),
    .write_keep   (write_keep),
    .write_last   (write_last),
    .write_head   (write_head),
    .packet_start (packet_start),
    .busy         (busy)
  );

  assign window = feed_miter.u_reference.window;
  assign slot_keep = feed_miter.u_reference.slot_keep;
endmodule
