#!/usr/bin/env python3
"""Top wiring over the partitions"""

import argparse
import re
import sys
from datetime import datetime, timezone
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import provenance  # noqa: E402

ORIENTATIONS = ("N", "FS", "S", "FN")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
UPPER = ("M6", "M7")
M5_WIDTH_UM = 0.024


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_sections(path, names):
    """Text of each named DEF section, and the lines before the first long section."""
    sections = {name: [] for name in names}
    head = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None and words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS"):
                current = words[0]
            elif current is not None and words[:2] == ["END", current]:
                current = None
            elif current is None:
                head.append(line)
            elif current in sections:
                sections[current].append(line)
    missing = [name for name in names if not sections[name]]
    if missing:
        sys.exit(f"over-partition: {path} has no {' or '.join(missing)} section")
    return "".join(head), {name: "".join(lines) for name, lines in sections.items()}


def statements(text):
    """DEF statements of a section, each from its leading dash to its semicolon."""
    for body in re.split(r";\s*(?=-\s|\Z)", text):
        body = body.strip()
        if body.startswith("-"):
            yield body[1:].strip().rstrip(";").strip()


def read_lef_size(path, master):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"MACRO {re.escape(master)}\b(.*?)END {re.escape(master)}\b", text, re.S)
    if not found:
        sys.exit(f"over-partition: no MACRO {master} in {path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", found.group(1))
    if not size:
        sys.exit(f"over-partition: MACRO {master} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read_via_shapes(text):
    """Metal rectangles of each via, relative to its origin, by layer."""
    vias = {}
    for body in statements(text):
        name = body.split()[0]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                                                body):
            shapes.append((layer, int(x0), int(y0), int(x1), int(y1)))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+\S+\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", body, re.S)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            width = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            height = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                shapes.append((layer, -width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
        elif not shapes:
            sys.exit(f"over-partition: via {name} has neither shapes nor a rule that this script reads")
        vias[name] = shapes
    return vias


