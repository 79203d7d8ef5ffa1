"""Hold a saved layout of geranium_pucch to the floorplan and scan targets.

Reads the facts that flow/dump_layout.tcl wrote for a stage, the floorplan
summary, the flow settings and, where given, the stage's DEF. Prints one line
per target and exits 1 if any fails or could not be judged.
"""
import argparse
import bisect
import collections
import json
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import floorplan  # noqa: E402

TOLERANCE = 0.01
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_STRAPS = {"M1", "M5", "M6", "M7"}
NEXT_LEVEL = {"M8", "M9"}
CORE_CHAINS, AHB_CHAIN = range(15), 15
REPEATER = re.compile(r"(CK)?(BUF|INV|HB)")
SCAN_GATE = re.compile(r"scan_(in|out)_gate\d+")
ORIENTATIONS = {"wmat_lo": "MY", "wmat_hi": "MY", "pllr0": "MY", "pllr1": "MY", "dbits": "MY",
                "pllr2": "R0", "pllr3": "R0", "cmap": "R0", "chllr": "R0"}
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL|ASYNC)")
FLOP = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
SPARE_CELL = re.compile(r"(spare_m\d{3})_(?:([a-z0-9]+)_(\d+)|tielo)")
SPARE_ITEMS = ("spare count", "spare mix", "spare area", "spare reach", "spare tie-off", "spare placement",
               "spare chains", "spare dont_touch")
SPARE_SHARE = (0.005, 0.015)
SPARE_REACH = 25.0
REACH_ERROR = 0.5
PLACED = ("FIRM", "FIXED", "LOCKED")
# the base of own-utilization (scripts/utilization.py)
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}")


def read_facts(path):
    facts = collections.defaultdict(list)
    for line in pathlib.Path(path).read_text().splitlines():
        kind, *fields = line.split("\t")
        facts[kind].append(fields)
    return facts


def box(text):
    return [float(value) for value in text.split()]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, facts, summary, frozen):
    core = box(facts["core"][0][0])
    die = box(facts["die"][0][0])
    width, height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_size = frozen["core"]
    die_size = [core_size[0] + 2 * floorplan.MARGIN_X, core_size[1] + 2 * floorplan.MARGIN_Y]
    report.item("core", abs(width - core_size[0]) < 0.001 and abs(height - core_size[1]) < 0.001,
                f"core {width:.3f} x {height:.3f} um, frozen {core_size[0]:.3f} x {core_size[1]:.3f} um")
    report.item("die", abs(die_width - die_size[0]) < 0.001 and abs(die_height - die_size[1]) < 0.001,
                f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
                f"frozen {die_size[0]:.3f} x {die_size[1]:.3f} um")
    ratio = die_width / die_height
    report.item("aspect", f"{ratio:.3f}" == f"{floorplan.ASPECT:.3f}",
                f"die west-east {ratio:.4f} times north-south, target {floorplan.ASPECT:.3f}")
    start = summary["utilization"]
    report.item("utilization", start <= floorplan.UTILIZATION + TOLERANCE,
                f"{100 * start:.1f}% of the core at the floorplan (cells {summary['cell_area']:.0f} um2, "
                f"macros {summary['macro_area']:.0f} um2), target {100 * floorplan.UTILIZATION:.0f}%")
    return core


def check_macros(report, facts):
    macros = {name: (master, orient, status, box(place)) for name, master, orient, status, place in facts["macro"]}
    try:
        roles = floorplan.find_roles([{"name": name, "master": macro[0]} for name, macro in macros.items()])
    except SystemExit as error:
        report.item("macros", False, str(error))
        return {}
    placed = {role: macros[entry["name"]] for role, entry in roles.items()}
    wrong = [f"{role} {macro[1]}" for role, macro in placed.items() if macro[1] != ORIENTATIONS[role]]
    report.item("orientation", not wrong, "pins of the matrix and west path memories face east, the rest west"
                if not wrong else "wrong: " + ", ".join(wrong))
    loose = [role for role, macro in placed.items() if macro[2] not in ("FIRM", "LOCKED", "FIXED")]
    report.item("macro status", not loose, "all macros fixed in place" if not loose else "movable: " + ", ".join(loose))
    west = lambda role: placed[role][3][0]
    order = [west("wmat_lo") == west("wmat_hi"), west("wmat_lo") < west("chllr") < west("pllr0"),
             west("pllr0") == west("pllr1") < west("pllr2") == west("pllr3") == west("cmap"),
             placed["pllr0"][3][1] > placed["pllr1"][3][1] and placed["pllr2"][3][1] > placed["pllr3"][3][1]]
    report.item("data flow", all(order), "matrices, channel memory, west stack, east stack from west to east"
                if all(order) else f"order broken: {order}")
    return placed


