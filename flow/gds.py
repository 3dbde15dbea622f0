#!/usr/bin/env python3
"""Layout stream of a routed block"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the platform's technology file. Its
    # LEF paths count from the DEF's folder, so give the LEF files by full path.
    technology = db.Technology.create_technology("stream")
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    # Read the routed DEF, with each cell's layout taken from the kit's GDS
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {layout.cells()} cells, unit {layout.dbu} um")

    # Keep the masters without layout as empty cells, and refuse any other
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if cell.name in args.empty:
            cell.ghost_cell = False
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout in {args.gds} for {sorted(missing)}")

    # Draw each port's pin shape as metal too, so that the parent's wires that end
    # on the pin meet metal in the merged layout
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(layout.layer(info)).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds: {copied} pin shapes drawn on their metal")

    # Write the block's cell and all below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
