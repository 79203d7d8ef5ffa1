#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "GCLK", "CON", "SN", "H", "L", "Q", "QN"}
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clkbuf_sram_)")
REPAIR_NAMES = re.compile(r"^(rebuffer|split|load_slew|max_|wire\d+$)")
HOLD_NAMES = re.compile(r"^hold\d")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
NET = re.compile(r"\\\S+\s|[^\s,{}]+")
CLOCK_PORT = re.compile(r"create_clock\b.*?\[get_ports\s+\{?([^}\]\s]+)\}?\s*\]")


class Failure(Exception):
    pass


def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            name, cell = fields[0], fields[1]
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: not a number in '{line.strip()}'")
            # a cell's internal power may be slightly negative where its tables credit charge back
            if not name or not cell or any(not math.isfinite(value) for value in watts) \
                    or any(value < 0 for value in watts[1:]) or watts[0] < -1e-9:
                raise Failure(f"{path}:{number}: bad row '{line.strip()}'")
            # the timer writes the total itself, so a row whose parts disagree with it was altered
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 * max(1.0, watts[3]) + 1e-15:
                raise Failure(f"{path}:{number}: total {watts[3]:.6g} W is not the sum of its parts")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} appears twice")
            rows[name] = (cell, watts)
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {name: float(value["value"] if isinstance(value, dict) else value)
                for name, value in figures.items() if name.endswith("_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no readable figures ({error})")


def read_config(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    merged = {}
    if "include" in config:
        merged = read_config(os.path.join(ROOT, config["include"]))
    for section, values in config.items():
        if isinstance(values, dict) and isinstance(merged.get(section), dict):
            merged[section] = {**merged[section], **values}
        else:
            merged[section] = values
    return merged


def clock_ports(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        ports = sorted(set(CLOCK_PORT.findall(handle.read().replace("\\\n", " "))))
    if not ports:
        raise Failure(f"{path} defines no clock on a port")
    return ports


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for statement in text.split(";"):
        head = statement.lstrip().split(None, 1)
        if not head or head[0] in ("module", "input", "output", "inout", "wire", "endmodule", "assign"):
            if head and head[0] == "assign":
                raise Failure(f"{path}: assign statements are not handled ('{statement.strip()[:60]}')")
            continue
        match = STATEMENT.match(statement)
        if not match:
            if statement.strip() and not statement.strip().startswith("endmodule"):
                raise Failure(f"{path}: cannot parse '{statement.strip()[:80]}'")
            continue
        cell, name, body = match.groups()
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [net.strip().lstrip("\\") for net in NET.findall(nets)]
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path} has no instance")
    return instances


def trace_clock_network(netlist, ports):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))

    found = set()
    clock_nets = set(ports)
    pending = list(ports)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = netlist[name]
            if REGISTER.match(cell) or MACRO.match(cell):
                continue
            # the enable of a clock gate is data, only its clock input carries the clock on
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            found.add(name)
            for output in OUTPUT_PINS & pins.keys():
                for driven in pins[output]:
                    if driven not in clock_nets:
                        clock_nets.add(driven)
                        pending.append(driven)

    unclocked = [name for name, (cell, pins) in netlist.items()
                 if (REGISTER.match(cell) and not set(pins.get("CLK", [])) & clock_nets)
                 or (MACRO.match(cell) and not set(pins.get("clk", [])) & clock_nets)]
    return found, unclocked


