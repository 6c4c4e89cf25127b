# a trial revision: bit 0 of ID moves from its low tie to the high tie placed beside it
disconnect u_ctrl_regs.g_metal_revision[0].u_tie/L
connect revision_tiehi_0/H u_ctrl_regs._0878_
