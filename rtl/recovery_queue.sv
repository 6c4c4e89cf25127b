module recovery_queue (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       push,
  input  logic [1:0][95:0] push_data,
  input  logic             pop,
  output logic [95:0]      head,
  output logic [4:0]       count,
  output logic [1:0]       dropped
);

  localparam int DEPTH = 16;

  // shift queue, head in entry 0, pop before pushes
  logic [DEPTH-1:0][95:0] entry_q;
  logic [4:0]             count_q;
  logic                   pop_taken;
  logic [4:0]             level;
  logic                   accept0;
  logic                   accept1;
  logic [4:0]             slot1;
  logic [4:0]             count_next;

  assign pop_taken = pop & (count_q != 5'd0);
  assign level = count_q - {4'd0, pop_taken};
  assign accept0 = push[0] & (level != 5'd16);
  assign slot1 = level + {4'd0, accept0};
  assign accept1 = push[1] & (slot1 != 5'd16);
  assign count_next = slot1 + {4'd0, accept1};

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic write0;
    logic write1;
    logic [95:0] shifted;

    assign write0 = accept0 & (level == 5'(e));
    assign write1 = accept1 & (slot1 == 5'(e));

    if (e == DEPTH - 1) begin : g_last
      assign shifted = entry_q[e];
    end else begin : g_inner
      assign shifted = entry_q[e+1];
    end

    always_ff @(posedge clk) begin
      if (write0) begin
        entry_q[e] <= push_data[0];
      end else if (write1) begin
        entry_q[e] <= push_data[1];
      end else if (pop_taken) begin
        entry_q[e] <= shifted;
      end
    end
  end

  assign head = entry_q[0];
  assign count = count_q;
  assign dropped = {1'b0, push[0] & ~accept0} + {1'b0, push[1] & ~accept1};

endmodule
