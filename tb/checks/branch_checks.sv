module walker_checks (
  input logic       clk,
  input logic       reset,
  input logic [2:0] state,
  input logic       verdict_wait,
  input logic       template_known,
  input logic       verified
);
  localparam logic [2:0] STATE_MSG = 3'd0;
  localparam logic [2:0] STATE_ENT = 3'd3;
  localparam logic [2:0] STATE_LAST = 3'd5;

  // armed by the first reset, so that a four-state run does not judge the power-up values
  logic armed = 1'b0;

  always @(posedge clk)
    if (reset)
      armed <= 1'b1;

  // the template word asked for with the message is registered before the walker waits on it
  verdict_known: assert property (@(posedge clk) disable iff (!armed || reset)
                                  state == STATE_MSG && verdict_wait |-> template_known)
    else $error("walker: verdict wait without the template word");

  // a group header is taken only once a group word has loaded, and that loads after the template word
  entries_verified: assert property (@(posedge clk) disable iff (!armed || reset) state == STATE_ENT |-> verified)
    else $error("walker: entries of an unverified template");

  state_code: assert property (@(posedge clk) disable iff (!armed || reset) state <= STATE_LAST)
    else $error("walker: unused state code %0d", $sampled(state));
endmodule

// The malformed run must take the drop of a short message of a template without groups in the overwritten beat,
// and lose a successor that has ended and one that has not. The sign-off coverage shows the same.
module walker_reach (
  input logic       clk,
  input logic       reset,
  input logic       active,
  input logic [2:0] state,
  input logic       template_known,
  input logic       template_unknown,
  input logic       template_short,
  input logic [1:0] group_total,
  input logic       end_lost,
  input logic       packet_setup,
  input logic       next_lost,
  input logic       next_end
);
  localparam logic [2:0] STATE_ROOT = 3'd1;

  int flat_lost = 0;
  int ended_lost = 0;
  int open_lost = 0;

  always @(posedge clk)
    if (!reset && active) begin
      if (state == STATE_ROOT && template_known && !template_unknown && !template_short && group_total == 2'd0 &&
          end_lost)
        flat_lost++;
      if (packet_setup && next_lost && next_end)
        ended_lost++;
      if (packet_setup && next_lost && !next_end)
        open_lost++;
    end

  final begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "malformed") begin
      $display("walker %m: %0d flat drops, %0d ended and %0d open successors lost", flat_lost, ended_lost,
               open_lost);
      if (flat_lost == 0 || ended_lost == 0 || open_lost == 0)
        $error("walker: a drop or successor loss was never reached");
    end
  end
endmodule

module ctrl_regs_checks (
  input logic        clk,
  input logic        reset,
  input logic        bus_req,
  input logic [15:0] bus_addr
);
  logic armed = 1'b0;

  always @(posedge clk)
    if (reset)
      armed <= 1'b1;

  // the bridge answers a misaligned access itself and never passes it on
  request_aligned: assert property (@(posedge clk) disable iff (!armed || reset) bus_req |-> bus_addr[1:0] == 2'd0)
    else $error("registers: request at misaligned address %h", $sampled(bus_addr));
endmodule

bind msg_walker walker_checks u_walker_checks (
  .clk            (clk),
  .reset          (reset),
  .state          (state),
  .verdict_wait   (verdict_wait),
  .template_known (template_known),
  .verified       (verified)
);

bind ctrl_regs ctrl_regs_checks u_ctrl_regs_checks (
  .clk      (clk),
  .reset    (reset),
  .bus_req  (bus_req),
  .bus_addr (bus_addr)
);

bind msg_walker walker_reach u_walker_reach (
  .clk              (clk),
  .reset            (reset),
  .active           (active),
  .state            (state),
  .template_known   (template_known),
  .template_unknown (template_unknown),
  .template_short   (template_short),
  .group_total      (group_total),
  .end_lost         (end_lost),
  .packet_setup     (packet_setup),
  .next_lost        (next_lost),
  .next_end         (next_end)
);
