#!/usr/bin/env python3
"""Spoil the facts of a good layout and see flow/check_targets.py fail each spoil on the item it aims at."""
import argparse
import collections
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_targets.py"
SPARE = re.compile(r"(spare_m\d{3})_(?:([a-z0-9]+)_(\d+)|tielo)")
MOVE = 40.0


class Facts:
    def __init__(self, lines):
        self.lines = lines
        self.cells = {}
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "cell":
                self.cells[fields[1]] = index
        self.modules = collections.defaultdict(list)
        for name in self.cells:
            spare = SPARE.fullmatch(name)
            if spare:
                self.modules[spare.group(1)].append(name)
        if not self.modules:
            raise SystemExit("FAIL  targets selftest: the facts hold no spare module")
        self.order = sorted(self.modules)

    def cell(self, name):
        fields = self.lines[self.cells[name]].split("\t")
        pins = dict(pair.split("=", 1) for pair in fields[6].split()) if len(fields) > 6 and fields[6] else {}
        return fields, pins

    def module(self, share):
        """A module part way along the numbering, so that neither end of it is touched."""
        return self.order[min(len(self.order) - 1, int(share * len(self.order)))]

    def first(self, module, kind):
        return next(name for name in sorted(self.modules[module]) if SPARE.fullmatch(name).group(2) == kind)


def write_cell(fields, pins):
    return "\t".join(fields[:6] + [" ".join(f"{pin}={net}" for pin, net in pins.items())])


def without(lines, names):
    return [line for line in lines if not (line.startswith("cell\t") and line.split("\t", 2)[1] in names)]


def edited(facts, changes):
    lines = list(facts.lines)
    for name, (fields, pins) in changes.items():
        lines[facts.cells[name]] = write_cell(fields, pins)
    return lines


# spoils
def nand2_removed(facts):
    module = facts.module(0.3)
    name = facts.first(module, "nand2")
    return f"{name} deleted", without(facts.lines, {name})


def output_on_net(facts):
    name = facts.first(facts.module(0.4), "nor2")
    net = next(pins["D"] for scan, index in facts.cells.items() if "\tSDFH" in facts.lines[index]
               for fields, pins in [facts.cell(scan)] if "D" in pins)
    fields, pins = facts.cell(name)
    pins["Y"] = net
    return f"{name}/Y on {net}", edited(facts, {name: (fields, pins)})


def input_untied(facts):
    name = facts.first(facts.module(0.5), "aoi21")
    fields, pins = facts.cell(name)
    pin = sorted(pins)[-1]
    del pins[pin]
    return f"{name}/{pin} left on no net", edited(facts, {name: (fields, pins)})


def module_deleted(facts):
    module = facts.module(0.6)
    return f"{module} deleted", without(facts.lines, set(facts.modules[module]))


