module walker_miter #(
  parameter bit POSITION_IN_EVERY_STATE = 1'b0
) (
  input logic             clk,
  input logic             reset,
  input logic             active,
  input logic [7:0][127:0] window,
  input logic [7:0][4:0]  slot_keep,
  input logic [15:0]      slot_last,
  input logic [3:0]       write_index,
  input logic             write_valid,
  input logic [4:0]       write_keep,
  input logic             write_last,
  input logic [39:0]      write_head,
  input logic             push_room,
  input logic [31:0]      ram_rdata,
  input logic             schema_req,
  input logic             schema_write,
  input logic [7:0]       schema_addr,
  input logic [31:0]      schema_wdata
);
  logic ram_ce_reference;
  logic ram_we_reference;
  logic [7:0] ram_addr_reference;
  logic [31:0] ram_wdata_reference;
  logic [31:0] schema_rdata_reference;
  logic schema_done_reference;
  logic [1:0] issue_valid_reference;
  logic [1:0][5:0] issue_start_reference;
  logic [5:0] issue_length_reference;
  logic [19:0] issue_offsets_a_reference;
  logic [14:0] issue_offsets_b_reference;
  logic [3:0] issue_msg_num_reference;
  logic [511:0] issue_window_reference;
  logic ev_message_reference;
  logic ev_dropped_reference;
  logic ev_unknown_reference;
  logic busy_reference;
  logic ram_ce_mutant;
  logic ram_we_mutant;
  logic [7:0] ram_addr_mutant;
  logic [31:0] ram_wdata_mutant;
  logic [31:0] schema_rdata_mutant;
  logic schema_done_mutant;
  logic [1:0] issue_valid_mutant;
  logic [1:0][5:0] issue_start_mutant;
  logic [5:0] issue_length_mutant;
  logic [19:0] issue_offsets_a_mutant;
  logic [14:0] issue_offsets_b_mutant;
  logic [3:0] issue_msg_num_mutant;
  logic [511:0] issue_window_mutant;
  logic ev_message_mutant;
  logic ev_dropped_mutant;
  logic ev_unknown_mutant;
  logic busy_mutant;

  msg_walker u_reference (
    .clk             (clk),
    .reset           (reset),
    .active          (active),
    .window          (window),
    .slot_keep       (slot_keep),
    .slot_last       (slot_last),
    .write_index     (write_index),
    .write_valid     (write_valid),
    .write_keep      (write_keep),
    .write_last      (write_last),
    .write_head      (write_head),
    .push_room       (push_room),
    .ram_rdata       (ram_rdata),
    .schema_req      (schema_req),
    .schema_write    (schema_write),
    .schema_addr     (schema_addr),
    .schema_wdata    (schema_wdata),
    .ram_ce          (ram_ce_reference),
    .ram_we          (ram_we_reference),
    .ram_addr        (ram_addr_reference),
    .ram_wdata       (ram_wdata_reference),
    .schema_rdata    (schema_rdata_reference),
    .schema_done     (schema_done_reference),
    .issue_valid     (issue_valid_reference),
    .issue_start     (issue_start_reference),
    .issue_length    (issue_length_reference),
    .issue_offsets_a (issue_offsets_a_reference),
    .issue_offsets_b (issue_offsets_b_reference),
    .issue_msg_num   (issue_msg_num_reference),
    .issue_window    (issue_window_reference),
    .ev_message      (ev_message_reference),
    .ev_dropped      (ev_dropped_reference),
    .ev_unknown      (ev_unknown_reference),
    .busy            (busy_reference)
  );

  msg_walker_mutant #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk             (clk),
    .reset           (reset),
    .active          (active),
    .window          (window),
    .slot_keep       (slot_keep),
    .slot_last       (slot_last),
    .write_index     (write_index),
    .write_valid     (write_valid),
    .write_keep      (write_keep),
    .write_last      (write_last),
    .write_head      (write_head),
    .push_room       (push_room),
    .ram_rdata       (ram_rdata),
    .schema_req      (schema_req),
    .schema_write    (schema_write),
    .schema_addr     (schema_addr),
    .schema_wdata    (schema_wdata),
    .ram_ce          (ram_ce_mutant),
    .ram_we          (ram_we_mutant),
    .ram_addr        (ram_addr_mutant),
    .ram_wdata       (ram_wdata_mutant),
    .schema_rdata    (schema_rdata_mutant),
    .schema_done     (schema_done_mutant),
    .issue_valid     (issue_valid_mutant),
    .issue_start     (issue_start_mutant),
    .issue_length    (issue_length_mutant),
    .issue_offsets_a (issue_offsets_a_mutant),
    .issue_offsets_b (issue_offsets_b_mutant),
    .issue_msg_num   (issue_msg_num_mutant),
    .issue_window    (issue_window_mutant),
    .ev_message      (ev_message_mutant),
    .ev_dropped      (ev_dropped_mutant),
    .ev_unknown      (ev_unknown_mutant),
    .busy            (busy_mutant)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // registers without a reset start apart in the two walkers, so their equality counts from their first load
  logic message_loaded;
  logic [6:0] word_written;

  always_ff @(posedge clk) begin
    if (first) begin
      message_loaded <= 1'b0;
      word_written <= 7'd0;
    end else begin
      message_loaded <= message_loaded | u_reference.msg_take | u_reference.end_take;
      word_written <= word_written | u_reference.word_arriving |
                      {6'd0, u_reference.new_read & u_reference.new_held};
    end
  end

  always_comb begin
    if (first)
      assume (reset);
    if (!first) begin
      ram_ce: assert (ram_ce_mutant == ram_ce_reference);
      ram_we: assert (ram_we_mutant == ram_we_reference);
      // the schema RAM reads only with its enable and holds its output otherwise
      if (ram_ce_reference)
        ram_addr: assert (ram_addr_mutant == ram_addr_reference);
      ram_wdata: assert (ram_wdata_mutant == ram_wdata_reference);
      // data outputs count only with their valid
      if (schema_done_reference)
        schema_rdata: assert (schema_rdata_mutant == schema_rdata_reference);
      schema_done: assert (schema_done_mutant == schema_done_reference);
      issue_valid: assert (issue_valid_mutant == issue_valid_reference);
      if (issue_valid_reference[0])
        issue_start_0: assert (issue_start_mutant[0] == issue_start_reference[0]);
      if (issue_valid_reference[1])
        issue_start_1: assert (issue_start_mutant[1] == issue_start_reference[1]);
      if (issue_valid_reference != 2'd0)
        issue_length: assert (issue_length_mutant == issue_length_reference);
      if (issue_valid_reference != 2'd0)
        issue_offsets_a: assert (issue_offsets_a_mutant == issue_offsets_a_reference);
      if (issue_valid_reference != 2'd0)
        issue_offsets_b: assert (issue_offsets_b_mutant == issue_offsets_b_reference);
      if (issue_valid_reference != 2'd0)
        issue_msg_num: assert (issue_msg_num_mutant == issue_msg_num_reference);
      if (issue_valid_reference != 2'd0)
        issue_window: assert (issue_window_mutant == issue_window_reference);
      ev_message: assert (ev_message_mutant == ev_message_reference);
      ev_dropped: assert (ev_dropped_mutant == ev_dropped_reference);
      ev_unknown: assert (ev_unknown_mutant == ev_unknown_reference);
      busy: assert (busy_mutant == busy_reference);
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

  assign state = u_reference.state;
  assign in_message = state == S_ROOT || state == S_GHDR || state == S_ENT;
  assign issue_b_index = {u_reference.issue_group, 1'b0} + 3'd2;
  assign top_word_index = {u_reference.top_group, 1'b1};

  logic [6:0] word_differs;

  always_comb begin
    for (int o = 0; o < 7; o++)
      word_differs[o] = u_mutant.words[o] != u_reference.words[o];
  end

  // the reference walker alone
  always_comb begin
    if (!first) begin
      top_group_below_3: assert (u_reference.top_group != 2'd3);
      root_at_top: assert (state != S_ROOT || (!u_reference.in_nested && u_reference.top_group == 2'd0));
      nested_verified: assert (!u_reference.in_nested || u_reference.verified);
      verified_template: assert (!u_reference.verified || u_reference.word_ready[0]);
      template_first: assert ((u_reference.word_ready[6:1] | u_reference.word_arriving[6:1]) == 6'd0 ||
                              u_reference.word_ready[0]);
      loader_cached: assert ((u_reference.word_ready == 7'd0 && u_reference.word_arriving == 7'd0 &&
                              !u_reference.load_active) || u_reference.cache_valid);
      cached_template: assert (!u_reference.cache_valid || u_reference.word_ready[0] || u_reference.word_arriving[0]);
      top_word_ready: assert (!(state == S_ENT || u_reference.in_nested) || u_reference.word_ready[top_word_index]);
      message_before: assert (!(in_message || u_reference.verdict_wait || u_reference.cache_valid ||
                                u_reference.issue_raw != 2'd0) || message_loaded);
      ready_written: assert ((u_reference.word_ready & ~word_written) == 7'd0);
      issue_word_b: assert (u_reference.issue_raw == 2'd0 || word_written[issue_b_index] ||
                            u_reference.word_arriving[issue_b_index]);
    end
  end

  // the two walkers side by side
  always_comb begin
    if (!first) begin
      same_state: assert (u_mutant.state == u_reference.state);
      same_progress: assert (u_mutant.end_seen == u_reference.end_seen && u_mutant.tail == u_reference.tail &&
                             u_mutant.post == u_reference.post && u_mutant.started == u_reference.started);
      same_verdict: assert (u_mutant.next_num == u_reference.next_num && u_mutant.verified == u_reference.verified &&
                            u_mutant.verdict_wait == u_reference.verdict_wait &&
                            u_mutant.top_group == u_reference.top_group);
      same_successor: assert (u_mutant.next_first == u_reference.next_first &&
                              u_mutant.next_valid == u_reference.next_valid &&
                              u_mutant.next_beats == u_reference.next_beats &&
                              u_mutant.next_end == u_reference.next_end);
      if (u_reference.next_end)
        same_next_keep: assert (u_mutant.next_keep == u_reference.next_keep);
      same_loader: assert (u_mutant.load_active == u_reference.load_active &&
                           u_mutant.load_index == u_reference.load_index &&
                           u_mutant.word_ready == u_reference.word_ready &&
                           u_mutant.word_arriving == u_reference.word_arriving &&
                           u_mutant.cache_slot == u_reference.cache_slot &&
                           u_mutant.cache_valid == u_reference.cache_valid);
      if (u_reference.cache_valid)
        same_load_slot: assert (u_mutant.load_slot == u_reference.load_slot);
      same_words: assert ((word_differs & word_written) == 7'd0);
      same_prefetch: assert (u_mutant.pre_valid == u_reference.pre_valid &&
                             u_mutant.pre_arriving == u_reference.pre_arriving);
      if (u_reference.pre_valid)
        same_prefetch_word: assert (u_mutant.pre_slot == u_reference.pre_slot &&
                                    u_mutant.pre_word == u_reference.pre_word);
      if (u_reference.pre_arriving)
        same_prefetch_slot: assert (u_mutant.pre_arriving_slot == u_reference.pre_arriving_slot);
      same_host: assert (u_mutant.host_pending == u_reference.host_pending &&
                         u_mutant.host_answer == u_reference.host_answer);
      if (u_reference.host_answer)
        same_host_data: assert (u_mutant.host_data == u_reference.host_data);
      same_issue_valid: assert (u_mutant.issue_raw == u_reference.issue_raw);
      if (u_reference.issue_raw != 2'd0)
        same_issue: assert (u_mutant.issue_start == u_reference.issue_start &&
                            u_mutant.issue_length == u_reference.issue_length &&
                            u_mutant.issue_offsets_a == u_reference.issue_offsets_a &&
                            u_mutant.issue_group == u_reference.issue_group &&
                            u_mutant.issue_msg_num == u_reference.issue_msg_num &&
                            u_mutant.issue_window == u_reference.issue_window);
      if (message_loaded)
        same_message: assert (u_mutant.msg_size == u_reference.msg_size &&
                              u_mutant.msg_root == u_reference.msg_root &&
                              u_mutant.msg_template == u_reference.msg_template &&
                              u_mutant.msg_num == u_reference.msg_num &&
                              u_mutant.msg_end_pos == u_reference.msg_end_pos);

      // mutant 26 takes a group header in the cycle of the short block drop, which moves these registers. each
      // is reloaded before it is next read, so equality is asked only where they are read.
      if (state != S_DROP || POSITION_IN_EVERY_STATE)
        same_position: assert (u_mutant.cursor == u_reference.cursor &&
                               u_mutant.header_pos == u_reference.header_pos &&
                               u_mutant.avail == u_reference.avail &&
                               u_mutant.in_nested == u_reference.in_nested);
      if (in_message)
        same_left: assert (u_mutant.left == u_reference.left);
      if (u_reference.in_nested)
        same_parent: assert (u_mutant.nested_group == u_reference.nested_group &&
                             u_mutant.parent_left_count == u_reference.parent_left_count &&
                             u_mutant.parent_length == u_reference.parent_length);
      if (state == S_ENT || (state == S_GHDR && u_reference.in_nested))
        same_top_nested: assert (u_mutant.top_nested_raw == u_reference.top_nested_raw);
      if (state == S_ENT)
        same_group: assert (u_mutant.cur_length == u_reference.cur_length &&
                            u_mutant.cur_length_sat == u_reference.cur_length_sat &&
                            u_mutant.cur_count == u_reference.cur_count &&
                            u_mutant.cur_extract == u_reference.cur_extract &&
                            u_mutant.cur_least == u_reference.cur_least &&
                            u_mutant.cur_offsets == u_reference.cur_offsets &&
                            u_mutant.empty_short == u_reference.empty_short);
    end
  end
endmodule
