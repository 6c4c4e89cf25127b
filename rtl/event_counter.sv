module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count,
  output logic                 carry,
  output logic                 wrap,
  output logic                 stepped
);

  // the upper half takes the carry of the lower half a cycle late, so a reader
  // adds carry to count[31:16] to get the value of this cycle
  logic [STEP_BITS-1:0] step_q;
  logic [15:0]          low_q;
  logic [15:0]          high_q;
  logic                 carry_q;
  logic                 wrap_q;
  logic [16:0]          low_sum;
  logic [16:0]          high_sum;

  assign low_sum = {1'b0, low_q} + 17'(step_q);
  assign high_sum = {1'b0, high_q} + {16'd0, carry_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= '0;
      low_q <= '0;
      high_q <= '0;
      carry_q <= 1'b0;
      wrap_q <= 1'b0;
    end else begin
      step_q <= step;
      low_q <= low_sum[15:0];
      carry_q <= low_sum[16];
      high_q <= high_sum[15:0];
      wrap_q <= high_sum[16];
    end
  end

  assign count = {high_q, low_q};
  assign carry = carry_q;
  assign wrap = wrap_q;
  // the step that the count takes at the next edge is not zero
  assign stepped = |step_q;

endmodule
