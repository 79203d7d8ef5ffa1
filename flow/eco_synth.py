#!/usr/bin/env python3
"""The released synthesized netlist with an ECO's cones put in, as the ECO's layout has them.

The cones come from the patch that flow/eco_cones.py writes for the layout stage, so this netlist
and the ECO's layout differ only by what the layout flow added. It is the netlist against which
sign-off proves the ECO's layout.
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import INSTANCE, is_output, read_netlist, SEQUENTIAL, base_name  # noqa: E402

PATCH_LINE = re.compile(r"^(eco_cell|eco_register|eco_new_register|eco_output) (.*)$")


def tcl_words(text):
    """Split a line of the patch, which uses braces only, into nested lists."""
    words, stack, current = [], [], ""
    top = words
    for char in text:
        if char == "{":
            stack.append(top)
            new = []
            top.append(new)
            top = new
        elif char == "}":
            if current:
                top.append(current)
                current = ""
            top = stack.pop()
        elif char == " ":
            if current:
                top.append(current)
                current = ""
        else:
            current += char
    if current:
        top.append(current)
    return words


def flat(word):
    return word if isinstance(word, str) else " ".join(flat(part) for part in word)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="released synthesized netlist")
    parser.add_argument("--patch", required=True, help="cones written by flow/eco_cones.py")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.release)
    with open(args.release) as source:
        text = source.read()

    driver, readers = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                readers.setdefault(net, set()).add(name)
    by_base = {}
    for name, (master, _) in cells.items():
        if SEQUENTIAL.match(master) and not master.startswith("ICG"):
            by_base.setdefault(base_name(name), []).append(name)

    new_cells, registers, new_registers, outputs = [], [], [], []
    for number, line in enumerate(open(args.patch), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = PATCH_LINE.match(line.strip())
        if not match:
            sys.exit(f"{args.patch}:{number}: unparsed line")
        words = tcl_words(match.group(2))
        {"eco_cell": new_cells, "eco_register": registers, "eco_new_register": new_registers,
         "eco_output": outputs}[match.group(1)].append(words)

    new_register_names = {flat(words[0]) for words in new_registers}

    def net_of(reference):
        kind, name = reference[0], flat(reference[1])
        if kind == "port":
            return name
        if kind == "new":
            if any(flat(words[1]) == name for words in outputs):
                return name
            return f"{args.prefix}_{name.strip('_')}"
        if kind == "pin":
            pin = reference[2]
            if name in new_register_names:
                return f"{args.prefix}_{name.split('$')[0].replace('.', '_')}_{pin}"
            if name not in cells:
                sys.exit(f"eco synth: no instance {name} in the released netlist")
            net = cells[name][1].get(pin)
            if net is None:
                sys.exit(f"eco synth: {name} has no connection on {pin}")
            return net
        sys.exit(f"eco synth: unknown reference {reference}")

    def escaped(name):
        return f"\\{name} " if re.search(r"[^\w]", name) else name

    # old endpoints, and the cones behind them that may become dead
    changed = {}
    candidates = set()

    def old_cone(net):
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                continue
            candidates.add(name)
            stack.extend(n for p, n in pins.items() if not is_output(master, p))

    for words in registers:
        name, pin, reference = flat(words[0]), words[1], words[2]
        found = by_base.get(name, [])
        if len(found) != 1:
            sys.exit(f"eco synth: register {name} matches {len(found)} flops")
        old_cone(cells[found[0]][1][pin])
        changed[(found[0], pin)] = net_of(reference)
    for words in outputs:
        name = flat(words[0])
        if name not in driver:
            sys.exit(f"eco synth: output {name} has no driver")
        cell, pin = driver[name]
        old_cone(name)
        changed[(cell, pin)] = f"{args.prefix}_cut_{re.sub(r'[^A-Za-z0-9]', '_', name)}"

    # rewrite the changed connections
    def rewrite(match):
        name = match.group(2)[1:].strip() if match.group(2).startswith("\\") else match.group(2)
        body = match.group(3)
        for (cell, pin), net in changed.items():
            if cell == name:
                body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
                if count != 1:
                    sys.exit(f"eco synth: {cell} has no pin {pin} to change")
        return match.group(0)[:match.start(3) - match.start(0)] + body + ");"

    edited = [name for name, _ in changed]
    pattern = re.compile(r"^(\s*\w+\s+)(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
    module_start = text.index("module ")
    body = pattern.sub(lambda m: rewrite(m) if (m.group(2)[1:].strip() if m.group(2).startswith("\\")
                                                else m.group(2)) in edited else m.group(0),
                       text[module_start:])

    # readers after the change, for the sweep
    for (cell, pin), net in changed.items():
        old = cells[cell][1][pin]
        if is_output(cells[cell][0], pin):
            driver.pop(old, None)
        else:
            readers.get(old, set()).discard(cell)
    new_reads = set()
    lines = []
    wires = set()
    for index, words in enumerate(new_cells, 1):
        master, connections = words[0], words[1]
        pins = []
        for position in range(0, len(connections), 2):
            pin, reference = connections[position], connections[position + 1]
            net = net_of(reference)
            pins.append(f".{pin}({net})")
            if not is_output(master, pin):
                new_reads.add(net)
            if net.startswith(args.prefix):
                wires.add(net)
        lines.append(f"  {master} {args.prefix}_cell_{index} ({', '.join(pins)});")
    for words in new_registers:
        name, master, connections = flat(words[0]), words[1], words[2]
        pins = [f".CLK(hclk)", f".QN({args.prefix}_{name.split('$')[0].replace('.', '_')}_QN)"]
        wires.add(f"{args.prefix}_{name.split('$')[0].replace('.', '_')}_QN")
        for position in range(0, len(connections), 2):
            net = net_of(connections[position + 1])
            pins.append(f".{connections[position]}({net})")
            new_reads.add(net)
            if net.startswith(args.prefix):
                wires.add(net)
        lines.append(f"  {master} {escaped(name)} ({', '.join(pins)});")
    wires.update(net for net in changed.values())

    # gates of the old cones left without a reader go
    removed = set()
    swept = True
    while swept:
        swept = False
        for name in sorted(candidates - removed):
            master, pins = cells[name]
            outputs_read = [net for pin, net in pins.items() if is_output(master, pin)
                            and ((readers.get(net, set()) - removed) or net in new_reads
                                 or ports.get(net) == "output")
                            and (name, pin) not in changed]
            if not outputs_read:
                removed.add(name)
                swept = True
    removed_pattern = re.compile(r"^\s*\w+\s+(\\\S+ |\w+)\s*\(.*?\);\n", re.S | re.M)
    body = removed_pattern.sub(lambda m: "" if (m.group(1)[1:].strip() if m.group(1).startswith("\\")
                                                 else m.group(1)) in removed else m.group(0), body)

    # new wires go ahead of the first instance, which may already read them
    declarations = "".join(f"  wire {net};\n" for net in sorted(wires))
    header_end = body.index(");\n") + 3
    body = body[:header_end] + declarations + body[header_end:]
    end = body.rindex("endmodule")
    body = body[:end] + "\n".join(lines) + "\n" + body[end:]
    header = text[:module_start]
    with open(args.out, "w") as out:
        out.write(header + body)
    print(f"eco synth: {len(new_cells) + len(new_registers)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
