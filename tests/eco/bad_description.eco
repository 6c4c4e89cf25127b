net eco_spare
gate merge nand2 A=eco_spare B=tie1 Y=eco_out
swap u_ctrl_regs.word_q[0]$_DFFE_PP_/D eco_spare
