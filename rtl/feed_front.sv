module feed_front
  import mdd_pkg::*;
#(
  parameter int FEED = 0,
  parameter int EXTRACTORS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [127:0]            tdata,
  input  logic [15:0]             tkeep,
  input  logic                    tlast,
  input  logic                    tvalid,

  input  logic                    enable,
  input  logic                    table_ready,
  output logic                    idle,

  output logic                    ev_packet,
  output logic                    ev_message,
  output logic [1:0]              ev_entries,
  output logic                    ev_dropped,
  output logic                    ev_unknown,

  input  logic                    schema_req,
  input  logic                    schema_write,
  input  logic [7:0]              schema_addr,
  input  logic [31:0]             schema_wdata,
  output logic [31:0]             schema_rdata,
  output logic                    schema_done,

  output logic [EXTRACTORS-1:0]   push_valid,
  output entry_t [EXTRACTORS-1:0] push_entry,
  input  logic                    push_room
);

  // enable and table ready, registered before they gate the walker
  logic active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= enable & table_ready;
    end
  end

  // port register and realign buffer
  logic [7:0][127:0] window;
  logic [7:0][4:0]   slot_keep;
  logic [15:0]       slot_last;
  logic [3:0]        write_index;
  logic              write_valid;
  logic [4:0]        write_keep;
  logic              write_last;
  logic [39:0]       write_head;
  logic              input_busy;
  logic              packet_start;

  feed_in u_feed_in (
    .clk          (clk),
    .reset        (reset),
    .tdata        (tdata),
    .tkeep        (tkeep),
    .tlast        (tlast),
    .tvalid       (tvalid),
    .active       (active),
    .window       (window),
    .slot_keep    (slot_keep),
    .slot_last    (slot_last),
    .write_index  (write_index),
    .write_valid  (write_valid),
    .write_keep   (write_keep),
    .write_last   (write_last),
    .write_head   (write_head),
    .packet_start (packet_start),
    .busy         (input_busy)
  );

  // schema memory
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  sram_schema u_schema (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // walker
  logic [EXTRACTORS-1:0]      issue_valid;
  logic [EXTRACTORS-1:0][5:0] issue_start;
  logic [5:0]                 issue_length;
  logic [19:0]                issue_offsets_a;
  logic [14:0]                issue_offsets_b;
  logic [3:0]                 issue_msg_num;
  logic [511:0]               issue_window;
  logic                       walker_busy;
  logic                       message_taken;
  logic                       packet_dropped;
  logic                       message_unknown;

  msg_walker #(
    .EXTRACTORS (EXTRACTORS)
  ) u_walker (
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
    .ram_ce          (ram_ce),
    .ram_we          (ram_we),
    .ram_addr        (ram_addr),
    .ram_wdata       (ram_wdata),
    .ram_rdata       (ram_rdata),
    .schema_req      (schema_req),
    .schema_write    (schema_write),
    .schema_addr     (schema_addr),
    .schema_wdata    (schema_wdata),
    .schema_rdata    (schema_rdata),
    .schema_done     (schema_done),
    .issue_valid     (issue_valid),
    .issue_start     (issue_start),
    .issue_length    (issue_length),
    .issue_offsets_a (issue_offsets_a),
    .issue_offsets_b (issue_offsets_b),
    .issue_msg_num   (issue_msg_num),
    .issue_window    (issue_window),
    .ev_message      (message_taken),
    .ev_dropped      (packet_dropped),
    .ev_unknown      (message_unknown),
    .busy            (walker_busy)
  );

  // extractors
  logic [EXTRACTORS-1:0] extract_busy;

  for (genvar j = 0; j < EXTRACTORS; j++) begin : g_extractor
    entry_extractor #(
      .FEED (FEED)
    ) u_extractor (
      .clk        (clk),
      .reset      (reset),
      .in_valid   (issue_valid[j]),
      .window     (issue_window),
      .start      (issue_start[j]),
      .length     (issue_length),
      .offsets_a  (issue_offsets_a),
      .offsets_b  (issue_offsets_b),
      .msg_num    (issue_msg_num),
      .out_valid  (push_valid[j]),
      .out_entry  (push_entry[j]),
      .busy       (extract_busy[j])
    );
  end

  // event pulses, one cycle late for the counters
  logic [1:0] pushed;

  always_comb begin
    pushed = 2'd0;
    for (int j = 0; j < EXTRACTORS; j++) begin
      pushed = pushed + 2'(push_valid[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_packet <= 1'b0;
      ev_message <= 1'b0;
      ev_entries <= 2'd0;
      ev_dropped <= 1'b0;
      ev_unknown <= 1'b0;
    end else begin
      ev_packet <= packet_start;
      ev_message <= message_taken;
      ev_entries <= pushed;
      ev_dropped <= packet_dropped;
      ev_unknown <= message_unknown;
    end
  end

  assign idle = ~input_busy & ~walker_busy & ~(|extract_busy);

endmodule
