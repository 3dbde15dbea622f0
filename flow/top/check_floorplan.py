#!/usr/bin/env python3
"""Top level floorplan check"""

import argparse
import copy
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from flowdata import parse_lef_pins, parse_lef_sizes, parse_settings  # noqa: E402


DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def parse_def(path):
    """Die, components, pins and rows of a placed DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    for name, found in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", components), ("PINS", pins)):
        if not found:
            raise ValueError(f"{path} has no {name} section")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "rows": []}

    statements = [s.strip() for s in components.group(2).split(";") if s.strip()]
    if len(statements) != int(components.group(1)):
        raise ValueError(f"COMPONENTS declares {components.group(1)} but holds {len(statements)}")
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise ValueError(f"unread component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        entry = {"master": match.group(2), "status": "UNPLACED"}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale, y=int(place.group(3)) / scale,
                         orientation=DEF_ORIENT.get(place.group(4), place.group(4)))
        layout["components"][name] = entry

    statements = [s.strip() for s in pins.group(2).split(";") if s.strip()]
    if len(statements) != int(pins.group(1)):
        raise ValueError(f"PINS declares {pins.group(1)} but holds {len(statements)}")
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)$", statement, re.S)
        if not match:
            raise ValueError(f"unread pin '{statement[:80]}'")
        body = match.group(3)
        entry = {"special": "+ SPECIAL" in body, "layers": re.findall(r"\+ LAYER (\S+)", body)}
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if place:
            entry.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale)
        elif not entry["special"]:
            raise ValueError(f"pin {match.group(1)} is not placed")
        layout["pins"][match.group(1).replace("\\", "")] = entry
    return layout


def transform(x, y, size, orientation):
    """Offset of a master's point in the placed box, as DEF places a turned macro."""
    if orientation in ("MY", "R180"):
        x = size[0] - x
    if orientation in ("MX", "R180"):
        y = size[1] - y
    return x, y


