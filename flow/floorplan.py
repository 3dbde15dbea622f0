#!/usr/bin/env python3
"""Trie partition floorplan"""

import argparse
import json
import math
import re
import sys

from flowdata import (edge_point, natural_key, parse_lef_sizes, parse_netlist, parse_settings,
                      port_bits, read_pin_table)


# Orientation of each slot, chosen so that the macro's pin edge faces its
# logic channel and its clock and address pins face the corridor
SLOT_ORIENT = {
    "level1": "R180", "level2": "MX", "level3": "R180", "level4": "MY",
    "leaf0": "R0", "leaf1": "MY", "backtrack1": "R0", "backtrack2": "R0",
}
NODE_MACRO = "fakeram_256x128"
BACKTRACK_MACRO = "fakeram7_256x32"


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def track(value, pitch, offset):
    """Nearest routing track to value."""
    return offset + round((value - offset) / pitch) * pitch


def classify(macros, leaf_pattern):
    """Assign each macro instance to its place in the pipeline."""
    node = sorted((m for m, c in macros.items() if c == NODE_MACRO), key=natural_key)
    backtrack = sorted((m for m, c in macros.items() if c == BACKTRACK_MACRO), key=natural_key)
    leaf = [m for m in node if re.search(leaf_pattern, m)]
    level = [m for m in node if m not in leaf]
    if len(level) != 4 or len(leaf) != 2 or len(backtrack) != 2:
        sys.exit(f"floorplan: expected 4 level, 2 leaf and 2 backtrack macros, found "
                 f"{len(level)}, {len(leaf)} and {len(backtrack)}: {sorted(macros)}")
    slots = {}
    for index, name in enumerate(level):
        slots[f"level{index + 1}"] = name
    for index, name in enumerate(leaf):
        slots[f"leaf{index}"] = name
    for index, name in enumerate(backtrack):
        slots[f"backtrack{index + 1}"] = name
    return slots


