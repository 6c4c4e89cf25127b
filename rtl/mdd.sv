module mdd
  import mdd_pkg::*;
#(
  parameter int EXTRACTORS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [127:0] feed_a_tdata,
  input  logic [15:0]  feed_a_tkeep,
  input  logic         feed_a_tlast,
  input  logic         feed_a_tvalid,

  input  logic [127:0] feed_b_tdata,
  input  logic [15:0]  feed_b_tkeep,
  input  logic         feed_b_tlast,
  input  logic         feed_b_tvalid,

  output logic [383:0] rec_data,
  output logic [1:0]   rec_valid,
  input  logic         rec_ready,

  input  logic [551:0] cap_in,
  output logic [551:0] cap_out,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic bridge_rst_n_sync;
  logic core_reset;
  logic fabric_reset;
  logic bridge_reset;

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_rst_n_sync)
  );

  sync_2ff u_fabric_reset_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (hresetn),
    .q     (fabric_rst_n_sync)
  );

  sync_2ff u_bridge_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (hresetn),
    .q     (bridge_rst_n_sync)
  );

  assign core_reset = ~core_rst_n_sync;
  assign fabric_reset = ~fabric_rst_n_sync;
  assign bridge_reset = ~bridge_rst_n_sync;

  // feed front ends to entry queues
  logic                  table_ready;
  logic [1:0]            feed_enable;
  logic [1:0]            feed_idle;

  logic [1:0]            ev_packet;
  logic [1:0]            ev_message;
  logic [1:0][1:0]       ev_entries;
  logic [1:0]            ev_dropped;
  logic [1:0]            ev_unknown;

  logic [1:0]            schema_req;
  logic                  schema_write;
  logic [7:0]            schema_addr;
  logic [31:0]           schema_wdata;
  logic [1:0][31:0]      schema_rdata;
  logic [1:0]            schema_done;

  logic [1:0][EXTRACTORS-1:0] push_valid;
  entry_t [1:0][EXTRACTORS-1:0] push_entry;
  logic [1:0]            push_room;

  logic [1:0][1:0]       head_valid;
  entry_t [1:0][1:0]     head_entry;
  logic [1:0][1:0]       head_pop;

  feed_front #(
    .FEED       (0),
    .EXTRACTORS (EXTRACTORS)
  ) u_feed_a (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .tdata        (feed_a_tdata),
    .tkeep        (feed_a_tkeep),
    .tlast        (feed_a_tlast),
    .tvalid       (feed_a_tvalid),
    .enable       (feed_enable[0]),
    .table_ready  (table_ready),
    .idle         (feed_idle[0]),
    .ev_packet    (ev_packet[0]),
    .ev_message   (ev_message[0]),
    .ev_entries   (ev_entries[0]),
    .ev_dropped   (ev_dropped[0]),
    .ev_unknown   (ev_unknown[0]),
    .schema_req   (schema_req[0]),
    .schema_write (schema_write),
    .schema_addr  (schema_addr),
    .schema_wdata (schema_wdata),
    .schema_rdata (schema_rdata[0]),
    .schema_done  (schema_done[0]),
    .push_valid   (push_valid[0]),
    .push_entry   (push_entry[0]),
    .push_room    (push_room[0])
  );

  feed_front #(
    .FEED       (1),
    .EXTRACTORS (EXTRACTORS)
  ) u_feed_b (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .tdata        (feed_b_tdata),
    .tkeep        (feed_b_tkeep),
    .tlast        (feed_b_tlast),
    .tvalid       (feed_b_tvalid),
    .enable       (feed_enable[1]),
    .table_ready  (table_ready),
    .idle         (feed_idle[1]),
    .ev_packet    (ev_packet[1]),
    .ev_message   (ev_message[1]),
    .ev_entries   (ev_entries[1]),
    .ev_dropped   (ev_dropped[1]),
    .ev_unknown   (ev_unknown[1]),
    .schema_req   (schema_req[1]),
    .schema_write (schema_write),
    .schema_addr  (schema_addr),
    .schema_wdata (schema_wdata),
    .schema_rdata (schema_rdata[1]),
    .schema_done  (schema_done[1]),
    .push_valid   (push_valid[1]),
    .push_entry   (push_entry[1]),
    .push_room    (push_room[1])
  );

  entry_queue #(
    .EXTRACTORS (EXTRACTORS)
  ) u_queue_a (
    .clk        (clk),
    .reset      (core_reset),
    .push_valid (push_valid[0]),
    .push_entry (push_entry[0]),
    .push_room  (push_room[0]),
    .head_valid (head_valid[0]),
    .head_entry (head_entry[0]),
    .head_pop   (head_pop[0])
  );

  entry_queue #(
    .EXTRACTORS (EXTRACTORS)
  ) u_queue_b (
    .clk        (clk),
    .reset      (core_reset),
    .push_valid (push_valid[1]),
    .push_entry (push_entry[1]),
    .push_room  (push_room[1]),
    .head_valid (head_valid[1]),
    .head_entry (head_entry[1]),
    .head_pop   (head_pop[1])
  );

  // sequencer, state banks and record output
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [31:0]           cmd_secid;
  logic [31:0]           cmd_seq;
  logic [2:0]            cmd_flags;
  logic                  cmd_done;
  logic [31:0]           cmd_result_tag;
  logic [31:0]           cmd_result_seq;
  logic [3:0]            cmd_result_flags;

  logic [1:0]            ev_in_order;
  logic [1:0]            ev_duplicate;
  logic [1:0]            ev_gap;
  logic [1:0]            ev_untracked;
  logic [1:0]            ev_parity;

  logic [1:0]            rq_push;
  logic [1:0][95:0]      rq_data;

  logic [1:0]            out_valid;
  logic [1:0][RECORD_BITS-1:0] out_record;
  logic [4:0]            out_room;

  sequencer u_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .table_ready      (table_ready),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_secid        (cmd_secid),
    .cmd_seq          (cmd_seq),
    .cmd_flags        (cmd_flags),
    .cmd_done         (cmd_done),
    .cmd_result_tag   (cmd_result_tag),
    .cmd_result_seq   (cmd_result_seq),
    .cmd_result_flags (cmd_result_flags),
    .ev_in_order      (ev_in_order),
    .ev_duplicate     (ev_duplicate),
    .ev_gap           (ev_gap),
    .ev_untracked     (ev_untracked),
    .ev_parity        (ev_parity),
    .rq_push          (rq_push),
    .rq_data          (rq_data),
    .out_valid        (out_valid),
    .out_record       (out_record),
    .out_room         (out_room)
  );

  rec_out u_rec_out (
    .clk        (clk),
    .reset      (core_reset),
    .in_valid   (out_valid),
    .in_record  (out_record),
    .room       (out_room),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready)
  );

  // host interface
  logic                  bus_req;
  logic [15:0]           bus_addr;
  logic                  bus_write;
  logic [31:0]           bus_wdata;
  logic                  bus_ack;
  logic [31:0]           bus_rdata;
  logic                  bus_err;
  logic                  irq_level;

  ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .fabric_reset  (fabric_reset),
    .clk           (clk),
    .bridge_reset  (bridge_reset),
    .core_reset    (core_reset),
    .table_ready   (table_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .bus_err       (bus_err),
    .irq_level     (irq_level)
  );

  ctrl_regs u_ctrl_regs (
    .clk              (clk),
    .reset            (core_reset),
    .bus_req          (bus_req),
    .bus_addr         (bus_addr),
    .bus_write        (bus_write),
    .bus_wdata        (bus_wdata),
    .bus_ack          (bus_ack),
    .bus_rdata        (bus_rdata),
    .bus_err          (bus_err),
    .irq_level        (irq_level),
    .table_ready      (table_ready),
    .feed_enable      (feed_enable),
    .feed_idle        (feed_idle),
    .ev_packet        (ev_packet),
    .ev_message       (ev_message),
    .ev_entries       (ev_entries),
    .ev_dropped       (ev_dropped),
    .ev_unknown       (ev_unknown),
    .schema_req       (schema_req),
    .schema_write     (schema_write),
    .schema_addr      (schema_addr),
    .schema_wdata     (schema_wdata),
    .schema_rdata     (schema_rdata),
    .schema_done      (schema_done),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_secid        (cmd_secid),
    .cmd_seq          (cmd_seq),
    .cmd_flags        (cmd_flags),
    .cmd_done         (cmd_done),
    .cmd_result_tag   (cmd_result_tag),
    .cmd_result_seq   (cmd_result_seq),
    .cmd_result_flags (cmd_result_flags),
    .ev_in_order      (ev_in_order),
    .ev_duplicate     (ev_duplicate),
    .ev_gap           (ev_gap),
    .ev_untracked     (ev_untracked),
    .ev_parity        (ev_parity),
    .rq_push          (rq_push),
    .rq_data          (rq_data)
  );

  // capture pass-through
  cap_pipe u_cap_pipe (
    .clk     (clk),
    .cap_in  (cap_in),
    .cap_out (cap_out)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