def read_partitions(text, master, width, height, units):
    boxes = {}
    for body in statements(text):
        words = tokens_of(body)
        if len(words) < 2 or words[1] != master:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not place:
            sys.exit(f"over-partition: {words[0]} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            sys.exit(f"over-partition: {words[0]} has orientation {orientation}, which this script does not turn")
        boxes[words[0]] = (x, y, x + round(width * units), y + round(height * units), orientation)
    if not boxes:
        sys.exit(f"over-partition: no instance of {master}")
    return boxes


def route_pieces(words):
    """Wires, vias and patches of one routed net, as (kind, layer, data)."""
    pieces = []
    index = 0
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            last = None
            index += 2
            if index < len(words) and words[index].lstrip("-").isdigit():
                index += 1
            continue
        if word == "TAPER":
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
            continue
        if word == "(" and layer:
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                pieces.append(("wire", layer, (last[0], last[1], x, y)))
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT" and layer:
            close = words.index(")", index + 1)
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:close])
            pieces.append(("rect", layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index = close + 1
            continue
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            layer = None
            index += 1
            continue
        if layer and last is not None and re.match(r"^[A-Za-z_][\w\[\]]*$", word):
            pieces.append(("via", layer, (word, last[0], last[1])))
        index += 1
    return pieces


def clip_length(segment, box):
    """Length of a horizontal or vertical centre line inside a box."""
    x0, y0, x1, y1 = segment
    left, bottom, right, top = box[:4]
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0
        return max(0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if x0 == x1:
        if not left <= x0 <= right:
            return 0
        return max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    sys.exit(f"over-partition: diagonal wire {segment}")


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return (width, height) if width > 0 and height > 0 else None


def union_area(rects):
    """Area covered by a set of rectangles, each counted once."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    by_left = sorted(rects)
    area = 0
    active = []
    index = 0
    for left, right in zip(edges, edges[1:]):
        while index < len(by_left) and by_left[index][0] <= left:
            active.append(by_left[index])
            index += 1
        active = [rect for rect in active if rect[2] > left]
        spans = sorted((rect[1], rect[3]) for rect in active)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def net_kind(body):
    use = re.search(r"\+\s+USE\s+(\S+)", body)
    return "clock" if use and use.group(1) == "CLOCK" else "signal"


def top_wiring(text, boxes, pin_depth):
    """Wire length of each top net inside each partition, by layer."""
    nets = {}
    for body in statements(text):
        name = body.split()[0]
        routed = re.search(r"\+\s+ROUTED\b", body)
        if not routed:
            continue
        words = tokens_of(body[routed.start():])
        kind = net_kind(body)
        for piece_kind, layer, data in route_pieces(words):
            if piece_kind != "wire":
                continue
            for instance, box in boxes.items():
                length = clip_length(data, box)
                if not length:
                    continue

                # Count a wire that ends within the pin depth of the outline on M4 or M5 as pin access
                inner = (box[0] + pin_depth, box[1] + pin_depth, box[2] - pin_depth, box[3] - pin_depth)
                if layer in ("M4", "M5") and not clip_length(data, inner):
                    layer_key = layer + " pin access"
                else:
                    layer_key = layer
                entry = nets.setdefault(name, {"kind": kind, "length": {}})
                key = (instance, layer_key)
                entry["length"][key] = entry["length"].get(key, 0) + length
    return nets


def special_shapes(text, vias):
    """Metal rectangles of the special nets, by net and layer."""
    shapes = []
    for body in statements(text):
        net = body.split()[0]
        routed = re.search(r"\+\s+ROUTED\b", body)
        if not routed:
            continue
        for chunk in re.split(r"\bNEW\b|\+\s+ROUTED\b", body[routed.start():])[1:]:
            words = tokens_of(chunk)
            layer = words[0]
            width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)]
            shape = re.search(r"SHAPE\s+(\S+)", chunk)
            use = shape.group(1) if shape else "NONE"
            tail = chunk.rsplit(")", 1)[-1].split()
            via = tail[0] if tail and tail[0] in vias else None
            if via:
                x, y = points[-1]
                for via_layer, x0, y0, x1, y1 in vias[via]:
                    shapes.append((net, via_layer, use, (x + x0, y + y0, x + x1, y + y1)))
                continue
            # Special wires end at their points, without the half width that a regular wire adds
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half_x = width // 2 if x0 == x1 else 0
                half_y = width // 2 if y0 == y1 else 0
                shapes.append((net, layer, use, (min(x0, x1) - half_x, min(y0, y1) - half_y,
                                                 max(x0, x1) + half_x, max(y0, y1) + half_y)))
    return shapes


def partition_m5_signal(path, layer_width):
    """The partition's own M5 signal wires as rectangles in its own view."""
    head, sections = read_sections(path, ["NETS"])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not die:
        sys.exit(f"over-partition: no DIEAREA in {path}")
    origin = (int(die.group(1)), int(die.group(2)))
    wires = []
    for body in statements(sections["NETS"]):
        routed = re.search(r"\+\s+ROUTED\b", body)
        if not routed:
            continue
        kind = net_kind(body)
        for piece_kind, layer, data in route_pieces(tokens_of(body[routed.start():])):
            if layer != "M5":
                continue
            if piece_kind == "wire":
                x0, y0, x1, y1 = data
                half = layer_width // 2
                wires.append((kind, (min(x0, x1) - half - origin[0], min(y0, y1) - origin[1],
                                     max(x0, x1) + half - origin[0], max(y0, y1) - origin[1])))
            elif piece_kind == "rect":
                x0, y0, x1, y1 = data
                wires.append((kind, (x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1])))
    if not wires:
        sys.exit(f"over-partition: no M5 wires in {path}")
    return wires


def place_rect(rect, box):
    """A rectangle of the partition's own view turned into the top's place."""
    left, bottom, right, top, orientation = box
    x0, y0, x1, y1 = rect
    if orientation in ("FN", "S"):
        x0, x1 = right - left - x1, right - left - x0
    if orientation in ("FS", "S"):
        y0, y1 = top - bottom - y1, top - bottom - y0
    return (left + x0, bottom + y0, left + x1, bottom + y1)


def own_rect(rect, box):
    """A rectangle of the top turned into the partition's own view."""
    left, bottom, right, top, orientation = box
    x0, y0, x1, y1 = rect[0] - left, rect[1] - bottom, rect[2] - left, rect[3] - bottom
    if orientation in ("FN", "S"):
        x0, x1 = right - left - x1, right - left - x0
    if orientation in ("FS", "S"):
        y0, y1 = top - bottom - y1, top - bottom - y0
    return (x0, y0, x1, y1)


def write_covered_def(path, out, pads, boxes):
    """The partition's DEF with the top's supply shapes over every copy added to its own supply nets."""
    with open(path) as handle:
        text = handle.read()
    origin = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    dx, dy = int(origin.group(1)), int(origin.group(2))

    # Take each stack's pad as the box around its shapes on one layer, then
    # merge the copies' pads by column, so that no piece of metal is counted twice
    stacks = {}
    for name, shapes in pads.items():
        for net, layer, use, rect in shapes:
            clipped = (max(rect[0], boxes[name][0]), max(rect[1], boxes[name][1]),
                       min(rect[2], boxes[name][2]), min(rect[3], boxes[name][3]))
            x0, y0, x1, y1 = own_rect(clipped, boxes[name])
            key = (name, net, layer, (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
            old = stacks.get(key, (x0, y0, x1, y1))
            stacks[key] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))

    # Leave out a pad that lies within a strap of its own net and layer
    large = {}
    for (name, net, layer, _, _), rect in stacks.items():
        if (rect[2] - rect[0]) * (rect[3] - rect[1]) > 10 ** 6:
            large.setdefault((net, layer), []).append(rect)
    columns = {}
    for (name, net, layer, _, _), (x0, y0, x1, y1) in stacks.items():
        if any(other != (x0, y0, x1, y1) and other[0] <= x0 and other[1] <= y0 and x1 <= other[2]
               and y1 <= other[3] for other in large.get((net, layer), [])):
            continue
        columns.setdefault((net, layer, x0 + dx, x1 + dx), []).append((y0 + dy, y1 + dy))
    wires = {}
    count = 0
    for (net, layer, x0, x1), spans in sorted(columns.items()):
        spans.sort()
        merged = [list(spans[0])]
        for bottom, top in spans[1:]:
            if bottom <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], top)
            else:
                merged.append([bottom, top])
        for bottom, top in merged:
            right = x1 + (x1 - x0) % 2
            upper = top + (top - bottom) % 2
            if top - bottom >= x1 - x0:
                wire = f"{right - x0} ( {(x0 + right) // 2} {bottom} ) ( {(x0 + right) // 2} {top} )"
            else:
                wire = f"{upper - bottom} ( {x0} {(bottom + upper) // 2} ) ( {x1} {(bottom + upper) // 2} )"
            wires.setdefault(net, []).append(f"      NEW {layer} {wire}")
            count += 1

    # Add them at the end of each supply net's wiring
    head, found, rest = text.partition("\nSPECIALNETS ")
    if not found:
        sys.exit(f"over-partition: no SPECIALNETS in {path}")
    body, found, tail = rest.partition("\nEND SPECIALNETS")
    for net, lines in wires.items():
        start = re.search(rf"^\s*-\s+{re.escape(net)}\b", body, re.M)
        if not start:
            sys.exit(f"over-partition: the partition has no special net {net}")
        end = body.index(";", start.end())
        body = body[:end].rstrip() + "\n" + "\n".join(lines) + " ;" + body[end + 1:]
    with open(out, "w") as handle:
        handle.write(head + "\nSPECIALNETS " + body + "\nEND SPECIALNETS" + tail)
    return count


