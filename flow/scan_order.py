"""Order the scan chains of geranium_pucch by clock-tree leaf.

Input: one line per flop in the present chain order (chain, name, clock
domain, leaf net, x, y in um), one per leaf (name, clock arrival in ps) and
one per scan port (name, x, y). The chains keep the domains, the balance and
the port assignment of scan_chains.py. Each chain runs through whole leaves
where it can, so that a shift link joins two flops of the same leaf.
"""
import argparse
import collections
import sys

from scan_chains import DOMAINS, units

# leaves whose centroids lie within a band along the chain are visited latest clock first
ARRIVAL_BAND = 6.0  # um


def read_table(path):
    flops, leaves, ports = [], {}, {}
    with open(path) as stream:
        for line in stream:
            kind, name, *rest = line.split()
            if kind == "flop":
                chain, domain, leaf, x, y = rest
                flops.append({"name": name, "chain": int(chain), "domain": domain, "leaf": leaf,
                              "x": float(x), "y": float(y)})
            elif kind == "leaf":
                leaves[name] = float(rest[0]) if rest[0] != "-" else None
            elif kind == "port":
                ports[name] = (float(rest[0]), float(rest[1]))
    return flops, leaves, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def split_weighted(items, weight, count):
    """Cut a list into count runs of about equal total weight."""
    total = sum(weight(item) for item in items)
    runs, current, done = [], [], 0
    for item in items:
        current.append(item)
        done += weight(item)
        if len(runs) < count - 1 and done >= total * (len(runs) + 1) / count:
            runs.append(current)
            current = []
    runs.append(current)
    while len(runs) < count:
        runs.append([])
    return runs


class Leaf:
    def __init__(self, name, members, arrival):
        self.name = name
        self.units = members
        self.arrival = arrival
        self.size = sum(len(unit["names"]) for unit in members)
        self.x = sum(unit["x"] for unit in members) / len(members)
        self.y = sum(unit["y"] for unit in members) / len(members)


def sweep(leaves, upward):
    """Leaves of one half-column by height, latest clock first within each band."""
    ordered = sorted(leaves, key=lambda leaf: leaf.y, reverse=not upward)
    result, band = [], []
    for leaf in ordered:
        if band and abs(leaf.y - band[0].y) > ARRIVAL_BAND:
            result += sorted(band, key=lambda item: -(item.arrival or 0.0))
            band = []
        band.append(leaf)
    result += sorted(band, key=lambda item: -(item.arrival or 0.0))
    return result


def path_length(points):
    return sum(distance(points[i], points[i + 1]) for i in range(len(points) - 1))


def short_path(members, entry, exit_point):
    """Units of a leaf from the one nearest the entry to the one nearest the exit."""
    if len(members) <= 2:
        return sorted(members, key=lambda unit: distance((unit["x"], unit["y"]), entry))
    point = lambda unit: (unit["x"], unit["y"])
    start = min(members, key=lambda unit: distance(point(unit), entry))
    rest = [unit for unit in members if unit is not start]
    end = min(rest, key=lambda unit: distance(point(unit), exit_point))
    rest = [unit for unit in rest if unit is not end]
    order = [start]
    while rest:
        nearest = min(rest, key=lambda unit: distance(point(unit), point(order[-1])))
        order.append(nearest)
        rest.remove(nearest)
    order.append(end)

    # two-opt with both ends held
    improved = True
    while improved:
        improved = False
        for i in range(1, len(order) - 2):
            for j in range(i + 1, len(order) - 1):
                before = distance(point(order[i - 1]), point(order[i])) + distance(point(order[j]), point(order[j + 1]))
                after = distance(point(order[i - 1]), point(order[j])) + distance(point(order[i]), point(order[j + 1]))
                if after < before - 1e-6:
                    order[i:j + 1] = reversed(order[i:j + 1])
                    improved = True
    return order


def domain_order(members, leaf_of, arrivals, count):
    """Leaves in columns from west to east, each column a U, flops by a short path within a leaf."""
    grouped = collections.defaultdict(list)
    for unit in members:
        grouped[leaf_of[unit["names"][0]]].append(unit)
    leaves = [Leaf(name, group, arrivals.get(name)) for name, group in grouped.items()]
    columns = split_weighted(sorted(leaves, key=lambda leaf: (leaf.x, leaf.y)), lambda leaf: leaf.size, count)
    sequence = []
    for column in columns:
        if len(column) > 1:
            west, east = split_weighted(sorted(column, key=lambda leaf: leaf.x), lambda leaf: leaf.size, 2)
        else:
            west, east = column, []
        sequence += sweep(west, True) + sweep(east, False)

    ordered = []
    previous = (sequence[0].x, min(unit["y"] for unit in sequence[0].units)) if sequence else (0.0, 0.0)
    for index, leaf in enumerate(sequence):
        following = sequence[index + 1] if index + 1 < len(sequence) else leaf
        path = short_path(leaf.units, previous, (following.x, following.y))
        ordered += path
        previous = (path[-1]["x"], path[-1]["y"])
    return ordered