def group_of(name, cell, clock_cells):
    if MACRO.match(cell):
        return "macros"
    if not STANDARD_CELL.match(cell):
        return None
    if FILL.match(cell):
        return "fill"
    if name in clock_cells:
        return "clock"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by group of cells.")
    parser.add_argument("folder", help="sign-off output folder (holds report.json and power/)")
    parser.add_argument("--netlist", help="routed Verilog of the layout (default: FOLDER/layout/final.v)")
    parser.add_argument("--by-name", action="store_true",
                        help="take the clock network from the flow's names instead of the netlist")
    parser.add_argument("--config", help="sign-off configuration with power.macro_mw "
                                         "(default: signoff/NAME.toml after the folder's name)")
    parser.add_argument("--limit", type=float, metavar="MW", help="largest total power allowed")
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.folder))
    try:
        rows = read_instances(os.path.join(args.folder, "power", "instances.tsv"))
        figures = read_report(os.path.join(args.folder, "report.json"))
        if "power_mw" not in figures:
            raise Failure(f"{args.folder}/report.json has no power_mw")

        config = read_config(args.config or os.path.join(ROOT, "signoff", name + ".toml"))
        specified = config.get("power", {}).get("macro_mw", {})

        if args.by_name:
            clock_cells = {instance for instance, (cell, _) in rows.items()
                           if CLOCK_NAMES.match(instance) or CLOCK_GATE.match(cell)}
            how = "by name (clkbuf_*, clkload*, clkbuf_sram_*, ICG cells)"
            notes = []
        else:
            netlist_path = args.netlist or os.path.join(args.folder, "layout", "final.v")
            ports = clock_ports(os.path.join(args.folder, "power", "mode.sdc"))
            netlist = read_netlist(netlist_path)
            # a netlist written without physical cells leaves out fill, decap and taps
            missing = sorted(instance for instance in rows.keys() - netlist.keys() if not FILL.match(rows[instance][0]))
            extra = sorted(netlist.keys() - rows.keys())
            if missing or extra:
                differences = []
                if missing:
                    differences.append(f"{len(missing)} only in instances.tsv ({', '.join(missing[:3])})")
                if extra:
                    differences.append(f"{len(extra)} only in the netlist ({', '.join(extra[:3])})")
                raise Failure(f"{netlist_path} and instances.tsv differ: {' and '.join(differences)}")
            clock_cells, unclocked = trace_clock_network(netlist, ports)
            how = f"by connectivity, from the ports {', '.join(ports)} up to the registers and macros"
            named = {instance for instance, (cell, _) in rows.items()
                     if CLOCK_NAMES.match(instance) or CLOCK_GATE.match(cell)}
            notes = []
            if clock_cells != named:
                notes.append(f"the names give {len(named)} clock cells, {len(named - clock_cells)} of them off the traced "
                             f"network (e.g. {sorted(named - clock_cells)[:3]}), and the trace adds "
                             f"{len(clock_cells - named)} (e.g. {sorted(clock_cells - named)[:3]})")
            else:
                notes.append(f"the flow's names (clkbuf_*, clkload*, clkbuf_sram_*, ICG) give the same {len(named)} cells")
            kinds = {netlist[instance][0].split("_")[0] for instance in clock_cells}
            other = sorted(kind for kind in kinds if not kind.startswith(("BUF", "INV", "CKINV", "HB", "ICG")))
            if other:
                notes.append(f"clock nets also pass through {', '.join(other)}")
            if unclocked:
                notes.append(f"{len(unclocked)} registers or macros have no traced clock (e.g. {unclocked[:3]})")

        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        unknown = []
        macro_counts = collections.Counter()
        for instance, (cell, watts) in rows.items():
            group = group_of(instance, cell, clock_cells)
            if group is None:
                unknown.append(f"{instance} ({cell})")
                continue
            short = instance.rsplit(".", 1)[-1]
            keys = [group]
            if group == "combinational" and REPAIR_NAMES.match(short):
                keys.append("repair")
            if group == "combinational" and HOLD_NAMES.match(short):
                keys.append("hold")
            if group == "macros":
                macro_counts[cell] += 1
            for key in keys:
                groups[key][0] += 1
                for column in range(4):
                    groups[key][column + 1] += watts[column] * 1e3
        if unknown:
            raise Failure(f"no group for the cells of {len(unknown)} instance(s): {', '.join(unknown[:3])}")

        # the sign-off adds power.macro_mw to each SRAM on top of its Liberty power
        for master in specified:
            if not macro_counts[master]:
                raise Failure(f"power.macro_mw names {master}, which the layout does not contain")
        for master, count in macro_counts.items():
            if master in specified:
                groups["specified"][0] += count
                groups["specified"][4] += count * float(specified[master])
    except Failure as error:
        print(f"FAIL power groups {name}: {error}")
        return 1

    lines = [
        ("clock network", "clock"),
        ("registers", "registers"),
        ("combinational", "combinational"),
        ("  repair buffers", "repair"),
        ("  hold buffers", "hold"),
        ("macros, Liberty", "macros"),
        ("macros, specified", "specified"),
    ]
    if groups["fill"][4] > 0:
        lines.append(("fill, decap and taps", "fill"))
    counted = [key for _, key in lines if key not in ("repair", "hold")]
    total = sum(groups[key][4] for key in counted)
    parts = [sum(groups[key][column] for key in counted) for column in (1, 2, 3)]

    print(f"{name}: workload power by group from power/instances.tsv ({len(rows)} instances)")
    print(f"clock network taken {how}")
    print(f"{'group':<22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"{'':<22} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'':>7}")
    for label, key in lines:
        count, internal, switching, leakage, watts = groups[key]
        if key == "specified":
            cells = f"{'-':>9} {'-':>9} {'-':>9}"
        else:
            cells = f"{internal:9.3f} {switching:9.3f} {leakage:9.3f}"
        share = 100 * watts / total if total else 0.0
        print(f"{label:<22} {count:>7} {cells} {watts:9.3f} {share:6.1f}%")
    print(f"{'total':<22} {sum(groups[key][0] for key in counted):>7} "
          f"{parts[0]:9.3f} {parts[1]:9.3f} {parts[2]:9.3f} {total:9.3f} {100.0:6.1f}%")
    if groups["fill"][4] == 0:
        print(f"fill, decap and taps: {groups['fill'][0]} cells, no power")
    if specified:
        print("macros, specified: " + ", ".join(f"{count} x {float(specified[master]):g} mW {master}"
                                                for master, count in sorted(macro_counts.items()) if master in specified))
    for note in notes:
        print(f"note: {note}")
    reported = {key: figures.get(f"{key}_power_mw") for key in ("clock", "sequential", "combinational", "macro")}
    if all(value is not None for value in reported.values()):
        print("sign-off groups in report.json: " + ", ".join(f"{key} {value:.3f}" for key, value in reported.items()) + " mW")

    failed = False
    checks = [("total", total, figures["power_mw"])]
    for index, part in enumerate(("internal", "switching", "leakage")):
        if f"{part}_power_mw" in figures:
            checks.append((part, parts[index], figures[f"{part}_power_mw"]))
    for label, summed, expected in checks:
        ok = abs(summed - expected) <= TOLERANCE_MW
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {label}: {summed:.3f} mW in the groups, "
              f"{expected:.3f} mW in report.json (difference {summed - expected:+.4f} mW)")
    if args.limit is not None:
        ok = total <= args.limit
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} limit: {total:.3f} mW against at most {args.limit:.3f} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