def check_keep_outs(report, facts, placed):
    halo = floorplan.HALO - 0.005
    zones = {role: [m[3][0] - halo, m[3][1] - halo, m[3][2] + halo, m[3][3] + halo] for role, m in placed.items()}
    inside = []
    for name, master, kind, status, place, *_ in facts["cell"]:
        if kind != "CORE" or master.startswith("TAPCELL"):
            continue
        cell = box(place)
        inside += [f"{name} by {role}" for role, zone in zones.items() if overlap(cell, zone)]
    report.item("keep-outs", not inside, f"no cell within {floorplan.HALO} um of a macro"
                if not inside else f"{len(inside)} cells in a halo, such as {inside[:3]}")


def check_pins(report, facts, core):
    die = box(facts["die"][0][0])
    wrong = []
    for name, kind, net, layer, place in facts["port"]:
        if kind in ("POWER", "GROUND"):
            continue
        pin = box(place)
        side = next((side for side, pattern in floorplan.SIDES if re.fullmatch(pattern, name)), None)
        found = {"left": pin[0] <= die[0] + 0.01, "right": pin[2] >= die[2] - 0.01,
                 "bottom": pin[1] <= die[1] + 0.01, "top": pin[3] >= die[3] - 0.01}
        if side is None or not found[side]:
            wrong.append(f"{name} ({side or 'no side'})")
    report.item("pin sides", not wrong, "every signal port on its edge" if not wrong else
                f"{len(wrong)} off their edge, such as {wrong[:4]}")


