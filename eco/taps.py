# base signals of ECO 2's patch, as functions of the registers and ports of the base netlist
# Each patch input is tapped at a net with the same values under random patterns; the patch's
# outputs take the loads of the nets named in REPLACE.


def check_word(design, word, bit):
    """Bit of DESC word 0 or 1 as the range check reads it: written now, or held in the next slot."""
    reg = design.reg
    write_done = reg("u_regs.active") & reg("u_regs.ready") & ~reg("u_regs.response") & reg("u_regs.write")
    select = write_done & reg("u_regs.group[2]")
    for index in range(4):
        value = reg(f"u_regs.word[{index}]")
        select &= value if (word >> index) & 1 else ~value
    push = write_done & reg("u_regs.group[3]")
    next_slot = reg("u_desc_fifo.write_gray[1]") ^ reg("u_desc_fifo.write_gray[0]") ^ push
    held = (next_slot & reg(f"u_desc_fifo.storage[1][{32 * word + bit}]")) \
        | (~next_slot & reg(f"u_desc_fifo.storage[0][{32 * word + bit}]"))
    return (select & design.port(f"hwdata[{bit}]")) | (~select & held)


TAPS = {
    "format3": lambda design: check_word(design, 0, 8),
    "symbols[0]": lambda design: check_word(design, 1, 0),
    "symbols[1]": lambda design: check_word(design, 1, 1),
    "symbols[2]": lambda design: check_word(design, 1, 2),
    "symbols[3]": lambda design: check_word(design, 1, 3),
    "dmrs_one": lambda design: check_word(design, 1, 4),
    "dmrs_four": lambda design: check_word(design, 1, 6),
}

REPLACE = {
    "symbols_checked[2]": "symbols[2]",
    "symbols_checked[3]": "symbols[3]",
}
