"""Hold a saved layout of geranium_pucch to the floorplan and scan targets.

Reads the facts that flow/dump_layout.tcl wrote for a stage, the floorplan
summary, the flow settings and, where given, the stage's DEF. Prints one line
per target and exits 1 if any fails or could not be judged.
"""
import argparse
import collections
import json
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
    plain = [name for name, (master, _) in cells.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", master)]
    report.item("scan flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} others"
                if not plain else f"{len(plain)} flops without scan, such as {plain[:3]}")

    def follow(net):
        """The scan inputs and the scan-out gates on a net, past buffers and inverters."""
        found = []
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SI":
                found.append(("flop", name))
            elif REPEATER.match(master) and pin == "A":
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
            step = follow(cells[step[0][1]][1].get("Y"))
        while step and step[0][0] == "flop":
            flop = step[0][1]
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
        check_chains(report, facts)
        check_layers(report, facts, pathlib.Path(args.settings).read_text(), args.def_file)
    except (OSError, KeyError, IndexError, ValueError) as error:
        report.item("facts", False, f"could not be judged: {error!r}")
    print(f"targets: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
