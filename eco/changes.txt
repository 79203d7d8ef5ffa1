# ECO 1, release 1.1: descriptor range check
# register D means the register's next state changes; new-register is added; output changes its value
register u_regs.response D
register u_regs.ready D
new-register u_regs.desc_error D
output hrdata[6] -
