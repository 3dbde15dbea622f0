#!/usr/bin/env python3
"""Top level floorplan and pin plan"""

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from flowdata import (edge_point, natural_key, parse_lef_pins, parse_lef_sizes, parse_netlist,  # noqa: E402
                      parse_settings, port_bits, read_pin_table)


TRACKS = {"M4": (0.048, 0.012), "M5": (0.048, 0.012)}
FLIPS = {(False, False): "R0", (True, False): "MY", (False, True): "MX", (True, True): "R180"}


def snap_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def snap_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 4)


def track(value, layer):
    pitch, offset = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def pin_centre(rect, size, orientation):
    """Centre of a LEF pin rectangle once the macro is turned, from the placed box's corner."""
    x = (rect[1] + rect[3]) / 2
    y = (rect[2] + rect[4]) / 2
    if orientation in ("MY", "R180"):
        x = size[0] - x
    if orientation in ("MX", "R180"):
        y = size[1] - y
    return x, y


def shift(value, layer, direction):
    """Step to the nearest track, or to the nearest one on the given side."""
    pitch, _ = TRACKS[layer]
    step = track(value, layer) - value
    if direction * step < -1e-6:
        step += direction * pitch
    return step


def on_track(x, y, size, orientation, pins, x_side=0, y_side=0):
    """Move a macro origin by under a track so that its edge pins sit on the top's tracks."""
    for rect in pins.values():
        px, py = pin_centre(rect, size, orientation)
        if rect[0] == "M4":
            y += shift(y + py, "M4", y_side)
            break
    for rect in pins.values():
        px, py = pin_centre(rect, size, orientation)
        if rect[0] == "M5":
            x += shift(x + px, "M5", x_side)
            break
    return round(x, 3), round(y, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--root-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--plan-tcl", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    sizes, _ = parse_lef_sizes([args.partition_lef, args.root_lef, args.cell_lef])
    ports, cells = parse_netlist(args.netlist)
    partition = settings["partition_master"]
    root = settings["root_master"]
    quadrant = dict(zip(*[iter(settings["stream_quadrant"].split())] * 2))
    quadrant = {int(stream): place for stream, place in quadrant.items()}

    # Find the blocks of each stream by master and instance name
    found = {"partition": {}, "root": {}}
    for name, master in cells.items():
        for kind, wanted, pattern in (("partition", partition, settings["partition_stream"]),
                                      ("root", root, settings["root_stream"])):
            if master != wanted:
                continue
            match = re.search(pattern, name)
            if not match:
                sys.exit(f"floorplan: {master} instance {name} has no stream number ({pattern})")
            found[kind][int(match.group(1))] = name
    for kind in found:
        if sorted(found[kind]) != sorted(quadrant):
            sys.exit(f"floorplan: {kind} instances for streams {sorted(found[kind])}, "
                     f"expected {sorted(quadrant)}")

    # Size the die from the blocks and the channels between them
    part_w, part_h = sizes[partition]
    root_w, root_h = sizes[root]
    site_width = float(settings["site_width"])
    row_height = float(settings["row_height"])
    west = float(settings["west_strip"])
    side = float(settings["partition_channel"])
    pair = float(settings["root_channel"])
    middle = float(settings["middle_channel"])
    gap = float(settings["centre_gap"])
    spine_w = 2 * root_w + pair
    die_h = snap_down(2 * part_h + middle, row_height)

    # Widen the west strip, up to the widest channel, where tall partitions would
    # push the outline past its aspect limit
    aspect_max = float(settings["aspect_max"])
    blocks_w = 2 * part_w + 2 * side + spine_w
    if blocks_w + west < die_h / aspect_max:
        west = snap_up(die_h / aspect_max - blocks_w, site_width)
        print(f"floorplan: west strip widened to {west:.3f} um for an aspect of {aspect_max}")
    if west > float(settings["channel_max"]):
        sys.exit(f"floorplan: a west strip of {west:.3f} um would be needed for an aspect of {aspect_max}, "
                 f"over the widest channel of {settings['channel_max']} um")
    die_w = snap_up(west + blocks_w, site_width)
    aspect = die_h / die_w
    spine_x0 = west + part_w + side
    spine_x1 = spine_x0 + spine_w
    centre_y = die_h / 2
    north_end = die_h - (centre_y + gap / 2 + root_h)
    south_end = centre_y - gap / 2 - root_h
    print(f"floorplan: partition {part_w} x {part_h} um, root array {root_w} x {root_h} um")
    print(f"floorplan: die {die_w} x {die_h} um, aspect {aspect:.3f}, spine {spine_x0:.2f} to "
          f"{spine_x1:.2f} um, free spine ends {north_end:.2f} and {south_end:.2f} um")
    if aspect > aspect_max + 1e-9 or 1 / aspect > aspect_max + 1e-9:
        sys.exit(f"floorplan: aspect {aspect:.3f} is over {settings['aspect_max']}")
    if min(north_end, south_end) < float(settings["spine_end_min"]) - 0.5:
        sys.exit(f"floorplan: spine ends of {north_end:.2f} and {south_end:.2f} um leave too little "
                 f"room for the port registers")

    # Turn each block so that its pins face the spine and the middle channel
    part_pins = parse_lef_pins(args.partition_lef, partition)
    root_pins = parse_lef_pins(args.root_lef, root)
    blocks = {}
    for stream, place in sorted(quadrant.items()):
        north = place[0] == "N"
        east = place[1] == "E"

        # Partition pins face east and south in R0
        orientation = FLIPS[(east, not north)]
        x = die_w - part_w if east else west
        y = die_h - part_h if north else 0.0
        x, y = on_track(x, y, (part_w, part_h), orientation, part_pins,
                        -1 if east else 0, -1 if north else 1)
        blocks[found["partition"][stream]] = {
            "kind": "partition", "stream": stream, "quadrant": place, "master": partition,
            "x": x, "y": y, "width": part_w, "height": part_h, "orientation": orientation}

        # Root pins face west in R0 with the address and clock at the top
        orientation = FLIPS[(not east, north)]
        x = spine_x1 - root_w if east else spine_x0
        y = centre_y + gap / 2 if north else centre_y - gap / 2 - root_h
        x, y = on_track(x, y, (root_w, root_h), orientation, root_pins, 0, -1 if north else 1)
        blocks[found["root"][stream]] = {
            "kind": "root", "stream": stream, "quadrant": place, "master": root,
            "x": x, "y": y, "width": root_w, "height": root_h, "orientation": orientation}

    # Hold the die and the block places to release 1.2's, which the chip floorplan keeps
    fixed_w, fixed_h = (float(value) for value in settings["die_size"].split())
    if abs(die_w - fixed_w) > 1e-6 or abs(die_h - fixed_h) > 1e-6:
        sys.exit(f"floorplan: the blocks give a die of {die_w} x {die_h} um, not the fixed {fixed_w} x {fixed_h} um")
    for kind in ("partition", "root"):
        fixed = {int(stream): place.split() for stream, place in
                 re.findall(r"(\d+)\s+\{([^}]*)\}", settings[f"{kind}_places"])}
        for name, b in blocks.items():
            if b["kind"] != kind:
                continue
            x, y, orientation = fixed.get(b["stream"], (None, None, None))
            if x is None or abs(b["x"] - float(x)) > 1e-6 or abs(b["y"] - float(y)) > 1e-6 \
                    or b["orientation"] != orientation:
                sys.exit(f"floorplan: {name} would go to ({b['x']}, {b['y']}) {b['orientation']}, "
                         f"not to its fixed place {fixed.get(b['stream'])}")

    # Measure the channels that the blocks leave
    def box(name):
        b = blocks[name]
        return b["x"], b["y"], b["x"] + b["width"], b["y"] + b["height"]

    part_box = {blocks[n]["quadrant"]: box(n) for n in blocks if blocks[n]["kind"] == "partition"}
    root_box = {blocks[n]["quadrant"]: box(n) for n in blocks if blocks[n]["kind"] == "root"}
    channels = {
        "west strip": part_box["NW"][0],
        "middle west": part_box["NW"][1] - part_box["SW"][3],
        "middle east": part_box["NE"][1] - part_box["SE"][3],
        "spine west": min(root_box["NW"][0], root_box["SW"][0]) - max(part_box["NW"][2], part_box["SW"][2]),
        "spine east": min(part_box["NE"][0], part_box["SE"][0]) - max(root_box["NE"][2], root_box["SE"][2]),
        "root pins north": root_box["NE"][0] - root_box["NW"][2],
        "root pins south": root_box["SE"][0] - root_box["SW"][2],
        "centre gap": min(root_box["NW"][1], root_box["NE"][1]) - max(root_box["SW"][3], root_box["SE"][3]),
    }
    for name, width in channels.items():
        print(f"floorplan: channel {name} {width:.3f} um")
    wide = {n: w for n, w in channels.items() if w > float(settings["channel_max"]) + 1e-6}
    if wide:
        sys.exit(f"floorplan: channels over {settings['channel_max']} um: {wide}")

    # Take the pins from the pin table, each where its rectangle meets the outline
    bits = port_bits(ports)
    try:
        table = read_pin_table(settings["pin_table"])
    except (OSError, ValueError) as error:
        sys.exit(f"floorplan: {error}")
    unlisted = [b for b in bits if b not in table]
    extra = sorted(set(table) - set(bits), key=natural_key)
    if unlisted or extra:
        sys.exit(f"floorplan: ports missing from {settings['pin_table']}: {unlisted[:20]}, "
                 f"pins of the table without a port: {extra[:20]}")
    pins = {}
    for name in bits:
        point = edge_point(table[name], die_w, die_h)
        if point is None:
            sys.exit(f"floorplan: pin {name} of {settings['pin_table']} does not meet the "
                     f"{die_w} x {die_h} um outline")
        pins[name] = {"layer": table[name][0], "x": round(point[0], 4), "y": round(point[1], 4)}
    print(f"floorplan: {len(pins)} pins from {settings['pin_table']}")

    # Offset the M9 pairs by a quarter pitch. The grid lays the M8 pairs by the
    # partition rows itself.
    m9_pitch = float(settings["mesh_m9_pitch"])
    m9_offset = round(m9_pitch / 4, 3)

    # Write the outline, the block places, the pins and the plan
    with open(args.outline, "w") as handle:
        handle.write("# Top outline, written by flow/top/floorplan.py\n\n")
        handle.write(f"initialize_floorplan -site {settings['site']} -die_area {{0 0 {die_w:.3f} {die_h:.3f}}} "
                     f"-core_area {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
    lines = ["# Top block places and grid offsets, written by flow/top/floorplan.py", ""]
    for kind in ("partition", "root"):
        for name, b in sorted(blocks.items(), key=lambda item: item[1]["stream"]):
            if b["kind"] == kind:
                lines.append(f"dict set {kind}_place {b['stream']} {{{b['x']:.3f} {b['y']:.3f} {b['orientation']}}}")
    lines.append(f"set mesh_m9_offset {m9_offset}")
    with open(args.plan_tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lines = ["# Top pins, written by flow/top/floorplan.py", ""]
    for name in bits:
        pin = pins[name]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary")
    with open(args.pins, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    plan = {
        "die": [0.0, 0.0, die_w, die_h],
        "aspect": round(aspect, 4),
        "spine": [round(spine_x0, 3), round(spine_x1, 3)],
        "spine_ends": [round(north_end, 3), round(south_end, 3)],
        "channels": {name: round(width, 3) for name, width in channels.items()},
        "blocks": blocks,
        "pins": pins,
        "grid": {"m9_offset": m9_offset},
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan: wrote {args.outline}, {args.plan_tcl}, {args.pins} and {args.plan}")


if __name__ == "__main__":
    main()
