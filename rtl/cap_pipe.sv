module cap_pipe (
  input  logic         clk,
  input  logic [551:0] cap_in,
  output logic [551:0] cap_out
);

  // stage 1 sits at the west edge, stage 2 at the east edge
  logic [551:0] west_q;
  logic [551:0] east_q;

  always_ff @(posedge clk) begin
    west_q <= cap_in;
    east_q <= west_q;
  end

  assign cap_out = east_q;

endmodule