def cut(ordered, count):
    """Runs of whole units whose flop totals differ by at most a pair."""
    total = sum(len(unit["names"]) for unit in ordered)
    runs, current, done = [], [], 0
    for unit in ordered:
        current.append(unit)
        done += len(unit["names"])
        if len(runs) < count - 1 and done >= round(total * (len(runs) + 1) / count):
            runs.append(current)
            current = []
    runs.append(current)
    sizes = [sum(len(unit["names"]) for unit in run) for run in runs]
    if len(runs) != count or max(sizes) - min(sizes) > 2:
        sys.exit(f"scan order: chain lengths {sizes} out of balance")
    return runs


def links(chains, leaf_of, arrivals, places):
    """Links, crossing links and their direction by clock arrival, and chain wire, per chain."""
    figures = {}
    for index, names in chains.items():
        crossing = late_to_early = early_to_late = 0
        wire = 0.0
        for launch, capture in zip(names, names[1:]):
            wire += distance(places[launch], places[capture])
            if leaf_of[launch] == leaf_of[capture]:
                continue
            crossing += 1
            launch_arrival = arrivals.get(leaf_of[launch])
            capture_arrival = arrivals.get(leaf_of[capture])
            if launch_arrival is None or capture_arrival is None:
                continue
            if launch_arrival >= capture_arrival:
                late_to_early += 1
            else:
                early_to_late += 1
        figures[index] = (len(names), max(len(names) - 1, 0), crossing, late_to_early, early_to_late, wire)
    return figures


def write_report(path, before, after):
    columns = "flops links crossing late_to_early early_to_late wire_um"
    with open(path, "w") as stream:
        stream.write("Crossing links join flops on different clock leaves. A late-to-early link launches\n"
                     "from the leaf with the later clock arrival, so shift hold gains the skew.\n\n")
        stream.write(f"chain  before: {columns}  after: {columns}\n")
        totals = {"before": [0] * 6, "after": [0] * 6}
        for index in sorted(after):
            old, new = before.get(index, (0,) * 6), after[index]
            stream.write(f"{index:5d}  before: {' '.join(f'{value:g}' if isinstance(value, int) else f'{value:.0f}' for value in old)}"
                         f"  after: {' '.join(f'{value:g}' if isinstance(value, int) else f'{value:.0f}' for value in new)}\n")
            for key, figures in (("before", old), ("after", new)):
                totals[key] = [total + value for total, value in zip(totals[key], figures)]
        stream.write("\n")
        for key in ("before", "after"):
            flops, count, crossing, late, early, wire = totals[key]
            stream.write(f"total {key}: {flops:.0f} flops, {count:.0f} links, {crossing:.0f} crossing "
                         f"({late:.0f} late to early, {early:.0f} early to late), wire {wire:.0f} um\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    flops, arrivals, ports = read_table(args.table)

    unknown = sorted({flop["domain"] for flop in flops} - set(DOMAINS))
    if unknown:
        sys.exit(f"scan order: flops on clocks {unknown} have no chain")
    leaf_of = {flop["name"]: flop["leaf"] for flop in flops}
    places = {flop["name"]: (flop["x"], flop["y"]) for flop in flops}

    before = collections.defaultdict(list)
    for flop in flops:
        before[flop["chain"]].append(flop["name"])

    after = {}
    for domain, indices in DOMAINS.items():
        table = [(flop["name"], flop["domain"], flop["x"], flop["y"]) for flop in flops if flop["domain"] == domain]
        members = [{"names": names, "x": x, "y": y} for names, x, y in units(table)]
        if len(members) < len(indices):
            sys.exit(f"scan order: {len(members)} flops on {domain} for {len(indices)} chains")
        runs = cut(domain_order(members, leaf_of, arrivals, len(indices)), len(indices))
        by_x = sorted(indices, key=lambda index: ports.get(f"scan_in[{index}]", (index, 0))[0])
        for index, run in zip(by_x, runs):
            after[index] = [name for unit in run for name in unit["names"]]

    with open(args.out, "w") as stream:
        for index in sorted(after):
            for name in after[index]:
                stream.write(f"{index} {name}\n")
    write_report(args.report, links(before, leaf_of, arrivals, places), links(after, leaf_of, arrivals, places))


if __name__ == "__main__":
    main()
