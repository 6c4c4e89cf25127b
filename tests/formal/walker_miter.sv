module walker_miter (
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
endmodule
