import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEF_FILES = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_MASTERS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]

# units in the order of the data flow, then the fabric side
UNITS = [
    ("u_ingress", "#1f3fbf"),
    ("u_dmrs", "#17becf"),
    ("u_combiner", "#2ca02c"),
    ("u_transform", "#b5b800"),
    ("u_llr", "#ff7f0e"),
    ("u_rm", "#8c564b"),
    ("u_polar", "#d62728"),
    ("u_polar.u_metric", "#8e24aa"),
    ("u_report", "#0a0a5a"),
    ("u_regs", "#ff66cc"),
    ("u_desc_fifo", "#66ccff"),
    ("u_cmap_link", "#99e64d"),
    ("other", "#9a9a9a"),
]
UNATTRIBUTED = "#d0d0d0"

# not followed, because the scan enable tree and the chains cross every unit
SCAN_PINS = {"SE", "SI"}

# spare gates and their tie cell, grouped by module
SPARE_NAME = re.compile(r"spare_m(\d+)_(?:[a-z]+\d*_\d+|tielo)")

UPPER_LAYERS = {"M5", "M6", "M7"}
LOWER_SHADE = "#a9bcd8"
UPPER_SHADE = "#e4eaf3"

MACRO_FILL = "#f6f6f6"
PIN_EDGE = 1.5
MACRO_FRAME = "#000000"
DIE_FRAME = "#404040"


def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "clocks": set(), "supplies": set(),
                                     "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1] == "CLOCK":
                    masters[name]["clocks"].add(pin)
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    masters[name]["supplies"].add(pin)
                elif words[0] == "RECT" and pin and pin not in masters[name]["supplies"]:
                    masters[name]["pins"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path, with_nets):
    design = {"components": {}, "nets": [], "die": None, "units": 1000}
    section = None
    statement = []
    collecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS" and with_nets:
                    section = "nets"
                continue
            if words[0] == "END" and len(words) > 1 and words[1].upper() == section.upper():
                section = None
                continue

            if section == "components":
                statement += words
                if statement[-1] != ";":
                    continue
                add_component(design, statement)
                statement = []
                continue

            # a net's connections stand ahead of its first keyword, the routing after it
            if words[0] == "-":
                statement = words
                collecting = "+" not in words
            elif collecting:
                statement += words
                collecting = "+" not in words
            if line.rstrip().endswith(";"):
                design["nets"].append(connections(statement))
                statement = []
                collecting = False
    if section is not None:
        sys.exit(f"layout_pictures: {path} ends inside {section}")
    return design


def add_component(design, words):
    name, master = words[1].replace("\\", ""), words[2]
    if "(" not in words:
        design["components"][name] = {"master": master, "placed": False}
        return
    at = words.index("(")
    design["components"][name] = {"master": master, "placed": True, "x": int(words[at + 1]),
                                  "y": int(words[at + 2]), "orientation": words[at + 4]}


def connections(words):
    pairs = []
    for index, word in enumerate(words):
        if word == "+":
            break
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            pairs.append((words[index + 1].replace("\\", ""), words[index + 2]))
    return pairs


def unit_of(name):
    parts = re.split(r"[./]", name)
    if not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_polar" and len(parts) > 2 and parts[1] == "u_metric":
        return "u_polar.u_metric"
    known = {unit for unit, _ in UNITS}
    return parts[0] if parts[0] in known else "other"


def attribute(design, masters):
    """Give each unnamed cell the unit of the nearest named cell that it drives."""
    components = design["components"]
    units = {name: unit_of(name) for name in components}
    inputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for pairs in design["nets"]:
        driver = None
        for instance, pin in pairs:
            if instance == "PIN" or instance not in components:
                continue
            master = masters.get(components[instance]["master"])
            if master is None:
                continue
            if pin in master["outputs"]:
                driver = instance
        if driver is None:
            continue
        for instance, pin in pairs:
            if instance == driver or instance == "PIN" or instance not in components:
                continue
            master = masters.get(components[instance]["master"])
            if master is None or pin in master["outputs"] or pin in master["clocks"] or pin in SCAN_PINS:
                continue
            inputs[instance].append(driver)
            loads[driver].append(instance)

    # backward from the named cells, level by level
    queue = collections.deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for driver in inputs[name]:
            if units[driver] is None:
                units[driver] = units[name]
                queue.append(driver)

    # then forward, for cells that drive only ports
    queue = collections.deque(name for name, unit in units.items() if unit)
    while queue:
        name = queue.popleft()
        for load in loads[name]:
            if units[load] is None:
                units[load] = units[name]
                queue.append(load)
    return units