def check_chains(report, facts):
    cells = {}
    loads = collections.defaultdict(list)
    for name, master, kind, status, place, *pins in facts["cell"]:
        connections = dict(pair.split("=", 1) for pair in (pins[0].split() if pins else []))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    spare = {name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master) and SPARE_CELL.fullmatch(name)}
    plain = [name for name, (master, _) in cells.items() if PLAIN_FLOP.match(master) and name not in spare]
    report.item("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} others, {len(spare)} "
                "spare flops aside" if not plain else f"{len(plain)} flops without scan, such as {plain[:3]}")

    traced_cells, traced_nets = set(), set()

    def follow(net):
        """The scan inputs and the scan-out gates on a net, past buffers and inverters."""
        found = []
        traced_nets.add(net)
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SI":
                found.append(("flop", name))
            elif REPEATER.match(master) and pin == "A":
                traced_cells.add(name)
                found += follow(connections.get("Y"))
            elif SCAN_GATE.fullmatch(name) and pin == "A":
                found.append(("gate", name))
        return found

    def root(name, seen=()):
        """Clock port that reaches a flop."""
        net = cells[name][1].get("CLK")
        for _ in range(64):
            port = clock_ports.get(net)
            if port:
                return port
            drivers = [d for d, pin in drivers_of.get(net, [])]
            if not drivers:
                return None
            master, connections = cells[drivers[0]]
            net = connections.get("CLK" if master.startswith("ICG") else "A")
        return None

    clock_ports = {net: name for name, direction, net, layer, place in facts["port"] if name in ("clk", "hclk")}
    drivers_of = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers_of[net].append((name, pin))
    ports = {name: net for name, direction, net, layer, place in facts["port"]}

    chains, problems = {}, []
    for index in range(16):
        net = ports.get(f"scan_in[{index}]")
        start = [name for name, pin in loads.get(net, []) if pin == "A"]
        chain, step = [], follow(net)
        if step and step[0][0] == "gate":
            traced_cells.add(step[0][1])
            step = follow(cells[step[0][1]][1].get("Y"))
        while step and step[0][0] == "flop":
            flop = step[0][1]
            traced_cells.add(flop)
            if flop in chain:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            step = follow(cells[flop][1].get("QN"))
        ends = step and step[0][0] == "gate" and cells[step[0][1]][1].get("Y") and \
            any(ports.get(f"scan_out[{index}]") == net for net in follow_out(cells, loads, cells[step[0][1]][1]["Y"]))
        if not start or not ends:
            problems.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        chains[index] = chain
    on_chain = collections.Counter(flop for chain in chains.values() for flop in chain)
    missing = sorted(flops - on_chain.keys())
    twice = sorted(flop for flop, count in on_chain.items() if count > 1)
    report.item("chains", not problems and not missing and not twice,
                f"16 chains hold all {len(flops)} scan flops" if not (problems or missing or twice) else
                "; ".join(problems[:3] + ([f"{len(missing)} flops on no chain"] if missing else []) +
                          ([f"{len(twice)} flops on two chains"] if twice else [])))

    domains = {index: collections.Counter(root(flop) for flop in chain) for index, chain in chains.items()}
    mixed = [index for index in CORE_CHAINS if set(domains[index]) - {"clk"}] + \
        ([AHB_CHAIN] if set(domains[AHB_CHAIN]) - {"hclk"} else [])
    report.item("chain clocks", not mixed, "chains 0 to 14 on clk, chain 15 on hclk"
                if not mixed else f"chains on a foreign clock: {mixed}")
    core_lengths = [len(chains[index]) for index in CORE_CHAINS]
    spread = max(core_lengths) - min(core_lengths)
    report.item("balance", spread <= 2, f"clk chains {min(core_lengths)} to {max(core_lengths)} flops, hclk chain "
                f"{len(chains[AHB_CHAIN])}")
    first_stage = re.compile(r".*[./]stage1(\\?\[\d+\\?\])*(\$.*)?$")
    bad_ends = [index for index, chain in chains.items() if chain and first_stage.match(chain[-1])]
    report.item("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage"
                if not bad_ends else f"chains {bad_ends} end on a first stage")

    scan_nets = traced_nets | {net for net, pins in loads.items() if any(pin == "SI" for _, pin in pins)} | \
        {net for name, net in ports.items() if name.startswith(("scan_in", "scan_out"))}
    return cells, loads, traced_cells, scan_nets - {None}, root


def follow_out(cells, loads, net):
    """Nets that a net reaches through buffers and inverters, itself included."""
    found, waiting = [], [net]
    while waiting:
        current = waiting.pop()
        found.append(current)
        for name, pin in loads.get(current, []):
            master, connections = cells[name]
            if REPEATER.match(master) and pin == "A":
                waiting.append(connections.get("Y"))
    return found


def spare_mix(script):
    """Kinds of a spare module, as (master, count) by kind, and the tie cell's master."""
    text = pathlib.Path(script).read_text()
    kinds = re.search(r"^set spare_kinds \{([^}]*)\}", text, re.M)
    tie = re.search(r"^set spare_tie (\S+)\s*$", text, re.M)
    if not kinds or not tie:
        raise ValueError(f"{script} sets no spare_kinds or spare_tie")
    words = kinds.group(1).split()
    if not words or len(words) % 3:
        raise ValueError(f"spare_kinds in {script} is not a list of kind, master and count")
    mix = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", kind) or kind in mix or not count.isdigit() or int(count) < 1:
            raise ValueError(f"spare_kinds in {script} has a bad entry: {kind} {master} {count}")
        mix[kind] = (master, int(count))
    return mix, tie.group(1)


def examples(problems):
    """Problems grouped by kind, with the first of each."""
    groups = collections.defaultdict(list)
    for group, text in problems:
        groups[group].append(text)
    return "; ".join(f"{len(texts)} {group}, such as {texts[0]}" for group, texts in groups.items())


def row_points(row):
    """Points along a row's middle, close enough that every point of the row is within REACH_ERROR of one."""
    x0, y0, x1, y1 = row
    half_height = (y1 - y0) / 2
    step = 2 * math.sqrt(REACH_ERROR ** 2 - half_height ** 2)
    count = max(1, math.ceil((x1 - x0) / step))
    return [x0 + (x1 - x0) * k / count for k in range(count + 1)], y0 + half_height, (x1 - x0) / count


