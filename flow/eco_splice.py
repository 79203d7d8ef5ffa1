#!/usr/bin/env python3
"""Put the changed nets' new wiring into the ECO's DEF, and hold a final DEF to its base.

splice: the NETS entries of the changed nets come from the router's scratch DEF, with any via
that they add; every other line stays as in the ECO's DEF.
check: the final DEF against the base DEF; components, special nets and every unchanged net
must be equal, and the changed nets may use only the free layers.
"""

import argparse
import pathlib
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    """Head lines, sections as ordered {name: statement}, and tail lines."""
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    sections = {}
    order = []
    index = 0
    while index < len(lines):
        line = lines[index]
        word = line.split()[0] if line.split() else ""
        if word in SECTIONS and len(line.split()) >= 2 and line.split()[1].isdigit():
            entries = {}
            statement = []
            index += 1
            while not lines[index].startswith(f"END {word}"):
                statement.append(lines[index])
                if lines[index].rstrip().endswith(";"):
                    text = "".join(statement)
                    match = re.match(r"\s*-\s+(\S+)", text)
                    if not match:
                        sys.exit(f"eco splice: {path}: unreadable {word} entry {text[:60]!r}")
                    entries[match.group(1)] = text
                    statement = []
                index += 1
            if "".join(statement).strip():
                sys.exit(f"eco splice: {path}: {word} ends inside an entry")
            sections[word] = entries
            order.append(("section", word))
        else:
            order.append(("line", line))
        index += 1
    return order, sections


def write_def(path, order, sections):
    with open(path, "w") as out:
        for kind, item in order:
            if kind == "line":
                out.write(item)
            else:
                entries = sections[item]
                out.write(f"{item} {len(entries)} ;\n")
                for statement in entries.values():
                    out.write(statement)
                out.write(f"END {item}\n")


def layers_of(statement, vias):
    """Routing layers and cut layers of a net's wiring."""
    found = set()
    routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    for part in re.split(r"\bNEW\b|\+ ROUTED", routing):
        words = part.split()
        if not words:
            continue
        found.add(words[0])
        for word in words[1:]:
            if word in vias:
                found.update(vias[word])
    return found


def via_layers(lef_paths, def_vias):
    """Layers of every via, from the technology LEF and the DEF's own VIAS."""
    vias = {}
    for path in lef_paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(0), re.M))
    for name, statement in def_vias.items():
        layers = set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement))
        names = {layer for group in layers for layer in group}
        names.update(re.findall(r"\+\s+RECT\s+(\S+)", statement))
        vias[name] = names
    return vias


def splice(args):
    order, sections = read_def(args.eco_def)
    _, scratch = read_def(args.scratch_def)
    changed = pathlib.Path(args.nets).read_text().split()
    allowed = set(args.layers.split(","))
    vias = via_layers(args.lef, {**sections.get("VIAS", {}), **scratch.get("VIAS", {})})
    failures = []
    added_vias = 0
    for name, statement in scratch.get("VIAS", {}).items():
        if name not in sections.setdefault("VIAS", {}):
            sections["VIAS"][name] = statement
            added_vias += 1
    for name in changed:
        key = name if name in scratch["NETS"] else name.replace("[", "\\[").replace("]", "\\]")
        if key not in scratch["NETS"] or key not in sections["NETS"]:
            failures.append(f"net {name} is missing from a DEF")
            continue
        statement = scratch["NETS"][key]
        if "+ ROUTED" not in statement:
            failures.append(f"net {name} was not routed")
        used = layers_of(statement, vias)
        if used - allowed:
            failures.append(f"net {name} uses {sorted(used - allowed)}")
        sections["NETS"][key] = statement
    for failure in failures:
        print(f"eco splice: FAIL {failure}")
    if failures:
        sys.exit(1)
    write_def(args.out, order, sections)
    print(f"eco splice: {len(changed)} nets spliced, {added_vias} vias added, into {args.out}")


