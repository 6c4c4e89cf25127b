// These probes reach inside the design, so they are bound only in the scenario run of the project's checks and
// never in the sign-off bench, which must also run on flat netlists. Each one adds to a count in the testbench.

module bank_scenario_probe (
  input logic            clk,
  input logic            reset,
  input logic            read_q,
  input logic [7:0]      read_addr,
  input logic            store,
  input logic            merge,
  input logic [7:0]      write_addr,
  input logic [3:0]      same_addr,
  input logic [3:0]      dirty_q,
  input logic [3:0]      present_q,
  input logic [3:0]      allocated,
  input logic [3:0][7:0] buffer_addr_q,
  input logic            write_due,
  input logic [7:0]      next_due_addr
);

  // the address of the write due in the next cycle is given a cycle ahead
  logic [7:0] due_addr_q;
  logic [3:0] due_on_taken;

  always @(posedge clk)
    due_addr_q <= next_due_addr;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign due_on_taken[e] = allocated[e] & present_q[e] & (buffer_addr_q[e] != write_addr)
                           & (buffer_addr_q[e] == due_addr_q);
  end

  always @(posedge clk) begin
    if (!reset) begin
      if (store && write_addr == read_addr)
        mdd_tb.scenario_hits[mdd_tb.WRITE_MEETS_READ]++;
      if (merge && read_q && (same_addr & ~dirty_q) != 4'd0)
        mdd_tb.scenario_hits[mdd_tb.MERGE_BESIDE_READ]++;
      if (write_due && due_on_taken != 4'd0)
        mdd_tb.scenario_hits[mdd_tb.DUE_WRITE_AFTER_EVICT]++;
    end
  end

endmodule

module sequencer_scenario_probe (
  input logic            clk,
  input logic            reset,
  input logic [4:0]      ready,
  input logic [4:0]      accept,
  input logic [1:0]      read_valid_q,
  input logic [1:0][1:0] read_ahead_two_q,
  input logic [1:0]      compare_valid_q,
  input logic [1:0]      compare_command_q,
  input logic            gap0,
  input logic            gap1,
  input logic [67:0]     found0,
  input logic [67:0]     found1
);

  // bit 66 of a view is the recovery flag of its entry
  always @(posedge clk) begin
    if (!reset) begin
      if ((ready[3:0] & ~accept[3:0]) != 4'd0)
        mdd_tb.scenario_hits[mdd_tb.BUFFER_FULL_READ_WAIT]++;
      for (int l = 0; l < 2; l++)
        if (read_valid_q[l] && read_ahead_two_q[l] != 2'd0)
          mdd_tb.scenario_hits[mdd_tb.FORWARD_TWO_AHEAD]++;
      if (compare_valid_q[0] && !compare_command_q[0] && gap0 && found0[66])
        mdd_tb.scenario_hits[mdd_tb.GAP_DURING_RECOVERY]++;
      if (compare_valid_q[1] && gap1 && found1[66])
        mdd_tb.scenario_hits[mdd_tb.GAP_DURING_RECOVERY]++;
    end
  end

endmodule

module output_scenario_probe (
  input logic       clk,
  input logic       reset,
  input logic [4:0] room_q
);

  logic full_q;

  always @(posedge clk) begin
    full_q <= room_q == 5'd0;
    if (!reset && room_q == 5'd0 && !full_q)
      mdd_tb.scenario_hits[mdd_tb.OUTPUT_ROOM_BURST]++;
  end

endmodule

module control_scenario_probe (
  input logic            clk,
  input logic            reset,
  input logic [1:0]      rq_push,
  input logic [1:0][95:0] rq_data,
  input logic [1:0]      rq_dropped,
  input logic            cmd_valid_q,
  input logic [1:0]      cmd_op_q,
  input logic [31:0]     cmd_secid_q,
  input logic            cmd_done
);

  bit dropped_sid[bit [31:0]];

  initial
    mdd_tb.probes_bound = 1;

  final
    for (int k = 0; k < $size(mdd_tb.scenario_hits); k++)
      $display("scenario %s: %0d", mdd_tb.scenario_names[k], mdd_tb.scenario_hits[k]);

  // with one drop of two pushes the queue took lane 0
  always @(posedge clk) begin
    if (!reset) begin
      if (rq_dropped == 2'd2) begin
        dropped_sid[rq_data[0][31:0]] = 1;
        dropped_sid[rq_data[1][31:0]] = 1;
      end else if (rq_dropped == 2'd1) begin
        dropped_sid[rq_push[1] ? rq_data[1][31:0] : rq_data[0][31:0]] = 1;
      end
      if (cmd_valid_q && cmd_done && cmd_op_q == 2'd3 && dropped_sid.exists(cmd_secid_q))
        mdd_tb.scenario_hits[mdd_tb.RQ_DROPPED_AFTER_CLEAR]++;
    end
  end

endmodule

bind state_bank bank_scenario_probe u_bank_scenario_probe (
  .clk           (clk),
  .reset         (reset),
  .read_q        (read_q),
  .read_addr     (read_addr),
  .store         (store),
  .merge         (merge),
  .write_addr    (write_addr),
  .same_addr     (same_addr),
  .dirty_q       (dirty_q),
  .present_q     (present_q),
  .allocated     (allocated),
  .buffer_addr_q (buffer_addr_q),
  .write_due     (write_due),
  .next_due_addr (next_due_addr)
);

bind sequencer sequencer_scenario_probe u_sequencer_scenario_probe (
  .clk               (clk),
  .reset             (reset),
  .ready             (ready),
  .accept            (accept),
  .read_valid_q      (read_valid_q),
  .read_ahead_two_q  (read_ahead_two_q),
  .compare_valid_q   (compare_valid_q),
  .compare_command_q (compare_command_q),
  .gap0              (gap0),
  .gap1              (gap1),
  .found0            (found0),
  .found1            (found1)
);

bind rec_out output_scenario_probe u_output_scenario_probe (
  .clk    (clk),
  .reset  (reset),
  .room_q (room_q)
);

bind ctrl_regs control_scenario_probe u_control_scenario_probe (
  .clk         (clk),
  .reset       (reset),
  .rq_push     (rq_push),
  .rq_data     (rq_data),
  .rq_dropped  (rq_dropped),
  .cmd_valid_q (cmd_valid_q),
  .cmd_op_q    (cmd_op_q),
  .cmd_secid_q (cmd_secid_q),
  .cmd_done    (cmd_done)
);
