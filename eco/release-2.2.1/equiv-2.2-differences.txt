# Registers at which the ECO top differs from release 2.2's synthesized netlist, as sign-off's
# equivalence run against that netlist lists them in points.txt
u_regs.adapt_en[0]
u_regs.adapt_en[1]
u_regs.adapt_en[2]
u_regs.adapt_en[3]
u_regs.adapt_en_change[0]
u_regs.adapt_en_change[1]
u_regs.adapt_en_change[2]
u_regs.adapt_en_change[3]
u_regs.sticky[15]
u_handshake.response_data[4]
u_ahb.ahb_hrdata[0]
# RELOCK_STOP, a spare flop with no partner in release 2.2
spare_registers_flop0
