"""Checks of the hand-off views of geranium_pucch.

Each subcommand judges one view and prints one line per item. It exits 1 if
any item fails or the view could not be read.
"""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import floorplan  # noqa: E402
import model_fold  # noqa: E402

GRID = 0.001
SLACK_TOLERANCE = 1.0  # ps
MODEL_TOLERANCE = (2.0, 0.02)  # ps, share
EDGES = ("rise", "fall")
PORT_GROUPS = [
    ("re", r"re_.*"),
    ("mx", r"mx_.*"),
    ("rpt", r"rpt_.*"),
    ("ahb", r"h.*"),
    ("scan", r"scan_.*|test_mode"),
    ("reset", r"rst_n"),
]


class Report:
    def __init__(self, view):
        self.view = view
        self.failed = 0

    def item(self, name, ok, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {self.view} {name:<22} {detail}")

    def note(self, detail):
        print(f"note  {self.view} {detail}")

    def finish(self):
        print(f"{self.view}: {self.failed} failed")
        return 1 if self.failed else 0


def group_of(port):
    return next((name for name, pattern in PORT_GROUPS if re.fullmatch(pattern, port)), "other")


def frozen_die(outline, die):
    if die:
        width, height = (float(value) for value in die.lower().split("x"))
        return width, height
    core = json.loads(pathlib.Path(outline).read_text())["core"]
    return core[0] + 2 * floorplan.MARGIN_X, core[1] + 2 * floorplan.MARGIN_Y


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# netlist

def read_netlist(path):
    """Module names, ports (bits) and {instance: master} of a flat Verilog netlist."""
    text = pathlib.Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    instances = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if master in keywords:
            continue
        instances[name.lstrip("\\")] = master
    return modules, ports, instances


def read_def_components(path):
    components = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = match.group(2)
    return components


def physical_masters(lef_files):
    """Masters whose pins are all supplies: fill, decap, taps."""
    physical = set()
    for path in lef_files:
        macro, signals = None, 0
        use = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, signals = words[1], 0
            elif words[0] == "PIN":
                use = "SIGNAL"
            elif words[0] == "USE" and use is not None:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and macro:
                if words[1] == macro:
                    if not signals:
                        physical.add(macro)
                    macro = None
                elif use is not None:
                    signals += use not in ("POWER", "GROUND")
                    use = None
    return physical


def check_netlist(args):
    report = Report("netlist")
    platform = pathlib.Path(args.platform)
    modules, ports, instances = read_netlist(args.netlist)
    report.item("module", modules == [args.top], f"modules {', '.join(modules) or 'none'}, expected {args.top} alone")
    components = read_def_components(args.def_file)
    if not components:
        report.item("database", False, f"no components read from {args.def_file}")
        return report.finish()
    lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    physical = physical_masters(lefs)
    if not physical:
        report.item("database", False, "no fill or tap masters found in the cell LEFs")
        return report.finish()
    judged = {name: master for name, master in components.items() if master not in physical}
    report.item("cells", len(instances) == len(judged),
                f"{len(instances)} instances, {len(judged)} in the database without the "
                f"{len(components) - len(judged)} fill, decap and tap cells")
    missing, extra = set(judged) - set(instances), set(instances) - set(judged)
    report.item("names", not missing and not extra,
                "the same instance names" if not missing and not extra else
                f"{len(missing)} missing ({sample(missing)}), {len(extra)} extra ({sample(extra)})")
    swapped = [name for name in set(judged) & set(instances) if judged[name] != instances[name]]
    report.item("masters", not swapped, "every instance of the same master" if not swapped else
                f"{len(swapped)} of another master, such as {sample(swapped)}")
    macros = sorted(name for name, master in instances.items() if master.startswith("fakeram"))
    report.item("macros", len(macros) == len(floorplan.ROLES), f"{len(macros)} SRAM instances, {len(floorplan.ROLES)} planned")
    return report.finish()


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": set()}
    pin, layer, section = None, None, None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and section is None:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif key == "RECT" and pin is not None and section is None:
            values = [float(value) for value in words[1:] if not value.startswith("MASK")]
            pin["shapes"].append((layer, values[-4:]))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
    return macro


def plan_layers(path):
    text = pathlib.Path(path).read_text()
    horizontal = re.search(r"^set pin_hor_layer\s+(\S+)", text, re.M)
    vertical = re.search(r"^set pin_ver_layer\s+(\S+)", text, re.M)
    if not horizontal or not vertical:
        raise ValueError(f"no pin layers (pin_hor_layer, pin_ver_layer) in {path}")
    horizontal, vertical = horizontal.group(1), vertical.group(1)
    return {"left": horizontal, "right": horizontal, "top": vertical, "bottom": vertical}


def on_edge(side, box, width, height):
    x0, y0, x1, y1 = box
    return {"left": abs(x0) < GRID, "right": abs(x1 - width) < GRID,
            "bottom": abs(y0) < GRID, "top": abs(y1 - height) < GRID}[side]


def check_lef(args):
    report = Report("lef")
    width, height = frozen_die(args.outline, args.die)
    macro = read_lef(args.lef)
    report.item("macro", macro.get("name") == args.top and macro.get("class") == "BLOCK",
                f"MACRO {macro.get('name')} CLASS {macro.get('class')}")
    size = macro.get("size", (0, 0))
    report.item("size", abs(size[0] - width) < GRID and abs(size[1] - height) < GRID,
                f"{size[0]:.3f} x {size[1]:.3f} um, frozen die {width:.3f} x {height:.3f} um")

    layers = plan_layers(args.floorplan)
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side, wrong_layer, no_shape = [], [], []
    for name, pin in signals.items():
        side = next((side for side, pattern in floorplan.SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if not pin["shapes"]:
            no_shape.append(name)
            continue
        if side is None or not any(on_edge(side, box, *size) for layer, box in pin["shapes"]):
            wrong_side.append(name)
        if side is None or any(layer != layers[side] for layer, box in pin["shapes"]):
            wrong_layer.append(name)
    report.item("pin edges", signals and not wrong_side and not no_shape,
                f"{len(signals)} signal pins on the edges of the plan" if not wrong_side and not no_shape else
                f"{len(wrong_side)} off their edge ({sample(wrong_side)}), {len(no_shape)} without a shape")
    report.item("pin layers", signals and not wrong_layer,
                "west and east on {left}, north and south on {top}".format(**layers) if not wrong_layer else
                f"{len(wrong_layer)} on another layer ({sample(wrong_layer)})")
    if args.netlist:
        modules, ports, instances = read_netlist(args.netlist)
        missing, extra = ports - set(signals), set(signals) - ports
        report.item("pins", not missing and not extra, f"{len(signals)} signal pins, {len(ports)} netlist ports"
                    + ("" if not missing and not extra else f", missing {sample(missing)}, extra {sample(extra)}"))

    if args.same_as:
        # an ECO's abstract must match the release it changes, pin for pin
        release = read_lef(args.same_as)
        pins = lambda view: {name: (pin["use"], sorted(pin["shapes"])) for name, pin in view["pins"].items()}
        ours, theirs = pins(macro), pins(release)
        differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
        same_size = macro.get("size") == release.get("size")
        report.item("same pins", not differ and same_size,
                    f"{len(ours)} pins and the size equal to {args.same_as}" if not differ and same_size else
                    f"{len(differ)} pins differ ({sample(differ)}), size {'equal' if same_size else 'differs'}")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(supply)
        layers_used = {layer for layer, box in pin["shapes"]} if pin else set()
        report.item(f"supply {supply}", pin is not None and pin["use"] == use and layers_used == {"M7"},
                    f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(sorted(layers_used))}" if pin else "no pin")
    wanted = {f"M{number}" for number in range(1, 8)}
    metals = {layer for layer in macro["obstructions"] if re.fullmatch(r"M\d+", layer)}
    report.item("obstructions", metals == wanted, f"on {' '.join(sorted(metals, key=lambda l: int(l[1:])))}, wanted M1 to M7")
    return report.finish()


# GDS

def check_gds(args):
    import klayout.db as db

    report = Report("gds")
    width, height = frozen_die(args.outline, args.die)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report.item("top cell", tops == [args.top], f"top cells {', '.join(tops)}")
    top = layout.cell(args.top)
    if top is None:
        return report.finish()
    box = top.dbbox()
    report.item("size", abs(box.left) < GRID and abs(box.bottom) < GRID and abs(box.width() - width) < GRID
                and abs(box.height() - height) < GRID,
                f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), frozen die {width:.3f} x {height:.3f} um")

    counts = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fakeram"):
            counts[name] += instance.size()
    planned = len(floorplan.ROLES)
    report.item("macros", sum(counts.values()) == planned,
                f"{sum(counts.values())} SRAM instances ({', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}), {planned} planned")
    lefs = pathlib.Path(args.platform) / "lef"
    wrong = []
    for name in counts:
        cell = layout.cell(name)
        lef = read_lef(lefs / f"{name}.lef")
        extent = cell.dbbox()
        if abs(extent.width() - lef["size"][0]) > GRID or abs(extent.height() - lef["size"][1]) > GRID:
            wrong.append(f"{name} {extent.width():.3f} x {extent.height():.3f}")
    report.item("macro cells", counts and not wrong, "each spans the size of its LEF" if not wrong else "; ".join(wrong))
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    report.item("empty cells", not empty, f"none of {layout.cells()} cells" if not empty else f"{len(empty)}: {sample(empty)}")
    return report.finish()


# SDC

def read_slacks(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        port, direction, setup, hold, setup_macro, hold_macro = line.split("\t")
        slacks[port] = {"setup": setup, "hold": hold, "setup_macro": setup_macro == "1", "hold_macro": hold_macro == "1"}
    return slacks


def check_sdc(args):
    report = Report("sdc")
    work = pathlib.Path(args.work)
    instances = read_netlist(args.netlist)[2]
    for mode in args.modes:
        for corner in args.corners:
            text = pathlib.Path(args.sdc % (mode, corner)).read_text()
            outside = [line.strip() for line in text.splitlines()
                       if re.match(r"\s*(source|package|proc|load)\b", line)
                       or re.search(r"mean_arrival|\$\w|/opt/|\{\*\}", re.sub(r"\{[^{}]*\}", "{}", line))]
            report.item(f"{mode}/{corner} alone", not outside, "sources nothing and uses no helper or variable" if not outside else
                        f"{len(outside)} lines need more, such as {outside[0][:80]}")
            pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
            unknown = [pin for pin in pins if pin.rsplit("/", 1)[0] not in instances]
            report.item(f"{mode}/{corner} references", bool(pins) and not unknown,
                        f"{len(pins)} reference pins, all in the netlist: {sample(pins, 2)}" if pins and not unknown else
                        f"{len(pins)} reference pins, {len(unknown)} not in the netlist {sample(unknown)}")
            signoff = read_slacks(work / f"ports.{mode}.{corner}.signoff.tsv")
            handoff = read_slacks(work / f"ports.{mode}.{corner}.handoff.tsv")
            for side in ("setup", "hold"):
                worst = {"signoff": (math.inf, ""), "handoff": (math.inf, "")}
                largest, at, mismatched = 0.0, "", []
                for port in sorted(set(signoff) | set(handoff)):
                    values = [table.get(port, {}).get(side, "missing") for table in (signoff, handoff)]
                    if "none" in values or "missing" in values:
                        if values[0] != values[1]:
                            mismatched.append(port)
                        continue
                    for source, value in zip(("signoff", "handoff"), values):
                        worst[source] = min(worst[source], (float(value), port))
                    difference = abs(float(values[0]) - float(values[1]))
                    if difference > largest:
                        largest, at = difference, port
                ok = not mismatched and largest <= SLACK_TOLERANCE and worst["signoff"][1]
                detail = (f"worst port slack {worst['handoff'][0]:.2f} ps at {worst['handoff'][1]}, sign-off constraints "
                          f"{worst['signoff'][0]:.2f} ps at {worst['signoff'][1]}; largest difference {largest:.2f} ps"
                          + (f" ({at})" if at else "") + f" over {len(signoff)} ports")
                if mismatched:
                    detail += f"; timed under one file only: {sample(mismatched)}"
                if worst["signoff"][1] and signoff[worst["signoff"][1]][f"{side}_macro"]:
                    detail += "; estimate, the worst path meets an SRAM's typical view"
                report.item(f"{mode}/{corner} {side}", ok, detail)
    return report.finish()


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", "")
    stack, position = [root], 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = end + 1
            continue
        position += 1
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def lookup(table, templates, point):
    template = templates.get(table.name)
    axes = []
    for index in (1, 2, 3):
        values = table.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
        variable = template.attributes.get(f"variable_{index}") if template else None
        if values is None:
            break
        axes.append((variable, numbers(values)))
    grid = numbers(table.attributes["values"])
    if not axes:
        return grid[0]

    def position(axis):
        variable, index = axis
        value = point[variable]
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if value < index[i + 1]), len(index) - 2)))
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    if len(axes) == 1:
        low, high, share = position(axes[0])
        return grid[low] + share * (grid[high] - grid[low])
    columns = len(axes[1][1])
    row_low, row_high, row_share = position(axes[0])
    column_low, column_high, column_share = position(axes[1])

    def at(row, column):
        return grid[row * columns + column]

    low = at(row_low, column_low) + column_share * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_share * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_share * (high - low)


