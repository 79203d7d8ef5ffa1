#!/usr/bin/env python3
"""Map a metal-only patch onto the spare cells of a routed layout.

wrapper: the patch's top, with a port for each tapped net in the net's own polarity.
assign: each patch gate to a free spare of its cell, nearest to the fixed pins that it joins,
and the database edits that connect them.
"""

import argparse
import collections
import json
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_netsim  # noqa: E402

SPARE = re.compile(r"(spare_m\d+)_([a-z0-9]+)_(\d+)$")


def port_name(tap, inverted=False):
    return "tap_" + re.sub(r"\W", "_", tap).strip("_") + ("_n" if inverted else "")


def out_name(output):
    return re.sub(r"\W", "_", output).strip("_")


def write_wrapper(args):
    taps = json.loads(pathlib.Path(args.taps).read_text())
    ports, wires = [], []
    for tap, entry in taps["inputs"].items():
        name = port_name(tap, entry["inverted"])
        ports.append(f"  input  logic {name}")
        wires.append((tap, f"!{name}" if entry["inverted"] else name))
    outputs = list(taps["replace"])
    for output in outputs:
        ports.append(f"  output logic {out_name(output)}")

    # the rectify module's buses, bit by bit
    buses = collections.defaultdict(dict)
    for tap, value in wires:
        match = re.match(r"(\w+)\[(\d+)\]$", tap)
        if match:
            buses[match.group(1)][int(match.group(2))] = value
        else:
            buses[tap][None] = value
    for output in outputs:
        match = re.match(r"(\w+)\[(\d+)\]$", output)
        buses[match.group(1) if match else output][int(match.group(2)) if match else None] = out_name(output)

    lines = ["module eco_patch (", ",\n".join(ports), ");", ""]
    connections = []
    for bus, bits in buses.items():
        if None in bits:
            connections.append(f"    .{bus}({bits[None]})")
        else:
            top = max(bits)
            low = min(bits)
            parts = [bits.get(index, "1'b0") for index in range(top, low - 1, -1)]
            connections.append(f"    .{bus}({{{', '.join(parts)}}})")
    lines.append(f"  {args.module} u_rectify (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco spares: wrapper with {len(wires)} taps and {len(outputs)} outputs in {args.out}")


def read_def_components(path):
    """Placed components of a DEF: name -> (master, x, y) in DEF units, and the units."""
    components = {}
    units = 1000
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement += line
            if ";" in line:
                match = pattern.search(statement)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y))
                statement = ""
    return components, units


