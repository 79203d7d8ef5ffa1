# ECO 2, release 1.3: DMRS symbol count against the format 3 length
# register D means the register's next state changes; new-register is added; output changes its value
register u_regs.response D
register u_regs.ready D
register u_regs.desc_error D
