#!/usr/bin/env python3
"""Picture of a metal change around its spare cluster"""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from net_changes import wiring  # noqa: E402
from spare_reach import PREFIX, Layout, read_lefs  # noqa: E402

# Layer colours of the base wiring, and of the change
BASE_COLOURS = {"M1": 0x9aa7b8, "M2": 0x6f8fb0, "M3": 0x7fa37f, "M4": 0xb39a6b, "M5": 0xa07aa8,
                "M6": 0x8a8a8a, "M7": 0x8a8a8a}
ADDED = 0xff2020
REMOVED = 0x20c0ff
CELLS = 0x505050
SPARES = 0xffc000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after it")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="the nets that the change routed")
    parser.add_argument("--margin", type=float, default=6.0, help="um beyond the changed wires")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    start = Layout(args.start, macros)
    final = Layout(args.final, macros)
    print(f"eco-picture: read {args.start} and {args.final}")

    # Find the window: the changed wires and the cluster, with a margin
    added = []
    removed = []
    for net in args.nets:
        before = {item for item in wiring(start, net) if item[0] == "wire"} if net in start.nets else set()
        after = {item for item in wiring(final, net) if item[0] == "wire"} if net in final.nets else set()
        added += [item[1:] for item in after - before]
        removed += [item[1:] for item in before - after]
    spares = [name for name in final.components if name.startswith(f"{PREFIX}{args.cluster}_")]
    boxes = [final.instance_box(name) for name in spares] + [shape[1:] for shape in added + removed]
    if not boxes:
        sys.exit("eco-picture: nothing to draw")
    window = (min(b[0] for b in boxes) - args.margin, min(b[1] for b in boxes) - args.margin,
              max(b[2] for b in boxes) + args.margin, max(b[3] for b in boxes) + args.margin)

    def inside(shape):
        return shape[0] <= window[2] and shape[2] >= window[0] and shape[1] <= window[3] and shape[3] >= window[1]

    # Draw the base wiring, the cells, the removed and the added wires
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    def box(shape, widen=0.018):
        x0, y0, x1, y1 = shape
        return db.DBox(x0 - widen, y0 - widen, x1 + widen, y1 + widen)

    for name, (master, origin, orient) in final.components.items():
        outline = final.instance_box(name) if master in macros and macros[master]["size"] else None
        if outline and inside(outline):
            target = layer("spares", 2) if name in spares else layer("cells", 1)
            top.shapes(target).insert(db.DBox(*outline))
    for net in final.nets:
        if net in args.nets:
            continue
        for shape in final.wires(net):
            if shape[0] in BASE_COLOURS and inside(shape[1:]):
                top.shapes(layer(f"base {shape[0]}", 10 + int(shape[0][1:]))).insert(box(shape[1:]))
    for shape in removed:
        if inside(shape[1:]):
            top.shapes(layer("removed", 30)).insert(box(shape[1:], 0.024))
    for shape in added:
        if inside(shape[1:]):
            top.shapes(layer("added", 31)).insert(box(shape[1:], 0.024))

    # Render with one colour a layer
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    colours = {"cells": CELLS, "spares": SPARES, "removed": REMOVED, "added": ADDED}
    colours.update({f"base {name}": colour for name, colour in BASE_COLOURS.items()})
    names = {(layout.get_info(index).layer, layout.get_info(index).datatype): name for name, index in layers.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = names.get((properties.source_layer, properties.source_datatype))
        if name:
            properties.fill_color = colours[name]
            properties.frame_color = colours[name]
            properties.dither_pattern = 1 if name in ("cells", "spares") else (0 if name in ("added", "removed") else 5)
            properties.width = 2 if name in ("added", "removed") else 1
            view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_box(db.DBox(*window))
    height = int(args.width * (window[3] - window[1]) / (window[2] - window[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco-picture: window ({window[0]:.1f}, {window[1]:.1f}) to ({window[2]:.1f}, {window[3]:.1f}) um, "
          f"{len(added)} wire pieces added, {len(removed)} removed, wrote {args.out}")


if __name__ == "__main__":
    main()
