module ctrl_regs (
  input  logic             clk,
  input  logic             reset,

  input  logic             bus_req,
  input  logic [15:0]      bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_err,
  output logic             irq_level,

  input  logic             table_ready,
  output logic [1:0]       feed_enable,
  input  logic [1:0]       feed_idle,

  input  logic [1:0]       ev_packet,
  input  logic [1:0]       ev_message,
  input  logic [1:0][1:0]  ev_entries,
  input  logic [1:0]       ev_dropped,
  input  logic [1:0]       ev_unknown,

  output logic [1:0]       schema_req,
  output logic             schema_write,
  output logic [7:0]       schema_addr,
  output logic [31:0]      schema_wdata,
  input  logic [1:0][31:0] schema_rdata,
  input  logic [1:0]       schema_done,

  output logic             cmd_valid,
  output logic [1:0]       cmd_op,
  output logic [31:0]      cmd_secid,
  output logic [31:0]      cmd_seq,
  output logic [2:0]       cmd_flags,
  input  logic             cmd_done,
  input  logic [31:0]      cmd_result_tag,
  input  logic [31:0]      cmd_result_seq,
  input  logic [3:0]       cmd_result_flags,

  input  logic [1:0]       ev_in_order,
  input  logic [1:0]       ev_duplicate,
  input  logic [1:0]       ev_gap,
  input  logic [1:0]       ev_untracked,
  input  logic [1:0]       ev_parity,
  input  logic [1:0]       rq_push,
  input  logic [1:0][95:0] rq_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_0100;

  // ID[7:0] is the metal revision. Each bit is a net of its own from a tie cell, with the opposite tie placed
  // beside it by the layout, so that a change to the metal layers alone can move the bit. The base layers of
  // this release read revision 0x02 from low ties through the mask below.
  localparam logic [7:0] BASE_REVISION = 8'h02;

  logic [7:0] metal_revision;

  for (genvar index = 0; index < 8; index++) begin : g_metal_revision
    (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(metal_revision[index]));
  end

  // word indices in the low page
  localparam logic [4:0] WORD_ID = 5'd0;
  localparam logic [4:0] WORD_CTRL = 5'd1;
  localparam logic [4:0] WORD_STATUS = 5'd2;
  localparam logic [4:0] WORD_IRQ_ENABLE = 5'd3;
  localparam logic [4:0] WORD_IRQ_STATUS = 5'd4;
  localparam logic [4:0] WORD_CMD_SECID = 5'd8;
  localparam logic [4:0] WORD_CMD_SEQ = 5'd9;
  localparam logic [4:0] WORD_CMD_FLAGS = 5'd10;
  localparam logic [4:0] WORD_CMD = 5'd11;
  localparam logic [4:0] WORD_RES_TAG = 5'd12;
  localparam logic [4:0] WORD_RES_SEQ = 5'd13;
  localparam logic [4:0] WORD_RES_FLAGS = 5'd14;
  localparam logic [4:0] WORD_RQ_SECID = 5'd16;
  localparam logic [4:0] WORD_RQ_EXPECTED = 5'd17;
  localparam logic [4:0] WORD_RQ_RECEIVED = 5'd18;
  localparam logic [4:0] WORD_RQ_POP = 5'd19;

  localparam int COUNTERS = 16;

  // address decode
  logic [5:0] word;
  logic       low_page;
  logic       schema_page;
  logic       listed;

  assign word = bus_addr[7:2];
  assign low_page = bus_addr[15:8] == 8'd0;
  assign schema_page = bus_addr[15:11] == 5'b00010;

  always_comb begin
    listed = schema_page;
    if (low_page) begin
      case (word[5:3])
        3'd0: listed = word[2:0] <= 3'd4;
        3'd1: listed = word[2:0] != 3'd7;
        3'd2: listed = word[2] == 1'b0;
        3'd4: listed = 1'b1;
        3'd5: listed = 1'b1;
        default: listed = 1'b0;
      endcase
    end
    if (bus_addr[1:0] != 2'd0) begin
      listed = 1'b0;
    end
  end

  // decoded access
  logic       access_q;
  logic       write_q;
  logic       unlisted_q;
  logic       counter_q;
  logic       schema_q;
  logic       schema_feed_q;
  logic [4:0] word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_q <= 1'b0;
    end else begin
      access_q <= bus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      write_q <= bus_write;
      unlisted_q <= ~listed;
      counter_q <= low_page & word[5];
      schema_q <= schema_page;
      schema_feed_q <= bus_addr[10];
      word_q <= word[4:0];
    end
  end

  // registers
  logic [1:0]  feed_enable_q;
  logic [1:0]  feed_idle_q;
  logic [2:0]  irq_enable_q;
  logic        overflow_q;
  logic        rq_drop_q;
  logic        irq_level_q;
  logic [31:0] cmd_secid_q;
  logic [31:0] cmd_seq_q;
  logic [2:0]  cmd_flags_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_op_q;
  logic [31:0] res_tag_q;
  logic [31:0] res_seq_q;
  logic [3:0]  res_flags_q;

  // access outcome
  logic        register_write;
  logic        cmd_start;
  logic        schema_allowed;
  logic        schema_start;
  logic        fault;
  logic        pop;
  logic        overflow_clear;
  logic        rq_drop_clear;

  assign register_write = access_q & write_q & ~unlisted_q & ~schema_q & ~counter_q;
  assign schema_allowed = ~feed_enable_q[schema_feed_q] & feed_idle_q[schema_feed_q];
  assign schema_start = access_q & schema_q & ~unlisted_q & schema_allowed;
  assign cmd_start = register_write & (word_q == WORD_CMD) & (bus_wdata[1:0] != 2'd0);
  assign pop = register_write & (word_q == WORD_RQ_POP);
  assign overflow_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[1];
  assign rq_drop_clear = register_write & (word_q == WORD_IRQ_STATUS) & bus_wdata[2];

  always_comb begin
    fault = unlisted_q;
    if (schema_q & ~schema_allowed) begin
      fault = 1'b1;
    end
    if (write_q & ~schema_q & ~counter_q & (word_q == WORD_CMD) & (bus_wdata[1:0] == 2'd0)) begin
      fault = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_enable_q <= '0;
      irq_enable_q <= '0;
      cmd_secid_q <= '0;
      cmd_seq_q <= '0;
      cmd_flags_q <= '0;
    end else if (register_write) begin
      case (word_q)
        WORD_CTRL: feed_enable_q <= bus_wdata[1:0];
        WORD_IRQ_ENABLE: irq_enable_q <= bus_wdata[2:0];
        WORD_CMD_SECID: cmd_secid_q <= bus_wdata;
        WORD_CMD_SEQ: cmd_seq_q <= bus_wdata;
        WORD_CMD_FLAGS: cmd_flags_q <= bus_wdata[2:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_idle_q <= '0;
    end else begin
      feed_idle_q <= feed_idle;
    end
  end

  // table command, held until the sequencer is done
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid_q <= 1'b0;
      cmd_op_q <= '0;
      res_tag_q <= '0;
      res_seq_q <= '0;
      res_flags_q <= '0;
    end else if (cmd_start) begin
      cmd_valid_q <= 1'b1;
      cmd_op_q <= bus_wdata[1:0];
    end else if (cmd_valid_q & cmd_done) begin
      cmd_valid_q <= 1'b0;
      res_tag_q <= cmd_result_tag;
      res_seq_q <= cmd_result_seq;
      res_flags_q <= cmd_result_flags;
    end
  end

  // schema access
  logic [1:0] schema_req_q;
  logic       schema_wait_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      schema_req_q <= '0;
      schema_wait_q <= 1'b0;
    end else begin
      schema_req_q[0] <= schema_start & ~schema_feed_q;
      schema_req_q[1] <= schema_start & schema_feed_q;
      if (schema_start & ~write_q) begin
        schema_wait_q <= 1'b1;
      end else if (schema_done[schema_feed_q]) begin
        schema_wait_q <= 1'b0;
      end
    end
  end

  // a schema write is acknowledged in the cycle of its request, and the request
  // is masked while the core is in reset, when the bridge answers ERROR, so the
  // write is done exactly when it is answered OKAY
  assign schema_req = schema_req_q & {2{~reset}};
  assign schema_write = write_q;
  assign schema_addr = bus_addr[9:2];
  assign schema_wdata = bus_wdata;

  // counters
  logic [COUNTERS-1:0][31:0] counter_value;
  logic [COUNTERS-1:0]       counter_carry;
  logic [COUNTERS-1:0]       counter_wrap;
  logic [4:0]                rq_count;
  logic [95:0]               rq_head;
  logic [1:0]                rq_dropped;
  logic                      rq_dropped_counted;

  for (genvar f = 0; f < 2; f++) begin : g_feed
    event_counter #(.STEP_BITS(1)) u_packets (
      .clk   (clk),
      .reset (reset),
      .step  (ev_packet[f]),
      .count (counter_value[5*f]),
      .carry (counter_carry[5*f]),
      .wrap  (counter_wrap[5*f])
    );

    event_counter #(.STEP_BITS(1)) u_messages (
      .clk   (clk),
      .reset (reset),
      .step  (ev_message[f]),
      .count (counter_value[5*f+1]),
      .carry (counter_carry[5*f+1]),
      .wrap  (counter_wrap[5*f+1])
    );

    event_counter #(.STEP_BITS(2)) u_entries (
      .clk   (clk),
      .reset (reset),
      .step  (ev_entries[f]),
      .count (counter_value[5*f+2]),
      .carry (counter_carry[5*f+2]),
      .wrap  (counter_wrap[5*f+2])
    );

    event_counter #(.STEP_BITS(1)) u_dropped (
      .clk   (clk),
      .reset (reset),
      .step  (ev_dropped[f]),
      .count (counter_value[5*f+3]),
      .carry (counter_carry[5*f+3]),
      .wrap  (counter_wrap[5*f+3])
    );

    event_counter #(.STEP_BITS(1)) u_unknown (
      .clk   (clk),
      .reset (reset),
      .step  (ev_unknown[f]),
      .count (counter_value[5*f+4]),
      .carry (counter_carry[5*f+4]),
      .wrap  (counter_wrap[5*f+4])
    );
  end

  logic [4:0][1:0] lane_events;
  logic [4:0][1:0] lane_sums;

  assign lane_events[0] = ev_in_order;
  assign lane_events[1] = ev_duplicate;
  assign lane_events[2] = ev_gap;
  assign lane_events[3] = ev_untracked;
  assign lane_events[4] = ev_parity;

  for (genvar c = 0; c < 5; c++) begin : g_sequencer
    assign lane_sums[c] = {1'b0, lane_events[c][0]} + {1'b0, lane_events[c][1]};

    event_counter #(.STEP_BITS(2)) u_class (
      .clk   (clk),
      .reset (reset),
      .step  (lane_sums[c]),
      .count (counter_value[10+c]),
      .carry (counter_carry[10+c]),
      .wrap  (counter_wrap[10+c])
    );
  end

  event_counter #(.STEP_BITS(2)) u_rq_dropped (
    .clk   (clk),
    .reset (reset),
    .step  (rq_dropped),
    .count (counter_value[15]),
    .carry (counter_carry[15]),
    .wrap  (counter_wrap[15]),
    .stepped (rq_dropped_counted)
  );

  // recovery queue
  recovery_queue u_recovery_queue (
    .clk       (clk),
    .reset     (reset),
    .push      (rq_push),
    .push_data (rq_data),
    .pop       (pop),
    .head      (rq_head),
    .count     (rq_count),
    .dropped   (rq_dropped)
  );

  // interrupt
  logic rq_not_empty;

  assign rq_not_empty = rq_count != 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_q <= 1'b0;
      rq_drop_q <= 1'b0;
      irq_level_q <= 1'b0;
    end else begin
      overflow_q <= (overflow_q & ~overflow_clear) | (|counter_wrap);
      // set at the edge at which RQ_DROPPED counts the dropped request
      rq_drop_q <= (rq_drop_q & ~rq_drop_clear) | rq_dropped_counted;
      irq_level_q <= (irq_enable_q[0] & rq_not_empty) | (irq_enable_q[1] & overflow_q) | (irq_enable_q[2] & rq_drop_q);
    end
  end

  // read mux, first level
  logic [31:0] register_read;
  logic [31:0] register_read_q;
  logic [31:0] counter_read_q;
  logic        counter_carry_q;
  logic [95:0] rq_view;

  assign rq_view = rq_not_empty ? rq_head : '0;

  always_comb begin
    register_read = '0;
    case (word_q)
      WORD_ID: register_read = {ID_VALUE[31:8], metal_revision ^ BASE_REVISION};
      WORD_CTRL: register_read[1:0] = feed_enable_q;
      WORD_STATUS: register_read[9:0] = {feed_idle_q, rq_count, rq_count == 5'd16, rq_not_empty, table_ready};
      WORD_IRQ_ENABLE: register_read[2:0] = irq_enable_q;
      WORD_IRQ_STATUS: register_read[2:0] = {rq_drop_q, overflow_q, rq_not_empty};
      WORD_CMD_SECID: register_read = cmd_secid_q;
      WORD_CMD_SEQ: register_read = cmd_seq_q;
      WORD_CMD_FLAGS: register_read[2:0] = cmd_flags_q;
      WORD_RES_TAG: register_read = res_tag_q;
      WORD_RES_SEQ: register_read = res_seq_q;
      WORD_RES_FLAGS: register_read[3:0] = res_flags_q;
      WORD_RQ_SECID: register_read = rq_view[31:0];
      WORD_RQ_EXPECTED: register_read = rq_view[63:32];
      WORD_RQ_RECEIVED: register_read = rq_view[95:64];
      default: register_read = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      register_read_q <= register_read;
      counter_read_q <= counter_value[word_q[3:0]];
      counter_carry_q <= counter_carry[word_q[3:0]];
    end
  end

  // read mux, second level, and reply
  logic        reply_q;
  logic        reply_err_q;
  logic        reply_zero_q;
  logic        reply_counter_q;
  logic        bus_ack_q;
  logic        bus_err_q;
  logic [31:0] bus_rdata_q;
  logic [15:0] counter_high;

  assign counter_high = counter_read_q[31:16] + {15'd0, counter_carry_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_q <= 1'b0;
    end else begin
      reply_q <= access_q & ~schema_start & ~cmd_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_q) begin
      reply_err_q <= fault;
      reply_zero_q <= fault | write_q;
      reply_counter_q <= counter_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_ack_q <= 1'b0;
    end else begin
      bus_ack_q <= reply_q | (schema_start & write_q) | (schema_wait_q & schema_done[schema_feed_q]) | (cmd_valid_q & cmd_done);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_q) begin
      bus_err_q <= reply_err_q;
    end else begin
      bus_err_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_q & reply_zero_q) begin
      bus_rdata_q <= '0;
    end else if (reply_q & reply_counter_q) begin
      bus_rdata_q <= {counter_high, counter_read_q[15:0]};
    end else if (reply_q) begin
      bus_rdata_q <= register_read_q;
    end else if (schema_wait_q) begin
      bus_rdata_q <= schema_rdata[schema_feed_q];
    end else begin
      bus_rdata_q <= '0;
    end
  end

  assign bus_ack = bus_ack_q;
  assign bus_err = bus_err_q;
  assign bus_rdata = bus_rdata_q;
  assign irq_level = irq_level_q;
  assign feed_enable = feed_enable_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_op = cmd_op_q;
  assign cmd_secid = cmd_secid_q;
  assign cmd_seq = cmd_seq_q;
  assign cmd_flags = cmd_flags_q;

endmodule
