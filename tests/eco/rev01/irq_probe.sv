// Bound into the reset testbench on revision 0x01 only. IRQ_ENABLE[2] and IRQ_STATUS[2] are registers inside the
// block, so the testbench's own monitors, which watch the ports, never see them.

module irq_probe (
  input logic clk,
  input logic armed,
  input logic enable,
  input logic status
);

  int samples;
  int unknowns;

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown({enable, status})) begin
        if (unknowns < 20)
          $display("XPROP IRQ_ENABLE[2] is %b, IRQ_STATUS[2] is %b at %0.3f ns (clk)", enable, status, $realtime);
        unknowns++;
      end
    end
  end

  final begin
    if (samples == 0 || unknowns != 0)
      $display("XPROP FAIL: IRQ_ENABLE[2] and IRQ_STATUS[2] unknown in %0d of %0d clk cycles after reset", unknowns, samples);
    else
      $display("XPROP IRQ_ENABLE[2] and IRQ_STATUS[2] known in %0d clk cycles from the end of the first reset", samples);
  end

endmodule
