module state_bank (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            issue_read,
  input  logic            issue_lane,
  input  logic [1:0][7:0] lane_addr,
  output logic [3:0]      entry_ready,
  output logic [3:0][7:0] entry_addr,

  input  logic            write_due,
  input  logic [7:0]      next_due_addr,
  output logic            read_ok,

  output logic [66:0]     read_state,
  output logic            read_parity_error,

  input  logic            write_valid,
  input  logic            write_check,
  input  logic [7:0]      write_addr,
  input  logic [66:0]     write_state,
  input  logic            write_parity,

  output logic            swept
);

  typedef struct packed {
    logic        recovery;
    logic        gap;
    logic        valid;
    logic [31:0] last;
    logic [31:0] tag;
  } state_t;

  typedef struct packed {
    logic        gap;
    logic        valid;
    logic [31:0] tag;
  } tag_word_t;

  typedef struct packed {
    logic        parity;
    logic        recovery;
    logic [31:0] last;
  } seq_word_t;

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    if (bits[0]) begin
      first_set = 2'd0;
    end else if (bits[1]) begin
      first_set = 2'd1;
    end else if (bits[2]) begin
      first_set = 2'd2;
    end else if (bits[3]) begin
      first_set = 2'd3;
    end else begin
      first_set = 2'd0;
    end
  endfunction

  // post-reset sweep
  logic       swept_q;
  logic [7:0] sweep_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      swept_q <= 1'b0;
      sweep_addr_q <= '0;
    end else if (!swept_q) begin
      swept_q <= sweep_addr_q == 8'hff;
      sweep_addr_q <= sweep_addr_q + 8'd1;
    end
  end

  // write buffer: the newest value of up to four addresses, dirty while the macros hold an older one
  logic [3:0][7:0] buffer_addr_q;
  state_t [3:0]    buffer_state_q;
  logic [3:0]      buffer_parity_q;
  logic [3:0]      present_q;
  logic [3:0]      dirty_q;

  logic       read_q;
  logic       read_check_q;
  logic       read_lane_q;
  logic [7:0] read_addr;
  logic       drain_q;
  logic       clearing_q;
  logic [1:0] drain_entry_q;
  logic [7:0] drain_addr_q;

  // every write goes straight to the macros unless the bank is read in that cycle. a buffered address takes
  // it in the buffer as well; any other stores it in an entry that is not dirty while the bank is read
  logic [3:0] same_addr;
  logic       merge;
  logic       through;
  logic       store;
  logic [3:0] free;
  logic [3:0] allocated;
  logic [3:0] written;
  logic [3:0] drained;
  logic       drain_now;
  logic [3:0] dirty_next;
  logic [3:0] present_next;
  logic [3:0] offered;

  for (genvar e = 0; e < 4; e++) begin : g_match
    assign same_addr[e] = present_q[e] & (buffer_addr_q[e] == write_addr);
  end

  always_comb begin
    free = '0;
    free[first_set(~dirty_q)] = 1'b1;
  end

  assign merge = write_valid & (same_addr != 4'd0);
  assign through = write_valid & ~read_q & swept_q;
  assign store = write_valid & ~merge & read_q;

  // the drain offer is made a cycle ahead; an entry written through since then is skipped
  assign drain_now = drain_q & dirty_q[drain_entry_q] & ~read_q & ~write_valid;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign allocated[e] = store & free[e];
    assign written[e] = (merge & same_addr[e]) | allocated[e];
    assign drained[e] = drain_now & (drain_entry_q == 2'(e));
    assign dirty_next[e] = written[e] ? ~through : dirty_q[e] & ~drained[e];
    assign present_next[e] = present_q[e] | allocated[e];

    always_ff @(posedge clk) begin
      if (allocated[e]) begin
        buffer_addr_q[e] <= write_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (written[e]) begin
        buffer_state_q[e] <= write_state;
        buffer_parity_q[e] <= write_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present_q <= '0;
      dirty_q <= '0;
    end else begin
      present_q <= present_next;
      dirty_q <= dirty_next;
    end
  end

`ifndef SYNTHESIS
  // the flags start at random in simulation, so the check holds only from the end of the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
  end

  // the issue check leaves an entry for every store
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!store || (free & dirty_q) == 4'd0);
    end
  end
`endif

  assign offered = dirty_q & ~drained;

  // entries that a record issued now may find at its read stage, for the issue to skip the read; an entry
  // that a store could take in this cycle is left out. the issue check reads its own copies of the flags
  logic [3:0] evictable;

  assign evictable = {4{write_check & read_check_q}} & free;
  assign entry_ready = present_q & ~evictable;
  assign entry_addr = buffer_addr_q;

  // a read issued now meets the write of the record three stages ahead, which then needs an entry unless it
  // merges. only a write beside a read can add a dirty entry
  logic [2:0] dirty_count;
  logic       drain_sure;
  logic       full_next;
  logic       due_merges;

  assign dirty_count = 3'(dirty_q[0]) + 3'(dirty_q[1]) + 3'(dirty_q[2]) + 3'(dirty_q[3]);
  assign drain_sure = drain_q & dirty_q[drain_entry_q] & ~read_check_q & ~write_check;
  assign full_next = (dirty_count == 3'd4 & ~drain_sure) | (dirty_count == 3'd3 & write_check & read_check_q);

  // the address of the write that will be due is known a cycle ahead, so its match is registered
  logic [3:0] due_match_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      due_match_q[e] <= present_next[e] & ((allocated[e] ? write_addr : buffer_addr_q[e]) == next_due_addr);
    end
  end

  assign due_merges = (due_match_q & entry_ready) != 4'd0;

  assign read_ok = ~write_due | ~full_next | due_merges;

  // interface registers; the read wins over the write and the write over the drain at the macros. the issue
  // check has its own copies of the read and write flags, whose first copies drive the macros and the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      read_check_q <= 1'b0;
      read_lane_q <= 1'b0;
      drain_q <= 1'b0;
      clearing_q <= 1'b0;
    end else begin
      read_q <= issue_read;
      read_check_q <= issue_read;
      read_lane_q <= issue_lane;
      drain_q <= ~swept_q | (offered != 4'd0);
      clearing_q <= ~swept_q;
    end
  end

  always_ff @(posedge clk) begin
    drain_entry_q <= first_set(offered);
    if (!swept_q) begin
      drain_addr_q <= sweep_addr_q;
    end else begin
      drain_addr_q <= buffer_addr_q[first_set(offered)];
    end
  end

  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_addr;
  state_t     sram_state_write;
  logic       sram_parity_write;
  tag_word_t  tag_wdata;
  seq_word_t  seq_wdata;

  // the issue registers hold both lanes' addresses in the read cycle
  assign read_addr = read_lane_q ? lane_addr[1] : lane_addr[0];
  assign sram_enable = read_q | through | drain_now | clearing_q;
  assign sram_write = ~read_q;

  always_comb begin
    if (read_q) begin
      sram_addr = read_addr;
    end else if (through) begin
      sram_addr = write_addr;
    end else begin
      sram_addr = drain_addr_q;
    end
    if (through) begin
      sram_state_write = write_state;
      sram_parity_write = write_parity;
    end else if (clearing_q) begin
      sram_state_write = '0;
      sram_parity_write = 1'b0;
    end else begin
      sram_state_write = buffer_state_q[drain_entry_q];
      sram_parity_write = buffer_parity_q[drain_entry_q];
    end
  end

  assign tag_wdata.gap = sram_state_write.gap;
  assign tag_wdata.valid = sram_state_write.valid;
  assign tag_wdata.tag = sram_state_write.tag;
  assign seq_wdata.parity = sram_parity_write;
  assign seq_wdata.recovery = sram_state_write.recovery;
  assign seq_wdata.last = sram_state_write.last;

  // the two macros of the bank
  tag_word_t tag_rdata;
  seq_word_t seq_rdata;

  sram_state u_tag_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  sram_state u_seq_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sram_enable),
    .write   (sram_write),
    .addr    (sram_addr),
    .wdata   (seq_wdata),
    .rdata   (seq_rdata)
  );

  // read data: a buffered address is taken from the buffer as it stands after the read cycle
  logic [3:0] buffered_q;
  logic [3:0] read_match;
  logic       write_match;
  logic       buffered;
  state_t     buffered_state;
  state_t     sram_state_read;

  assign write_match = write_addr == read_addr;

  for (genvar e = 0; e < 4; e++) begin : g_read_match
    assign read_match[e] = buffer_addr_q[e] == read_addr;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      buffered_q[e] <= present_next[e] & (allocated[e] ? write_match : read_match[e]);
    end
  end

  always_comb begin
    buffered_state = '0;
    for (int e = 0; e < 4; e++) begin
      buffered_state = buffered_state | (buffer_state_q[e] & {$bits(state_t){buffered_q[e]}});
    end
  end

  assign buffered = buffered_q != 4'd0;

  assign sram_state_read.recovery = seq_rdata.recovery;
  assign sram_state_read.gap = tag_rdata.gap;
  assign sram_state_read.valid = tag_rdata.valid;
  assign sram_state_read.last = seq_rdata.last;
  assign sram_state_read.tag = tag_rdata.tag;

  assign read_state = buffered ? buffered_state : sram_state_read;
  assign read_parity_error = ~buffered & (^{tag_rdata, seq_rdata});

  assign swept = swept_q;

endmodule
