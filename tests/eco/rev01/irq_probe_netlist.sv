// the change's registers are spares, so their bits are read on the nets of their true outputs
bind xprop_tb irq_probe u_irq_probe (
  .clk    (clk),
  .armed  (core_armed),
  .enable (dut.rev_enable),
  .status (dut.rev_drop)
);