def assign(args):
    taps = json.loads(pathlib.Path(args.taps).read_text())
    components, units = read_def_components(args.def_file)
    instances, assigns = eco_netsim.read_netlist(args.patch)
    base, _ = eco_netsim.read_netlist(args.base_netlist)
    if assigns:
        sys.exit(f"eco spares: the patch netlist joins nets without a gate ({assigns[:2]})")

    # free spares by cell
    free = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        if SPARE.match(name) and not name.endswith(("_tielo",)) and SPARE.match(name).group(2) != "dff":
            free[master].append(name)

    # patch nets and the base nets that they stand for
    base_net = {}
    for tap, entry in taps["inputs"].items():
        base_net[port_name(tap, entry["inverted"])] = entry["net"]
    for output in taps["replace"]:
        base_net[out_name(output)] = f"{args.prefix}_{out_name(output)}"
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            if net not in base_net:
                base_net[net] = f"{args.prefix}_" + re.sub(r"\W", "_", net).strip("_")

    # fixed cells on each base net: drivers of taps and loads of replaced nets
    cells_on = collections.defaultdict(list)
    for name, (cell, pins) in base.items():
        for pin, net in pins.items():
            cells_on[net].append(name)
    anchors = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            target = base_net[net]
            for fixed in cells_on.get(target, []):
                if fixed in components:
                    anchors[name].append(components[fixed][1:])
            for output, replaced in taps["replace"].items():
                if target == base_net[out_name(output)]:
                    anchors[name] += [components[load][1:] for load in cells_on.get(replaced, []) if load in components]
    everything = [point for points in anchors.values() for point in points]
    if not everything:
        sys.exit("eco spares: the patch joins no placed cell")
    centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))

    # nearest free spare, gates with fixed pins first, then one pass with the placed neighbours
    placed = {}
    order = sorted(instances, key=lambda name: -len(anchors[name]))
    for rounds in range(2):
        for name in order:
            cell = instances[name][0]
            if rounds and name in placed:
                free[cell].append(placed.pop(name))
            points = list(anchors[name])
            for other, (other_cell, other_pins) in instances.items():
                if other != name and other in placed and set(other_pins.values()) & set(instances[name][1].values()):
                    points.append(components[placed[other]][1:])
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else centre
            if not free[cell]:
                sys.exit(f"eco spares: no free spare {cell} for {name}")
            best = min(free[cell], key=lambda spare: math.dist(components[spare][1:], target))
            free[cell].remove(best)
            placed[name] = best

    # span of each patch net over its spares and fixed cells
    # A net longer than the bound adds more delay on the hclk path than the plan allows for.
    points_on = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for net in pins.values():
            points_on[base_net[net]].append(components[placed[name]][1:])
    for net, points in points_on.items():
        loads = cells_on.get(net, [])
        if net in taps["replace"].values():
            loads = []
        for output, replaced in taps["replace"].items():
            if net == base_net[out_name(output)]:
                loads = cells_on.get(replaced, [])
        points.extend(components[cell][1:] for cell in loads if cell in components)
    spans = {net: (max(p[0] for p in points) - min(p[0] for p in points)
                   + max(p[1] for p in points) - min(p[1] for p in points)) / units for net, points in points_on.items()}
    longest = max(spans, key=spans.get)
    print(f"eco spares: longest patch net {longest}, {spans[longest]:.1f} um half-perimeter, bound {args.max_span:.0f} um")
    if spans[longest] > args.max_span:
        sys.exit(f"eco spares: {longest} spans {spans[longest]:.1f} um, beyond {args.max_span:.0f} um")

    # database edits
    modules = sorted({SPARE.match(spare).group(1) for spare in placed.values()})
    changed = set()
    lines = ["set block [ord::get_db_block]",
             "proc eco_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} { set net [odb::dbNet_create [ord::get_db_block] $name] }",
             "  return $net",
             "}"]
    for module in modules:
        lines.append(f"[$block findNet {module}_tie] setDoNotTouch 0")
        changed.add(f"{module}_tie")
    for output, replaced in taps["replace"].items():
        new = base_net[out_name(output)]
        lines.append(f"set net [$block findNet {{{replaced}}}]")
        lines.append(f"set new [eco_net {{{new}}}]")
        lines.append("foreach pin [$net getITerms] {")
        lines.append("  if {![$pin isOutputSignal]} { $pin disconnect; $pin connect $new }")
        lines.append("}")
        changed.update([replaced, new])
    report = []
    for name in sorted(instances, key=lambda item: placed[item]):
        cell, pins = instances[name]
        spare = placed[name]
        lines.append(f"set inst [$block findInst {spare}]")
        lines.append("$inst setDoNotTouch 0")
        lines.append("foreach pin [$inst getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne \"NULL\""
                     " && [[$pin getNet] getSigType] eq \"SIGNAL\"} { $pin disconnect } }")
        for pin, net in sorted(pins.items()):
            target = base_net[net]
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{target}}}]")
            changed.add(target)
        master, x, y = components[spare]
        report.append(f"{name} {cell} -> {spare} at {x / units:.3f} {y / units:.3f} um, "
                      + " ".join(f"{pin}={base_net[net]}" for pin, net in sorted(pins.items())))
    lines.append("")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.nets).write_text("\n".join(sorted(changed)) + "\n")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    pathlib.Path(args.used).write_text("\n".join(sorted(placed.values())) + "\n")
    remaining = {cell: len(names) for cell, names in sorted(free.items())}
    print(f"eco spares: {len(instances)} gates on spares of {len(modules)} modules, {len(changed)} nets change")
    for line in report:
        print(f"  {line}")
    print(f"eco spares: free after the change {remaining}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    wrapper = sub.add_parser("wrapper")
    wrapper.add_argument("--taps", required=True)
    wrapper.add_argument("--module", default="eco_rectify")
    wrapper.add_argument("--out", required=True)
    mapping = sub.add_parser("assign")
    mapping.add_argument("--taps", required=True)
    mapping.add_argument("--patch", required=True, help="the patch's gate netlist")
    mapping.add_argument("--def", dest="def_file", required=True, help="the base layout")
    mapping.add_argument("--base-netlist", required=True)
    mapping.add_argument("--prefix", required=True)
    mapping.add_argument("--out", required=True, help="database edits")
    mapping.add_argument("--nets", required=True, help="the nets that change")
    mapping.add_argument("--report", required=True)
    mapping.add_argument("--used", required=True, help="the spares that the patch takes")
    mapping.add_argument("--max-span", type=float, default=45.0, help="half-perimeter bound of a patch net, um")
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
