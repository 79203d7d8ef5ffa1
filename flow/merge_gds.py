"""Stream the final DEF to GDS with the cell and macro layouts, in KLayout.

The layer map and reader settings are the platform's technology file. Cells
take their layout from the kit's GDS. The SRAM macros have no GDS in the kit,
so they stay empty cells, black boxes that sign-off compares at their pins.
"""
import argparse
import glob
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--top", default="geranium_pucch")
    args = parser.parse_args()
    platform = pathlib.Path(args.platform)

    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in
             ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64")]
    config.lef_files = [str(path) for path in lefs]
    config.macro_layout_files = sorted(glob.glob(str(platform / "gds" / "asap7sc7p5t_28_*_220121a.gds")))
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name != args.top and not cell.name.startswith("fakeram"))
    if empty:
        sys.exit(f"merge: cells without layout: {', '.join(empty[:10])}")
    instances = sum(1 for _ in top.each_inst())
    layout.write(args.out)
    print(f"merge: {args.out}, {instances} instances under {args.top}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