def footprint(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def pin_edge(component, master, box, scale):
    """The macro edge that carries its pins, as a thin box."""
    width = master["size"][0]
    centre = sum((rect[0] + rect[2]) / 2 for rect in master["pins"]) / max(1, len(master["pins"]))
    west = centre < width / 2
    if component["orientation"] in ("FN", "S"):
        west = not west
    depth = round(PIN_EDGE * scale)
    if west:
        return db.Box(box.left, box.bottom, box.left + depth, box.top)
    return db.Box(box.right - depth, box.bottom, box.right, box.top)


def macro_label(name):
    parts = re.split(r"[./]", name)
    label = parts[-2] if len(parts) > 1 else parts[0]
    label = label[2:] if label.startswith("u_") else label
    return label.replace("_", "\n")


def colour(text):
    return int(text.lstrip("#"), 16)


def style(view, styles):
    """Fill and frame of each layer. The first style in the list is drawn on top."""
    view.clear_layers()
    for info, fill, frame, width, solid in reversed(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.name = info.name or ""
        if fill is None:
            node.transparent = True
            node.dither_pattern = 1
        else:
            node.fill_color = colour(fill)
            node.dither_pattern = 0 if solid else 3
        node.frame_color = colour(frame)
        node.width = width
        view.insert_layer(view.end_layers(), node)


def render(layout, styles, path, width, box, oversampling=1):
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.show_layout(layout, False)
    view.max_hier()
    style(view, styles)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, oversampling, 0, box, False)
    print(f"layout_pictures: {path}, {width} x {height} pixels")


def placement(args, masters):
    design = read_def(args.def_file, with_nets=True)
    scale = design["units"]
    units = attribute(design, masters)

    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(db.LayerInfo(number + 1, 0, unit)) for number, (unit, _) in enumerate(UNITS)}
    unattributed = layout.layer(db.LayerInfo(50, 0, "no unit"))
    macro_layer = layout.layer(db.LayerInfo(60, 0, "macros"))
    pin_layer = layout.layer(db.LayerInfo(61, 0, "macro pins"))
    die_layer = layout.layer(db.LayerInfo(62, 0, "die"))
    legend_layer = layout.layer(db.LayerInfo(63, 0, "legend"))

    counts = collections.Counter()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"layout_pictures: no LEF for {component['master']} ({name})")
        if not component["placed"]:
            sys.exit(f"layout_pictures: {name} is not placed")
        box = footprint(component, masters, scale)
        if master["class"] == "BLOCK":
            top.shapes(macro_layer).insert(box)
            top.shapes(pin_layer).insert(pin_edge(component, master, box, scale))
            label = db.Text(macro_label(name), db.Trans(box.center().x, box.center().y))
            label.halign, label.valign = 1, 1
            top.shapes(legend_layer).insert(label)
            continue

        # taps, end caps and fill drive nothing and are left out
        if not master["outputs"]:
            continue
        unit = units[name] or "no unit"
        top.shapes(layers.get(unit, unattributed)).insert(box)
        counts[unit] += 1

    x0, y0, x1, y1 = design["die"]
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    # legend, east of the die
    step = (y1 - y0) // 18
    swatch = step * 6 // 10
    left = x1 + step
    entries = [(unit, layers[unit]) for unit, _ in UNITS if counts[unit]] + [("no unit", unattributed)]
    if args.title:
        text = db.Text(args.title, db.Trans(left, y1 - step // 2))
        text.valign = 1
        top.shapes(legend_layer).insert(text)
    for row, (unit, layer) in enumerate(entries):
        bottom = y1 - (row + 2) * step
        top.shapes(layer).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        text = db.Text(f"{unit}  {counts[unit]:,}", db.Trans(left + swatch + step // 3, bottom + swatch // 2))
        text.valign = 1
        top.shapes(legend_layer).insert(text)
    bottom = y1 - (len(entries) + 2) * step
    top.shapes(macro_layer).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    text = db.Text("macro (pin edge dark)", db.Trans(left + swatch + step // 3, bottom + swatch // 2))
    text.valign = 1
    top.shapes(legend_layer).insert(text)
    top.shapes(pin_layer).insert(db.Box(left + swatch - max(1, swatch // 8), bottom, left + swatch, bottom + swatch))

    for unit in sorted(counts):
        print(f"{unit:20} {counts[unit]:>8,}")

    # a text layer of width 0 is drawn without origin marks
    styles = [(layout.get_info(legend_layer), None, "#000000", 0, True),
              (layout.get_info(pin_layer), MACRO_FRAME, MACRO_FRAME, 1, True),
              (layout.get_info(macro_layer), MACRO_FILL, MACRO_FRAME, 2, True),
              (layout.get_info(die_layer), None, DIE_FRAME, 1, True)]
    styles += [(layout.get_info(layers[unit]), fill, fill, 0, True) for unit, fill in UNITS]
    styles.append((layout.get_info(unattributed), UNATTRIBUTED, UNATTRIBUTED, 0, True))
    margin = step // 2
    box = db.DBox(x0 - margin, y0 - margin, x1 + 8 * step, y1 + margin) * layout.dbu
    render(layout, styles, args.png, args.width, box)


def units(args, masters):
    design = read_def(args.def_file, with_nets=True)
    scale = design["units"]
    x0, y0, x1, y1 = design["die"]

    # sizes in pixels of the picture, then in database units
    margin_pixels = 6
    per_pixel = (x1 - x0) / (args.width - 2 * margin_pixels)
    margin, row, swatch, marker, dot = (round(pixels * per_pixel) for pixels in (margin_pixels, 16, 10, 9, 3))

    spare_cells = {name for name in design["components"] if name.startswith("spare_")}
    wrong = sorted(name for name in spare_cells if not SPARE_NAME.fullmatch(name))
    if wrong:
        sys.exit(f"layout_pictures: {len(wrong)} spare cells not named spare_mNNN_KIND_K or spare_mNNN_tielo, such as {wrong[0]}")
    units_of = attribute(design, masters)

    layout = db.Layout()
    layout.dbu = 1 / scale
    top = layout.create_cell("units")
    layers = {unit: layout.layer(db.LayerInfo(number + 1, 0, unit)) for number, (unit, _) in enumerate(UNITS)}
    unattributed = layout.layer(db.LayerInfo(50, 0, "no unit"))
    macro_layer = layout.layer(db.LayerInfo(60, 0, "macros"))
    spare_layer = layout.layer(db.LayerInfo(61, 0, "spare modules"))
    dot_layer = layout.layer(db.LayerInfo(62, 0, "spare module centres"))
    die_layer = layout.layer(db.LayerInfo(63, 0, "die"))
    legend_layer = layout.layer(db.LayerInfo(64, 0, "legend"))

    counts = collections.Counter()
    spare_boxes = collections.defaultdict(db.Box)
    macros = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"layout_pictures: no LEF for {component['master']} ({name})")
        if not component["placed"]:
            sys.exit(f"layout_pictures: {name} is not placed")
        box = footprint(component, masters, scale)
        if name in spare_cells:
            spare_boxes[SPARE_NAME.fullmatch(name).group(1)] += box
            continue
        if master["class"] == "BLOCK":
            top.shapes(macro_layer).insert(box)
            label = db.Text(macro_label(name), db.Trans(box.center().x, box.center().y))
            label.halign, label.valign = 1, 1
            top.shapes(legend_layer).insert(label)
            macros += 1
            continue
        if not master["outputs"]:
            continue
        unit = units_of[name] or "no unit"
        top.shapes(layers.get(unit, unattributed)).insert(box)
        counts[unit] += 1
    if not macros:
        sys.exit(f"layout_pictures: no macro found in {args.def_file}")

    def spare_marker(centre):
        top.shapes(spare_layer).insert(db.Box(centre, centre).enlarged(marker // 2))
        top.shapes(dot_layer).insert(db.Box(centre, centre).enlarged(dot // 2))

    # one marker for each spare module, at the middle of its cells
    for box in spare_boxes.values():
        spare_marker(box.center())
    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    # legend under the die, in three columns
    entries = [(f"{unit}  {counts[unit]:,}", layers[unit]) for unit, _ in UNITS if counts[unit]]
    if counts["no unit"]:
        entries.append((f"no unit  {counts['no unit']:,}", unattributed))
    entries.append((f"SRAM macro  {macros}", macro_layer))
    if spare_boxes:
        entries.append((f"spare module  {len(spare_boxes)}", spare_layer))
    if args.title:
        entries.insert(0, (args.title, None))
    rows = -(-len(entries) // 3)
    column = (x1 - x0) // 3
    for index, (label, layer) in enumerate(entries):
        left = x0 + (index // rows) * column
        bottom = y0 - margin - (index % rows + 1) * row
        if layer == spare_layer:
            spare_marker(db.Point(left + swatch // 2, bottom + swatch // 2))
        elif layer is not None:
            top.shapes(layer).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
        text = db.Text(label, db.Trans(left + (swatch + row // 3 if layer is not None else 0), bottom + swatch // 2))
        text.valign = 1
        top.shapes(legend_layer).insert(text)

    for unit in sorted(counts):
        print(f"{unit:20} {counts[unit]:>8,}")
    print(f"layout_pictures: {macros} macros, {len(spare_boxes)} spare modules of {len(spare_cells)} cells")

    styles = [(layout.get_info(legend_layer), None, "#000000", 0, True),
              (layout.get_info(dot_layer), "#000000", "#000000", 0, True),
              (layout.get_info(spare_layer), "#ffffff", "#000000", 1, True),
              (layout.get_info(macro_layer), None, MACRO_FRAME, 2, True),
              (layout.get_info(die_layer), None, DIE_FRAME, 1, True)]
    styles += [(layout.get_info(layers[unit]), fill, fill, 0, True) for unit, fill in UNITS]
    styles.append((layout.get_info(unattributed), UNATTRIBUTED, UNATTRIBUTED, 0, True))
    box = db.DBox(x0 - margin, y0 - 2 * margin - rows * row, x1 + margin, y1 + margin) * layout.dbu
    render(layout, styles, args.png, args.width, box)


def routed(args, lef_paths, masters):
    options = db.LoadLayoutOptions()
    # the layers and purposes switched off below would each be reported as unmapped
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.routing_datatype = 1
    config.special_routing_datatype = 2
    config.via_geometry_datatype = 3
    config.instance_property_name = "name"
    for flag in ("produce_pins", "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
                 "produce_placement_blockages", "produce_regions", "produce_fills", "produce_via_geometry",
                 "produce_special_routing", "produce_cell_outlines"):
        setattr(config, flag, False)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    macro_layer = layout.layer(db.LayerInfo(200, 0, "macros"))
    die_layer = layout.layer(db.LayerInfo(201, 0, "die"))
    label_layer = layout.layer(db.LayerInfo(202, 0, "labels"))
    found = 0
    for instance in top.each_inst():
        if instance.cell.name in MACRO_MASTERS:
            width, height = masters[instance.cell.name]["size"]
            box = instance.dcplx_trans * db.DBox(0, 0, width, height)
            top.shapes(macro_layer).insert(box)
            label = db.DText(macro_label(instance.property("name") or ""), db.DTrans(box.center().x, box.center().y))
            label.halign, label.valign = 1, 1
            top.shapes(label_layer).insert(label)
            found += 1
    if found == 0:
        sys.exit(f"layout_pictures: no macro found in {args.def_file}")

    # cells and vias are instances, which the view draws as dark boxes at this scale
    top.prune_subcells()
    top.shapes(die_layer).insert(top.bbox())

    # the macros block only the lower layers, so those are drawn above the upper ones
    routing = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 1]
    if not routing:
        sys.exit(f"layout_pictures: no routing in {args.def_file}")
    routing.sort(key=lambda index: (layout.get_info(index).name in UPPER_LAYERS, layout.get_info(index).layer))
    styles = [(layout.get_info(label_layer), None, "#000000", 0, True),
              (layout.get_info(macro_layer), None, MACRO_FRAME, 2, True),
              (layout.get_info(die_layer), None, DIE_FRAME, 1, True)]
    for index in routing:
        info = layout.get_info(index)
        shade = UPPER_SHADE if info.name in UPPER_LAYERS else LOWER_SHADE
        styles.append((info, shade, shade, 0, True))
    print(f"layout_pictures: {found} macros, routing on {', '.join(layout.get_info(index).name for index in routing)}")
    box = top.dbbox().enlarged(2, 2)
    # smoothed, so that the density of the routing shows
    render(layout, styles, args.png, args.width, box, oversampling=3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["placement", "routed", "units"])
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("png")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder, with lef/")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--title", help="first line of the legend (placement, units)")
    args = parser.parse_args()
    lef_paths = [f"{args.platform}/lef/{name}" for name in LEF_FILES + [master + ".lef" for master in MACRO_MASTERS]]
    if args.kind == "placement":
        placement(args, read_lef(lef_paths))
    elif args.kind == "units":
        units(args, read_lef(lef_paths))
    else:
        routed(args, lef_paths, read_lef(lef_paths))


if __name__ == "__main__":
    main()