def compare(base, final, changed, allowed, vias):
    """Failures of a final DEF against its base, and the layers that the changed nets use."""
    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base.get(section) != final.get(section):
            names = sorted(set(base.get(section, {})) ^ set(final.get(section, {})))
            differing = [name for name in base.get(section, {}) if name in final.get(section, {})
                         and base[section][name] != final[section][name]]
            failures.append(f"{section}: {len(names)} entries only on one side, {len(differing)} differ, "
                            f"such as {(names + differing)[:3]}")
    for name, statement in base["NETS"].items():
        plain = name.replace("\\", "")
        if plain in changed:
            continue
        if final["NETS"].get(name) != statement:
            failures.append(f"net {plain} changed or went missing")
    # the old wiring of a changed net is removed, so it must not have held a shape on a held layer
    for name, statement in base["NETS"].items():
        plain = name.replace("\\", "")
        if plain in changed and layers_of(statement, vias) - allowed:
            failures.append(f"changed net {plain} lost its wiring on {sorted(layers_of(statement, vias) - allowed)}")
    layers_used = set()
    for name, statement in final["NETS"].items():
        plain = name.replace("\\", "")
        if name not in base["NETS"] and plain not in changed:
            failures.append(f"net {plain} is new but not a changed net")
        if plain in changed:
            used = layers_of(statement, vias)
            layers_used |= used
            if used - allowed:
                failures.append(f"changed net {plain} uses {sorted(used - allowed)}")
    return failures, layers_used


def check(args):
    _, base = read_def(args.base_def)
    _, final = read_def(args.final_def)
    changed = set(pathlib.Path(args.nets).read_text().split())
    allowed = set(args.layers.split(","))
    vias = via_layers(args.lef, {**base.get("VIAS", {}), **final.get("VIAS", {})})
    failures, layers_used = compare(base, final, changed, allowed, vias)
    kept = len(base["NETS"]) - len(changed & {name.replace("\\", "") for name in base["NETS"]})
    new_nets = len([name for name in final["NETS"] if name not in base["NETS"]])
    for failure in failures[:20]:
        print(f"FAIL  eco metal      {failure}")
    if len(failures) > 20:
        print(f"FAIL  eco metal      {len(failures) - 20} more")
    if not failures:
        print(f"PASS  eco metal      components, pins and special nets equal, {kept} nets equal, "
              f"{len(changed)} changed nets ({new_nets} new) on {', '.join(sorted(layers_used))} only")
    if args.selftest:
        sys.exit(1 if failures else selftest(base, final, changed, allowed, vias))
    sys.exit(1 if failures else 0)


def selftest(base, final, changed, allowed, vias):
    """The comparison on three spoiled copies of the final DEF, each of which must fail."""
    held = next(name for name, text in final["NETS"].items() if name.replace("\\", "") not in changed
                and "+ ROUTED" in text)
    moved = re.sub(r"\( (\d+) ", lambda match: f"( {int(match.group(1)) + 36} ", final["NETS"][held], count=1)
    target = next(name for name in final["NETS"] if name.replace("\\", "") in changed)
    point = re.search(r"\( (\d+) (\d+) \)", final["NETS"][target])
    upper = final["NETS"][target].rstrip().rstrip(";") + \
        f"\n      NEW M5 ( {point.group(1)} {point.group(2)} ) ( * {int(point.group(2)) + 1440} ) ;\n"
    cell = next(iter(final["COMPONENTS"]))
    shifted = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", final["COMPONENTS"][cell], count=1)
    spoils = [
        (f"held net {held} moved by 36 units", "NETS", held, moved, f"net {held.replace(chr(92), '')} changed"),
        (f"changed net {target} given an M5 wire", "NETS", target, upper, "uses ['M5']"),
        (f"cell {cell} moved by one site", "COMPONENTS", cell, shifted, "COMPONENTS:"),
    ]
    status = 0
    for label, section, name, text, expected in spoils:
        spoiled = {key: dict(value) for key, value in final.items()}
        spoiled[section][name] = text
        failures, _ = compare(base, spoiled, changed, allowed, vias)
        if any(expected in failure for failure in failures):
            print(f"PASS  eco metal selftest: {label} fails ({failures[0]})")
        else:
            print(f"FAIL  eco metal selftest: {label} passed or failed otherwise ({failures[:1]})")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("splice")
    first.add_argument("--eco-def", required=True)
    first.add_argument("--scratch-def", required=True)
    first.add_argument("--out", required=True)
    second = sub.add_parser("check")
    second.add_argument("--base-def", required=True)
    second.add_argument("--final-def", required=True)
    second.add_argument("--selftest", action="store_true", help="also show the check failing on spoiled copies")
    for each in (first, second):
        each.add_argument("--nets", required=True)
        each.add_argument("--layers", required=True, help="free layers, comma separated")
        each.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    args = parser.parse_args()
    splice(args) if args.command == "splice" else check(args)


if __name__ == "__main__":
    main()
