"""Order the scan flops of geranium_pucch into chains by placement.

Input: one line per flop (name, clock domain, x, y in um) and one per scan
port (name, x, y). Chains 0 to 14 take the clk flops and chain 15 the hclk
flops, balanced within each domain. The first stage of a synchronizer is kept
directly ahead of its second stage, so that no chain ends on it and its scan
output feeds nothing but the next stage of the same synchronizer.
"""
import argparse
import collections
import re
import sys

DOMAINS = {"clk": list(range(15)), "hclk": [15]}
ROW_BAND = 10.0  # um, height of a serpentine row

FIRST_STAGE = re.compile(r"(.*[./])stage1((?:\\?\[\d+\\?\])*)(\$.*)?$")


def read_table(path):
    flops, ports = [], {}
    with open(path) as stream:
        for line in stream:
            kind, name, *rest = line.split()
            if kind == "flop":
                domain, x, y = rest
                flops.append((name, domain, float(x), float(y)))
            elif kind == "port":
                ports[name] = (float(rest[0]), float(rest[1]))
    return flops, ports


def units(flops):
    """Flops as movable units: a synchronizer's two stages form one unit."""
    by_name = {flop[0]: flop for flop in flops}
    second = {}
    for name in by_name:
        match = FIRST_STAGE.match(name)
        if match:
            prefix, index, _ = match.groups()
            key = prefix + "stage2" + index
            partner = [other for other in by_name if other == key or other.startswith(key + "$")]
            if len(partner) != 1:
                sys.exit(f"scan chains: first stage {name} has no single second stage")
            second[name] = partner[0]
    paired = set(second.values())
    result = []
    for name, domain, x, y in flops:
        if name in paired:
            continue
        members = [name, second[name]] if name in second else [name]
        if any(by_name[member][1] != domain for member in members):
            sys.exit(f"scan chains: synchronizer {name} spans two clock domains")
        result.append((members, x, y))
    return result


def serpentine(group, upward):
    rows = collections.defaultdict(list)
    for unit in group:
        rows[int(unit[2] // ROW_BAND)].append(unit)
    order = []
    for count, row in enumerate(sorted(rows, reverse=not upward)):
        order += sorted(rows[row], key=lambda unit: unit[1], reverse=count % 2 == 1)
    return order


def split(items, count):
    """Cut a list into count runs whose flop totals differ by at most a pair."""
    total = sum(len(unit[0]) for unit in items)
    runs, current, done = [], [], 0
    for unit in items:
        current.append(unit)
        done += len(unit[0])
        if len(runs) < count - 1 and done >= total * (len(runs) + 1) / count:
            runs.append(current)
            current = []
    runs.append(current)
    return runs


def chains_of(units_of_domain, count):
    """Columns of equal size from west to east, each a U: up its west half, down its east half."""
    columns = split(sorted(units_of_domain, key=lambda unit: (unit[1], unit[2])), count)
    chains = []
    for column in columns:
        west, east = split(column, 2) if len(column) > 1 else (column, [])
        chains.append(serpentine(west, True) + serpentine(east, False))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    flops, ports = read_table(args.table)
    unknown = sorted({domain for _, domain, _, _ in flops} - set(DOMAINS))
    if unknown:
        sys.exit(f"scan chains: flops on clocks {unknown} have no chain")
    lines = []
    for domain, indices in DOMAINS.items():
        members = units([flop for flop in flops if flop[1] == domain])
        if len(members) < len(indices):
            sys.exit(f"scan chains: {len(members)} flops on {domain} for {len(indices)} chains")
        chains = chains_of(members, len(indices))
        by_x = sorted(indices, key=lambda index: ports.get(f"scan_in[{index}]", (index, 0))[0])
        for index, chain in zip(by_x, chains):
            for unit in chain:
                for name in unit[0]:
                    lines.append(f"{index} {name}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