def git_commit():
    try:
        return provenance.describe()
    except (OSError, RuntimeError) as error:
        sys.exit(f"over-partition: cannot read the checkout: {error}")


def wiring(args):
    # Read the top
    print(f"over-partition: reading {args.top_def}")
    head, sections = read_sections(args.top_def, ["COMPONENTS", "NETS", "SPECIALNETS", "VIAS"])
    units_found = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    if not units_found:
        sys.exit(f"over-partition: no UNITS in {args.top_def}")
    units = int(units_found.group(1))
    width, height = read_lef_size(args.partition_lef, args.master)
    boxes = read_partitions(sections["COMPONENTS"], args.master, width, height, units)
    vias = read_via_shapes(sections["VIAS"])
    nets = top_wiring(sections["NETS"], boxes, round(args.pin_depth_um * units))
    print(f"over-partition: {len(boxes)} partitions, {len(nets)} top nets with wire inside an outline")

    # Sum by partition, layer and kind
    names = sorted(boxes)
    layer_keys = sorted({key[1] for entry in nets.values() for key in entry["length"]},
                        key=lambda key: (LAYERS.index(key.split()[0]), key))
    totals = {}
    for entry in nets.values():
        for (instance, layer), length in entry["length"].items():
            key = (entry["kind"], instance, layer)
            totals[key] = totals.get(key, 0) + length

    # Power shapes of the top over each partition
    print("over-partition: reading the special nets")
    shapes = special_shapes(sections["SPECIALNETS"], vias)
    cover = {name: [] for name in names}
    for net, layer, use, rect in shapes:
        if layer not in args.supply_layers:
            continue
        for name in names:
            if overlap(rect, boxes[name]):
                cover[name].append((net, layer, use, rect))
    pads = {name: [shape for shape in cover[name] if shape[1] in UPPER] for name in names}

    # The partition's M5 wires under the pads, in each copy's place and turn
    print(f"over-partition: reading {args.partition_def}")
    wires = partition_m5_signal(args.partition_def, round(M5_WIDTH_UM * units))
    reach = round(args.coupling_reach_um * units)
    under = {}
    for name in names:
        placed = [(kind, place_rect(rect, boxes[name])) for kind, rect in wires]
        m6_pads = [rect for net, layer, use, rect in pads[name] if layer == "M6"]
        m6_pads.sort()
        for kind, rect in placed:
            vertical = rect[3] - rect[1] >= rect[2] - rect[0]
            for pad in m6_pads:
                if pad[0] - reach > rect[2]:
                    break
                direct = overlap(rect, pad)
                near = overlap(rect, (pad[0] - reach, pad[1], pad[2] + reach, pad[3]))
                for label, piece in (("under", direct), ("beside", near)):
                    if piece:
                        key = (name, kind, label)
                        under[key] = under.get(key, 0) + (piece[1] if vertical else piece[0])
    m5_totals = {}
    for kind, rect in wires:
        vertical = rect[3] - rect[1] >= rect[2] - rect[0]
        m5_totals[kind] = m5_totals.get(kind, 0) + (rect[3] - rect[1] if vertical else rect[2] - rect[0])

    # Write the report
    micron = float(units)
    lines = []
    lines.append(f"Top wiring over the partitions, written by checks/over_partition.py on "
                 f"{datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC")
    lines.append(f"commit: {git_commit()}")
    lines.append(f"run: {args.run}")
    lines.append(f"top: {args.top_def}")
    lines.append(f"partition: {args.partition_def}, outline {width} x {height} um from {args.partition_lef}")
    lines.append("")
    lines.append("Partitions (um)")
    for name in names:
        x0, y0, x1, y1, orientation = boxes[name]
        lines.append(f"  {name:8s} {orientation:3s} ({x0 / micron:.3f}, {y0 / micron:.3f}) to "
                     f"({x1 / micron:.3f}, {y1 / micron:.3f})")
    lines.append("")
    lines.append(f"Top wire over the partitions by layer (um). Pin access is wire on M4 or M5 that stays within "
                 f"{args.pin_depth_um} um of the outline.")
    header = f"  {'kind':6s} {'layer':14s}" + "".join(f"{name:>10s}" for name in names) + f"{'all':>10s}"
    lines.append(header)
    for kind in ("signal", "clock"):
        for layer in layer_keys:
            values = [totals.get((kind, name, layer), 0) / micron for name in names]
            if not any(values):
                continue
            lines.append(f"  {kind:6s} {layer:14s}" + "".join(f"{value:10.2f}" for value in values)
                         + f"{sum(values):10.2f}")
    lines.append("")

    # Name each net
    over_upper = {}
    for kind in ("signal", "clock"):
        listed = []
        for name, entry in sorted(nets.items()):
            if entry["kind"] != kind:
                continue
            inner = {key: value for key, value in entry["length"].items() if "pin access" not in key[1]}
            if not inner:
                continue
            listed.append((name, inner))
        counts = {name: sum(1 for net, inner in listed if any(key[0] == name for key in inner)) for name in names}
        lines.append(f"{kind.capitalize()} nets over a partition, pin access left out: {len(listed)} "
                     f"({', '.join(f'{name} {counts[name]}' for name in names)})")
        for net, inner in listed:
            parts = ", ".join(f"{instance} {layer} {value / micron:.2f}"
                              for (instance, layer), value in sorted(inner.items()))
            lines.append(f"  {net}: {parts}")
            over_upper[net] = (kind, sum(value for key, value in inner.items()))
        lines.append("")

    # Pads
    lines.append("Top power shapes on M6 and M7 over each partition (the M5 to M8 stacks on its straps)")
    lines.append(f"  {'partition':10s} {'layer':6s} {'stacks':>7s} {'area um2':>10s} {'share':>8s}")
    for name in names:
        x0, y0, x1, y1, _ = boxes[name]
        outline = (x1 - x0) * (y1 - y0)
        for layer in UPPER:
            rects = [rect for net, pad_layer, use, rect in pads[name] if pad_layer == layer]
            clipped = [(max(rect[0], x0), max(rect[1], y0), min(rect[2], x1), min(rect[3], y1)) for rect in rects]
            area = union_area(clipped)
            stacks = len({((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for rect in rects})
            lines.append(f"  {name:10s} {layer:6s} {stacks:7d} {area / micron ** 2:10.2f} "
                         f"{100.0 * area / outline:7.2f}%")
    above = [layer for layer in args.supply_layers if layer not in UPPER]
    for name in names:
        x0, y0, x1, y1, _ = boxes[name]
        areas = []
        for layer in above:
            rects = [rect for net, cover_layer, use, rect in cover[name] if cover_layer == layer]
            clipped = [(max(rect[0], x0), max(rect[1], y0), min(rect[2], x1), min(rect[3], y1)) for rect in rects]
            area = union_area(clipped)
            areas.append(f"{layer} {area / micron ** 2:.1f} um2 ({100.0 * area / ((x1 - x0) * (y1 - y0)):.1f}%)")
        if areas:
            lines.append(f"  {name:10s} supply above: {', '.join(areas)}")
    lines.append("")
    lines.append(f"Partition M5 wire under the top's M6 power shapes (um), and within {args.coupling_reach_um} um "
                 f"of their sides. The partition has {m5_totals.get('signal', 0) / micron:.1f} um of M5 signal "
                 f"wire and {m5_totals.get('clock', 0) / micron:.1f} um of M5 clock wire.")
    lines.append(f"  {'partition':10s} {'kind':6s} {'under':>10s} {'beside':>10s}")
    for name in names:
        for kind in ("signal", "clock"):
            lines.append(f"  {name:10s} {kind:6s} {under.get((name, kind, 'under'), 0) / micron:10.3f} "
                         f"{under.get((name, kind, 'beside'), 0) / micron:10.3f}")
    lines.append("")

    # Partition with the top's supply shapes, for its extraction
    for path, shapes in ((args.pads_def, pads), (args.supply_def, cover)):
        if not path:
            continue
        layers = sorted({shape[1] for name in names for shape in shapes[name]})
        count = write_covered_def(args.partition_def, path, shapes, boxes)
        print(f"over-partition: wrote {path} with {count} supply shapes of the top on {' '.join(layers)}")
        lines.append(f"The partition's DEF with the top's supply shapes on {', '.join(layers)} over every copy, "
                     f"{count} pieces in its own view: {path}")
    lines.append("")

    # Judge
    allowed = re.compile(args.allow_clock) if args.allow_clock else None
    signal_um = sum(value for kind, value in over_upper.values() if kind == "signal") / micron
    clock_bad = [net for net, (kind, value) in over_upper.items()
                 if kind == "clock" and not (allowed and allowed.fullmatch(net))]
    clock_um = sum(over_upper[net][1] for net in clock_bad) / micron
    upper = {layer: sum(totals.get((kind, name, layer), 0) for kind in ("signal", "clock") for name in names) / micron
             for layer in UPPER}
    lines.append(f"Top wire over the partitions: M6 {upper['M6']:.2f} um, M7 {upper['M7']:.2f} um")
    verdict = "PASS" if signal_um <= args.max_signal_um and not clock_bad else "FAIL"
    lines.append(f"wiring: signal wire over the partitions {signal_um:.2f} um against {args.max_signal_um} um, "
                 f"clock wire of nets not allowed {clock_um:.2f} um on {len(clock_bad)} nets: {verdict}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-2:]:
        print(f"over-partition: {line}")
    print(f"over-partition: wrote {args.out}")


def read_summary(folder):
    path = f"{folder}/summary.txt"
    try:
        with open(path) as handle:
            figures = dict(line.split() for line in handle if line.strip())
    except OSError as error:
        sys.exit(f"over-partition: {error}")
    for key in ("setup", "tns", "slew_violations", "capacitance_violations", "unannotated"):
        if key not in figures:
            sys.exit(f"over-partition: {path} has no {key}")
    return {key: float(value) for key, value in figures.items()}


def read_worst_limits(folder):
    """Worst slew and capacitance lines of the session's limit report."""
    path = f"{folder}/limits.rpt"
    with open(path) as handle:
        text = handle.read()
    worst = {}
    for check in ("slew", "capacitance"):
        section = re.search(rf"max {check}\s*\n(.*?)(?:\n\s*\n|\Z)", text, re.S | re.I)
        if not section:
            sys.exit(f"over-partition: no max {check} section in {path}")
        rows = [line.split() for line in section.group(1).splitlines() if re.search(r"\((MET|VIOLATED)\)", line)]
        if not rows:
            sys.exit(f"over-partition: no pin in the max {check} section of {path}")
        pin, limit, value, slack = rows[0][0], float(rows[0][1]), float(rows[0][2]), float(rows[0][3])
        worst[check] = (pin, limit, value, slack)
    return worst


def read_violators(folder):
    """Pins over their slew or capacitance limit."""
    path = f"{folder}/violators.rpt"
    with open(path) as handle:
        return sorted(line.split()[0] for line in handle if "(VIOLATED)" in line)


def read_spef_caps(path):
    """Total capacitance of every net in fF."""
    names = {}
    caps = {}
    scale = None
    with open(path) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                key, _, name = line.strip().partition(" ")
                if name:
                    names[key] = name
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key)] = float(total)
    if scale is None or not caps:
        sys.exit(f"over-partition: {path} has no capacitance unit or no nets")
    return {name: value * scale for name, value in caps.items()}


def judge(args):
    with open(args.wiring) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    wiring_verdict = lines[-1].rsplit(": ", 1)[-1]
    if not lines[-1].startswith("wiring:") or wiring_verdict not in ("PASS", "FAIL"):
        sys.exit(f"over-partition: {args.wiring} ends without the wiring verdict")

    # Read every session, the partition alone first
    sessions = [("alone", args.alone[0], args.alone[1])] + [tuple(context) for context in args.context]
    caps, timing, violators, limits = {}, {}, {}, {}
    for label, folder, spef in sessions:
        print(f"over-partition: reading {label} from {folder} and {spef}")
        caps[label] = read_spef_caps(spef)
        timing[label] = read_summary(folder)
        violators[label] = read_violators(folder)
        limits[label] = read_worst_limits(folder)
        if set(caps[label]) != set(caps["alone"]):
            sys.exit(f"over-partition: the extractions alone and {label} hold different nets")
    labels = [label for label, _, _ in sessions]

    lines.append("")
    lines.append("The partition at the slow corner, extracted alone and with the top's supply metal of every copy "
                 "over it")
    lines.append(f"  {'figure':36s}" + "".join(f"{label:>12s}" for label in labels))
    rows = (("worst setup slack (ps)", "setup"), ("total negative slack (ps)", "tns"),
            ("slew violations", "slew_violations"), ("capacitance violations", "capacitance_violations"),
            ("loaded nets without parasitics", "unannotated"))
    for text, key in rows:
        lines.append(f"  {text:36s}" + "".join(f"{timing[label][key]:12.1f}" for label in labels))
    for check, unit in (("slew", "ps"), ("capacitance", "fF")):
        for text, index in ((f"{check} nearest its limit ({unit})", 2), (f"that limit ({unit})", 1)):
            lines.append(f"  {text:36s}" + "".join(f"{limits[label][check][index]:12.1f}" for label in labels))
    added = {}
    for label in labels[1:]:
        added[label] = sorted(((caps[label][name] - caps["alone"][name], name) for name in caps["alone"]),
                              reverse=True)
    grown = [len([value for value, name in added[label] if value > 0.0005]) for label in labels[1:]]
    lines.append(f"  {'nets whose capacitance grew':36s}{'':>12s}" + "".join(f"{count:12d}" for count in grown))
    lines.append(f"  {'capacitance added in all (fF)':36s}{'':>12s}"
                 + "".join(f"{sum(value for value, name in added[label]):12.3f}" for label in labels[1:]))
    for label in labels:
        lines.append(f"  pins over a limit, {label}: {', '.join(violators[label]) or 'none'}")
    for label in labels[1:]:
        lines.append(f"Nets with the most capacitance added, {label} (fF):")
        for value, name in added[label][:args.list]:
            lines.append(f"  {name}: {caps['alone'][name]:.3f} to {caps[label][name]:.3f}, {value:+.3f}")

    # Judge each context by what it adds. A pin that is over its limit in the
    # partition's own extraction too is the partition's, not the context's.
    lines.append("")
    verdicts = [wiring_verdict]
    for label in labels[1:]:
        figures = timing[label]
        new = sorted(set(violators[label]) - set(violators["alone"]))
        passed = (figures["setup"] >= 0 and figures["tns"] == 0 and not new and not figures["unannotated"]
                  and not timing["alone"]["unannotated"])
        verdicts.append("PASS" if passed else "FAIL")
        lines.append(f"timing {label}: setup {figures['setup']:.1f} ps, {len(new)} pins over a limit that are not "
                     f"over it alone{' (' + ', '.join(new) + ')' if new else ''}: {verdicts[-1]}")
    verdict = "PASS" if all(value == "PASS" for value in verdicts) else "FAIL"
    lines.append(f"over-partition: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-len(labels):]:
        print(line if line.startswith("over-partition") else f"over-partition: {line}")
    print(f"over-partition: wrote {args.out}")
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    # Wiring of the top over the partitions, and the pads
    step = steps.add_parser("wiring")
    step.add_argument("--top-def", required=True)
    step.add_argument("--partition-def", required=True)
    step.add_argument("--partition-lef", required=True)
    step.add_argument("--master", default="lpm_trie")
    step.add_argument("--run", required=True, help="name of the run that wrote the top DEF")
    step.add_argument("--pin-depth-um", type=float, default=0.2)
    step.add_argument("--coupling-reach-um", type=float, default=0.2)
    step.add_argument("--max-signal-um", type=float, default=0.0)
    step.add_argument("--allow-clock", default="", help="regular expression of clock nets that may enter")
    step.add_argument("--pads-def", help="write the partition's DEF with the top's M6 and M7 pads over it")
    step.add_argument("--supply-def", help="write the partition's DEF with all the top's supply metal over it")
    step.add_argument("--supply-layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    step.add_argument("--out", required=True)

    # Timing of the partition under the pads, and the verdict
    step = steps.add_parser("judge")
    step.add_argument("--wiring", required=True)
    step.add_argument("--alone", nargs=2, required=True, metavar=("SESSION", "SPEF"),
                      help="timing session and parasitics of the partition alone")
    step.add_argument("--context", nargs=3, action="append", required=True, metavar=("LABEL", "SESSION", "SPEF"),
                      help="timing session and parasitics with some of the top's metal over it")
    step.add_argument("--list", type=int, default=10)
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.step == "wiring":
        wiring(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
