# Metal revision 0x01 on release 1.3's routed layout: IRQ_STATUS[2], set by each recovery request that RQ_DROPPED
# counts and cleared by a write of 1, its enable IRQ_ENABLE[2], their term of irq_level, the read-back of both bits,
# and ID[7:0] = 0x01. Nets and instances are those of release 1.3's routed database; the interface specification,
# sections Registers, Resets and Revisions, gives the behaviour.

# ID[0]: the bit leaves its low tie for the high tie placed beside it
disconnect u_ctrl_regs.g_metal_revision[0].u_tie/L
connect revision_tiehi_0/H u_ctrl_regs._0859_

# IRQ_ENABLE[2]: next = ~reset & (write of IRQ_ENABLE ? bus_wdata[2] : q)
#   _3923_ bus_wdata[2] (the bridge's bus_wdata_q[2]), u_ctrl_regs._1272_ a register write to word 3 and
#   u_ctrl_regs._1271_ its complement, net12360 the core reset
net rev_enable_qn
net rev_enable
net rev_enable_next_n
net rev_enable_d
register enable dff D=rev_enable_d QN=rev_enable_qn clock=clk
gate enable_true inv A=rev_enable_qn Y=rev_enable
gate enable_next_n aoi22 A1=_3923_ A2=u_ctrl_regs._1272_ B1=rev_enable B2=u_ctrl_regs._1271_ Y=rev_enable_next_n
gate enable_d nor2 A=net12360 B=rev_enable_next_n Y=rev_enable_d

# IRQ_STATUS[2]: next = ~reset & (counted | (q & ~clear))
#   counted: the step register of RQ_DROPPED's counter is not zero, whose QN outputs are
#   u_ctrl_regs.u_rq_dropped._001_ (step_q[0]) and u_ctrl_regs.u_rq_dropped._002_ (step_q[1]);
#   clear: a register write (u_ctrl_regs._0923_ low) to word 4 (u_ctrl_regs._1024_) with bus_wdata[2] (_3923_)
net rev_drop_qn
net rev_drop
net rev_counted
net rev_counted_n
net rev_clear_n
net rev_keep_n
net rev_drop_d
register drop dff D=rev_drop_d QN=rev_drop_qn clock=clk
gate drop_true inv A=rev_drop_qn Y=rev_drop
gate counted nand2 A=u_ctrl_regs.u_rq_dropped._001_ B=u_ctrl_regs.u_rq_dropped._002_ Y=rev_counted
gate counted_n inv A=rev_counted Y=rev_counted_n
gate clear_n nand2 A=u_ctrl_regs._1024_ B=_3923_ Y=rev_clear_n
gate keep_n oai22 A1=rev_clear_n A2=u_ctrl_regs._0923_ B1=rev_drop B2=tie0 Y=rev_keep_n
gate drop_d aoi22 A1=rev_counted_n A2=rev_keep_n B1=net12360 B2=tie1 Y=rev_drop_d

# irq_level: the old terms (u_ctrl_regs._0922_) or IRQ_ENABLE[2] & IRQ_STATUS[2], ahead of the reset gate
net rev_level_n
net rev_level
gate level_n inv A=u_ctrl_regs._0922_ Y=rev_level_n
gate level oai22 A1=rev_enable_qn A2=rev_drop_qn B1=rev_level_n B2=tie0 Y=rev_level
disconnect u_ctrl_regs._2195_/B
connect u_ctrl_regs._2195_/B rev_level

# read-back of bit 2: IRQ_ENABLE[2] at word 3 (u_ctrl_regs._1002_ low), IRQ_STATUS[2] at word 4
# (u_ctrl_regs._1024_), or'd with the old bit 2 of the read mux (u_ctrl_regs._1761_)
net rev_read_enable
net rev_read_terms_n
net rev_read_old_n
net rev_read
gate read_enable nor2 A=u_ctrl_regs._1002_ B=rev_enable_qn Y=rev_read_enable
gate read_terms_n aoi22 A1=u_ctrl_regs._1024_ A2=rev_drop B1=rev_read_enable B2=tie1 Y=rev_read_terms_n
gate read_old_n inv A=u_ctrl_regs._1761_ Y=rev_read_old_n
gate read nand2 A=rev_read_old_n B=rev_read_terms_n Y=rev_read
disconnect u_ctrl_regs.register_read_q[2]$_DFFE_PP_/D
connect u_ctrl_regs.register_read_q[2]$_DFFE_PP_/D rev_read