def half_deleted(facts):
    doomed = facts.order[len(facts.order) // 2:]
    names = {name for module in doomed for name in facts.modules[module]}
    return f"{doomed[0]} to {doomed[-1]} deleted", without(facts.lines, names)


def modules_moved(facts):
    rows = [[float(value) for value in line.split("\t")[4].split()] for line in facts.lines if line.startswith("row\t")]
    core = next(line for line in facts.lines if line.startswith("core\t")).split("\t")[1].split()
    middle = (float(core[1]) + float(core[3])) / 2
    row = min(rows, key=lambda row: abs((row[1] + row[3]) / 2 - middle))
    px, py = (row[0] + row[2]) / 2, (row[1] + row[3]) / 2

    # every module whose cells come within 25 um of the point, moved straight away from it
    changes, moved = {}, []
    for module, names in sorted(facts.modules.items()):
        boxes = {name: [float(value) for value in facts.cell(name)[0][5].split()] for name in names}
        mx = sum((b[0] + b[2]) / 2 for b in boxes.values()) / len(boxes)
        my = sum((b[1] + b[3]) / 2 for b in boxes.values()) / len(boxes)
        if min(math.hypot((b[0] + b[2]) / 2 - px, (b[1] + b[3]) / 2 - py) for b in boxes.values()) > 25.0:
            continue
        distance = math.hypot(mx - px, my - py) or 1.0
        dx, dy = MOVE * (mx - px) / distance, MOVE * (my - py) / distance
        for name, b in boxes.items():
            fields, pins = facts.cell(name)
            fields[5] = f"{b[0] + dx:.3f} {b[1] + dy:.3f} {b[2] + dx:.3f} {b[3] + dy:.3f}"
            changes[name] = (fields, pins)
        moved.append(module)
    return f"{', '.join(moved)} moved {MOVE:.0f} um away from ({px:.1f}, {py:.1f})", edited(facts, changes)


def flop_on_chain(facts):
    name = facts.first(facts.module(0.7), "dff")
    target = next(scan for scan, index in facts.cells.items() if "\tSDFH" in facts.lines[index]
                  and "SI" in facts.cell(scan)[1])
    scan_fields, scan_pins = facts.cell(target)
    fields, pins = facts.cell(name)
    fields[2] = scan_fields[2]
    pins.update(SI=scan_pins["SI"], SE=scan_pins.get("SE", pins.get("D")), QN=f"{name}_chain")
    scan_pins["SI"] = f"{name}_chain"
    changes = {name: (fields, pins), target: (scan_fields, scan_pins)}
    return f"{name} made a scan flop ahead of {target}", edited(facts, changes)


def flop_clocked(facts):
    name = facts.first(facts.module(0.75), "dff")
    clock = next(pins["CLK"] for scan, index in facts.cells.items() if "\tSDFH" in facts.lines[index]
                 for fields, pins in [facts.cell(scan)] if "CLK" in pins)
    fields, pins = facts.cell(name)
    pins["CLK"] = clock
    return f"{name}/CLK on the clock net {clock}", edited(facts, {name: (fields, pins)})


def touch_lifted(facts):
    name = facts.first(facts.module(0.8), "xor2")
    line = f"dont_touch\tcell\t{name}"
    if line not in facts.lines:
        raise SystemExit(f"FAIL  targets selftest: {name} is not dont_touch in the good facts")
    return f"dont_touch of {name} lifted", [other for other in facts.lines if other != line]


def module_unplaced(facts):
    module = facts.module(0.9)
    changes = {}
    for name in facts.modules[module]:
        fields, pins = facts.cell(name)
        fields[4] = "PLACED"
        changes[name] = (fields, pins)
    return f"{module} PLACED, not FIRM", edited(facts, changes)


def plain_flop(facts):
    target = next(scan for scan, index in facts.cells.items() if "\tSDFHx1_ASAP7_75t_R\t" in facts.lines[index])
    fields, pins = facts.cell(target)
    fields[2] = "DFFHQNx1_ASAP7_75t_R"
    return f"{target} made a plain flop", edited(facts, {target: (fields, pins)})


SPOILS = [
    (nand2_removed, "spare mix"),
    (output_on_net, "spare tie-off"),
    (input_untied, "spare tie-off"),
    (module_deleted, "spare count"),
    (half_deleted, "spare area"),
    (modules_moved, "spare reach"),
    (flop_on_chain, "spare chains"),
    (flop_clocked, "spare tie-off"),
    (touch_lifted, "spare dont_touch"),
    (module_unplaced, "spare placement"),
    (plain_flop, "scan flops"),
]


def run(facts_path, options):
    result = subprocess.run([sys.executable, str(CHECK), str(facts_path), *options], capture_output=True, text=True,
                            cwd=ROOT)
    items = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL)  (.{16}) (.*)", line)
        if match:
            items[match.group(2).strip()] = (match.group(1), match.group(3))
    return result.returncode, items, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="facts of a layout that passes every target")
    parser.add_argument("--summary", required=True, help="floorplan summary (JSON)")
    parser.add_argument("--work", required=True, help="folder for the spoiled facts and the check's output")
    parser.add_argument("--spares", default="flow/spares.tcl")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    facts_path = pathlib.Path(args.facts).resolve()
    facts = Facts(facts_path.read_text().splitlines())
    options = ["--summary", str(pathlib.Path(args.summary).resolve()), "--spares", args.spares]

    # an unreadable mix must fail as well
    unread = work / "spares_unread.tcl"
    unread.write_text(re.sub(r"(?m)^set spare_kinds", "set spare_types", (ROOT / args.spares).read_text()))

    cases = [("good", "", None, facts_path, options)]
    for spoil, item in SPOILS:
        what, lines = spoil(facts)
        path = work / f"{spoil.__name__}.facts.tsv"
        path.write_text("\n".join(lines) + "\n")
        cases.append((spoil.__name__, what, item, path, options))
    cases.append(("mix_unread", "spare_kinds renamed in a copy of the spare script", "spare mix", facts_path,
                  options[:2] + ["--spares", str(unread)]))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda case: run(case[3], case[4]), cases))

    failed = 0
    for (name, what, item, path, _), (status, items, output) in zip(cases, results):
        (work / f"{name}.out").write_text(output)
        if path != facts_path:
            path.unlink()
        if item is None:
            bad = [key for key, (verdict, detail) in items.items() if verdict != "PASS"]
            ok = status == 0 and items and not bad
            print(f"{'PASS' if ok else 'FAIL'}  good facts       "
                  + (f"all {len(items)} items pass" if ok else f"exit {status}, failing {bad or 'no item read'}"))
        else:
            verdict, detail = items.get(item, ("none", "no such item in the output"))
            ok = status == 1 and verdict == "FAIL"
            print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {what}: {item} {verdict}, {detail}")
        failed += not ok
    print(f"targets selftest: {failed} of {len(cases)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
