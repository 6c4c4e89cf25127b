module walker_entries_verified #(
  parameter logic [2:0] CHECKED_STATE = 3'd3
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
  msg_walker u_walker (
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
    .ram_ce          (),
    .ram_we          (),
    .ram_addr        (),
    .ram_wdata       (),
    .ram_rdata       (ram_rdata),
    .schema_req      (schema_req),
    .schema_write    (schema_write),
    .schema_addr     (schema_addr),
    .schema_wdata    (schema_wdata),
    .schema_rdata    (),
    .schema_done     (),
    .issue_valid     (),
    .issue_start     (),
    .issue_length    (),
    .issue_offsets_a (),
    .issue_offsets_b (),
    .issue_msg_num   (),
    .issue_window    (),
    .ev_message      (),
    .ev_dropped      (),
    .ev_unknown      (),
    .busy            ()
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (reset);
    if (!first)
      assert (u_walker.state != CHECKED_STATE || u_walker.verified);
  end
endmodule
