# Sticky command-done interrupt: IRQ_STATUS[2] is set when a table command completes and cleared by writing 1,
# IRQ_ENABLE[2] enables it, and irq_level takes its term. Nets are those of release 1.3's routed database.

# IRQ_ENABLE[2]: next = ~reset & (write ? bus_wdata[2] : q)
net eco_enable_qn
net eco_enable
net eco_enable_next_n
net eco_enable_d
register enable dff D=eco_enable_d QN=eco_enable_qn clock=clk
gate enable_true inv A=eco_enable_qn Y=eco_enable
gate enable_next_n aoi22 A1=_3923_ A2=u_ctrl_regs._1272_ B1=eco_enable B2=u_ctrl_regs._1271_ Y=eco_enable_next_n
gate enable_d nor2 A=net12360 B=eco_enable_next_n Y=eco_enable_d

# IRQ_STATUS[2]: next = ~reset & (set | (q & ~clear)), set = cmd_valid & cmd_done, clear = write of 1 to bit 2
net eco_done_qn
net eco_done
net eco_clear_n
net eco_keep_n
net eco_done_d
register done dff D=eco_done_d QN=eco_done_qn clock=clk
gate done_true inv A=eco_done_qn Y=eco_done
gate clear_n nand2 A=u_ctrl_regs._1024_ B=_3923_ Y=eco_clear_n
gate keep_n oai22 A1=eco_clear_n A2=u_ctrl_regs._0923_ B1=eco_done B2=tie0 Y=eco_keep_n
gate done_d aoi22 A1=u_ctrl_regs._1140_ A2=eco_keep_n B1=net12360 B2=tie1 Y=eco_done_d

# irq_level: the old terms or IRQ_ENABLE[2] & IRQ_STATUS[2], ahead of the reset gate
net eco_level_n
net eco_level
gate level_n inv A=u_ctrl_regs._0922_ Y=eco_level_n
gate level oai22 A1=eco_enable_qn A2=eco_done_qn B1=eco_level_n B2=tie0 Y=eco_level
disconnect u_ctrl_regs._2195_/B
connect u_ctrl_regs._2195_/B eco_level

# read-back of bit 2: IRQ_ENABLE[2] at word 3, IRQ_STATUS[2] at word 4
net eco_read_enable
net eco_read_terms_n
net eco_read_old_n
net eco_read
gate read_enable nor2 A=u_ctrl_regs._1002_ B=eco_enable_qn Y=eco_read_enable
gate read_terms_n aoi22 A1=u_ctrl_regs._1024_ A2=eco_done B1=eco_read_enable B2=tie1 Y=eco_read_terms_n
gate read_old_n inv A=u_ctrl_regs._1761_ Y=eco_read_old_n
gate read nand2 A=eco_read_old_n B=eco_read_terms_n Y=eco_read
disconnect u_ctrl_regs.register_read_q[2]$_DFFE_PP_/D
connect u_ctrl_regs.register_read_q[2]$_DFFE_PP_/D eco_read
