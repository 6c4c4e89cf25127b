bind xprop_tb irq_probe u_irq_probe (
  .clk    (clk),
  .armed  (core_armed),
  .enable (dut.u_ctrl_regs.irq_enable_q[2]),
  .status (dut.u_ctrl_regs.rq_drop_q)
);
