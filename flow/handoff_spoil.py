"""Spoiled copies of the hand-off views, on which each view check must fail."""
import argparse
import pathlib
import re
import sys


def spoil_lef(text):
    text, count = re.subn(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", text, count=1)
    pin = re.search(r"PIN clk\n(.*?)LAYER M4", text, re.S)
    if not count or not pin:
        sys.exit("spoil: no SIZE or no clk pin on M4 in the LEF")
    return text[:pin.end() - 2] + "M3" + text[pin.end():]


def spoil_netlist(text):
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2)
            spoiled = name[:-1] + "_spoiled " if name.startswith("\\") else name + "_spoiled"
            return text[:match.start(2)] + spoiled + text[match.end(2):]
    sys.exit("spoil: no instance in the netlist")


def spoil_sdc(text):
    pattern = r"^(set_input_delay )(\S+)( .*-max .*\[get_ports \{re_valid\}\])$"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.4f}{match.group(3)}", text, flags=re.M)
    if count != 1:
        sys.exit(f"spoil: {count} maximum input delays of re_valid in the SDC")
    return text


def spoil_liberty(text):
    # Both edges' tables of the arc move, because the check compares the later of the two, and a
    # shift of the earlier edge alone can stay under it (release 1.2: rise 351.5 ps + 20 against
    # fall 370.5 ps at re_valid).
    pin = text.find('pin("re_valid")')
    setup = text.find("timing_type : setup_rising;", pin)
    group_end = text.find("timing()", setup)
    if min(pin, setup) < 0:
        sys.exit("spoil: no setup of re_valid in the model")
    if group_end < 0:
        group_end = len(text)
    spoiled, start, tables = text[:setup], setup, 0
    for kind in ("rise_constraint", "fall_constraint"):
        where = text.find(kind, start, group_end)
        values = text.find("values(", where, group_end)
        end = text.find(");", values, group_end)
        if min(where, values, end) < 0:
            sys.exit(f"spoil: no {kind} in the setup of re_valid")
        table = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + 20:g}", text[values + 7:end])
        spoiled += text[start:values + 7] + table
        start, tables = end, tables + 1
    return spoiled + text[start:]


def spoil_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    cells = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeram"))
    if not cells:
        sys.exit("spoil: no SRAM cell in the GDS")
    layout.cell(cells[0]).clear_shapes()
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["lef", "gds", "netlist", "sdc", "liberty"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.view == "gds":
        spoil_gds(args.source, args.target)
        return
    spoil = {"lef": spoil_lef, "netlist": spoil_netlist, "sdc": spoil_sdc, "liberty": spoil_liberty}[args.view]
    pathlib.Path(args.target).write_text(spoil(pathlib.Path(args.source).read_text()))


if __name__ == "__main__":
    main()
