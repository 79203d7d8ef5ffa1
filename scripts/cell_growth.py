"""Break the cells that the layout flow added down by kind.

Compares the synthesized netlist with a routed one. Cells present in both
are the synthesized logic; every other cell is put into one class by its
name and by the pins that it reaches through buffers. Fill and decap are
counted apart, because they are not placed logic. The table and the hold
buffers behind each scan input are printed, and the script exits 1 if a
netlist line can't be read or the classes don't add up.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

CLASSES = [
    "tap cells",
    "hold buffers at SRAM inputs",
    "hold buffers behind scan inputs",
    "hold buffers on scan shift paths",
    "hold buffers on functional paths",
    "setup and slew repair",
    "clock tree",
    "port buffers",
    "scan-port gates",
    "scan enable tree",
    "other",
]


def statements(path):
    """Cell instances, one string each; declarations and comments are passed over."""
    text = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not text and (not stripped or stripped.startswith(("//", "/*", "endmodule"))):
                continue
            text.append(line)
            if stripped.endswith(";"):
                statement = " ".join(text)
                text = []
                if statement.split()[0] not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    yield statement
    if text:
        raise ValueError(f"{path}: unfinished statement at the end: {text[0][:80]}")


def read_netlist(path):
    cells = {}
    for statement in statements(path):
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: can't read '{statement[:100]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            nets = [part.strip() for part in net.strip("{} ").split(",") if part.strip()]
            pins[pin] = nets
        cells[name.rstrip()] = (master, pins)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth", help="synthesized netlist")
    parser.add_argument("routed", help="routed netlist of the same design")
    parser.add_argument("--limit", action="append", default=[], metavar="CLASS=COUNT",
                        help="most cells of a class, e.g. 'setup and slew repair=12000'")
    args = parser.parse_args()
    limits = {}
    for text in args.limit:
        kind, _, count = text.rpartition("=")
        if kind not in CLASSES or not count.isdigit():
            print(f"FAIL  limits  can't read '{text}'")
            return 1
        limits[kind] = int(count)
    try:
        synthesized = read_netlist(args.synth)
        routed = read_netlist(args.routed)
    except (OSError, ValueError) as error:
        print(f"FAIL  netlists  {error}")
        return 1

    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in routed.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    def sinks(name, depth=0):
        """Pins that a buffer's output reaches through further buffers."""
        master, pins = routed[name]
        found = []
        for net in pins.get("Y", []):
            for load, pin in loads.get(net, []):
                load_master = routed[load][0]
                if REPEATER.match(load_master) and pin == "A" and depth < 200:
                    found += sinks(load, depth + 1)
                else:
                    found.append((load, load_master, pin))
        return found

    def behind_port(name, depth=0):
        """The scan input port that reaches a cell through repeaters and the scan-in gate only, if any."""
        master, pins = routed[name]
        for net in pins.get("A", []):
            if re.fullmatch(r"scan_in\[\d+\]", net.strip("\\ ")):
                return net.strip("\\ ")
            source = driver.get(net)
            if source and depth < 200 and (REPEATER.match(routed[source][0]) or source.startswith("scan_in_gate")):
                return behind_port(source, depth + 1)
        return None

    counts = collections.Counter()
    fill = collections.Counter()
    per_port = collections.Counter()
    added = 0
    for name, (master, pins) in routed.items():
        if name in synthesized:
            continue
        if FILL.match(master) and not master.startswith("TAPCELL"):
            fill[master.split("_")[0]] += 1
            continue
        added += 1
        if master.startswith("TAPCELL"):
            kind = "tap cells"
        elif name.startswith("hold"):
            ends = sinks(name)
            port = behind_port(name)
            if port:
                kind = "hold buffers behind scan inputs"
                per_port[port] += 1
            elif any(routed[load][0].startswith("fakeram") for load, _, _ in ends):
                kind = "hold buffers at SRAM inputs"
            elif ends and all(pin == "SI" for _, _, pin in ends):
                kind = "hold buffers on scan shift paths"
            else:
                kind = "hold buffers on functional paths"
        elif name.startswith(("rebuffer", "split", "load_slew", "remap", "gate", "max_")) or \
                re.match(r"wire\d+$", name):
            kind = "setup and slew repair"
        elif name.startswith(("clkbuf", "clkload", "clone")) or master.startswith(("CKINV", "CKBUF")):
            kind = "clock tree"
        elif name.startswith(("input", "output")):
            kind = "port buffers"
        elif name.startswith(("scan_in_gate", "scan_out_gate")):
            kind = "scan-port gates"
        elif name.startswith(("scan_en_root", "scan_en_column_buffer", "scan_en_leaf_buffer")):
            kind = "scan enable tree"
        else:
            kind = "other"
        counts[kind] += 1

    design = sum(1 for name in routed if name in synthesized)
    print(f"synthesized cells  {len(synthesized)}")
    print(f"kept in the routed netlist  {design}")
    print(f"added by the layout flow  {added}")
    for kind in CLASSES:
        print(f"  {kind:<36} {counts[kind]:>7}")
    print(f"placed cells  {design + added}")
    print(f"fill and decap  {sum(fill.values())} ({', '.join(f'{k} {v}' for k, v in sorted(fill.items()))})")
    print("hold buffers behind each scan input:")
    for port in sorted(per_port, key=lambda text: int(re.search(r"\d+", text).group())):
        print(f"  {port}  {per_port[port]}")
    if sum(counts.values()) != added or design + added == 0:
        print("FAIL  classes  the classes don't add up to the added cells")
        return 1
    failed = 0
    for kind, count in limits.items():
        ok = counts[kind] <= count
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {kind}  {counts[kind]} cells, at most {count}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
