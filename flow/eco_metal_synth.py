#!/usr/bin/env python3
"""The base's synthesized netlist with a metal-only patch put in, for sign-off's equivalence.

The patch's gates join the same tapped nets as in the layout, and the replaced nets' loads move
to the patch's outputs, so the unchanged logic keeps the base's gates on both sides.
"""

import argparse
import glob
import json
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_netsim  # noqa: E402
import eco_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--patch", required=True, help="the patch's gate netlist")
    parser.add_argument("--taps", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, space separated, globs allowed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = eco_netsim.read_functions([path for item in args.libs.split() for path in sorted(glob.glob(item))])
    taps = json.loads(pathlib.Path(args.taps).read_text())
    patch, assigns = eco_netsim.read_netlist(args.patch)
    if assigns:
        sys.exit("eco metal synth: the patch joins nets without a gate")

    net_of = {}
    for tap, entry in taps["inputs"].items():
        net_of[eco_spares.port_name(tap, entry["inverted"])] = entry["net"]
    for output in taps["replace"]:
        net_of[eco_spares.out_name(output)] = f"{args.prefix}_{eco_spares.out_name(output)}"
    for cell, pins in patch.values():
        for net in pins.values():
            net_of.setdefault(net, f"{args.prefix}_" + re.sub(r"\W", "_", net).strip("_"))

    text = pathlib.Path(args.base).read_text()
    head, body = text.split(";", 1)
    statements = body.split(";")
    moved = {replaced: net_of[eco_spares.out_name(output)] for output, replaced in taps["replace"].items()}
    found = {net: 0 for net in moved}
    for index, statement in enumerate(statements):
        if not any(f"({net})" in statement for net in moved):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match or match.group(1) not in functions and not match.group(1).startswith(("SDF", "DFF")):
            sys.exit(f"eco metal synth: a load of a replaced net is not a known cell: {statement.strip()[:80]}")
        outputs = functions.get(match.group(1), {})

        def swap(pin_match):
            pin, net = pin_match.group(1), pin_match.group(2)
            if net in moved and pin not in outputs and pin not in ("Q", "QN"):
                found[net] += 1
                return f".{pin}({moved[net]})"
            return pin_match.group(0)
        statements[index] = re.sub(r"\.(\w+)\(\s*([^()\s]+)\s*\)", swap, statement)
    if not all(found.values()):
        sys.exit(f"eco metal synth: replaced nets without loads in the base netlist: {found}")

    wires = sorted({net for net in net_of.values() if net.startswith(args.prefix)})
    gates = []
    for number, (name, (cell, pins)) in enumerate(sorted(patch.items())):
        connections = ", ".join(f".{pin}({net_of[net]})" for pin, net in sorted(pins.items()))
        gates.append(f"\n  {cell} {args.prefix}_gate{number} ({connections})")
    end = statements.index(next(item for item in reversed(statements) if "endmodule" in item))
    statements[end:end] = gates
    statements[0:0] = [f"\n  wire {net}" for net in wires]
    pathlib.Path(args.out).write_text(head + ";" + ";".join(statements))
    print(f"eco metal synth: {len(gates)} patch gates and {len(wires)} nets put in, "
          f"{sum(found.values())} loads moved, into {args.out}")


if __name__ == "__main__":
    main()
