module msg_walker #(
  parameter int EXTRACTORS = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           active,

  input  logic [7:0][127:0]              window,
  input  logic [7:0][4:0]                slot_keep,
  input  logic [15:0]                    slot_last,
  input  logic [3:0]                     write_index,
  input  logic                           write_valid,
  input  logic [4:0]                     write_keep,
  input  logic                           write_last,
  input  logic [39:0]                    write_head,

  input  logic                           push_room,

  output logic                           ram_ce,
  output logic                           ram_we,
  output logic [7:0]                     ram_addr,
  output logic [31:0]                    ram_wdata,
  input  logic [31:0]                    ram_rdata,

  input  logic                           schema_req,
  input  logic                           schema_write,
  input  logic [7:0]                     schema_addr,
  input  logic [31:0]                    schema_wdata,
  output logic [31:0]                    schema_rdata,
  output logic                           schema_done,

  output logic [EXTRACTORS-1:0]          issue_valid,
  output logic [EXTRACTORS-1:0][5:0]     issue_start,
  output logic [5:0]                     issue_length,
  output logic [19:0]                    issue_offsets_a,
  output logic [14:0]                    issue_offsets_b,
  output logic [3:0]                     issue_msg_num,
  output logic [511:0]                   issue_window,

  output logic                           ev_message,
  output logic                           ev_dropped,
  output logic                           ev_unknown,
  output logic                           busy
);

  localparam int E = EXTRACTORS;

  // step candidates: none, k entries, to message end, root block, root or gap plus a group header
  localparam int C_NONE = 0;
  localparam int C_LEFT = E + 1;
  localparam int C_ROOT = E + 2;
  localparam int C_HDR3 = E + 3;
  localparam int C_HDR4 = E + 4;
  localparam int CANDIDATES = E + 5;

  typedef enum logic [2:0] {
    S_MSG,
    S_ROOT,
    S_GHDR,
    S_ENT,
    S_DROP,
    S_NEXT
  } state_t;

  // walk state
  state_t      state;
  logic [6:0]  cursor;
  logic [6:0]  header_pos;
  logic [17:0] avail;
  logic        end_seen;
  logic [4:0]  tail;
  logic [4:0]  post;
  logic        started;
  logic [15:0] left;

  // message
  logic [15:0] msg_size;
  logic [15:0] msg_root;
  logic [15:0] msg_template;
  logic [6:0]  msg_end_pos;
  logic [3:0]  msg_num;
  logic [3:0]  next_num;
  logic        verified;
  logic        verdict_wait;

  // group nesting
  logic [1:0]  top_group;
  logic [1:0]  top_nested_raw;
  logic        in_nested;
  logic [1:0]  nested_group;
  logic [15:0] parent_left_count;
  logic [15:0] parent_length;
  logic        empty_short;

  // current group
  logic [15:0] cur_length;
  logic [5:0]  cur_length_sat;
  logic [15:0] cur_count;
  logic        cur_extract;
  logic [7:0]  cur_least;
  logic [19:0] cur_offsets;

  // template words: 0 template, 1 + 2g group word a, 2 + 2g group word b
  logic [6:0][31:0] words;
  logic [6:0]  word_ready;
  logic [6:0]  word_arriving;
  logic        load_active;
  logic [2:0]  load_index;
  logic [4:0]  load_slot;
  logic [4:0]  cache_slot;
  logic        cache_valid;

  // template word read ahead for the next message
  logic        pre_valid;
  logic [4:0]  pre_slot;
  logic [31:0] pre_word;
  logic        pre_arriving;
  logic [4:0]  pre_arriving_slot;

  // host access
  logic        host_pending;
  logic        host_answer;
  logic [31:0] host_data;

  // issue register
  logic [1:0]  issue_group;

  // template words with bypass from the memory output
  logic [6:0][31:0] word_eff;
  logic [6:0]  word_ok;
  logic [2:0]  load_offset;
  logic        load_read;
  logic [6:0]  word_reading;

  always_comb begin
    for (int o = 0; o < 7; o++) begin
      word_eff[o] = word_arriving[o] ? ram_rdata : words[o];
      word_ok[o] = word_ready[o] | word_arriving[o];
    end
  end

  // template verdict
  logic        template_known;
  logic        template_unknown;
  logic        template_short;
  logic [1:0]  group_total;

  // from the registered word only, to keep the memory output off the step logic
  assign template_known = word_ready[0];
  assign template_unknown = ~words[0][31] | (words[0][15:0] != msg_template);
  assign template_short = msg_root < {4'd0, words[0][27:16]};
  assign group_total = words[0][29:28];

  logic        prefetch_first;

  // word b of a group without extraction is stepped over, and so are the words of absent groups
  logic        load_skip_b;
  logic        load_beyond;
  logic        new_read;
  logic [1:0]  load_groups;
  logic        load_in_group;

  // group words count only for a valid template of the message's ID, because the host need not write the
  // others. the ID is compared from the registered word, to keep the compare off the memory output.
  assign load_groups = word_ready[0] ? (words[0][29:28] & {2{~template_unknown}}) :
                                       (word_eff[0][29:28] & {2{word_eff[0][31]}});
  assign load_in_group = {1'b0, load_index} <= {1'b0, load_groups, 1'b0};
  assign load_skip_b = (load_index[0] == 1'b0) & (load_index != 3'd0) & load_in_group & word_ok[load_index - 3'd1] &
                       ~word_eff[load_index - 3'd1][9];
  assign load_offset = load_index + 3'(load_skip_b);
  assign load_beyond = word_ok[0] & ((load_skip_b & (load_index == 3'd6)) |
                                     ({1'b0, load_offset} > {1'b0, load_groups, 1'b0}));
  assign load_read = load_active & ~new_read & ~load_beyond & ~prefetch_first;

  always_comb begin
    word_reading = 7'd0;
    if (load_read) begin
      word_reading[load_offset] = 1'b1;
    end
  end

  // the four beats from the cursor beat, at their byte positions modulo 64
  logic [3:0][127:0] near;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic [2:0] beat;
      beat = cursor[6:4] + 3'(2'(2'(v) - cursor[5:4]));
      near[v] = window[beat];
    end
  end

  // a view is read from the near beats only
  logic [6:0] header_distance;
  logic [6:0] end_distance;
  logic       header_near;
  logic       end_near;

  assign header_distance = header_pos - {cursor[6:4], 4'd0};
  assign end_distance = msg_end_pos - {cursor[6:4], 4'd0};
  assign header_near = header_distance <= 7'd58;
  assign end_near = end_distance <= 7'd58;

  // header view at header_pos
  logic [1023:0] window_twice;
  logic [47:0]   view;
  logic [15:0]   view_length;
  logic [15:0]   view_root;
  logic [15:0]   view_template;

  assign window_twice = {near, near};
  assign view = window_twice[header_pos[5:0] * 8 +: 48];
  assign view_length = view[15:0];
  assign view_root = view[31:16];
  assign view_template = view[47:32];

  // second view at the message end, for the next header
  logic [47:0] end_view;
  logic [15:0] end_length;
  logic [15:0] end_root;
  logic [15:0] end_template;

  assign end_view = window_twice[msg_end_pos[5:0] * 8 +: 48];
  assign end_length = end_view[15:0];
  assign end_root = end_view[31:16];
  assign end_template = end_view[47:32];

  // arrivals
  logic       arrive_current;
  logic       arrive_later;
  logic [4:0] arrive_bytes;

  assign arrive_current = write_valid & ~end_seen;
  assign arrive_later = write_valid & end_seen;
  assign arrive_bytes = arrive_current ? write_keep : 5'd0;

  // beats held at or after the cursor beat; the ninth overwrites it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  lead_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] lead;
  logic        overflow;

  assign lead_low = 6'(avail[3:0]) + 6'(cursor[3:0]) + 6'(tail);
  assign lead = avail[17:4] + 14'(lead_low[5:4]) + 14'(post);
  assign overflow = ~lead[13] & (lead >= 14'd9);

  // small views of the counters
  logic        avail_neg;
  logic [7:0]  avail_small;
  logic [7:0]  left_small;

  assign avail_neg = avail[17];
  assign avail_small = avail_neg ? 8'd0 : ((|avail[16:8]) ? 8'hff : avail[7:0]);
  assign left_small = (|left[15:8]) ? 8'hff : left[7:0];

  // the group header lies in the message start beat only for a short root block
  logic        root_lost;

  assign root_lost = overflow & (msg_root[15:4] == 12'd0) & (5'(cursor[3:0]) + 5'(msg_root[3:0]) < 5'd6);

  // the next message header lies in the message start beat only for a short message
  logic        end_lost;

  assign end_lost = overflow & (msg_size[15:4] == 12'd0) & (5'(cursor[3:0]) + 5'(msg_size[3:0]) < 5'd16);

  // current group
  logic [1:0]  cur_group;
  logic [1:0]  groups_after;
  logic [1:0]  top_nested;
  logic        cur_follow;
  logic        length_small;
  logic [5:0]  entry_bytes;
  logic        length_ok;

  assign cur_group = in_nested ? nested_group : top_group;
  assign groups_after = (group_total > top_group) ? (group_total - top_group - 2'd1) : 2'd0;
  assign top_nested = (top_nested_raw < groups_after) ? top_nested_raw : groups_after;
  assign cur_follow = ~in_nested & (top_nested != 2'd0);
  assign length_small = cur_length_sat <= 6'd32;
  assign entry_bytes = length_small ? cur_length_sat : 6'd32;
  assign length_ok = (|cur_length[15:8]) | (cur_length[7:0] >= cur_least);

  // group header parse at header_pos
  logic [1:0]  parse_group;
  logic        parse_group_valid;
  logic [2:0]  parse_index;
  logic [31:0] parse_word;
  logic        parse_word_ok;
  logic        parse_format;
  logic [2:0]  header_bytes;
  logic [15:0] parse_count;
  logic [5:0]  parse_length_sat;

  always_comb begin
    parse_group = cur_group;
    if (state == S_ROOT) begin
      parse_group = 2'd0;
    end else if (state == S_ENT) begin
      if (cur_follow) begin
        parse_group = top_group + 2'd1;
      end else if (in_nested && nested_group != 2'(top_group + top_nested)) begin
        parse_group = nested_group + 2'd1;
      end else begin
        parse_group = top_group + top_nested + 2'd1;
      end
    end
  end

  assign parse_group_valid = (parse_group != 2'd3);
  assign parse_index = parse_group_valid ? {parse_group, 1'b1} : 3'd1;
  assign parse_word = word_eff[parse_index];
  assign parse_word_ok = parse_group_valid & word_ok[parse_index];
  assign parse_format = parse_word[8];
  assign header_bytes = parse_format ? 3'd4 : 3'd3;
  assign parse_count = parse_format ? view[31:16] : {8'd0, view[23:16]};
  assign parse_length_sat = (|view_length[15:6]) ? 6'd33 : ((view_length[5:0] > 6'd33) ? 6'd33 : view_length[5:0]);

  // step candidates
  logic [16:0] root_step;
  logic [16:0] header_base;
  logic [CANDIDATES-1:0][16:0] cand_step;
  logic [CANDIDATES-1:0][17:0] cand_avail;
  logic [CANDIDATES-1:0][15:0] cand_left;
  logic [CANDIDATES-1:0][6:0]  cand_cursor;

  assign root_step = 17'(msg_root) + 17'd10;

  always_comb begin
    header_base = 17'd0;
    if (state == S_ROOT) begin
      header_base = root_step;
    end else if (state == S_ENT) begin
      header_base = 17'(cur_length);
    end
  end

  always_comb begin
    cand_step[C_NONE] = 17'd0;
    cand_step[1] = 17'(cur_length);
    for (int k = 2; k <= E; k++) begin
      cand_step[k] = 17'(k) * 17'(cur_length_sat);
    end
    cand_step[C_LEFT] = 17'(left);
    cand_step[C_ROOT] = root_step;
    cand_step[C_HDR3] = header_base + 17'd3;
    cand_step[C_HDR4] = header_base + 17'd4;
    for (int c = 0; c < CANDIDATES; c++) begin
      cand_avail[c] = avail + 18'(arrive_bytes) - 18'(cand_step[c]);
      cand_left[c] = left - cand_step[c][15:0];
      cand_cursor[c] = cursor + cand_step[c][6:0];
    end
  end

  // count left after k entries
  logic [E:0][15:0] count_after;

  always_comb begin
    for (int k = 0; k <= E; k++) begin
      count_after[k] = cur_count - 16'(k);
    end
  end

  // header position after k entries
  logic [E:0][6:0] stay_header;
  logic [E:0][6:0] parent_header;

  always_comb begin
    for (int k = 0; k <= E; k++) begin
      stay_header[k] = cursor + 7'(k + 1) * cur_length[6:0];
      parent_header[k] = cursor + 7'(k) * cur_length[6:0] + parent_length[6:0];
    end
  end

  // entry issue
  logic [E-1:0] entry_ok;
  logic         issue_gate;
  logic         b_ok;
  logic [2:0]   take;
  logic         zero_skip;
  logic         group_done;

  // a word b read in this cycle reaches the issue register in time; the last entries of a message, which
  // may go out with the next header, wait for word b to arrive, so the read is never preempted
  assign b_ok = word_ready[{cur_group, 1'b0} + 3'd2] | word_arriving[{cur_group, 1'b0} + 3'd2] |
                (load_active & ~load_beyond & (load_offset == {cur_group, 1'b0} + 3'd2));

  always_comb begin
    for (int j = 0; j < E; j++) begin
      logic count_ok;
      logic msg_ok;
      logic win_ok;
      count_ok = cur_count > 16'(j);
      if (j == 0) begin
        msg_ok = cur_length <= left;
        win_ok = avail_small >= 8'(entry_bytes);
      end else begin
        msg_ok = length_small & (8'(j + 1) * 8'(cur_length_sat) <= left_small);
        win_ok = length_small & (8'(j + 1) * 8'(cur_length_sat) <= avail_small) &
                 (8'(cursor[3:0]) + 8'(j + 1) * 8'(cur_length_sat) <= 8'd64);
      end
      entry_ok[j] = count_ok & msg_ok & (~cur_extract | win_ok) & ((j == 0) | ~cur_follow);
    end
  end

  assign issue_gate = ~cur_extract | (push_room & b_ok);
  assign zero_skip = (cur_length == 16'd0) & ~cur_extract & ~cur_follow;

  always_comb begin
    take = 3'd0;
    for (int j = 0; j < E; j++) begin
      if (entry_ok[j] && take == 3'(j)) begin
        take = 3'(j + 1);
      end
    end
    if (!issue_gate) begin
      take = 3'd0;
    end
  end

  assign group_done = zero_skip | (cur_count == 16'(take));

  // the group's last step leads to the message end
  logic        nested_more;
  logic        parent_more;
  logic        top_more;
  logic        last_group;
  logic        end_ok;
  logic        end_step;
  logic [17:0] end_avail;
  logic        end_ready;

  assign nested_more = in_nested & (nested_group != 2'(top_group + top_nested));
  assign parent_more = in_nested & ~nested_more & (parent_left_count != 16'd0);
  assign top_more = 3'(top_group) + 3'(top_nested) + 3'd1 < 3'(group_total);
  assign last_group = ~nested_more & ~parent_more & ~top_more;

  // the next message header can be taken with the last step of this one
  assign end_ok = (state == S_ENT) & verified & ~cur_follow & last_group & (cur_count <= 16'(E)) &
                  (~cur_extract | word_ready[{cur_group, 1'b0} + 3'd2] | word_arriving[{cur_group, 1'b0} + 3'd2]);
  assign end_avail = avail - 18'(left);
  assign end_step = end_near & ~end_avail[17] & (end_avail >= 18'd10) & (end_length >= 16'd10);
  assign end_ready = end_ok & end_step;

  // next packet, tracked as its beats arrive
  logic [3:0]  next_first;
  logic [4:0]  next_beats;
  logic        next_end;
  logic [4:0]  next_keep;
  logic        next_valid;

  // rescan of the beats after the current packet, needed when a whole packet waits behind it
  logic [15:0] scan_hit;
  logic [4:0]  scan_beats;
  logic        scan_end;
  logic [4:0]  scan_keep;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      scan_hit[j] = (5'(j) < post) & slot_last[4'(next_first + 4'(j))];
    end
    scan_beats = post;
    scan_end = 1'b0;
    for (int j = 15; j >= 0; j--) begin
      if (scan_hit[j]) begin
        scan_beats = 5'(j + 1);
        scan_end = 1'b1;
      end
    end
  end

  assign scan_keep = slot_keep[3'(next_first + 4'(scan_beats) - 4'd1)];

  // the current packet's successor as the walker would take it now
  logic        next_lost;
  logic [8:0]  next_bytes;
  logic [17:0] next_avail;
  logic        next_end_seen;
  logic [4:0]  next_tail;
  logic [4:0]  next_post_after;
  logic        next_started;
  logic [3:0]  next_first_after;
  logic        next_rescan;
  logic        arrive_next;

  assign next_lost = post >= 5'd9;
  assign arrive_next = write_valid & ~next_end;
  assign next_bytes = next_end ? (9'({next_beats, 4'd0}) - 9'd16 + 9'(next_keep)) : 9'({next_beats, 4'd0});

  always_comb begin
    next_avail = 18'(next_bytes) + 18'(arrive_next ? write_keep : 5'd0) - 18'd12;
    next_end_seen = next_end | (arrive_next & write_last);
    next_tail = next_end ? (5'd16 - next_keep) : ((arrive_next & write_last) ? (5'd16 - write_keep) : 5'd0);
    next_started = (next_beats != 5'd0) | write_valid;
    next_first_after = next_end ? (next_first + next_beats[3:0]) : (write_index + 4'd1);
    next_rescan = next_end & (post != next_beats);
    next_post_after = next_end ? (post - next_beats + 5'(write_valid)) : 5'd0;
  end

  // walk step
  state_t      state_n;
  logic [6:0]  cursor_n;
  logic [6:0]  header_pos_n;
  logic [17:0] avail_n;
  logic        end_seen_n;
  logic [4:0]  tail_n;
  logic [4:0]  post_n;
  logic        started_n;
  logic [15:0] left_n;
  logic        verified_n;
  logic        verdict_wait_n;
  logic [1:0]  top_group_n;
  logic [1:0]  top_nested_raw_n;
  logic        in_nested_n;
  logic [1:0]  nested_group_n;
  logic [15:0] parent_left_count_n;
  logic [15:0] parent_length_n;
  logic        load_group;
  logic        resume_parent;
  logic        resume_empty;
  logic [15:0] cur_count_n;
  logic [3:0]  next_num_n;
  logic        msg_take;
  logic        end_take;
  logic [6:0]  msg_end_pos_n;
  logic        packet_setup;
  logic        drop;
  logic        unknown;
  int          sel;
  logic        take_header;
  logic        parse_top;
  logic        entry_issue;

  always_comb begin
    state_n = state;
    sel = C_NONE;
    header_pos_n = header_pos;
    end_seen_n = end_seen | (arrive_current & write_last);
    tail_n = (arrive_current & write_last) ? (5'd16 - write_keep) : tail;
    post_n = post + 5'(arrive_later);
    started_n = started | arrive_current;
    verified_n = verified;
    verdict_wait_n = verdict_wait;
    top_group_n = top_group;
    top_nested_raw_n = top_nested_raw;
    in_nested_n = in_nested;
    nested_group_n = nested_group;
    parent_left_count_n = parent_left_count;
    parent_length_n = parent_length;
    load_group = 1'b0;
    resume_parent = 1'b0;
    resume_empty = 1'b0;
    cur_count_n = cur_count;
    next_num_n = next_num;
    msg_take = 1'b0;
    end_take = 1'b0;
    msg_end_pos_n = msg_end_pos;
    packet_setup = 1'b0;
    drop = 1'b0;
    unknown = 1'b0;
    take_header = 1'b0;
    parse_top = 1'b0;
    entry_issue = 1'b0;

    case (state)
      S_MSG: begin
        if (verdict_wait) begin
          // root block past the message end: fatal only for a known template with groups
          if (template_known) begin
            verdict_wait_n = 1'b0;
            if (template_unknown) begin
              unknown = 1'b1;
            end else if (template_short || group_total != 2'd0) begin
              drop = 1'b1;
            end
          end
        end else if (end_seen && avail == 18'd0) begin
          packet_setup = next_valid;
        end else if (overflow) begin
          drop = 1'b1;
        end else if (end_seen && (avail_neg || avail_small < 8'd10)) begin
          drop = 1'b1;
        end else if (!avail_neg && avail_small >= 8'd10) begin
          if (view_length < 16'd10) begin
            drop = 1'b1;
          end else begin
            msg_take = 1'b1;
            next_num_n = next_num + 4'd1;
            verified_n = 1'b0;
            top_group_n = 2'd0;
            in_nested_n = 1'b0;
            header_pos_n = cursor + 7'd10 + view_root[6:0];
            msg_end_pos_n = cursor + view_length[6:0];
            state_n = S_ROOT;
          end
        end
      end

      S_ROOT: begin
        if (template_known && template_unknown) begin
          if (end_lost) begin
            drop = 1'b1;
          end else begin
            unknown = 1'b1;
            sel = C_LEFT;
            state_n = S_MSG;
            end_take = end_step;
          end
        end else if (template_known && template_short) begin
          drop = 1'b1;
        end else if (template_known && group_total == 2'd0) begin
          if (end_lost) begin
            drop = 1'b1;
          end else begin
            sel = C_LEFT;
            state_n = S_MSG;
            end_take = end_step;
          end
        end else if (root_lost) begin
          drop = 1'b1;
        end else if (root_step > 17'(msg_size)) begin
          if (template_known) begin
            drop = 1'b1;
          end else begin
            verdict_wait_n = 1'b1;
            sel = C_LEFT;
            state_n = S_MSG;
          end
        end else begin
          verified_n = template_known;
          if (parse_word_ok && header_near && (root_step + 17'(header_bytes) <= 17'(msg_size)) &&
              (root_step + 17'(header_bytes) <= 17'(avail_small)) && !avail_neg) begin
            take_header = 1'b1;
          end else begin
            sel = C_ROOT;
            header_pos_n = cand_cursor[C_ROOT];
            state_n = S_GHDR;
          end
        end
      end

      S_GHDR: begin
        if (overflow) begin
          drop = 1'b1;
        end else if (!verified && template_known && template_unknown) begin
          unknown = 1'b1;
          sel = C_LEFT;
          state_n = S_MSG;
          end_take = end_step;
        end else if (!verified && template_known && template_short) begin
          drop = 1'b1;
        end else if (!verified && template_known && group_total == 2'd0) begin
          sel = C_LEFT;
          state_n = S_MSG;
          end_take = end_step;
        end else begin
          verified_n = verified | template_known;
          if (parse_word_ok) begin
            if ((16'(header_bytes) <= left) && (8'(header_bytes) <= avail_small)) begin
              take_header = 1'b1;
            end else if ((verified || template_known) && (16'(header_bytes) > left || end_seen)) begin
              drop = 1'b1;
            end
          end
        end
      end

      S_ENT: begin
        if (overflow) begin
          drop = 1'b1;
        end else if (!verified && !template_known) begin
          // wait for the template word
        end else if (!verified && template_unknown) begin
          unknown = 1'b1;
          sel = C_LEFT;
          state_n = S_MSG;
        end else if (!verified && template_short) begin
          drop = 1'b1;
        end else if (!verified && group_total == 2'd0) begin
          sel = C_LEFT;
          state_n = S_MSG;
        end else if (!length_ok || empty_short) begin
          drop = 1'b1;
        end else if (cur_count != 16'd0 && cur_length > left) begin
          drop = 1'b1;
        end else if (cur_extract && cur_count != 16'd0 && end_seen && avail_small < 8'(entry_bytes)) begin
          drop = 1'b1;
        end else begin
          verified_n = 1'b1;
          entry_issue = cur_extract && take != 3'd0;
          if (cur_follow && take == 3'd1) begin
            // entry followed by its nested groups
            parent_left_count_n = cur_count - 16'd1;
            parent_length_n = cur_length;
            in_nested_n = 1'b1;
            nested_group_n = top_group + 2'd1;
            if (parse_word_ok && length_small &&
                (8'(cur_length_sat) + 8'(header_bytes) <= avail_small) &&
                (16'(cur_length_sat) + 16'(header_bytes) <= left)) begin
              take_header = 1'b1;
            end else begin
              sel = 1;
              header_pos_n = cand_cursor[1];
              state_n = S_GHDR;
            end
          end else if (group_done) begin
            if ((nested_more || (top_more && !parent_more)) && take == 3'd1 && cur_count == 16'd1 && parse_word_ok && length_small &&
                (8'(cur_length_sat) + 8'(header_bytes) <= avail_small) &&
                (16'(cur_length_sat) + 16'(header_bytes) <= left)) begin
              // the next group header follows the single last entry
              take_header = 1'b1;
              if (nested_more) begin
                nested_group_n = nested_group + 2'd1;
              end else begin
                in_nested_n = 1'b0;
                top_group_n = top_group + top_nested + 2'd1;
                parse_top = 1'b1;
              end
            end else if (in_nested && nested_group != 2'(top_group + top_nested)) begin
              sel = int'(take);
              nested_group_n = nested_group + 2'd1;
              header_pos_n = cand_cursor[sel];
              state_n = S_GHDR;
            end else if (in_nested && parent_left_count != 16'd0) begin
              sel = int'(take);
              resume_parent = 1'b1;
              in_nested_n = 1'b0;
              header_pos_n = parent_header[take];
              state_n = S_ENT;
            end else if (3'(top_group) + 3'(top_nested) + 3'd1 < 3'(group_total)) begin
              sel = int'(take);
              in_nested_n = 1'b0;
              top_group_n = top_group + top_nested + 2'd1;
              header_pos_n = cand_cursor[sel];
              state_n = S_GHDR;
            end else begin
              sel = C_LEFT;
              in_nested_n = 1'b0;
              state_n = S_MSG;
              end_take = end_ready & ~(end_seen && avail == 18'(left));
            end
          end else begin
            sel = int'(take);
            header_pos_n = stay_header[take];
          end
          if (!zero_skip) begin
            cur_count_n = count_after[take];
          end else begin
            cur_count_n = 16'd0;
          end
        end
      end

      S_DROP: begin
        packet_setup = end_seen & next_valid;
      end

      S_NEXT: begin
        packet_setup = next_valid;
      end

      default: begin
        packet_setup = next_valid;
      end
    endcase

    // group header taken: the cursor moves past it
    if (take_header) begin
      sel = parse_format ? C_HDR4 : C_HDR3;
      header_pos_n = header_pos + 7'(header_bytes) + view_length[6:0];
      state_n = S_ENT;
      if ((state != S_ENT && !in_nested) || parse_top) begin
        top_nested_raw_n = parse_word[11:10];
      end
      // an empty last nested group hands straight back to its parent
      if (in_nested_n && nested_group_n == 2'(top_group + top_nested) && parse_count == 16'd0 &&
          parent_left_count_n != 16'd0) begin
        resume_empty = 1'b1;
        in_nested_n = 1'b0;
        header_pos_n = header_pos + 7'(header_bytes) + parent_length_n[6:0];
      end else begin
        load_group = 1'b1;
      end
    end

    if (drop) begin
      state_n = S_DROP;
    end

    // a step that ends the packet starts the next one at once
    if (sel == C_LEFT && !verdict_wait_n && end_seen && next_valid && avail == 18'(left)) begin
      packet_setup = 1'b1;
    end
    if (drop && end_seen && next_valid && !next_lost) begin
      packet_setup = 1'b1;
    end

    if (sel == C_LEFT) begin
      header_pos_n = cand_cursor[C_LEFT];
    end

    // next message header taken with the last step of this one
    if (end_take) begin
      next_num_n = next_num + 4'd1;
      verified_n = 1'b0;
      top_group_n = 2'd0;
      in_nested_n = 1'b0;
      header_pos_n = msg_end_pos + 7'd10 + end_root[6:0];
      msg_end_pos_n = msg_end_pos + end_length[6:0];
      state_n = S_ROOT;
    end
  end

  // counters and cursor after the step
  always_comb begin
    cursor_n = cand_cursor[sel];
    avail_n = cand_avail[sel];
    left_n = cand_left[sel];
  end

  // registers
  logic flush;

  // the block length of an empty nested group that was stepped over is checked in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_short <= 1'b0;
    end else begin
      empty_short <= resume_empty & ~((|view_length[15:8]) | (view_length[7:0] >= parse_word[7:0]));
    end
  end

  assign flush = ~active;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state <= S_MSG;
      cursor <= {write_index[2:0], 4'd12};
      header_pos <= {write_index[2:0], 4'd12};
      avail <= -18'sd12;
      end_seen <= 1'b0;
      tail <= 5'd0;
      post <= 5'd0;
      started <= 1'b0;
      next_num <= 4'd0;
      verified <= 1'b0;
      verdict_wait <= 1'b0;
      in_nested <= 1'b0;
      top_group <= 2'd0;
    end else if (packet_setup) begin
      state <= next_lost ? (next_end ? S_NEXT : S_DROP) : S_MSG;
      cursor <= {next_first[2:0], 4'd12};
      header_pos <= {next_first[2:0], 4'd12};
      avail <= next_avail;
      end_seen <= next_end_seen;
      tail <= next_tail;
      post <= next_post_after;
      started <= next_started;
      next_num <= 4'd0;
      verified <= 1'b0;
      verdict_wait <= 1'b0;
      in_nested <= 1'b0;
      top_group <= 2'd0;
    end else begin
      state <= state_n;
      cursor <= cursor_n;
      header_pos <= header_pos_n;
      avail <= avail_n;
      end_seen <= end_seen_n;
      tail <= tail_n;
      post <= post_n;
      started <= started_n;
      next_num <= next_num_n;
      verified <= verified_n;
      verdict_wait <= verdict_wait_n;
      in_nested <= in_nested_n;
      top_group <= top_group_n;
    end
  end

  // successor bookkeeping
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      next_first <= 4'd0;
      next_valid <= 1'b1;
      next_beats <= 5'd0;
      next_end <= 1'b0;
    end else if (packet_setup) begin
      next_first <= next_first_after;
      next_valid <= ~next_rescan;
      next_beats <= {4'd0, next_end & write_valid & ~next_rescan};
      next_end <= next_end & write_valid & write_last & ~next_rescan;
      next_keep <= write_keep;
    end else if (arrive_current && write_last) begin
      next_first <= write_index + 4'd1;
      next_valid <= 1'b1;
      next_beats <= 5'd0;
      next_end <= 1'b0;
    end else if (!next_valid) begin
      next_valid <= 1'b1;
      next_beats <= scan_beats + {4'd0, ~scan_end & write_valid};
      next_end <= scan_end | (write_valid & write_last);
      next_keep <= scan_end ? scan_keep : write_keep;
    end else if (arrive_later && !next_end) begin
      next_beats <= next_beats + 5'd1;
      next_end <= write_last;
      next_keep <= write_keep;
    end
  end

  always_ff @(posedge clk) begin
    left <= left_n;
    top_nested_raw <= top_nested_raw_n;
    nested_group <= nested_group_n;
    parent_left_count <= parent_left_count_n;
    parent_length <= parent_length_n;
    cur_count <= cur_count_n;
    msg_end_pos <= msg_end_pos_n;
    if (msg_take) begin
      msg_size <= view_length;
      msg_root <= view_root;
      msg_template <= view_template;
      msg_num <= next_num;
      left <= view_length;
    end else if (end_take) begin
      msg_size <= end_length;
      msg_root <= end_root;
      msg_template <= end_template;
      msg_num <= next_num;
      left <= end_length;
    end
    if (load_group) begin
      cur_length <= view_length;
      cur_length_sat <= parse_length_sat;
      cur_count <= parse_count;
      cur_extract <= parse_word[9];
      cur_least <= parse_word[7:0];
      cur_offsets <= parse_word[31:12];
    end else if (resume_empty) begin
      cur_length <= parent_length_n;
      cur_length_sat <= (|parent_length_n[15:6]) ? 6'd33 : ((parent_length_n[5:0] > 6'd33) ? 6'd33 : parent_length_n[5:0]);
      cur_count <= parent_left_count_n;
      cur_extract <= word_eff[{top_group, 1'b1}][9];
      cur_least <= word_eff[{top_group, 1'b1}][7:0];
      cur_offsets <= word_eff[{top_group, 1'b1}][31:12];
    end else if (resume_parent) begin
      cur_length <= parent_length;
      cur_length_sat <= (|parent_length[15:6]) ? 6'd33 : ((parent_length[5:0] > 6'd33) ? 6'd33 : parent_length[5:0]);
      cur_count <= parent_left_count;
      cur_extract <= word_eff[{top_group, 1'b1}][9];
      cur_least <= word_eff[{top_group, 1'b1}][7:0];
      cur_offsets <= word_eff[{top_group, 1'b1}][31:12];
    end
  end

  // template loader: the template word first, then words a and b of each group
  logic [4:0]  new_slot;
  logic        new_hit;
  logic        new_held;
  logic [31:0] held_word;

  assign new_slot = msg_take ? view_template[4:0] : end_template[4:0];
  assign new_hit = cache_valid & (new_slot == cache_slot);
  assign new_held = (pre_valid & (pre_slot == new_slot)) | (pre_arriving & (pre_arriving_slot == new_slot));
  assign held_word = (pre_arriving & (pre_arriving_slot == new_slot)) ? ram_rdata : pre_word;
  assign new_read = (msg_take | end_take) & ~new_hit;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      load_active <= 1'b0;
      load_index <= 3'd0;
      word_ready <= 7'd0;
      word_arriving <= 7'd0;
      cache_slot <= 5'd0;
      cache_valid <= 1'b0;
    end else begin
      if (new_read) begin
        load_active <= 1'b1;
        load_index <= new_held ? 3'd2 : 3'd1;
        load_slot <= new_slot;
        cache_slot <= new_slot;
        cache_valid <= 1'b1;
        word_arriving <= new_held ? 7'b0000010 : 7'b0000001;
        word_ready <= {6'd0, new_held};
      end else begin
        if (load_read) begin
          load_index <= load_offset + 3'd1;
          load_active <= load_offset != 3'd6;
        end else if (load_beyond) begin
          load_active <= 1'b0;
        end
        // a load stopped for another ID of the same slot goes on where it stopped
        if ((msg_take | end_take) & new_hit) begin
          load_active <= 1'b1;
        end
        word_arriving <= word_reading;
        word_ready <= word_ready | word_arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 7; o++) begin
      if (word_arriving[o]) begin
        words[o] <= ram_rdata;
      end
    end
    if (new_read && new_held) begin
      words[0] <= held_word;
    end
  end

  // read ahead: the slot byte of the message at the cursor or of the next one
  logic        prefetch_want;
  logic [4:0]  prefetch_slot;
  logic        prefetch_read;
  logic [2:0]  head_byte;

  assign head_byte = 3'd4 - avail[2:0];

  always_comb begin
    prefetch_want = 1'b0;
    prefetch_slot = view_template[4:0];
    if (state == S_MSG) begin
      if (!avail_neg && avail_small >= 8'd5) begin
        prefetch_want = 1'b1;
      end else if (!avail_neg && avail_small < 8'd5 && arrive_current && (5'(avail[2:0]) + write_keep >= 5'd5)) begin
        prefetch_want = 1'b1;
        prefetch_slot = write_head[head_byte * 8 +: 5];
      end
    end else if (state == S_ROOT || state == S_GHDR || state == S_ENT) begin
      prefetch_slot = end_template[4:0];
      prefetch_want = end_near & ~end_avail[17] & (end_avail >= 18'd5);
    end
    if ((cache_valid && prefetch_slot == cache_slot) || (pre_valid && prefetch_slot == pre_slot) ||
        (pre_arriving && prefetch_slot == pre_arriving_slot)) begin
      prefetch_want = 1'b0;
    end
  end

  // an unknown message needs no more of its slot's words, so the next template word goes first
  assign prefetch_first = prefetch_want & template_known & template_unknown & ~verified;
  assign prefetch_read = prefetch_want & active & ~schema_req & ~new_read & ~load_read;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      pre_valid <= 1'b0;
      pre_arriving <= 1'b0;
    end else begin
      pre_arriving <= prefetch_read;
      if (pre_arriving) begin
        pre_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pre_arriving_slot <= prefetch_slot;
    if (pre_arriving) begin
      pre_slot <= pre_arriving_slot;
      pre_word <= ram_rdata;
    end
  end

  always_comb begin
    ram_ce = schema_req | (new_read & active) | load_read | prefetch_read;
    ram_we = schema_req & schema_write;
    ram_wdata = schema_wdata;
    if (schema_req) begin
      ram_addr = schema_addr;
    end else if (new_read) begin
      ram_addr = {new_slot, 2'd0, new_held};
    end else if (load_read) begin
      ram_addr = {load_slot, load_offset};
    end else begin
      ram_addr = {prefetch_slot, 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_pending <= 1'b0;
      host_answer <= 1'b0;
    end else begin
      host_pending <= schema_req;
      host_answer <= host_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (host_pending) begin
      host_data <= ram_rdata;
    end
  end

  assign schema_done = host_answer;
  assign schema_rdata = host_data;

  // issue to the extractors
  logic [E-1:0] issue_raw;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_raw <= '0;
    end else begin
      for (int j = 0; j < E; j++) begin
        issue_raw[j] <= entry_issue & active & (take > 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < E; j++) begin
      issue_start[j] <= cursor[5:0] + 6'(j) * cur_length[5:0];
    end
    issue_length <= entry_bytes;
    issue_offsets_a <= cur_offsets;
    issue_group <= cur_group;
    issue_msg_num <= msg_num;
    if (state == S_ENT) begin
      issue_window <= near;
    end
  end

  assign issue_offsets_b = word_eff[{issue_group, 1'b0} + 3'd2][14:0];

  assign issue_valid = issue_raw;

  // events
  assign ev_message = (msg_take | end_take) & active;
  assign ev_dropped = active & ~reset & (drop | (packet_setup & next_lost));

  assign ev_unknown = unknown & active;
  assign busy = (state != S_MSG) | started | (post != 5'd0) | load_active | pre_arriving | (|issue_raw);

endmodule
