#!/usr/bin/env python3
# Layout targets of the routed levels

import argparse
import re
import sys
from pathlib import Path

from hold_cells import STAGES, HoldCells
from netlists import Netlist, read_lefs, single_path

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SWAPPED = ("E", "W", "FE", "FW")
SITE_HEIGHT = {}


class Layout:
    def __init__(self, path, macros):
        self.path = path
        self.die = None
        self.rows = []
        self.components = []
        text = Path(path).read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not match:
            sys.exit(f"layout-targets: {path} has no UNITS line")
        scale = float(match.group(1))
        match = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
        if not match:
            sys.exit(f"layout-targets: {path} has no DIEAREA")
        points = [tuple(int(v) / scale for v in pair) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
        self.die = (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, lines, step_x, step_y = match.groups()
            site_height = SITE_HEIGHT.get(site)
            if site_height is None:
                sys.exit(f"layout-targets: {path} has rows of an unknown site {site}")
            x, y = int(x) / scale, int(y) / scale
            width = max(int(count), 1) * int(step_x) / scale
            self.rows.append((x, y, x + width, y + site_height * int(lines)))
        if not self.rows:
            sys.exit(f"layout-targets: {path} has no rows")
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            sys.exit(f"layout-targets: {path} has no COMPONENTS section")
        declared = int(text[start:start + 40].split()[1])
        for statement in text[start:end].split(";")[1:]:
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if master not in macros:
                sys.exit(f"layout-targets: {path}: no LEF for {master} of {name}")
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not placed:
                sys.exit(f"layout-targets: {path}: {name} is not placed")
            x, y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
            cell = macros[master]
            width, height = (cell.height, cell.width) if placed.group(3) in SWAPPED else (cell.width, cell.height)
            self.components.append((name.replace("\\", ""), cell, (x, y, x + width, y + height)))
        if len(self.components) != declared:
            sys.exit(f"layout-targets: {path} declares {declared} components and lists {len(self.components)}")

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))



def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def physical(cell):
    return cell.kind.startswith(PHYSICAL_CLASSES)


def block(cell):
    return cell.kind.startswith("BLOCK")


def logic_cells(layout):
    return [(name, cell, box) for name, cell, box in layout.components if not block(cell) and not physical(cell)]


def report(label, figure, limit, passed, unit=""):
    print(f"layout-targets: {label} {figure}{unit}, limit {limit}{unit}: {'PASS' if passed else 'FAIL'}")
    return not passed


