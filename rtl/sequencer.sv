module sequencer
  import mdd_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic [1:0][1:0]             head_valid,
  input  entry_t [1:0][1:0]           head_entry,
  output logic [1:0][1:0]             head_pop,

  output logic                        table_ready,

  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_op,
  input  logic [31:0]                 cmd_secid,
  input  logic [31:0]                 cmd_seq,
  input  logic [2:0]                  cmd_flags,
  output logic                        cmd_done,
  output logic [31:0]                 cmd_result_tag,
  output logic [31:0]                 cmd_result_seq,
  output logic [3:0]                  cmd_result_flags,

  output logic [1:0]                  ev_in_order,
  output logic [1:0]                  ev_duplicate,
  output logic [1:0]                  ev_gap,
  output logic [1:0]                  ev_untracked,
  output logic [1:0]                  ev_parity,

  output logic [1:0]                  rq_push,
  output logic [1:0][95:0]            rq_data,

  output logic [1:0]                  out_valid,
  output logic [1:0][RECORD_BITS-1:0] out_record,
  input  logic [4:0]                  out_room
);

  typedef struct packed {
    logic        recovery;
    logic        gap;
    logic        valid;
    logic [31:0] last;
    logic [31:0] tag;
  } state_t;

  typedef struct packed {
    logic   parity_error;
    state_t state;
  } view_t;

  typedef struct packed {
    logic tracked;
    logic in_order;
    logic duplicate;
  } verdict_t;

  typedef struct packed {
    logic        ab;
    logic        aa;
    logic        bb;
    logic        a;
    logic        b;
    logic        c;
    logic        ca;
    logic        cb;
  } option_t;

  localparam int A0 = 0;
  localparam int A1 = 1;
  localparam int B0 = 2;
  localparam int B1 = 3;
  localparam int HOST = 4;

  // a duplicate lies 0 to 65535 behind; the halves are compared apart to keep a 32-bit subtraction
  // off the path from the sram
  function automatic verdict_t judge(input logic [31:0] last, input logic tracked, input logic [31:0] seq,
                                     input logic [31:0] seq_before, input logic [15:0] seq_high_next);
    judge.tracked = tracked;
    judge.in_order = last == seq_before;
    judge.duplicate = (last[31:16] == seq[31:16] && last[15:0] >= seq[15:0])
                    || (last[31:16] == seq_high_next && last[15:0] < seq[15:0]);
  endfunction

  // state banks
  logic [7:0]            bank_issue_read;
  logic [7:0]            bank_issue_lane;
  logic [1:0][7:0]       bank_lane_addr;
  logic [7:0][3:0]       bank_entry_ready;
  logic [7:0][3:0][7:0]  bank_entry_addr;
  logic [7:0]            bank_write_due;
  logic [7:0][7:0]       bank_next_due_addr;
  logic [7:0]            bank_read_ok;
  state_t [7:0]          bank_read_state;
  logic [7:0]            bank_read_parity_error;
  logic [7:0]            bank_write_valid;
  logic [7:0]            bank_write_check;
  logic [7:0][7:0]       bank_write_addr;
  state_t [7:0]          bank_write_state;
  logic [7:0]            bank_write_parity;
  logic [7:0]            bank_swept;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    state_bank u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .issue_read        (bank_issue_read[b]),
      .issue_lane        (bank_issue_lane[b]),
      .lane_addr         (bank_lane_addr),
      .entry_ready       (bank_entry_ready[b]),
      .entry_addr        (bank_entry_addr[b]),
      .write_due         (bank_write_due[b]),
      .next_due_addr     (bank_next_due_addr[b]),
      .read_ok           (bank_read_ok[b]),
      .read_state        (bank_read_state[b]),
      .read_parity_error (bank_read_parity_error[b]),
      .write_valid       (bank_write_valid[b]),
      .write_check       (bank_write_check[b]),
      .write_addr        (bank_write_addr[b]),
      .write_state       (bank_write_state[b]),
      .write_parity      (bank_write_parity[b]),
      .swept             (bank_swept[b])
    );
  end

  logic table_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_ready_q <= 1'b0;
    end else begin
      table_ready_q <= &bank_swept;
    end
  end

  // pipeline stages
  logic [1:0]        issue_valid_q;
  logic [1:0]        issue_command_q;
  entry_t [1:0]      issue_entry_q;
  logic [1:0][10:0]  issue_index_q;
  logic              issue_pair_same_q;
  logic [1:0][1:0]   issue_ahead_one_q;
  logic [1:0][1:0]   issue_ahead_two_q;

  logic [1:0]        read_valid_q;
  logic [1:0]        read_command_q;
  entry_t [1:0]      read_entry_q;
  logic [1:0][10:0]  read_index_q;
  logic              read_pair_same_q;
  logic [1:0][1:0]   read_ahead_one_q;
  logic [1:0][1:0]   read_ahead_two_q;
  logic [1:0][31:0]  read_seq_before_q;
  logic [1:0][15:0]  read_seq_high_next_q;

  logic [1:0]        compare_valid_q;
  logic [1:0]        compare_command_q;
  entry_t [1:0]      compare_entry_q;
  logic [1:0][10:0]  compare_index_q;
  logic              compare_pair_same_q;
  logic [1:0][1:0]   compare_ahead_one_q;
  view_t [1:0]       compare_base_q;
  verdict_t [1:0]    compare_stored_q;
  verdict_t [1:0][1:0] compare_forward_q;
  verdict_t          compare_pair_q;

  logic [1:0]        result_valid_q;
  logic [1:0]        result_command_q;
  logic [1:0][31:0]  result_sid_q;
  logic [1:0][31:0]  result_seq_q;
  logic [1:0][10:0]  result_index_q;
  view_t [1:0]       result_view_q;
  logic [1:0]        result_set_q;
  logic [1:0]        result_tracked_q;
  logic [1:0]        result_in_order_q;
  logic [1:0]        result_duplicate_q;
  logic [1:0]        result_parity_error_q;
  logic [1:0][31:0]  result_last_q;
  view_t             result_found_q;

  // candidates: the first two of each queue and the host command
  logic   command_busy_q;
  logic   turn_q;
  logic [1:0] waited_q;
  logic [3:0] inflight_q;

  entry_t [4:0]      candidate;
  logic [4:0]        available;
  logic [4:0][10:0]  candidate_index;
  logic [4:0][2:0]   candidate_bank;

  always_comb begin
    candidate[A0] = head_entry[0][0];
    candidate[A1] = head_entry[0][1];
    candidate[B0] = head_entry[1][0];
    candidate[B1] = head_entry[1][1];
    candidate[HOST] = '0;
    candidate[HOST].sid = cmd_secid;
    candidate[HOST].seq = cmd_seq;
  end

  assign available[A0] = head_valid[0][0];
  assign available[A1] = head_valid[0][1];
  assign available[B0] = head_valid[1][0];
  assign available[B1] = head_valid[1][1];
  assign available[HOST] = cmd_valid & ~command_busy_q;

  // a bank takes a record while a read there would leave room in its write buffer
  logic [4:0]      accept;
  logic [4:0][1:0] ahead_one;
  logic [4:0][1:0] ahead_two;

  for (genvar c = 0; c < 5; c++) begin : g_candidate
    assign candidate_index[c] = table_index(candidate[c].sid);
    assign candidate_bank[c] = candidate_index[c][2:0];
    assign accept[c] = bank_read_ok[candidate_bank[c]];

    for (genvar j = 0; j < 2; j++) begin : g_lane
      assign ahead_one[c][j] = issue_valid_q[j] & (candidate_index[c] == issue_index_q[j]);
      assign ahead_two[c][j] = read_valid_q[j] & (candidate_index[c] == read_index_q[j]);
    end
  end

  function automatic logic same_index(input logic [10:0] x, input logic [10:0] y);
    same_index = x == y;
  endfunction

  function automatic logic clash(input logic [10:0] x, input logic [10:0] y);
    clash = (x[2:0] == y[2:0]) && (x[10:3] != y[10:3]);
  endfunction

  // output room for every record in flight and the ones issued now
  logic room_one;
  logic room_two;

  assign room_one = out_room > 5'(inflight_q);
  assign room_two = out_room > 5'(inflight_q) + 5'd1;

  // options
  logic [4:0] ready;
  option_t    ok;
  option_t    pick;
  logic       tie;
  logic       host_waits;

  assign ready = available & {5{table_ready_q}};
  assign host_waits = available[HOST];

  assign ok.ab = ~host_waits & ready[A0] & accept[A0] & ready[B0] & accept[B0]
               & ~clash(candidate_index[A0], candidate_index[B0]) & room_two;
  assign ok.aa = ~host_waits & ready[A0] & accept[A0] & ready[A1] & accept[A1]
               & ~clash(candidate_index[A0], candidate_index[A1]) & room_two;
  assign ok.bb = ~host_waits & ready[B0] & accept[B0] & ready[B1] & accept[B1]
               & ~clash(candidate_index[B0], candidate_index[B1]) & room_two;
  assign ok.a = ~host_waits & ready[A0] & accept[A0] & room_one;
  assign ok.b = ~host_waits & ready[B0] & accept[B0] & room_one;
  assign ok.c = ready[HOST] & accept[HOST];
  assign ok.ca = ready[HOST] & accept[HOST] & ready[A0] & accept[A0]
               & ~clash(candidate_index[HOST], candidate_index[A0]) & room_one;
  assign ok.cb = ready[HOST] & accept[HOST] & ready[B0] & accept[B0]
               & ~clash(candidate_index[HOST], candidate_index[B0]) & room_one;

  // a head passed over goes first until it issues, so a feed that keeps pairing cannot starve the other, also
  // when the room check holds every issue in between
  option_t fair;

  always_comb begin
    fair = ok;
    if (waited_q[1] && (ok.ab || ok.bb || ok.b)) begin
      fair.aa = 1'b0;
      fair.a = 1'b0;
    end
    if (waited_q[0] && (ok.ab || ok.aa || ok.a)) begin
      fair.bb = 1'b0;
      fair.b = 1'b0;
    end
  end

  // most records first; a tie goes to the feed whose turn it is
  always_comb begin
    pick = '0;
    tie = 1'b0;
    if (fair.ca || fair.cb) begin
      tie = fair.ca & fair.cb;
      if (fair.ca && (!fair.cb || !turn_q)) begin
        pick.ca = 1'b1;
      end else begin
        pick.cb = 1'b1;
      end
    end else if (fair.c) begin
      pick.c = 1'b1;
    end else if (fair.ab) begin
      pick.ab = 1'b1;
    end else if (fair.aa || fair.bb) begin
      tie = fair.aa & fair.bb;
      if (fair.aa && (!fair.bb || !turn_q)) begin
        pick.aa = 1'b1;
      end else begin
        pick.bb = 1'b1;
      end
    end else if (fair.a || fair.b) begin
      tie = fair.a & fair.b;
      if (fair.a && (!fair.b || !turn_q)) begin
        pick.a = 1'b1;
      end else begin
        pick.b = 1'b1;
      end
    end
  end

  assign head_pop[0][0] = pick.ab | pick.aa | pick.a | pick.ca;
  assign head_pop[0][1] = pick.aa;
  assign head_pop[1][0] = pick.ab | pick.bb | pick.b | pick.cb;
  assign head_pop[1][1] = pick.bb;

  // lanes
  logic [1:0]      lane_valid;
  logic [1:0][2:0] lane_source;
  logic            lane_pair_same;

  assign lane_valid[0] = pick != '0;
  assign lane_valid[1] = pick.ab | pick.aa | pick.bb | pick.ca | pick.cb;

  always_comb begin
    if (pick.c || pick.ca || pick.cb) begin
      lane_source[0] = 3'(HOST);
    end else if (pick.bb || pick.b) begin
      lane_source[0] = 3'(B0);
    end else begin
      lane_source[0] = 3'(A0);
    end
    if (pick.aa) begin
      lane_source[1] = 3'(A1);
    end else if (pick.bb) begin
      lane_source[1] = 3'(B1);
    end else if (pick.ca) begin
      lane_source[1] = 3'(A0);
    end else begin
      lane_source[1] = 3'(B0);
    end
  end

  // candidates taken in each lane, one-hot, so that what follows the pick is a select
  logic [4:0] in_lane0;
  logic [4:0] in_lane1;
  logic [4:0] reads;

  assign in_lane0[A0] = pick.ab | pick.aa | pick.a;
  assign in_lane0[A1] = 1'b0;
  assign in_lane0[B0] = pick.bb | pick.b;
  assign in_lane0[B1] = 1'b0;
  assign in_lane0[HOST] = pick.c | pick.ca | pick.cb;
  assign in_lane1[A0] = pick.ca;
  assign in_lane1[A1] = pick.aa;
  assign in_lane1[B0] = pick.ab | pick.cb;
  assign in_lane1[B1] = pick.bb;
  assign in_lane1[HOST] = 1'b0;

  assign lane_pair_same = (pick.ab & same_index(candidate_index[A0], candidate_index[B0]))
                        | (pick.aa & same_index(candidate_index[A0], candidate_index[A1]))
                        | (pick.bb & same_index(candidate_index[B0], candidate_index[B1]))
                        | (pick.ca & same_index(candidate_index[HOST], candidate_index[A0]))
                        | (pick.cb & same_index(candidate_index[HOST], candidate_index[B0]));

  logic [1:0][1:0] lane_ahead_one;
  logic [1:0][1:0] lane_ahead_two;

  always_comb begin
    lane_ahead_one = '0;
    lane_ahead_two = '0;
    for (int c = 0; c < 5; c++) begin
      lane_ahead_one[0] = lane_ahead_one[0] | (ahead_one[c] & {2{in_lane0[c]}});
      lane_ahead_two[0] = lane_ahead_two[0] | (ahead_two[c] & {2{in_lane0[c]}});
      lane_ahead_one[1] = lane_ahead_one[1] | (ahead_one[c] & {2{in_lane1[c]}});
      lane_ahead_two[1] = lane_ahead_two[1] | (ahead_two[c] & {2{in_lane1[c]}});
    end
  end

  // bank requests. a lane 1 record on lane 0's index reads nothing, and lane 0 reads that bank already
  // unless it is forwarded or buffered, and then so is lane 1

  // a first head whose entry stays in the write buffer up to its read stage reads nothing either. a second
  // head, which mostly pairs on the first one's index when its bank is hot, and the host command always read
  logic [4:0] cached;

  for (genvar c = 0; c < 4; c += 2) begin : g_cached
    logic [3:0]      usable;
    logic [3:0][7:0] addrs;
    logic [3:0]      hit;

    assign usable = bank_entry_ready[candidate_bank[c]];
    assign addrs = bank_entry_addr[candidate_bank[c]];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign hit[e] = usable[e] & (addrs[e] == candidate_index[c][10:3]);
    end

    assign cached[c] = hit != 4'd0;
  end

  assign cached[A1] = 1'b0;
  assign cached[B1] = 1'b0;
  assign cached[HOST] = 1'b0;

  for (genvar c = 0; c < 5; c++) begin : g_reads
    assign reads[c] = (ahead_one[c] == 2'd0) & (ahead_two[c] == 2'd0) & ~cached[c];
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_issue
    logic [4:0] here;

    for (genvar c = 0; c < 5; c++) begin : g_here
      assign here[c] = candidate_bank[c] == 3'(b);
    end

    assign bank_issue_read[b] = ((in_lane0 | in_lane1) & here & reads) != 5'd0;
    assign bank_issue_lane[b] = (in_lane0 & here) == 5'd0;
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane_addr
    assign bank_lane_addr[l] = issue_index_q[l][10:3];
  end

  // issue bookkeeping
  logic       host_issued;
  logic [1:0] issued_records;
  logic [1:0] issue_records;
  logic [1:0] read_records;
  logic [2:0] later_records;

  assign host_issued = pick.c | pick.ca | pick.cb;
  assign issued_records = {1'b0, lane_valid[0] & ~host_issued} + {1'b0, lane_valid[1]};
  assign issue_records = {1'b0, issue_valid_q[0] & ~issue_command_q[0]} + {1'b0, issue_valid_q[1]};
  assign read_records = {1'b0, read_valid_q[0] & ~read_command_q[0]} + {1'b0, read_valid_q[1]};
  assign later_records = 3'(issue_records) + 3'(read_records);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_busy_q <= 1'b0;
      turn_q <= 1'b0;
      waited_q <= '0;
      inflight_q <= '0;
    end else begin
      waited_q[0] <= available[A0] & ~head_pop[0][0] & (head_pop[1][0] | waited_q[0]);
      waited_q[1] <= available[B0] & ~head_pop[1][0] & (head_pop[0][0] | waited_q[1]);
      if (host_issued) begin
        command_busy_q <= 1'b1;
      end else if (cmd_done) begin
        command_busy_q <= 1'b0;
      end
      if (tie) begin
        turn_q <= pick.ca | pick.aa | pick.a;
      end
      inflight_q <= 4'(later_records) + 4'(issued_records);
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= '0;
    end else begin
      issue_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      issue_command_q[l] <= lane_source[l] == 3'(HOST);
      issue_entry_q[l] <= candidate[lane_source[l]];
      issue_index_q[l] <= candidate_index[lane_source[l]];
      issue_ahead_one_q[l] <= lane_ahead_one[l];
      issue_ahead_two_q[l] <= lane_ahead_two[l];
    end
    issue_pair_same_q <= lane_pair_same;
  end

  // sram read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid_q != 2'd0) begin
      read_command_q <= issue_command_q;
      read_entry_q <= issue_entry_q;
      read_index_q <= issue_index_q;
      read_pair_same_q <= issue_pair_same_q;
      read_ahead_one_q <= issue_ahead_one_q;
      read_ahead_two_q <= issue_ahead_two_q;
      for (int l = 0; l < 2; l++) begin
        read_seq_before_q[l] <= issue_entry_q[l].seq - 32'd1;
        read_seq_high_next_q[l] <= issue_entry_q[l].seq[31:16] + 16'd1;
      end
    end
  end

  // base value: the result two cycles ahead, the read register one cycle ahead, or the bank
  view_t [1:0]    base;
  verdict_t [1:0] stored_verdict;
  verdict_t [1:0][1:0] forward_verdict;
  verdict_t       pair_verdict;

  for (genvar l = 0; l < 2; l++) begin : g_read
    logic [2:0] bank;

    assign bank = read_index_q[l][2:0];

    always_comb begin
      if (read_ahead_two_q[l][1]) begin
        base[l] = result_view_q[1];
      end else if (read_ahead_two_q[l][0]) begin
        base[l] = result_view_q[0];
      end else if (read_ahead_one_q[l][1]) begin
        base[l] = compare_base_q[1];
      end else if (read_ahead_one_q[l][0]) begin
        base[l] = compare_base_q[0];
      end else begin
        base[l].parity_error = bank_read_parity_error[bank];
        base[l].state = bank_read_state[bank];
      end
    end

    assign stored_verdict[l] = judge(base[l].state.last,
                                     base[l].state.valid & (base[l].state.tag == read_entry_q[l].sid)
                                       & ~base[l].parity_error,
                                     read_entry_q[l].seq, read_seq_before_q[l], read_seq_high_next_q[l]);

    for (genvar j = 0; j < 2; j++) begin : g_ahead
      assign forward_verdict[l][j] = judge(compare_entry_q[j].seq,
                                           (compare_entry_q[j].sid == read_entry_q[l].sid)
                                             & (~compare_command_q[j] | cmd_flags[0]),
                                           read_entry_q[l].seq, read_seq_before_q[l], read_seq_high_next_q[l]);
    end
  end

  assign pair_verdict = judge(read_entry_q[0].seq,
                              (read_entry_q[0].sid == read_entry_q[1].sid) & (~read_command_q[0] | cmd_flags[0]),
                              read_entry_q[1].seq, read_seq_before_q[1], read_seq_high_next_q[1]);

  // compare stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid_q <= '0;
    end else begin
      compare_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q != 2'd0) begin
      compare_command_q <= read_command_q;
      compare_entry_q <= read_entry_q;
      compare_pair_same_q <= read_pair_same_q;
      compare_ahead_one_q <= read_ahead_one_q;
      compare_base_q <= base;
      compare_stored_q <= stored_verdict;
      compare_forward_q <= forward_verdict;
      compare_pair_q <= pair_verdict;
      compare_index_q <= read_index_q;
    end
  end

  // compare: lane 0 of this cycle, then the last result, then the read register
  function automatic verdict_t chain(input logic [1:0] ahead, input logic [1:0] result_set,
                                     input verdict_t [1:0] forward, input verdict_t stored);
    if (ahead[1] && result_set[1]) begin
      chain = forward[1];
    end else if (ahead[0] && result_set[0]) begin
      chain = forward[0];
    end else begin
      chain = stored;
    end
  endfunction

  function automatic view_t pick_found(input logic [1:0] ahead, input view_t [1:0] result, input view_t stored);
    if (ahead[1]) begin
      pick_found = result[1];
    end else if (ahead[0]) begin
      pick_found = result[0];
    end else begin
      pick_found = stored;
    end
  endfunction

  function automatic view_t advance(input view_t view, input logic [31:0] seq, input logic is_gap);
    advance = view;
    advance.parity_error = 1'b0;
    advance.state.recovery = view.state.recovery | is_gap;
    advance.state.gap = view.state.gap | is_gap;
    advance.state.valid = 1'b1;
    advance.state.last = seq;
  endfunction

  logic [1:0] result_set_valid;

  assign result_set_valid = result_set_q & result_valid_q;

  // lane 0: a record or the host command
  view_t    found0;
  verdict_t verdict0;
  view_t    updated0;
  logic     set0;
  logic     changed0;
  logic     gap0;

  assign found0 = pick_found(compare_ahead_one_q[0], result_view_q, compare_base_q[0]);
  assign verdict0 = chain(compare_ahead_one_q[0], result_set_valid, compare_forward_q[0], compare_stored_q[0]);

  always_comb begin
    gap0 = 1'b0;
    updated0 = found0;
    set0 = 1'b0;
    changed0 = 1'b0;
    if (!compare_command_q[0]) begin
      set0 = verdict0.tracked & ~verdict0.duplicate;
      gap0 = set0 & ~verdict0.in_order;
      changed0 = set0;
      if (set0) begin
        updated0 = advance(found0, compare_entry_q[0].seq, gap0);
      end
    end else if (cmd_op == OP_INSTALL) begin
      set0 = 1'b1;
      changed0 = 1'b1;
      updated0.parity_error = 1'b0;
      updated0.state.recovery = cmd_flags[2];
      updated0.state.gap = cmd_flags[1];
      updated0.state.valid = cmd_flags[0];
      updated0.state.last = cmd_seq;
      updated0.state.tag = cmd_secid;
    end else if (cmd_op == OP_CLEAR) begin
      changed0 = verdict0.tracked;
      if (verdict0.tracked) begin
        updated0.state.gap = 1'b0;
        updated0.state.recovery = 1'b0;
      end
    end
  end

  // lane 1: a record, after lane 0 when both name one index
  view_t    found1;
  verdict_t verdict1;
  view_t    updated1;
  logic     set1;
  logic     gap1;

  always_comb begin
    if (compare_pair_same_q) begin
      found1 = updated0;
    end else begin
      found1 = pick_found(compare_ahead_one_q[1], result_view_q, compare_base_q[1]);
    end
    if (compare_pair_same_q && set0) begin
      verdict1 = compare_pair_q;
    end else begin
      verdict1 = chain(compare_ahead_one_q[1], result_set_valid, compare_forward_q[1], compare_stored_q[1]);
    end
  end

  assign set1 = verdict1.tracked & ~verdict1.duplicate;
  assign gap1 = set1 & ~verdict1.in_order;
  assign updated1 = set1 ? advance(found1, compare_entry_q[1].seq, gap1) : found1;

  // result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid_q <= '0;
    end else begin
      result_valid_q <= compare_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid_q != 2'd0) begin
      result_command_q <= compare_command_q;
      for (int l = 0; l < 2; l++) begin
        result_sid_q[l] <= compare_entry_q[l].sid;
        result_seq_q[l] <= compare_entry_q[l].seq;
      end
      result_index_q <= compare_index_q;
      result_view_q <= {updated1, updated0};
      result_set_q <= {set1, set0};
      result_found_q <= found0;
      result_tracked_q <= {verdict1.tracked, verdict0.tracked};
      result_in_order_q <= {verdict1.in_order, verdict0.in_order};
      result_duplicate_q <= {verdict1.duplicate, verdict0.duplicate};
      result_parity_error_q <= {found1.parity_error, found0.parity_error};
      result_last_q <= {found1.state.last, found0.state.last};
    end
  end

  // write back, the younger lane of a bank carries the newer value. the bank flags are decoded a stage
  // ahead, and the issue check, which reads them early in the cycle, has its own copy of the write flag
  logic [7:0] write_valid_q;
  logic [7:0] write_check_q;
  logic [7:0] write_lane_q;
  logic [7:0] due_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= '0;
      write_check_q <= '0;
      due_q <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_valid_q[b] <= (compare_valid_q[0] & changed0 & (compare_index_q[0][2:0] == 3'(b)))
                          | (compare_valid_q[1] & set1 & (compare_index_q[1][2:0] == 3'(b)));
        write_check_q[b] <= (compare_valid_q[0] & changed0 & (compare_index_q[0][2:0] == 3'(b)))
                          | (compare_valid_q[1] & set1 & (compare_index_q[1][2:0] == 3'(b)));
        due_q[b] <= (read_valid_q[0] & (read_index_q[0][2:0] == 3'(b)))
                  | (read_valid_q[1] & (read_index_q[1][2:0] == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      write_lane_q[b] <= compare_valid_q[1] & (compare_index_q[1][2:0] == 3'(b));
    end
  end

  // parity of each lane's new entry, for the buffer and the macros
  logic [1:0] result_parity;

  for (genvar l = 0; l < 2; l++) begin : g_parity
    assign result_parity[l] = ^result_view_q[l].state;
  end

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign bank_write_valid[b] = write_valid_q[b];
    assign bank_write_check[b] = write_check_q[b];
    assign bank_write_addr[b] = write_lane_q[b] ? result_index_q[1][10:3] : result_index_q[0][10:3];
    assign bank_write_state[b] = write_lane_q[b] ? result_view_q[1].state : result_view_q[0].state;
    assign bank_write_parity[b] = write_lane_q[b] ? result_parity[1] : result_parity[0];
    assign bank_write_due[b] = due_q[b];
    assign bank_next_due_addr[b] = (read_valid_q[1] & (read_index_q[1][2:0] == 3'(b))) ? read_index_q[1][10:3]
                                                                                       : read_index_q[0][10:3];
  end

  // records go to the output from the compare stage
  verdict_t [1:0] verdict;
  view_t [1:0]    updated;

  assign verdict = {verdict1, verdict0};
  assign updated = {updated1, updated0};

  for (genvar l = 0; l < 2; l++) begin : g_out
    logic       record;
    logic       tracked;
    logic [1:0] record_class;

    assign record = compare_valid_q[l] & ~compare_command_q[l];
    assign tracked = verdict[l].tracked;

    always_comb begin
      if (!tracked) begin
        record_class = CLASS_UNTRACKED;
      end else if (verdict[l].in_order) begin
        record_class = CLASS_IN_ORDER;
      end else begin
        record_class = CLASS_GAP;
      end
    end

    assign out_valid[l] = record & ~(tracked & verdict[l].duplicate);
    assign out_record[l] = {compare_entry_q[l].msg_num,
                            tracked & updated[l].state.recovery,
                            compare_entry_q[l].feed,
                            record_class,
                            compare_entry_q[l][183:0]};
  end

  // events and requests
  for (genvar l = 0; l < 2; l++) begin : g_event
    logic record;
    logic tracked;

    assign record = result_valid_q[l] & ~result_command_q[l];
    assign tracked = result_tracked_q[l];

    assign ev_in_order[l] = record & tracked & result_in_order_q[l];
    assign ev_duplicate[l] = record & tracked & result_duplicate_q[l];
    assign ev_gap[l] = record & tracked & ~result_in_order_q[l] & ~result_duplicate_q[l];
    assign ev_untracked[l] = record & ~tracked;
    assign ev_parity[l] = record & result_parity_error_q[l];
    assign rq_push[l] = ev_gap[l];
    assign rq_data[l] = {result_seq_q[l], result_last_q[l] + 32'd1, result_sid_q[l]};
  end

  // host command result
  assign cmd_done = result_valid_q[0] & result_command_q[0];
  assign cmd_result_tag = result_found_q.state.tag;
  assign cmd_result_seq = result_found_q.state.last;
  assign cmd_result_flags = {result_found_q.parity_error, result_found_q.state.recovery,
                             result_found_q.state.gap, result_found_q.state.valid};

  assign table_ready = table_ready_q;

endmodule
