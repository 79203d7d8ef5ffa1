"""Spoiled copies of the hand-off views, on which each view check must fail."""
import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import check_views  # noqa: E402

EARLIER_SHIFT = 12.0  # ps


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


def setup_tables(text):
    """{edge: (start, end)} of the values of re_valid's setup tables in the model."""
    pin = text.find('pin("re_valid")')
    setup = text.find("timing_type : setup_rising;", pin)
    if min(pin, setup) < 0:
        sys.exit("spoil: no setup of re_valid in the model")
    group_end = text.find("timing()", setup)
    if group_end < 0:
        group_end = len(text)
    tables = {}
    for edge in ("rise", "fall"):
        where = text.find(f"{edge}_constraint", setup, group_end)
        values = text.find("values(", where, group_end)
        end = text.find(");", values, group_end)
        if min(where, values, end) < 0:
            sys.exit(f"spoil: no {edge}_constraint in the setup of re_valid")
        tables[edge] = (values + 7, end)
    return tables


def shift(text, spans, delay):
    for start, end in sorted(spans, reverse=True):
        table = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + delay:g}", text[start:end])
        text = text[:start] + table + text[end:]
    return text


def zero_slew(text, span):
    return float(re.search(r"-?\d+(\.\d+)?", text[span[0]:span[1]]).group(0))


def spoil_liberty(text):
    return shift(text, setup_tables(text).values(), 20)


def spoil_liberty_earlier(text):
    # Only the earlier edge's table moves, and it must stay under the later edge at zero slew, where
    # the check reads it, so that the later of the two is the same as in the good view.
    tables = setup_tables(text)
    earlier, later = sorted(tables, key=lambda edge: zero_slew(text, tables[edge]))
    value, limit = zero_slew(text, tables[earlier]), zero_slew(text, tables[later])
    bound = max(check_views.MODEL_TOLERANCE[0], check_views.MODEL_TOLERANCE[1] * abs(value))
    if not bound < EARLIER_SHIFT < limit - value:
        sys.exit(f"spoil: a shift of {EARLIER_SHIFT} ps of the {earlier} table of re_valid's setup ({value:.2f} ps) must "
                 f"exceed the check's bound of {bound:.2f} ps and stay under the {later} table ({limit:.2f} ps)")
    print(f"spoil: {earlier} table of re_valid's setup {value:.2f} to {value + EARLIER_SHIFT:.2f} ps, {later} table kept at {limit:.2f} ps")
    return shift(text, [tables[earlier]], EARLIER_SHIFT)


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
    parser.add_argument("view", choices=["lef", "gds", "netlist", "sdc", "liberty", "liberty-earlier"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.view == "gds":
        spoil_gds(args.source, args.target)
        return
    spoil = {"lef": spoil_lef, "netlist": spoil_netlist, "sdc": spoil_sdc, "liberty": spoil_liberty,
             "liberty-earlier": spoil_liberty_earlier}[args.view]
    pathlib.Path(args.target).write_text(spoil(pathlib.Path(args.source).read_text()))


if __name__ == "__main__":
    main()
