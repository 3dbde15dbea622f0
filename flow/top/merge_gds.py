#!/usr/bin/env python3
"""Top level GDS merge"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of the kit's standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="NAME=GDS of each hardened block")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    blocks = {name: os.path.abspath(path) for name, path in (item.split("=", 1) for item in args.blocks)}

    # Read the layer map from the platform's technology file, and name the LEF
    # and GDS files by full path, since the reader counts paths from the DEF's
    # folder
    technology = db.Technology.create_technology("top_merge")
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells] + list(blocks.values())
    config.macro_resolution_mode = 0
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    # Read the routed DEF, each master's layout taken from the cell and block files
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: {args.def_file} has no cell {args.top}")
    print(f"merge: read {args.def_file}, {layout.cells()} cells, unit {layout.dbu} um")

    # Keep the masters without layout as empty cells, and refuse any other
    missing = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if cell.name in args.empty:
            cell.ghost_cell = False
            print(f"merge: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {sorted(missing)}")

    # Check that each block came in whole, as drawn in its own file
    for name, path in blocks.items():
        merged = layout.cell(name)
        source = db.Layout()
        source.read(path)
        drawn = source.cell(name)
        if merged is None or drawn is None:
            sys.exit(f"merge: block {name} is missing from the merged layout or from {path}")
        if merged.dbbox() != drawn.dbbox() or merged.child_instances() != drawn.child_instances():
            sys.exit(f"merge: block {name} differs from {path}: box {merged.dbbox()} against {drawn.dbbox()}, "
                     f"{merged.child_instances()} against {drawn.child_instances()} instances")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        print(f"merge: block {name} from {path}, {drawn.child_instances()} instances inside, placed {placed} times")

    # Draw each port's pin shape as metal too, so that wires that end on a pin
    # meet metal in the stream
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(layout.layer(info)).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"merge: {copied} port shapes drawn on their metal")

    # Write the top cell and all below it
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: wrote {args.out}, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
