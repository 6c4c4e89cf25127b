module rec_out
  import mdd_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [1:0]                  in_valid,
  input  logic [1:0][RECORD_BITS-1:0] in_record,
  output logic [4:0]                  room,
  output logic [383:0]                rec_data,
  output logic [1:0]                  rec_valid,
  input  logic                        rec_ready
);

  // room for the six records in flight and the two issued when issue looks
  localparam int DEPTH = 8;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] one_hot, input logic [1:0] step);
    rotate = one_hot;
    for (int k = 0; k < 2; k++) begin
      if (step > 2'(k)) begin
        rotate = {rotate[DEPTH-2:0], rotate[DEPTH-1]};
      end
    end
  endfunction

  function automatic logic [3:0] wrap(input logic [4:0] position);
    if (position >= 5'(DEPTH)) begin
      wrap = 4'(position - 5'(DEPTH));
    end else begin
      wrap = position[3:0];
    end
  endfunction

  logic [DEPTH-1:0][RECORD_BITS-1:0] queue_q;
  logic [DEPTH-1:0]                  read_q;
  logic [3:0]                        write_q;
  logic [3:0]                        count_q;
  logic [1:0][RECORD_BITS-1:0]       port_q;
  logic [1:0]                        port_valid_q;
  logic [4:0]                        room_q;

  // arriving records, compacted to lane 0 first
  logic [1:0]                   arriving;
  logic [1:0][RECORD_BITS-1:0]  packed_in;

  assign arriving = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign packed_in[0] = in_valid[0] ? in_record[0] : in_record[1];
  assign packed_in[1] = in_record[1];

  // port load from the queue first, then the arrivals
  logic                   load;
  logic [RECORD_BITS-1:0] queue_first;
  logic [RECORD_BITS-1:0] queue_second;
  logic [1:0]             from_queue;
  logic [4:0]             available;

  assign load = ~port_valid_q[0] | rec_ready;
  // even and odd slots are read apart, since the two records at the read pointer always lie in both halves
  logic [RECORD_BITS-1:0] even_read;
  logic [RECORD_BITS-1:0] odd_read;
  logic                   read_odd;

  always_comb begin
    even_read = '0;
    odd_read = '0;
    read_odd = 1'b0;
    for (int k = 0; k < DEPTH / 2; k++) begin
      even_read = even_read | (queue_q[2*k] & {RECORD_BITS{read_q[2*k] | read_q[(2*k + DEPTH - 1) % DEPTH]}});
      odd_read = odd_read | (queue_q[2*k+1] & {RECORD_BITS{read_q[2*k+1] | read_q[2*k]}});
      read_odd = read_odd | read_q[2*k+1];
    end
  end

  assign queue_first = read_odd ? odd_read : even_read;
  assign queue_second = read_odd ? even_read : odd_read;
  assign available = 5'(count_q) + 5'(arriving);

  always_comb begin
    from_queue = '0;
    if (load) begin
      if (count_q > 4'd1) begin
        from_queue = 2'd2;
      end else begin
        from_queue = 2'(count_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= '0;
    end else if (load) begin
      port_valid_q[0] <= available != 5'd0;
      port_valid_q[1] <= available > 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (count_q != 4'd0) begin
        port_q[0] <= queue_first;
      end else begin
        port_q[0] <= packed_in[0];
      end
      if (count_q > 4'd1) begin
        port_q[1] <= queue_second;
      end else if (count_q == 4'd1) begin
        port_q[1] <= packed_in[0];
      end else begin
        port_q[1] <= packed_in[1];
      end
    end
  end

  // arrivals that did not go to the port enter the queue. the valid bits come late, so the counts are
  // worked out for each number of arrivals and picked at the end
  logic [1:0][RECORD_BITS-1:0] queue_in;
  logic [2:0][1:0]             queued_for;
  logic [2:0][4:0]             count_for;
  logic [1:0]                  port_free;

  // the first arrival stays out of the queue only when it joins a single queued record at the port
  assign queue_in[0] = (from_queue == 2'd1) ? packed_in[1] : packed_in[0];
  assign queue_in[1] = packed_in[1];
  assign port_free = load ? 2'd2 - from_queue : 2'd0;

  for (genvar a = 0; a < 3; a++) begin : g_arrivals
    logic [1:0] passed;

    assign passed = (2'(a) < port_free) ? 2'(a) : port_free;
    assign queued_for[a] = 2'(a) - passed;
    assign count_for[a] = 5'(count_q) - 5'(from_queue) + 5'(queued_for[a]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= DEPTH'(1);
      write_q <= '0;
      count_q <= '0;
      room_q <= 5'(DEPTH);
    end else begin
      read_q <= rotate(read_q, from_queue);
      write_q <= wrap(5'(write_q) + 5'(queued_for[arriving]));
      count_q <= count_for[arriving][3:0];
      room_q <= 5'(DEPTH) - count_for[arriving];
    end
  end

  // consecutive records alternate between the even and odd slots. the two slots after the queued ones may
  // take an arrival that went to the port, which is harmless since a bypass finds the queue nearly empty
  logic [1:0][RECORD_BITS-1:0] half_in;

  assign half_in[0] = write_q[0] ? queue_in[1] : queue_in[0];
  assign half_in[1] = write_q[0] ? queue_in[0] : queue_in[1];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic [3:0] offset;

    assign offset = wrap(5'(slot) + 5'(DEPTH) - 5'(write_q));

    always_ff @(posedge clk) begin
      if (offset < 4'(arriving)) begin
        queue_q[slot] <= half_in[slot % 2];
      end
    end
  end

  assign room = room_q;
  assign rec_data = port_q;
  assign rec_valid = port_valid_q;

endmodule