def model_arcs(path, loads):
    """{(port, clock, kind, edge): value} of a timing model, with no input or clock slew and the constraint loads.

    An output's tables count its own pin capacitance into the load, as a timer does.
    """
    library = parse_liberty(path).groups[0]
    templates = {group.name: group for group in library.groups if group.kind == "lu_table_template"}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in {path}")
    arcs = {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        load = loads.get(pin.name, 0.0) + float(pin.attributes.get("capacitance", 0.0))
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", pin.name)
            tables = {table.kind: lookup(table, templates, point) for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                reading, table_of = kind.split("_")[0], "{}_constraint"
            elif kind == "rising_edge":
                reading, table_of = "earliest" if "sdf_cond" in timing.attributes else "latest", "cell_{}"
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                arcs[(pin.name, pin.name, "insertion_" + kind[:3], "rise")] = tables["cell_rise"]
                continue
            else:
                continue
            for edge in EDGES:
                if table_of.format(edge) in tables:
                    arcs[(pin.name, clock, reading, edge)] = tables[table_of.format(edge)]
    return arcs


def read_constraints(path):
    """Output loads and the clock of each port with a delay, from a written SDC."""
    text = pathlib.Path(path).read_text()
    loads = {port: float(value) for value, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text, re.M)}
    clocks = collections.defaultdict(set)
    for clock, port in re.findall(r"^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$", text, re.M):
        clocks[port].add(clock)
    return loads, clocks


def read_block(path):
    """{(port, clock, kind, edge): (value, macro)} of the block's timing and its edge readings (PATH.edges).

    The macro flag of a port's worst path is given to both of its edges.
    """
    worst = {}
    for line in pathlib.Path(path).read_text().splitlines():
        port, clock, kind, value, macro = line.split("\t")
        worst[(port, clock, kind)] = (float(value), macro == "1")
    block = {}
    for (port, clock, kind, edge), value in model_fold.read_edges(f"{path}.edges").items():
        if (port, clock, kind) not in worst:
            raise ValueError(f"{path}.edges: {port} {clock} {kind} is not in {path}")
        block[(port, clock, kind, edge)] = (value, worst[(port, clock, kind)][1])
    for (port, clock, kind), (value, macro) in worst.items():
        if kind.startswith("insertion"):
            block[(port, clock, kind, "rise")] = (value, macro)
    return block


def check_liberty(args):
    report = Report("liberty")
    for corner, library, measured, constraints in args.corner:
        loads, port_clocks = read_constraints(constraints)
        model = model_arcs(library, loads)
        folded = re.search(r"/\* (Setup, hold and clock-to-output tables .*?) \*/", pathlib.Path(library).read_text(), re.S)
        if folded:
            report.note(f"{corner}: {folded.group(1)}")
        block = read_block(measured)
        if not model or not block:
            report.item(f"{corner} timing", False, f"{len(model)} arcs in the model, {len(block)} timed in the block")
            continue
        timed = {key[0] for key in block}
        compared = collections.defaultdict(list)
        for key, (value, macro) in block.items():
            port, clock, kind, edge = key
            label = f"{clock} insertion" if kind.startswith("insertion") else f"{group_of(port)} {kind} {edge}"
            compared[label].append((key, value, model.get(key), macro))
        untimed = collections.defaultdict(list)
        for key in model:
            port, clock, kind, edge = key
            if clock in port_clocks.get(port, ()) and key not in block:
                untimed[f"{group_of(port)} {kind} {edge}"].append(port)
        for label in set(untimed) - set(compared):
            compared[label] = []
        for label, entries in sorted(compared.items()):
            missing = [key[0] for key, value, modelled, macro in entries if modelled is None]
            worst, largest = None, 0.0
            failed = len(missing) + len(untimed[label])
            for key, value, modelled, macro in entries:
                if modelled is None:
                    continue
                difference = abs(modelled - value)
                if difference > max(MODEL_TOLERANCE[0], MODEL_TOLERANCE[1] * abs(value)):
                    failed += 1
                if worst is None or difference > largest:
                    worst, largest = (key[0], value, modelled), difference
            detail = f"{len(entries)} arcs"
            if worst:
                detail += f", largest difference {largest:.2f} ps at {worst[0]} (block {worst[1]:.2f}, model {worst[2]:.2f} ps)"
            if missing:
                detail += f"; not in the model: {sample(missing)}"
            if untimed[label]:
                detail += f"; not timed in the block: {sample(untimed[label])}"
            sram = [key[0] for key, value, modelled, macro in entries if macro]
            if sram:
                detail += f"; estimate where the path meets an SRAM's typical view ({sample(sram, 2)})"
            report.item(f"{corner} {label}", not failed, detail)
        left_out = sorted({key[0] for key in model if key[0] not in timed and not key[2].startswith("insertion")})
        if left_out:
            report.note(f"{corner}: model arcs of ports that the constraints time by set_max_delay or not in this mode, "
                        f"not compared: {sample(left_out, 6)}")
        for clock in sorted({key[0] for key in model if key[2].startswith("insertion")}):
            report.note(f"{corner}: {clock} insertion delay in the model {model.get((clock, clock, 'insertion_min', 'rise'), math.nan):.1f} "
                        f"to {model.get((clock, clock, 'insertion_max', 'rise'), math.nan):.1f} ps")
    return report.finish()


def main():
    parser = argparse.ArgumentParser()
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--top", default="geranium_pucch")
    lef.add_argument("--outline", default="flow/outline.json")
    lef.add_argument("--floorplan", default="flow/floorplan.tcl", help="stage script with the pin layers")
    lef.add_argument("--die", help="WIDTHxHEIGHT in um, in place of the frozen outline")
    lef.add_argument("--netlist")
    lef.add_argument("--same-as", help="abstract of the release that an ECO changes")
    gds = views.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("--top", default="geranium_pucch")
    gds.add_argument("--outline", default="flow/outline.json")
    gds.add_argument("--die")
    gds.add_argument("--platform", required=True)
    netlist = views.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--top", default="geranium_pucch")
    netlist.add_argument("--def", dest="def_file", required=True)
    netlist.add_argument("--platform", required=True)
    sdc = views.add_parser("sdc")
    sdc.add_argument("--work", required=True, help="folder of the ports.MODE.CORNER.SOURCE.tsv slacks")
    sdc.add_argument("--modes", nargs="+", required=True)
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--sdc", required=True, help="hand-off SDC, with %%s for the mode and the corner")
    sdc.add_argument("--netlist", required=True)
    liberty = views.add_parser("liberty")
    liberty.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "LIB", "TSV", "SDC"),
                         help="a corner's model, the block's timing (with its edge readings in TSV.edges) and the "
                              "constraints of both, for the output loads")
    args = parser.parse_args()
    check = {"lef": check_lef, "gds": check_gds, "netlist": check_netlist, "sdc": check_sdc, "liberty": check_liberty}[args.view]
    try:
        status = check(args)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  {args.view} could not be judged: {error!r}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