def uncovered(xs, y, centers, heights):
    """Points of a row (xs at y) farther than SPARE_REACH from every center, the centers sorted by height."""
    spans = []
    for cx, cy in centers[bisect.bisect_left(heights, y - SPARE_REACH):bisect.bisect_right(heights, y + SPARE_REACH)]:
        half = math.sqrt(max(0.0, SPARE_REACH ** 2 - (cy - y) ** 2))
        spans.append((cx - half, cx + half))
    spans.sort()
    missed, index, reach = [], 0, -math.inf
    for x in xs:
        while index < len(spans) and spans[index][0] <= x:
            reach = max(reach, spans[index][1])
            index += 1
        if x > reach:
            missed.append((x, y))
    return missed


def check_spares(report, facts, core, spares_script, netlist, used=frozenset(), area_max=None):
    try:
        mix, tie_master = spare_mix(spares_script)
    except (OSError, ValueError) as error:
        for name in SPARE_ITEMS:
            report.item(name, False, f"not judged, the spare mix is unread: {error}")
        return
    netlist_cells, on_net, traced_cells, scan_nets, clock_root = netlist
    masters = {name: dict(pin.split("=", 1) for pin in pins.split()) for name, kind, pins in facts["master"]}
    dont_touch = {(kind, name) for kind, name in facts["dont_touch"]}
    cells, modules, base = {}, collections.defaultdict(dict), 0.0
    for name, master, kind, status, place, *pins in facts["cell"]:
        spare = SPARE_CELL.fullmatch(name)
        if spare:
            modules[spare.group(1)][name] = spare.group(2) or "tielo"
            cells[name] = (master, status, box(place), netlist_cells[name][1])
        elif not master.startswith(PHYSICAL):
            b = box(place)
            base += (b[2] - b[0]) * (b[3] - b[1])
    if not modules:
        for name in SPARE_ITEMS:
            report.item(name, False, "no spare cell in the layout")
        return
    port_nets = {net for name, kind, net, layer, place in facts["port"]}
    unread = sorted({cells[name][0] for cells_of in modules.values() for name in cells_of} - masters.keys())
    if unread:
        raise ValueError(f"no pins of the spare masters {unread[:3]} in the facts")
    spares = {name: kind for cells_of in modules.values() for name, kind in cells_of.items()}

    # count
    expected = {f"{kind}_{k}" for kind, (master, count) in mix.items() for k in range(count)} | {"tielo"}
    incomplete = [(module, sorted(expected - {name[len(module) + 1:] for name in cells_of}))
                  for module, cells_of in sorted(modules.items())]
    incomplete = [(module, missing) for module, missing in incomplete if missing]
    numbers = sorted(int(module[7:]) for module in modules)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    problems = [f"{len(incomplete)} incomplete, such as {incomplete[0][0]} without {', '.join(incomplete[0][1][:3])}"
                ] if incomplete else []
    problems += [f"{len(gaps)} missing from the numbering, such as spare_m{gaps[0]:03d}"] if gaps else []
    report.item("spare count", not problems, f"{len(modules)} modules of {len(expected)} cells, numbered from "
                "spare_m000 without a gap" if not problems else "; ".join(problems))

    # mix
    problems = []
    for name, kind in sorted(spares.items()):
        master = cells[name][0]
        number = SPARE_CELL.fullmatch(name).group(3)
        if number is None:
            want = tie_master
        elif kind in mix and int(number) < mix[kind][1]:
            want = mix[kind][0]
        else:
            problems.append(("cells beyond the mix", name))
            continue
        if master != want:
            problems.append(("cells of a foreign master", f"{name} ({master}, not {want})"))
    counts = collections.Counter((module, kind) for module, cells_of in modules.items() for kind in cells_of.values())
    problems += [("counts off the mix", f"{module} with {counts[module, kind]} {kind}, not {count}")
                 for module in sorted(modules) for kind, (master, count) in mix.items()
                 if counts[module, kind] != count]
    summary = ", ".join(f"{kind} x{count}" for kind, (master, count) in mix.items())
    report.item("spare mix", not problems, f"every module holds {summary} and a tie cell, "
                f"with the masters of {spares_script}" if not problems else examples(problems))

    # area
    if area_max is not None:
        report.item("cell area", base <= area_max, f"{base:.0f} um2 of standard cells without the spares, "
                    f"at most {area_max:.0f} um2")
    spare_area = sum((b[2] - b[0]) * (b[3] - b[1]) for master, status, b, connections in cells.values())
    share = spare_area / base if base else 0.0
    report.item("spare area", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                f"spares {spare_area:.1f} um2, {100 * share:.2f}% of the {base:.0f} um2 of the other standard cells "
                f"(tie cells in, taps, fill and decap out, as in own-utilization), target {100 * SPARE_SHARE[0]:.1f}% "
                f"to {100 * SPARE_SHARE[1]:.1f}%")

    # reach
    rows = [row_points(box(place)) for name, site, orient, place in facts["row"]]
    centers = collections.defaultdict(list)
    for name, kind in spares.items():
        if name in used:
            continue
        b = cells[name][2]
        centers[kind].append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
    points = sum(len(xs) for xs, y, step in rows)
    coarsest = max((step for xs, y, step in rows), default=0.0)
    problems = []
    for kind in mix:
        ordered = sorted(centers[kind], key=lambda center: center[1])
        heights = [cy for cx, cy in ordered]
        missed = [point for xs, y, step in rows for point in uncovered(xs, y, ordered, heights)]
        if not missed:
            continue
        distance, x, y = max((min((math.hypot(x - cx, y - cy) for cx, cy in centers[kind]), default=math.inf), x, y)
                             for x, y in missed)
        problems.append(f"{len(missed)} out of reach of {kind}, the farthest {distance:.1f} um away at "
                        f"({x:.1f}, {y:.1f})")
    report.item("spare reach", bool(rows) and not problems, "no rows in the facts" if not rows else
                f"every point of {len(rows)} rows within {SPARE_REACH:.0f} um of a{' free' if used else ''} spare of "
                f"each kind ({points} points at most {coarsest:.3f} um apart, every row point within {REACH_ERROR} um "
                "of one)" if not problems
                else f"row points beyond {SPARE_REACH:.0f} um, " + "; ".join(problems))

    # tie-off
    problems, tie_nets = [], {}
    for module, cells_of in sorted(modules.items()):
        tie = f"{module}_tielo"
        outputs = [pin for pin, direction in masters[cells[tie][0]].items() if direction == "OUTPUT"] \
            if tie in cells else []
        tie_net = cells[tie][3].get(outputs[0]) if len(outputs) == 1 else None
        if tie_net is None:
            problems.append(("modules without a driven tie net", module))
        else:
            tie_nets[module] = tie_net
        tied = {(tie, outputs[0])} if tie_net else set()
        for name, kind in sorted(cells_of.items()):
            if kind == "tielo" or name in used:
                continue
            master, status, place, connections = cells[name]
            for pin, direction in masters[master].items():
                net = connections.get(pin)
                if direction != "INPUT":
                    if net is not None:
                        problems.append(("outputs on a net", f"{name}/{pin} on {net}"))
                elif tie_net is None or net != tie_net:
                    problems.append(("inputs off the own tie net", f"{name}/{pin} on {net or 'no net'}"))
                else:
                    tied.add((name, pin))
        if tie_net is not None:
            others = sorted(set(on_net[tie_net]) - tied)
            if others or tie_net in port_nets:
                problems.append(("tie nets with other pins", f"{tie_net} on {others[0] if others else 'a port'}"))
    unknown = sorted(used - set(spares))
    problems += [("cells in use that are no spares", name) for name in unknown]
    in_use = f", {len(used)} in use by an ECO and not judged" if used else ""
    report.item("spare tie-off", not problems,
                f"every input, flop clocks too, on the own module's tie net, outputs open{in_use}"
                if not problems else examples(problems))

    # placement
    problems = []
    for name in sorted(spares):
        master, status, b, connections = cells[name]
        if status not in PLACED:
            problems.append(("cells not fixed", f"{name} {status}"))
        if b[0] < core[0] - 0.001 or b[1] < core[1] - 0.001 or b[2] > core[2] + 0.001 or b[3] > core[3] + 0.001:
            problems.append(("cells outside the core", f"{name} at ({b[0]:.1f}, {b[1]:.1f})"))
    report.item("spare placement", not problems, f"all {len(spares)} spare cells FIRM, FIXED or LOCKED in the core"
                if not problems else examples(problems))

    # chains
    problems = []
    for name in sorted(spares):
        master, status, b, connections = cells[name]
        driven = [connections[pin] for pin, direction in masters[master].items()
                  if direction != "INPUT" and connections.get(pin) in scan_nets]
        if name in traced_cells:
            problems.append(("cells on a chain", name))
        elif driven:
            problems.append(("cells driving a scan net", f"{name} on {driven[0]}"))
    report.item("spare chains", not problems, "no spare cell on a scan chain or driving one"
                if not problems else examples(problems))

    # dont_touch
    problems = [("cells not dont_touch", name) for name in sorted(spares)
                if name not in used and ("cell", name) not in dont_touch]
    problems += [("tie nets not dont_touch", net) for module, net in sorted(tie_nets.items())
                 if ("net", net) not in dont_touch]
    report.item("spare dont_touch", bool(dont_touch) and not problems, "no dont_touch facts" if not dont_touch else
                "every spare cell and tie net is dont_touch" if not problems else examples(problems))


