#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry a metal-only patch's inputs, by random simulation."""

import argparse
import collections
import glob
import importlib.util
import json
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import eco_netsim  # noqa: E402

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC|ICG|fakeram)")


class Design:
    def __init__(self, simulator, flops):
        self.simulator = simulator
        self.flops = flops
        self.ones = simulator.ones

    def reg(self, name):
        if name not in self.flops:
            sys.exit(f"eco taps: no register {name} in the netlist")
        pin, net = self.flops[name]
        value = self.simulator.value(net)
        return self.ones & ~value if pin == "QN" else value

    def port(self, name):
        return self.simulator.value(name)


def forward_registers(instances, functions, start):
    """Registers and ports whose inputs a net reaches through combinational cells."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin not in outputs:
                loads[net].append((name, cell, pin))
    reached, seen, queue = set(), {start}, [start]
    while queue:
        net = queue.pop()
        for name, cell, pin in loads[net]:
            if cell not in functions:
                reached.add(f"{name.split('$')[0]}/{pin}")
                continue
            for key, out in instances[name][1].items():
                if key in functions[cell] and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, space separated, globs allowed")
    parser.add_argument("--taps", required=True, help="the patch's tap definitions")
    parser.add_argument("--changes", required=True, help="registers whose next state the change moves")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()

    libs = [path for item in args.libs.split() for path in sorted(glob.glob(item))]
    functions = eco_netsim.read_functions(libs)
    instances, assigns = eco_netsim.read_netlist(args.netlist)
    simulator = eco_netsim.Simulator(functions, instances, assigns, width=args.patterns)
    flops = {}
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) and not cell.startswith(("ICG", "fakeram")):
            for pin in ("Q", "QN"):
                if pin in pins:
                    flops[name.split("$")[0]] = (pin, pins[pin])
    design = Design(simulator, flops)

    spec = importlib.util.spec_from_file_location("taps", args.taps)
    taps = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(taps)

    # every driven net, by its values
    by_value = collections.defaultdict(list)
    for net in simulator.driver:
        by_value[simulator.value(net)].append(net)

    allowed = set()
    for line in pathlib.Path(args.changes).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("register", "new-register"):
            allowed.add(words[1])

    result = {"inputs": {}, "replace": {}}
    failures = []
    for port, function in taps.TAPS.items():
        value = function(design) & design.ones
        if value in (0, design.ones):
            failures.append(f"{port}: constant under random patterns")
            continue
        equal = sorted(by_value.get(value, []))
        inverted = sorted(by_value.get(design.ones & ~value, []))
        print(f"eco taps: {port}: {len(equal)} nets equal {equal[:4]}, {len(inverted)} inverted {inverted[:4]}")
        replaced = port in taps.REPLACE.values()
        if replaced and len(equal) > 1:
            failures.append(f"{port}: {len(equal)} nets carry it, and the patch would take the loads of one only")
        elif equal:
            result["inputs"][port] = {"net": equal[0], "inverted": False}
        elif inverted and not replaced:
            result["inputs"][port] = {"net": inverted[0], "inverted": True}
        else:
            failures.append(f"{port}: no net carries it{' in its own polarity' if inverted else ''}")

    # a replaced net must reach only the changed registers
    for output, port in taps.REPLACE.items():
        if port not in result["inputs"]:
            continue
        net = result["inputs"][port]["net"]
        reached = forward_registers(instances, functions, net)
        stray = sorted(item for item in reached if item.split("/")[0] not in allowed)
        print(f"eco taps: {output} takes the loads of {net}, which reach {sorted(reached)}")
        if stray or not reached:
            failures.append(f"{net} ({port}) reaches {stray or 'no register'} besides the changed registers")
        result["replace"][output] = net

    for failure in failures:
        print(f"eco taps: FAIL {failure}")
    if failures:
        sys.exit(1)
    pathlib.Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    print(f"eco taps: {len(result['inputs'])} inputs and {len(result['replace'])} replaced nets in {args.out}")


if __name__ == "__main__":
    main()
