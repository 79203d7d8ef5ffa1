#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers and outputs, written as a Tcl patch."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

# outputs of the combinational cells that a cone may hold
CELL_OUTPUTS = {"Y", "CON", "SN", "H", "L"}
# cells at which a cone ends, with their output pins
SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG)")
MACRO_OUTPUT = "rd_out"


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = text[text.index("module "):]
    ports = {}
    for direction, high, low, name in PORT.findall(module):
        if high:
            for index in range(int(low), int(high) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, body in INSTANCE.findall(module):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in CONNECTION.findall(body):
            nets = bits(net)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                top = len(nets) - 1
                for index, bit in enumerate(nets):
                    pins[f"{pin}[{top - index}]"] = bit
        cells[name] = (master, pins)
    return ports, cells


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith(MACRO_OUTPUT)
    if SEQUENTIAL.match(master):
        return pin in ("QN", "GCLK")
    return pin in CELL_OUTPUTS


def base_name(name):
    return name.split("$", 1)[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--changes", required=True, help="changed registers and outputs, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in driver:
                    sys.exit(f"eco cones: net {net} has two drivers")
                driver[net] = (name, pin)
    by_base = {}
    for name, (master, _) in cells.items():
        if SEQUENTIAL.match(master) and not master.startswith("ICG"):
            by_base.setdefault(base_name(name), []).append(name)

    endpoints = []
    with open(args.changes) as changes:
        for number, line in enumerate(changes, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) != 3 or line[0] not in ("register", "new-register", "output"):
                sys.exit(f"{args.changes}:{number}: unparsed line")
            endpoints.append(line)

    # walk each cone back to registers, macros and ports
    cone = []
    seen = set()
    leaves = {}

    def reference(net):
        # an output port's net that the logic also reads is followed to its driver
        if ports.get(net) == "input":
            return f"port {tcl_word(net)}"
        if net not in driver:
            sys.exit(f"eco cones: net {net} has no driver")
        name, pin = driver[net]
        master = cells[name][0]
        if SEQUENTIAL.match(master) or master.startswith("fakeram"):
            leaves[net] = (name, pin)
            return f"pin {tcl_word(name)} {pin}"
        return f"new {tcl_word(net)}"

    def walk(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or ports.get(net) == "input" or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                continue
            if name not in cone:
                cone.append(name)
            for pin, input_net in pins.items():
                if not is_output(master, pin):
                    stack.append(input_net)

    lines = []
    for kind, name, pin in endpoints:
        if kind == "output":
            net = name
            if ports.get(net) != "output":
                sys.exit(f"eco cones: {net} is not an output port")
            source = None
            for cell, (master, pins) in cells.items():
                for cell_pin, cell_net in pins.items():
                    if cell_net == net and is_output(master, cell_pin):
                        source = (cell, cell_pin)
            if source is None:
                sys.exit(f"eco cones: output {net} has no driver")
            walk(net)
            lines.append(f"eco_output {tcl_word(name)} {tcl_word(net)}")
            continue
        found = by_base.get(name, [])
        if len(found) != 1:
            sys.exit(f"eco cones: register {name} matches {len(found)} flops in the netlist")
        master, pins = cells[found[0]]
        if pin not in pins:
            sys.exit(f"eco cones: register {name} has no pin {pin}")
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin) and input_pin != "CLK":
                walk(input_net)
        if kind == "register":
            lines.append(f"eco_register {tcl_word(name)} {pin} {{{reference(pins[pin])}}}")
        else:
            connections = " ".join(f"{p} {{{reference(n)}}}" for p, n in sorted(pins.items())
                                   if not is_output(master, p) and p != "CLK")
            lines.insert(0, f"eco_new_register {tcl_word(found[0])} {master} {{{connections}}}")

    # cells of the cones, each with its connections
    cell_lines = []
    for name in cone:
        master, pins = cells[name]
        if not re.match(r"^\w+_ASAP7_75t_\w+$", master):
            sys.exit(f"eco cones: cell {name} of {master} is no standard cell")
        connections = []
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                connections.append(f"{pin} {{new {tcl_word(net)}}}")
            else:
                connections.append(f"{pin} {{{reference(net)}}}")
        cell_lines.append(f"eco_cell {master} {{{' '.join(connections)}}}")

    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {args.netlist} and {args.changes}\n")
        out.write("\n".join(cell_lines + lines) + "\n")
    print(f"eco cones: {len(cone)} cells, {len(leaves)} leaf nets, {len(endpoints)} endpoints")


if __name__ == "__main__":
    main()