def check_layers(report, facts, settings, def_file):
    routing = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", settings)
    top = routing.group(2) if routing else None
    report.item("router layers", top == "M7", f"signal routing up to {top} in the flow settings")
    supply = {layer for name, kind, layers in facts["wire"] for layer in layers.split()}
    report.item("supply layers", SUPPLY_STRAPS <= supply and not supply & NEXT_LEVEL,
                f"supply wires on {' '.join(sorted(supply)) or 'no layer'}, rails and straps on M1 M5 M6 M7")
    signal_pins = {layer for name, kind, net, layer, place in facts["port"] if kind not in ("POWER", "GROUND")}
    supply_pins = {layer for name, kind, net, layer, place in facts["port"] if kind in ("POWER", "GROUND")}
    report.item("pin layers", signal_pins <= SIGNAL_LAYERS and supply_pins == {"M7"},
                f"signal ports on {' '.join(sorted(signal_pins))}, supply pins on {' '.join(sorted(supply_pins))}")
    if def_file:
        used = set()
        in_nets = False
        for line in pathlib.Path(def_file).read_text().splitlines():
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                used.update(re.findall(r"\b(M\d)\b", line))
        report.item("signal layers", bool(used) and used <= SIGNAL_LAYERS, f"signal wires on {' '.join(sorted(used)) or 'no layer'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("--summary", required=True, help="floorplan summary (JSON)")
    parser.add_argument("--outline", default="flow/outline.json", help="frozen outline (JSON)")
    parser.add_argument("--settings", default="flow/common.tcl")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the signal layers")
    parser.add_argument("--spares", default="flow/spares.tcl", help="spare module script, for its mix")
    parser.add_argument("--used", help="spare cells that an ECO has taken, one per line")
    parser.add_argument("--area-max", type=float, help="standard-cell area without the spares, um2")
    args = parser.parse_args()
    report = Report()
    try:
        facts = read_facts(args.facts)
        summary = json.loads(pathlib.Path(args.summary).read_text())
        frozen = json.loads(pathlib.Path(args.outline).read_text())
        core = check_outline(report, facts, summary, frozen)
        placed = check_macros(report, facts)
        if placed:
            check_keep_outs(report, facts, placed)
        check_pins(report, facts, core)
        netlist = check_chains(report, facts)
        check_layers(report, facts, pathlib.Path(args.settings).read_text(), args.def_file)
        used = frozenset(pathlib.Path(args.used).read_text().split()) if args.used else frozenset()
        check_spares(report, facts, core, args.spares, netlist, used, args.area_max)
    except (OSError, KeyError, IndexError, ValueError) as error:
        report.item("facts", False, f"could not be judged: {error!r}")
    print(f"targets: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
