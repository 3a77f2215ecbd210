# Registers whose next state the change alters, by their RTL names
u_common.u_regs.parity_q[*]
u_common.u_regs.read_data_q[0]
u_common.u_regs.read_data_q[1]
u_common.u_regs.read_data_q[2]
u_common.u_regs.read_data_q[3]
u_chain*.u_ingress_read.parity_err
