# Existing registers whose next state changes in release 1.2 (* is the only wildcard)
u_select.out_data[*]
u_regs.reg_rdata[4]
u_regs.reg_rdata[5]
u_regs.reg_rdata[16]
u_regs.reg_rdata[17]
u_regs.reg_rdata[18]
u_regs.reg_rdata[19]
u_regs.reg_rdata[20]
u_regs.reg_rdata[21]
u_regs.reg_rdata[22]
u_regs.reg_rdata[23]