def utilization(trie, target, tolerance):
    core = trie.core()
    used = sum(area(box) for _, cell, box in trie.components if not cell.kind.startswith("CORE SPACER"))
    percent = 100.0 * used / area(core)
    print(f"layout-targets: partition core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"cells, taps and macros {used:.1f} um2")
    return report("partition utilization", f"{percent:.2f}", f"{target} +- {tolerance}",
                  abs(percent - target) <= tolerance, "%")


def channels(top, limit):
    blocks = [(name, box) for name, cell, box in top.components if block(cell)]
    cells = [box for _, _, box in logic_cells(top)]
    die = top.die
    found = []

    # Gaps between facing blocks, and between a block and the die edge, with
    # no other block in the way
    for axis in (0, 1):
        other = 1 - axis
        for name, box in blocks:
            ahead = [(b[axis] - box[axis + 2], n, b) for n, b in blocks
                     if n != name and b[axis] >= box[axis + 2]
                     and min(b[other + 2], box[other + 2]) > max(b[other], box[other])]
            edges = [("die edge", box[axis + 2], die[axis + 2], box[other], box[other + 2]),
                     ("die edge", die[axis], box[axis], box[other], box[other + 2])]
            for gap, neighbour, nbox in ahead:
                low, high = max(nbox[other], box[other]), min(nbox[other + 2], box[other + 2])
                edges.append((neighbour, box[axis + 2], nbox[axis], low, high))
            for neighbour, start, end, low, high in edges:
                if end - start <= 1e-6:
                    continue
                span = [0.0, 0.0, 0.0, 0.0]
                span[axis], span[axis + 2], span[other], span[other + 2] = start, end, low, high
                if any(area(intersect(span, b)) > 0 for n, b in blocks if n not in (name, neighbour)):
                    continue
                inside = sum(1 for c in cells if contains(span, centre(c)))
                key = tuple(round(v, 3) for v in span)
                found.append((key, name, neighbour, end - start, inside))

    failed = False
    seen = set()
    for key, name, neighbour, width, inside in sorted(found, key=lambda item: -item[3]):
        if key in seen:
            continue
        seen.add(key)
        where = f"{name} to {neighbour}"
        if not inside:
            print(f"layout-targets: gap {where} {width:.2f} um holds no cells, so it is no channel")
            continue
        # Report the strips between a block and the die edge without judging
        # them. They hold the port logic (the west strip and the spine ends,
        # which the floorplan sizes for the input and output registers), and a
        # channel is the space between two blocks.
        if neighbour == "die edge":
            print(f"layout-targets: edge strip {where} ({inside} cells) {width:.2f} um, not a channel")
            continue
        failed |= report(f"channel {where} ({inside} cells)", f"{width:.2f}", limit, width <= limit + 1e-6, " um")
    if not seen:
        sys.exit("layout-targets: the top has no gaps between its blocks")
    return failed


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def contains(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def threshold_share(top, trie, copies, limit):
    levels = [("top", logic_cells(top), 1), ("partition", logic_cells(trie), copies)]
    total = sum(len(cells) * count for _, cells, count in levels)
    slvt = sum(sum(1 for _, cell, _ in cells if cell.name.endswith("_SL")) * count for _, cells, count in levels)
    for label, cells, count in levels:
        share = sum(1 for _, cell, _ in cells if cell.name.endswith("_SL"))
        print(f"layout-targets: {label} SLVT {share} of {len(cells)} cells, {count} cop{'y' if count == 1 else 'ies'}")
    percent = 100.0 * slvt / total
    return report(f"SLVT share of {total} cells", f"{percent:.2f}", limit, percent <= limit, "%")


def hold_buffers(top, trie, copies, limit, records):
    failed = False
    totals = [0.0, 0.0]
    for label, layout, count in (("top", top, 1), ("partition", trie, copies)):
        try:
            hold = HoldCells(records.get(label, []))
            cells = logic_cells(layout)
            stages = {name: hold.stage(name) for name, _, _ in cells}
        except ValueError as error:
            sys.exit(f"layout-targets: {label}: {error}, FAIL")
        held = [(name, cell, box) for name, cell, box in cells if stages[name]]
        cell_area = sum(area(box) for _, _, box in cells)
        hold_area = sum(area(box) for _, _, box in held)
        for stage in STAGES:
            boxes = [box for name, _, box in held if stages[name] == stage]
            print(f"layout-targets: {label} hold cells of the {stage} stage {len(boxes)}, "
                  f"{sum(area(box) for box in boxes):.1f} um2")
        totals[0] += count * hold_area
        totals[1] += count * cell_area
        percent = 100.0 * hold_area / cell_area
        failed |= report(f"{label} hold buffers {len(held)}, {hold_area:.1f} of {cell_area:.1f} um2",
                         f"{percent:.2f}", limit, percent < limit, "%")
    percent = 100.0 * totals[0] / totals[1]
    failed |= report(f"all levels hold buffers {totals[0]:.1f} of {totals[1]:.1f} um2", f"{percent:.2f}",
                     limit, percent < limit, "%")
    return failed


def clock_source(netlist, net, macros, limit=64):
    # Walk up the clock net through buffers and inverters to its source
    for _ in range(limit):
        name, pin = netlist.drivers.get(net, (None, None))
        if name is None:
            return ("undriven", net)
        if name == "":
            return ("port", net)
        master, pins = netlist.instances[name]
        if master.startswith("ICG"):
            return ("gate", name)
        path = single_path(master, macros)
        if path is None:
            return ("logic", name)
        net = pins[path[0]]
    return ("loop", net)


def gated_flops(top_path, trie_path, macros, limit):
    top = Netlist(top_path, macros)
    trie = Netlist(trie_path, macros)
    copies = {name: pins for name, (master, pins) in top.instances.items() if master == "lpm_trie"}
    if not copies:
        sys.exit("layout-targets: the top netlist has no partition copy")

    def flops(netlist):
        return [(name, pins["CLK"]) for name, (master, pins) in netlist.instances.items()
                if "CLK" in pins and not master.startswith("ICG") and master in macros and not block(macros[master])]

    counts = {"gate": 0, "port": 0, "logic": 0, "undriven": 0, "loop": 0}
    top_flops = flops(top)
    for name, net in top_flops:
        counts[clock_source(top, net, macros)[0]] += 1
    trie_flops = flops(trie)
    for copy, pins in sorted(copies.items()):
        for name, net in trie_flops:
            kind, where = clock_source(trie, net, macros)
            if kind == "port" and where == "clk":
                kind, where = clock_source(top, pins["clk"], macros)
            counts[kind] += 1
    total = len(top_flops) + len(copies) * len(trie_flops)
    print(f"layout-targets: flops {len(top_flops)} in the top and {len(trie_flops)} in each of {len(copies)} "
          f"partitions, clocked from a gate {counts['gate']}, a port {counts['port']}, other logic "
          f"{counts['logic']}, nothing {counts['undriven'] + counts['loop']}")
    percent = 100.0 * counts["gate"] / total
    return report("flops behind clock gates", f"{percent:.2f}", f"at least {limit}", percent >= limit, "%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trie-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--trie-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--max-channel-um", type=float, required=True)
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    parser.add_argument("--max-hold-area-pct", type=float, required=True)
    parser.add_argument("--min-gated-pct", type=float, required=True)
    parser.add_argument("--restored", action="append", default=[], metavar="LEVEL=FILE",
                        help="the recover stage's record of restored buffers, for top or partition")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    for path in args.lef:
        for site, height in re.findall(r"^SITE (\S+)\s.*?SIZE \S+ BY (\S+) ;", Path(path).read_text(), re.M | re.S):
            SITE_HEIGHT.setdefault(site, float(height))
    print(f"layout-targets: reading {args.trie_def}")
    trie = Layout(args.trie_def, macros)
    print(f"layout-targets: reading {args.top_def}")
    top = Layout(args.top_def, macros)

    failed = utilization(trie, args.utilization, args.utilization_tolerance)
    failed |= channels(top, args.max_channel_um)
    failed |= threshold_share(top, trie, args.copies, args.max_slvt_pct)
    records = {}
    for entry in args.restored:
        level, _, path = entry.partition("=")
        if level not in ("top", "partition") or not path:
            sys.exit(f"layout-targets: cannot read --restored {entry}, FAIL")
        records.setdefault(level, []).append(path)
    failed |= hold_buffers(top, trie, args.copies, args.max_hold_area_pct, records)
    failed |= gated_flops(args.top_netlist, args.trie_netlist, macros, args.min_gated_pct)
    print(f"layout-targets: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
