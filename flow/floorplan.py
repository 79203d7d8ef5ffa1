"""Outline, macro placement and pin sides of geranium_pucch.

Reads what the floorplan stage queried from the synthesized netlist (JSON) and
writes the Tcl that the stage sources. All sizes are in microns, in core
coordinates unless they say die.
"""
import argparse
import json
import math
import re
import sys

UTILIZATION = 0.53
ASPECT = 1.6  # west-east over north-south
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# margins around the core
# The die, which the integrator sees, is the one kept at the aspect ratio: 64 sites west and east
# against 8 rows north and south make the frozen 324.0 x 202.5 um core a 330.912 x 206.82 um die.
MARGIN_X = 64 * SITE_WIDTH
MARGIN_Y = 8 * ROW_HEIGHT

# keep-outs
HALO = 4 * 0.54  # non-pin sides, two halos form the channel between stacked macros
PIN_AREA = 1.0  # um2 of drivers, receivers and hold buffers kept free for each macro pin
PIN_HALO_MIN = 4.0
PIN_HALO_MAX = 20.0
PIN_DENSITY = 50  # percent allowed in the pin-side keep-out

# bands along the die edges for the port logic
WEST_BAND = 0.06  # share of the core width for the ingress and the stream pins
EAST_BAND = 0.06  # for the report registers
BAND_MIN = 12.0
STRIP_MIN = 0.12  # decoder strip between the facing path-memory stacks

# instance paths, separated by dots or slashes; the path memories may sit in generate blocks
PLLR = r"u_polar[./](?:u_pllr{0}|g_pllr\[{0}\](?:[./]\w+)*)[./]u_macro"
ROLES = {
    "wmat_lo": r"u_dmrs[./]u_wmat_lo[./]u_macro",
    "wmat_hi": r"u_dmrs[./]u_wmat_hi[./]u_macro",
    "chllr": r"u_llr[./]u_chllr[./]u_macro",
    "pllr0": PLLR.format(0),
    "pllr1": PLLR.format(1),
    "pllr2": PLLR.format(2),
    "pllr3": PLLR.format(3),
    "dbits": r"u_polar[./]u_dbits[./]u_macro",
    "cmap": r"u_polar[./]u_cmap[./]u_macro",
}

SIDES = [
    ("left", r"clk|rst_n|re_.*|mx_.*"),
    ("right", r"rpt_.*"),
    ("top", r"hclk|hresetn|h.*"),
    ("bottom", r"scan_en|test_mode|scan_in.*|scan_out.*"),
]


def snap(value, step):
    return round(round(value / step) * step, 4)


