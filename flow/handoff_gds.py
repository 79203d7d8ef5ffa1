"""Hand-off GDS of geranium_pucch: the merged layout with the SRAM cells filled in.

The kit ships no layout for its fakeram SRAMs, so the merged GDS holds them as
empty cells. Here each gets the outline, pin shapes and pin labels of its LEF,
read by KLayout with the platform's layer map, so that the integrator sees the
macro's extent and pins and no cell is empty.
"""
import argparse
import pathlib
import sys

import klayout.db as db


def lef_cell(platform, options, name):
    layout = db.Layout()
    layout.read(str(platform / "lef" / f"{name}.lef"), options)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"handoff gds: {name}.lef has no macro {name}")
    cell.flatten(True)
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the routed block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="geranium_pucch")
    args = parser.parse_args()
    platform = pathlib.Path(args.platform)

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF geometry even where the macro names a foreign cell, and no blockage drawn as metal
    config.macro_resolution_mode = 1
    config.produce_obstructions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.gds)
    filled = []
    for cell in list(layout.each_cell()):
        if not cell.name.startswith("fakeram") or not cell.is_empty():
            continue
        source_layout, source = lef_cell(platform, options, cell.name)
        scale = db.ICplxTrans(source_layout.dbu / layout.dbu)
        for index in source_layout.layer_indexes():
            shapes = source.shapes(index)
            if shapes.is_empty():
                continue
            info = source_layout.get_info(index)
            target = layout.layer(info.layer, info.datatype)
            cell.shapes(target).insert(shapes, scale)
        filled.append(cell.name)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    if empty:
        sys.exit(f"handoff gds: cells still empty: {', '.join(empty[:10])}")
    layout.write(args.out)
    print(f"handoff gds: {args.out}, SRAM cells from their LEF: {', '.join(sorted(filled)) or 'none'}")


if __name__ == "__main__":
    main()