def check(layout, settings, plan, sizes, lef_pins):
    failures = []
    x0, y0, x1, y1 = layout["die"]
    die_w, die_h = x1 - x0, y1 - y0
    tolerance = 0.05

    # Outline
    aspect = max(die_w, die_h) / min(die_w, die_h)
    if aspect > float(settings["aspect_max"]) + 1e-6:
        failures.append(f"die {die_w:.2f} x {die_h:.2f} um has aspect {aspect:.3f}, over {settings['aspect_max']}")

    # Blocks by master and stream
    quadrants = dict(zip(*[iter(settings["stream_quadrant"].split())] * 2))
    kinds = {"partition": (settings["partition_master"], settings["partition_stream"]),
             "root": (settings["root_master"], settings["root_stream"])}
    boxes = {}
    for kind, (master, pattern) in kinds.items():
        found = {}
        for name, comp in layout["components"].items():
            if comp["master"] != master:
                continue
            match = re.search(pattern, name)
            if not match:
                failures.append(f"{master} instance {name} has no stream number")
                continue
            found[match.group(1)] = name
        if sorted(found) != sorted(quadrants):
            failures.append(f"{kind} instances for streams {sorted(found)}, expected {sorted(quadrants)}")
        for stream, name in found.items():
            comp = layout["components"][name]
            if comp["status"] not in ("FIXED", "COVER"):
                failures.append(f"{name} is {comp['status']}, not fixed")
                continue
            w, h = sizes[master]
            box = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
            boxes[(kind, stream)] = (name, box, comp["orientation"])
            if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
                failures.append(f"{name} lies outside the die")
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            place = ("N" if centre[1] > die_h / 2 else "S") + ("E" if centre[0] > die_w / 2 else "W")
            if place != quadrants.get(stream):
                failures.append(f"{name} of stream {stream} sits in {place}, planned {quadrants.get(stream)}")
    names = list(boxes.values())
    for index, (name, box, _) in enumerate(names):
        for other, other_box, _ in names[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.append(f"{name} and {other} overlap")
    if failures:
        return failures

    # Partition pins face the spine and the middle channel
    partition = settings["partition_master"]
    for stream in quadrants:
        name, box, orientation = boxes[("partition", stream)]
        size = sizes[partition]
        spine_side = "W" if quadrants[stream][1] == "E" else "E"
        middle_side = "S" if quadrants[stream][0] == "N" else "N"
        for pin, rect in lef_pins[partition].items():
            px, py = transform((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2, size, orientation)
            wanted = spine_side if pin.startswith(("lk_", "clk", "srst_n")) else middle_side
            edge = {"W": px, "E": size[0] - px, "S": py, "N": size[1] - py}[wanted]
            if edge > 1.0:
                failures.append(f"{name} ({orientation}) pin {pin} is not on its {wanted} edge")
                break

    # Root array pins face the channel of their pair, clock and address at the centre gap
    root = settings["root_master"]
    for stream in quadrants:
        name, box, orientation = boxes[("root", stream)]
        size = sizes[root]
        pair_side = "W" if quadrants[stream][1] == "E" else "E"
        rect = lef_pins[root]["clk"]
        px, py = transform((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2, size, orientation)
        edge = px if pair_side == "W" else size[0] - px
        clock_y = box[1] + py
        if edge > 1.0:
            failures.append(f"{name} ({orientation}) has its pins away from the channel of its pair")
        if abs(clock_y - die_h / 2) > float(settings["centre_gap"]) / 2 + 5.0:
            failures.append(f"{name} ({orientation}) clock pin at y {clock_y:.2f} um is not beside the centre gap")

    # Channels between the blocks
    part = {quadrants[s]: boxes[("partition", s)][1] for s in quadrants}
    roots = {quadrants[s]: boxes[("root", s)][1] for s in quadrants}
    channels = {
        "west strip": part["NW"][0] - x0,
        "middle west": part["NW"][1] - part["SW"][3],
        "middle east": part["NE"][1] - part["SE"][3],
        "spine west": min(roots["NW"][0], roots["SW"][0]) - max(part["NW"][2], part["SW"][2]),
        "spine east": min(part["NE"][0], part["SE"][0]) - max(roots["NE"][2], roots["SE"][2]),
        "root pins north": roots["NE"][0] - roots["NW"][2],
        "root pins south": roots["SE"][0] - roots["SW"][2],
        "centre gap": min(roots["NW"][1], roots["NE"][1]) - max(roots["SW"][3], roots["SE"][3]),
    }
    for name, width in channels.items():
        if width > float(settings["channel_max"]) + tolerance:
            failures.append(f"channel {name} is {width:.3f} um, over {settings['channel_max']}")
        if width < 1.0:
            failures.append(f"channel {name} is {width:.3f} um, too narrow for any routing")
    spine_ends = (y1 - max(roots["NW"][3], roots["NE"][3]), min(roots["SW"][1], roots["SE"][1]) - y0)
    if min(spine_ends) < float(settings["spine_end_min"]) - 0.5:
        failures.append(f"spine ends of {spine_ends[0]:.2f} and {spine_ends[1]:.2f} um, under "
                        f"{settings['spine_end_min']}")

    # Pins: requests north and results south in stream order, the rest west
    top_layer = LAYER_ORDER.index(settings["top_routing_layer"])
    spans = {"req": {}, "res": {}}
    for pin, entry in layout["pins"].items():
        if entry["special"]:
            if "M9" not in entry["layers"]:
                failures.append(f"supply pin {pin} has no M9 shape for the bumps")
            continue
        for layer in entry["layers"]:
            if LAYER_ORDER.index(layer) > top_layer:
                failures.append(f"pin {pin} is on {layer}, above {settings['top_routing_layer']}")
        stream_match = re.match(r"(req|res)(\d)_", pin)
        if stream_match:
            wanted = "north" if stream_match.group(1) == "req" else "south"
            spans[stream_match.group(1)].setdefault(stream_match.group(2), []).append(entry["x"])
        else:
            wanted = "west"
        edge = {"north": y1 - entry["y"], "south": entry["y"] - y0, "west": entry["x"] - x0}[wanted]
        if edge > 0.5:
            failures.append(f"pin {pin} at ({entry['x']:.3f}, {entry['y']:.3f}) is not on the {wanted} edge")
    for prefix, streams in spans.items():
        order = sorted(streams)
        if order != sorted(quadrants):
            failures.append(f"{prefix} pins for streams {order}")
        for low, high in zip(order, order[1:]):
            if max(streams[low]) >= min(streams[high]):
                failures.append(f"{prefix}{low} pins are not all west of {prefix}{high} pins")
    clock = layout["pins"].get("clk")
    if not clock or abs(clock["y"] - die_h / 2) > 1.0:
        failures.append("clk is not at mid height of the west edge")

    # Standard cells clear of the blocks
    inside = 0
    for name, comp in layout["components"].items():
        if comp["status"] == "UNPLACED":
            failures.append(f"{name} is not placed")
            continue
        if comp["master"] in (settings["partition_master"], settings["root_master"]):
            continue
        for _, box, _ in boxes.values():
            if box[0] < comp["x"] < box[2] and box[1] < comp["y"] < box[3]:
                inside += 1
                break
    if inside:
        failures.append(f"{inside} cells lie over a partition or a root array")

    # The floorplan that the flow planned is the one placed
    for name, block in plan["blocks"].items():
        comp = layout["components"].get(name)
        if not comp or abs(comp["x"] - block["x"]) > 1e-3 or abs(comp["y"] - block["y"]) > 1e-3 \
                or comp["orientation"] != block["orientation"]:
            failures.append(f"{name} is not where the plan put it")
    return failures


def mutants(layout, settings):
    """Damaged copies of a good layout, each of which the check must fail."""
    quadrants = dict(zip(*[iter(settings["stream_quadrant"].split())] * 2))
    parts = {re.search(settings["partition_stream"], n).group(1): n for n, c in layout["components"].items()
             if c["master"] == settings["partition_master"]}
    roots = {re.search(settings["root_stream"], n).group(1): n for n, c in layout["components"].items()
             if c["master"] == settings["root_master"]}
    first, second = sorted(quadrants)[:2]

    flipped = copy.deepcopy(layout)
    flipped["components"][parts[first]]["orientation"] = "R180"
    yield "partition turned", flipped

    flipped = copy.deepcopy(layout)
    flipped["components"][roots[first]]["orientation"] = "R0"
    yield "root array turned", flipped

    moved = copy.deepcopy(layout)
    moved["components"][parts[first]]["x"] -= 8.0
    yield "partition moved", moved

    swapped = copy.deepcopy(layout)
    one = f"req{first}_valid"
    two = f"req{second}_valid"
    swapped["pins"][one]["x"], swapped["pins"][two]["x"] = swapped["pins"][two]["x"], swapped["pins"][one]["x"]
    yield "request streams swapped", swapped

    edge = copy.deepcopy(layout)
    edge["pins"]["hclk"].update(x=layout["die"][2], y=layout["die"][3] / 2)
    yield "clock pin on the east edge", edge

    high = copy.deepcopy(layout)
    high["pins"]["rst_n"]["layers"] = ["M8"]
    yield "pin above the top routing layer", high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    sizes, _ = parse_lef_sizes(args.lef)
    lef_pins = {}
    for master in (settings["partition_master"], settings["root_master"]):
        path = [p for p in args.lef if re.search(rf"^MACRO\s+{master}\b", open(p).read(), re.M)]
        if len(path) != 1:
            sys.exit(f"check_floorplan: {master} is in {len(path)} of the LEF files")
        lef_pins[master] = parse_lef_pins(path[0], master)
    try:
        layout = parse_def(args.def_path)
    except ValueError as error:
        sys.exit(f"check_floorplan: FAIL {error}")

    # Check the layout, then make sure that each kind of damage is caught
    failures = check(layout, settings, plan, sizes, lef_pins)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    missed = []
    for label, damaged in mutants(layout, settings):
        caught = check(damaged, settings, plan, sizes, lef_pins)
        print(f"check_floorplan: damaged copy '{label}' {'fails' if caught else 'PASSES'}"
              f"{': ' + caught[0] if caught else ''}")
        if not caught:
            missed.append(label)
    if missed:
        print(f"check_floorplan: FAIL the check misses {missed}")
    if failures or missed:
        sys.exit(1)
    die = layout["die"]
    print(f"check_floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, blocks, channels, "
          f"orientations and {len(layout['pins'])} pins pass")


if __name__ == "__main__":
    main()