def floor_to(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def find_roles(macros):
    found = {}
    for macro in macros:
        path = macro["name"].replace("\\", "")
        roles = [role for role, pattern in ROLES.items() if re.fullmatch(pattern, path)]
        if len(roles) != 1:
            sys.exit(f"floorplan: macro {macro['name']} ({macro['master']}) has no place in the plan")
        found[roles[0]] = macro
    missing = sorted(set(ROLES) - set(found))
    if missing:
        sys.exit(f"floorplan: no macro found for {', '.join(missing)}")
    return found


def pin_halo(macro):
    density = macro["pins"] / macro["height"]
    return min(PIN_HALO_MAX, max(PIN_HALO_MIN, snap(PIN_AREA * density, SITE_WIDTH * 10)))


def outline(cell_area, macro_area):
    core_area = (cell_area + macro_area) / UTILIZATION
    height = snap(math.sqrt(core_area / ASPECT), 2 * ROW_HEIGHT)
    width = snap(height * ASPECT, SITE_WIDTH)
    return width, height


def plan(facts, frozen):
    macros = find_roles(facts["macros"])
    cell_area = facts["cell_area"] + facts["scan_growth"]
    macro_area = sum(macro["width"] * macro["height"] for macro in facts["macros"])
    width, height = frozen["core"] if frozen else outline(cell_area, macro_area)
    placed = {}

    def put(role, x, y, orientation):
        macro = macros[role]
        placed[role] = dict(macro, x=floor_to(x, SITE_WIDTH), y=floor_to(y, ROW_HEIGHT), orientation=orientation,
                            pin_side="right" if orientation == "MY" else "left")

    west_band = max(BAND_MIN, WEST_BAND * width)
    east_band = max(BAND_MIN, EAST_BAND * width)

    # whitening matrices: west column, pins face east
    lo, hi = macros["wmat_lo"], macros["wmat_hi"]
    put("wmat_lo", west_band, height - lo["height"], "MY")
    put("wmat_hi", west_band, height - lo["height"] - 2 * HALO - hi["height"], "MY")

    # decoder: east stack with pins west, west stack mirrored with pins east
    east_x = width - east_band - macros["pllr2"]["width"]
    put("pllr2", east_x, height - macros["pllr2"]["height"], "R0")
    put("pllr3", east_x, height - macros["pllr2"]["height"] - 2 * HALO - macros["pllr3"]["height"], "R0")
    put("cmap", east_x, 0, "R0")
    strip = max(STRIP_MIN * width, pin_halo(macros["pllr0"]) + pin_halo(macros["pllr2"]) + 2 * HALO)
    west_x = east_x - strip - macros["pllr0"]["width"]
    put("pllr0", west_x, height - macros["pllr0"]["height"], "MY")
    put("pllr1", west_x, height - macros["pllr0"]["height"] - 2 * HALO - macros["pllr1"]["height"], "MY")
    put("dbits", west_x + macros["pllr0"]["width"] - macros["dbits"]["width"], 0, "MY")

    # channel memory at the boundary to the decoder, pins toward the front end
    put("chllr", west_x - 2 * HALO - macros["chllr"]["width"], 0, "R0")

    front_end = placed["chllr"]["x"] - pin_halo(macros["chllr"]) - (placed["wmat_lo"]["x"] + lo["width"] + pin_halo(lo))
    if front_end < 0.15 * width:
        sys.exit(f"floorplan: the front end gets only {front_end:.1f} um of the {width:.1f} um core width")
    for role, macro in placed.items():
        if macro["y"] < 0 or macro["x"] < 0 or macro["x"] + macro["width"] > width or macro["y"] + macro["height"] > height:
            sys.exit(f"floorplan: {role} does not fit in the {width} x {height} um core")

    return {"core": [width, height], "cell_area": cell_area, "macro_area": macro_area,
            "utilization": (cell_area + macro_area) / (width * height), "macros": placed}


def port_sides(ports):
    sides = {side: [] for side, _ in SIDES}
    for port in ports:
        side = next((side for side, pattern in SIDES if re.fullmatch(pattern, port)), None)
        if side is None:
            sys.exit(f"floorplan: port {port} has no side")
        sides[side].append(port)
    return sides


def pin_keep_out(macro):
    """Partial keep-out in front of the pins, beyond the halo (die coordinates)."""
    x0, y0 = macro["x"] + MARGIN_X, macro["y"] + MARGIN_Y
    x1, y1 = x0 + macro["width"], y0 + macro["height"]
    depth = pin_halo(macro)
    if macro["pin_side"] == "right":
        return [x1 + HALO, y0 - HALO, x1 + depth, y1 + HALO]
    return [x0 - depth, y0 - HALO, x0 - HALO, y1 + HALO]


def tcl(result, sides):
    width, height = result["core"]
    die = [0, 0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y]
    core = [MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height]
    lines = [
        f"# die {die[2]:.3f} x {die[3]:.3f} um, core {width} x {height} um, {100 * result['utilization']:.1f}% of it cells and macros",
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(f'{v:.3f}' for v in die)}}}"
        f" -core_area {{{' '.join(f'{v:.3f}' for v in core)}}}",
        "source $platform/openRoad/make_tracks.tcl",
        "",
    ]
    for role, macro in sorted(result["macros"].items()):
        x, y = macro["x"] + MARGIN_X, macro["y"] + MARGIN_Y
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}} -orientation {macro['orientation']}")
    lines.append("")
    # the halo itself is cut out of the rows by the tap stage
    lines.append(f"set macro_halo {HALO:.3f}")
    for role, macro in sorted(result["macros"].items()):
        box = pin_keep_out(macro)
        box = [max(MARGIN_X, box[0]), max(MARGIN_Y, box[1]), min(core[2], box[2]), min(core[3], box[3])]
        lines.append(f"create_blockage -region {{{' '.join(f'{v:.3f}' for v in box)}}} -max_density {PIN_DENSITY}")
    lines.append("")
    for side, ports in sides.items():
        if ports:
            lines.append(f"set_io_pin_constraint -region {side}:* -pin_names {{{' '.join(sorted(ports))}}}")
    return "\n".join(lines) + "\n"


def freeze(facts, path):
    """Size the outline from the measured areas once, at RTL freeze."""
    cell_area = facts["cell_area"] + facts["scan_growth"]
    macro_area = sum(macro["width"] * macro["height"] for macro in facts["macros"])
    record = {"generated_by": "flow/floorplan.py --freeze, from the floorplan facts of a full synthesis",
              "flops": facts["flops"], "cell_area": round(facts["cell_area"], 1),
              "scan_growth": round(facts["scan_growth"], 1), "macro_area": round(macro_area, 1),
              "core": list(outline(cell_area, macro_area))}
    with open(path, "w") as stream:
        json.dump(record, stream, indent=1)
        stream.write("\n")
    print(f"outline: core {record['core'][0]} x {record['core'][1]} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts")
    parser.add_argument("--outline", required=True, help="frozen outline (JSON); sized from the facts while missing")
    parser.add_argument("--freeze", action="store_true", help="write the outline from the facts and stop")
    parser.add_argument("--tcl")
    parser.add_argument("--summary")
    args = parser.parse_args()
    with open(args.facts) as stream:
        facts = json.load(stream)
    if args.freeze:
        return freeze(facts, args.outline)
    frozen = None
    try:
        with open(args.outline) as stream:
            frozen = json.load(stream)
    except FileNotFoundError:
        print(f"floorplan: no frozen outline in {args.outline}, sized from this netlist")
    result = plan(facts, frozen)
    sides = port_sides(facts["ports"])
    with open(args.tcl, "w") as stream:
        stream.write(tcl(result, sides))
    summary = dict(result, pin_halos={role: pin_halo(macro) for role, macro in result["macros"].items()},
                   halo=HALO, margins=[MARGIN_X, MARGIN_Y],
                   die=[result["core"][0] + 2 * MARGIN_X, result["core"][1] + 2 * MARGIN_Y], sides={side: len(ports) for side, ports in sides.items()})
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=1)


if __name__ == "__main__":
    main()
