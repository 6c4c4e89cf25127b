module state_bank (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            issue_valid,
  input  logic            issue_read,
  input  logic            issue_allocate,
  input  logic [1:0]      issue_entry,
  input  logic [7:0]      issue_addr,
  output logic [3:0]      entry_used,
  output logic [3:0][7:0] entry_addr,

  output logic [66:0]     read_state,
  output logic            read_parity_error,

  input  logic            write_valid,
  input  logic [66:0]     write_state,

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

  // write buffer entries and the slots that reserve them
  logic [3:0][7:0] buffer_addr_q;
  state_t [3:0]    buffer_state_q;
  logic [3:0]      buffer_parity_q;
  logic [3:0]      dirty_q;
  logic [3:0]      used_q;

  logic [3:0]      slot_valid_q;
  logic [3:0][1:0] slot_entry_q;

  // drain offer, taken when the bank is not read
  logic       read_q;
  logic [7:0] read_addr_q;
  logic       drain_q;
  logic       clearing_q;
  logic [1:0] drain_entry_q;
  logic [7:0] drain_addr_q;
  logic [3:0] drained;
  logic [3:0] offered;

  for (genvar e = 0; e < 4; e++) begin : g_drained
    assign drained[e] = drain_q & ~read_q & (drain_entry_q == 2'(e));
  end

  assign offered = dirty_q & ~drained;

  // entry state
  logic [3:0] written;
  logic [3:0] reserved_next;
  logic [3:0] dirty_next;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign written[e] = write_valid & slot_valid_q[3] & (slot_entry_q[3] == 2'(e));
    assign dirty_next[e] = written[e] | (dirty_q[e] & ~drained[e]);
    assign reserved_next[e] = (issue_valid & (issue_entry == 2'(e)))
                            | (slot_valid_q[0] & (slot_entry_q[0] == 2'(e)))
                            | (slot_valid_q[1] & (slot_entry_q[1] == 2'(e)))
                            | (slot_valid_q[2] & (slot_entry_q[2] == 2'(e)));

    always_ff @(posedge clk) begin
      if (issue_allocate && issue_entry == 2'(e)) begin
        buffer_addr_q[e] <= issue_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (written[e]) begin
        buffer_state_q[e] <= write_state;
        buffer_parity_q[e] <= ^write_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dirty_q <= '0;
      used_q <= '0;
      slot_valid_q <= '0;
    end else begin
      dirty_q <= dirty_next;
      used_q <= dirty_next | reserved_next;
      slot_valid_q <= {slot_valid_q[2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_entry_q <= {slot_entry_q[2:0], issue_entry};
  end

  // interface registers; the read wins over the drain offer at the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      drain_q <= 1'b0;
      clearing_q <= 1'b0;
    end else begin
      read_q <= issue_read;
      drain_q <= ~swept_q | (offered != 4'd0);
      clearing_q <= ~swept_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= issue_addr;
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
  state_t     drain_state;
  logic       drain_parity;
  tag_word_t  tag_wdata;
  seq_word_t  seq_wdata;

  assign sram_enable = read_q | drain_q;
  assign sram_write = ~read_q;
  assign sram_addr = read_q ? read_addr_q : drain_addr_q;
  assign drain_state = clearing_q ? '0 : buffer_state_q[drain_entry_q];
  assign drain_parity = ~clearing_q & buffer_parity_q[drain_entry_q];

  assign tag_wdata.gap = drain_state.gap;
  assign tag_wdata.valid = drain_state.valid;
  assign tag_wdata.tag = drain_state.tag;
  assign seq_wdata.parity = drain_parity;
  assign seq_wdata.recovery = drain_state.recovery;
  assign seq_wdata.last = drain_state.last;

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

  // read data, the buffer ahead of the macros
  logic   buffered;
  state_t sram_state_read;

  assign buffered = dirty_q[slot_entry_q[1]];

  assign sram_state_read.recovery = seq_rdata.recovery;
  assign sram_state_read.gap = tag_rdata.gap;
  assign sram_state_read.valid = tag_rdata.valid;
  assign sram_state_read.last = seq_rdata.last;
  assign sram_state_read.tag = tag_rdata.tag;

  assign read_state = buffered ? buffer_state_q[slot_entry_q[1]] : sram_state_read;
  assign read_parity_error = ~buffered & (^{tag_rdata, seq_rdata});

  assign entry_used = used_q;
  assign entry_addr = buffer_addr_q;
  assign swept = swept_q;

endmodule
