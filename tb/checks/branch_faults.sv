// +branch_fault=N forces one walker or register signal, once the first reset is over: faults 1 to 4 into the
// state that an assertion rules out, 5 and 6 so that the malformed run never reaches a drop that it must reach
module branch_faults;
  int fault;

  initial begin
    if (!$value$plusargs("branch_fault=%d", fault))
      fault = 0;
    if (fault != 0) begin
      wait (mdd_tb.dut.u_feed_a.u_walker.reset === 1'b1);
      wait (mdd_tb.dut.u_feed_a.u_walker.reset === 1'b0);
      repeat (200)
        @(posedge mdd_tb.clk);
      $display("branch fault %0d from cycle %0d", fault, mdd_tb.cycle);
      case (fault)
        1: begin
          force mdd_tb.dut.u_feed_a.u_walker.verdict_wait = 1'b1;
          @(posedge mdd_tb.clk);
          @(posedge mdd_tb.clk);
          release mdd_tb.dut.u_feed_a.u_walker.verdict_wait;
        end
        2: force mdd_tb.dut.u_feed_a.u_walker.verified = 1'b0;
        3: begin
          force mdd_tb.dut.u_feed_b.u_walker.state = type(mdd_tb.dut.u_feed_b.u_walker.state)'(3'd6);
          @(posedge mdd_tb.clk);
          @(posedge mdd_tb.clk);
          release mdd_tb.dut.u_feed_b.u_walker.state;
        end
        4: force mdd_tb.dut.u_ahb_bridge.bus_addr_q[1] = 1'b1;
        5: force mdd_tb.dut.u_feed_a.u_walker.end_lost = 1'b0;
        6: force mdd_tb.dut.u_feed_b.u_walker.next_lost = 1'b0;
        default: $error("no branch fault %0d", fault);
      endcase
    end
  end
endmodule

bind mdd_tb branch_faults u_branch_faults ();
