module feed_in (
  input  logic              clk,
  input  logic              reset,

  input  logic [127:0]      tdata,
  input  logic [15:0]       tkeep,
  input  logic              tlast,
  input  logic              tvalid,
  input  logic              active,

  output logic [7:0][127:0] window,
  output logic [7:0][4:0]   slot_keep,
  output logic [15:0]       slot_last,
  output logic [3:0]        write_index,
  output logic              write_valid,
  output logic [4:0]        write_keep,
  output logic              write_last,
  output logic [39:0]       write_head,
  output logic              packet_start,
  output logic              busy
);

  // port register
  logic [127:0] port_data;
  logic [4:0]   port_keep;
  logic         port_last;
  logic         port_valid;
  logic [4:0]   keep_count;

  // tkeep is contiguous from byte 0, so the count is a thermometer decode
  always_comb begin
    keep_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (tkeep[i]) begin
        keep_count = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    port_data <= tdata;
    port_keep <= keep_count;
    port_last <= tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tvalid;
    end
  end

  // packet boundaries
  logic at_start;
  logic writing;
  logic accept;

  assign accept = port_valid & active & (at_start | writing);

  always_ff @(posedge clk) begin
    if (reset) begin
      at_start <= 1'b1;
      writing <= 1'b0;
    end else begin
      if (port_valid) begin
        at_start <= port_last;
        writing <= accept & ~port_last;
      end else begin
        writing <= writing & active;
      end
    end
  end

  // realign buffer
  always_ff @(posedge clk) begin
    if (accept) begin
      window[write_index[2:0]] <= port_data;
      slot_keep[write_index[2:0]] <= port_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= 4'd0;
      slot_last <= 16'd0;
    end else if (accept) begin
      write_index <= write_index + 4'd1;
      slot_last[write_index] <= port_last;
    end
  end

  assign write_valid = accept;
  assign write_keep = port_keep;
  assign write_last = port_last;
  assign write_head = port_data[39:0];
  assign packet_start = accept & at_start;
  assign busy = writing;

endmodule