def estimate_taps(width, rows, row_height, spans, tap_distance, tap_area):
    """Taps and end caps that tapcell will add, row piece by row piece."""
    count = 0
    for row in range(rows):
        low = row * row_height
        high = low + row_height
        pieces = [(0.0, width)]
        for x0, y0, x1, y1 in spans:
            if y1 <= low or y0 >= high:
                continue
            cut = []
            for a, b in pieces:
                if x1 <= a or x0 >= b:
                    cut.append((a, b))
                    continue
                if x0 > a:
                    cut.append((a, x0))
                if x1 < b:
                    cut.append((x1, b))
            pieces = cut
        for a, b in pieces:
            if b - a > 0.5:
                count += 2 + int((b - a) / tap_distance)
    return count, count * tap_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    sizes, classes = parse_lef_sizes(args.lef)
    ports, cells = parse_netlist(args.netlist)

    # Sum the synthesized area
    missing = sorted({c for c in cells.values() if c not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {missing[:10]}")
    macros = {n: c for n, c in cells.items() if classes[c] == "BLOCK"}
    std_area = sum(sizes[c][0] * sizes[c][1] for n, c in cells.items() if n not in macros)
    macro_area = sum(sizes[c][0] * sizes[c][1] for c in macros.values())

    # Add the scan flops and the expected growth through layout
    flop_map = dict(zip(settings["scan_flop_map"].split()[::2], settings["scan_flop_map"].split()[1::2]))
    scan_delta = 0.0
    flops = 0
    for cell in cells.values():
        for plain, scan in flop_map.items():
            if cell.startswith(plain + "_"):
                twin = scan + cell[len(plain):]
                scan_delta += sizes[twin][0] * sizes[twin][1] - sizes[cell][0] * sizes[cell][1]
                flops += 1
    growth = float(settings["layout_growth"])
    final_std = (std_area + scan_delta) * (1 + growth)
    print(f"floorplan: {len(cells)} cells, {flops} flops, standard cells {std_area:.1f} um2, "
          f"macros {macro_area:.1f} um2")
    print(f"floorplan: scan adds {scan_delta:.1f} um2, expected standard cells after layout {final_std:.1f} um2")

    # Take the fixed outline. Its core must hold whole rows and sites.
    row_height = float(settings["row_height"])
    site_width = float(settings["site_width"])
    corridor = float(settings["row_corridor"])
    margin = float(settings["core_margin"])
    die_w, die_h = (float(value) for value in settings["die_size"].split())
    core_w = round(die_w - 2 * margin, 4)
    core_h = round(die_h - 2 * margin, 4)
    rows = round(core_h / row_height)
    if abs(rows * row_height - core_h) > 1e-6 or abs(round(core_w / site_width) * site_width - core_w) > 1e-6:
        sys.exit(f"floorplan: a core of {core_w} x {core_h} um is not whole rows and sites")
    cx0 = cy0 = margin

    # Stack two macro rows with the corridor between them
    node_w, node_h = sizes[NODE_MACRO]
    bt_w, bt_h = sizes[BACKTRACK_MACRO]
    north_y = snap_down(core_h - node_h, row_height)
    if north_y - node_h < corridor:
        sys.exit(f"floorplan: the outline leaves a corridor of {north_y - node_h:.2f} um, under {corridor} um")

    # The middle and east columns stand back to back. Their M4 obstructions are wide metal, so
    # the gap between them must be at least the wide-metal spacing, or the router flags it.
    halo = float(settings["macro_halo"])
    gap = float(settings["macro_spacing"])
    channel = (core_w - 3 * node_w - bt_w - gap) / 2
    west_x = 0.0
    middle_x = snap_up(node_w + channel, site_width)
    east_x = snap_up(middle_x + node_w + gap, site_width)
    bt_x = snap_down(core_w - bt_w, site_width)
    channel_west = middle_x - (west_x + node_w)
    channel_east = bt_x - (east_x + node_w)
    minimum = float(settings["logic_channel_min"])
    if min(channel_west, channel_east) - 2 * halo < minimum:
        sys.exit(f"floorplan: logic channels {channel_west:.2f} and {channel_east:.2f} um leave "
                 f"under {minimum} um of rows")

    # Estimate the taps and the utilization at that outline
    tap_w, tap_h = sizes[settings["tap_cell"]]
    spans = [(x - halo, y - halo, x + w + halo, y + h + halo) for x, y, w, h in [
        (west_x, 0, node_w, node_h), (west_x, north_y, node_w, node_h),
        (middle_x, 0, 2 * node_w, node_h), (middle_x, north_y, 2 * node_w, node_h),
        (bt_x, 0, bt_w, snap_up(bt_h, row_height) + bt_h)]]
    tap_count, tap_area = estimate_taps(core_w, rows, row_height, spans,
                                        float(settings["tap_distance"]), tap_w * tap_h)
    print(f"floorplan: {tap_count} taps, {tap_area:.1f} um2")
    print(f"floorplan: core {core_w:.3f} x {core_h:.3f} um ({rows} rows), aspect {core_h / core_w:.2f}, "
          f"channels {channel_west:.2f} and {channel_east:.2f} um, corridor {north_y - node_h:.2f} um")
    expected_util = 100 * (final_std + tap_area + macro_area) / (core_w * core_h)
    placed_util = 100 * ((std_area + scan_delta) + tap_area + macro_area) / (core_w * core_h)
    print(f"floorplan: utilization {placed_util:.1f}% as synthesized with scan, "
          f"{expected_util:.1f}% expected after layout")
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if abs(expected_util - target) > tolerance:
        print(f"floorplan: expected utilization is outside {target:g} +- {tolerance:g}% at the fixed outline")

    # Place the macro columns
    slots = classify(macros, settings["leaf_unit_pattern"])
    bt_step = snap_up(bt_h, row_height)
    slot_xy = {
        "level1": (east_x, north_y), "level2": (middle_x, north_y), "level3": (west_x, north_y),
        "level4": (west_x, 0.0), "leaf0": (middle_x, 0.0), "leaf1": (east_x, 0.0),
        "backtrack1": (bt_x, 0.0), "backtrack2": (bt_x, bt_step),
    }
    placed = {}
    for slot, name in slots.items():
        x, y = slot_xy[slot]
        w, h = sizes[macros[name]]
        placed[slot] = {"instance": name, "master": macros[name], "x": round(cx0 + x, 4),
                        "y": round(cy0 + y, 4), "width": w, "height": h,
                        "orientation": SLOT_ORIENT[slot]}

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

    # Write the outline, then the macros and pins
    with open(args.outline, "w") as handle:
        handle.write("# Trie partition outline, written by flow/floorplan.py\n\n")
        handle.write(f"initialize_floorplan -site {settings['site']} -die_area {{0 0 {die_w:.3f} {die_h:.3f}}} "
                     f"-core_area {{{cx0:.3f} {cy0:.3f} {cx0 + core_w:.3f} {cy0 + core_h:.3f}}}\n")
    lines = ["# Trie partition macros and pins, written by flow/floorplan.py", ""]
    for slot in sorted(placed):
        p = placed[slot]
        lines.append(f"# {slot}")
        lines.append(f"place_macro -macro_name {{{p['instance']}}} -location {{{p['x']:.3f} {p['y']:.3f}}} "
                     f"-orientation {p['orientation']}")
    lines.append("")
    for name in bits:
        pin = pins[name]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} "
                     f"-location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary")
    with open(args.placement, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    plan = {
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)],
        "core": [cx0, cy0, round(cx0 + core_w, 4), round(cy0 + core_h, 4)],
        "corridor": [round(cy0 + node_h, 4), round(cy0 + north_y, 4)],
        "channels": {"west": [round(cx0 + west_x + node_w, 4), round(cx0 + middle_x, 4)],
                     "east": [round(cx0 + east_x + node_w, 4), round(cx0 + bt_x, 4)]},
        "macro_halo": halo,
        "macros": placed,
        "pins": pins,
        "area": {"standard": round(std_area, 2), "scan": round(scan_delta, 2), "taps": round(tap_area, 2),
                 "macros": round(macro_area, 2), "expected_after_layout": round(final_std, 2)},
        "utilization": {"placed_estimate": round(placed_util, 2), "expected": round(expected_util, 2)},
    }
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"floorplan: wrote {args.outline}, {args.placement} and {args.plan}")


if __name__ == "__main__":
    main()
