#!/usr/bin/env python3
"""Trie partition floorplan and scan check"""

import argparse
import fnmatch
import json
import re
import sys

from flowdata import parse_def, parse_lef_pins, parse_lef_sizes, parse_settings

# Pin edge of each interface, from the partition's port table
PIN_RULES = [
    ("lookup in", r"lk_in_", "east", "north half"),
    ("lookup out", r"lk_out_", "east", "south half"),
    ("clock", r"clk$", "east", "middle"),
    ("reset", r"srst_n$", "east", "any"),
    ("write chain", r"chain_(in|out)\[", "south", "any"),
    ("write pending", r"wr_pending$", "south", "any"),
    ("test", r"scan_(en|in|out)", "south", "any"),
]
NODE_MACRO = "fakeram_256x128"
BACKTRACK_MACRO = "fakeram7_256x32"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self):
        self.misses = []

    def figure(self, name, value, good, rule):
        state = "ok" if good else "MISS"
        print(f"  {state:4}  {name}: {value} ({rule})")
        if not good:
            self.misses.append(name)


def oriented(orient, width, height, x, y):
    """Place of a point of an R0 macro after the DEF orientation, relative to its origin."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
    }[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    sizes, classes = parse_lef_sizes(args.lef)
    layout = parse_def(args.def_file)
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    check = Check()
    print(f"check_floorplan: {args.def_file}")

    # Outline
    print("outline")
    die = layout["die"]
    rows = layout["rows"]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    core = plan["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.figure("die", f"{width:.2f} x {height:.2f} um", all(abs(a - b) < 0.01 for a, b in zip(die, plan["die"])),
                 "as planned from the fixed outline")
    outside = [r for r in rows if r[0] < core[0] - 0.001 or r[2] > core[2] + 0.001 or r[1] < core[1] - 0.001
               or r[1] + float(settings["row_height"]) > core[3] + 0.001]
    check.figure("rows outside the core", len(outside), not outside, "none")
    aspect = height / width
    check.figure("aspect", f"{aspect:.2f}", abs(aspect - float(settings["aspect_target"])) <= 0.2,
                 f"within 0.2 of {settings['aspect_target']}")

    # Utilization
    print("utilization")
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        sys.exit(f"check_floorplan: no LEF size for {missing[:10]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    check.figure("unplaced cells", len(unplaced), not unplaced, "none")
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                     if classes[c["master"]] == "BLOCK")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                    if classes[c["master"]] != "BLOCK")
    utilization = 100 * (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check.figure("utilization now", f"{utilization:.1f}%", utilization <= target + tolerance,
                 f"at most {target + tolerance:.0f}%, since layout only adds cells")
    scan_cells = plan["area"]["standard"] + plan["area"]["scan"] + plan["area"]["taps"]
    expected_cells = max(cell_area, plan["area"]["expected_after_layout"] + plan["area"]["taps"])
    projected = 100 * (expected_cells + macro_area) / core_area
    check.figure("utilization when routed", f"{projected:.1f}%", abs(projected - target) <= tolerance,
                 f"{target:.0f} +- {tolerance:.0f}%, cells grow {float(settings['layout_growth']) * 100:.0f}% "
                 f"from {scan_cells:.0f} um2 with scan")

    # Macros
    print("macros")
    macros = {n: c for n, c in components.items() if classes.get(c["master"]) == "BLOCK"}
    node = {n: c for n, c in macros.items() if c["master"] == NODE_MACRO}
    backtrack = {n: c for n, c in macros.items() if c["master"] == BACKTRACK_MACRO}
    check.figure("macros", f"{len(node)} node and leaf, {len(backtrack)} backtrack",
                 len(node) == 6 and len(backtrack) == 2 and len(macros) == 8, "6 and 2")
    boxes = {}
    for name, comp in macros.items():
        w, h = sizes[comp["master"]]
        boxes[name] = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
    for name, box in sorted(boxes.items()):
        inside = box[0] >= core[0] - 0.01 and box[1] >= core[1] - 0.5 and box[2] <= core[2] + 0.01 \
            and box[3] <= core[3] + 0.5
        fixed = macros[name]["status"] in ("FIXED", "COVER")
        overlaps = [o for o, other in boxes.items() if o != name and box[0] < other[2] - 0.001
                    and other[0] < box[2] - 0.001 and box[1] < other[3] - 0.001 and other[1] < box[3] - 0.001]
        check.figure(f"{name} place", f"({box[0]:.2f}, {box[1]:.2f}) {macros[name]['orient']}",
                     inside and fixed and not overlaps, "fixed, inside the core, overlapping no macro")

    # Two rows of node and leaf macros with the corridor between them
    middle = (core[1] + core[3]) / 2
    south = [boxes[n] for n in node if boxes[n][3] <= middle]
    north = [boxes[n] for n in node if boxes[n][1] >= middle]
    check.figure("macro rows", f"{len(north)} north, {len(south)} south", len(north) == 3 and len(south) == 3,
                 "three columns in two rows")
    if north and south:
        corridor = min(b[1] for b in north) - max(b[3] for b in south)
        check.figure("corridor", f"{corridor:.2f} um", corridor >= float(settings["row_corridor"]),
                     f"at least {settings['row_corridor']} um")
    if backtrack:
        east_gap = core[2] - max(boxes[n][2] for n in backtrack)
        check.figure("backtrack macros", f"{east_gap:.2f} um from the inner edge", east_gap <= 1.0,
                     "against the inner (east) edge")

    # Orientation: pins face a logic channel, clock and address pins face the corridor
    lef_files = {NODE_MACRO: None, BACKTRACK_MACRO: None}
    for path in args.lef:
        for master in lef_files:
            if re.search(rf"^MACRO\s+{master}\b", open(path).read(), re.M):
                lef_files[master] = path
    planned = {p["instance"]: p["orientation"] for p in plan["macros"].values()}
    dbu_orient = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS"}
    channel = float(settings["logic_channel_min"])
    for name, comp in sorted(macros.items()):
        w, h = sizes[comp["master"]]
        lef_pins = parse_lef_pins(lef_files[comp["master"]], comp["master"])
        clock = lef_pins["clk"]
        pin_x, clock_y = oriented(comp["orient"], w, h, clock[1], (clock[2] + clock[4]) / 2)
        facing = "west" if pin_x < w / 2 else "east"
        box = boxes[name]
        front = (box[0] - channel, box[1], box[0], box[3]) if facing == "west" else \
            (box[2], box[1], box[2] + channel, box[3])
        blocked = front[0] < core[0] - 0.01 or front[2] > core[2] + 0.01 or any(
            o != name and front[0] < b[2] - 0.001 and b[0] < front[2] - 0.001 and front[1] < b[3] and b[1] < front[3]
            for o, b in boxes.items())
        check.figure(f"{name} pins", f"face {facing}", not blocked, f"{channel} um of channel in front")
        if comp["master"] == NODE_MACRO:
            toward = "down" if box[1] >= middle else "up"
            good = (clock_y < h / 2) if toward == "down" else (clock_y > h / 2)
            check.figure(f"{name} clock pin", f"{'low' if clock_y < h / 2 else 'high'} end", good,
                         "at the corridor end")
        check.figure(f"{name} orientation", comp["orient"], dbu_orient.get(planned.get(name)) == comp["orient"],
                     f"planned {planned.get(name)}")

    # Keep-outs around the macros
    print("keep-outs")
    halo = float(settings["macro_halo"])
    inside_halo = []
    for cname, comp in components.items():
        if classes.get(comp["master"]) == "BLOCK" or comp["x"] is None:
            continue
        w, h = sizes[comp["master"]]
        cell = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
        for box in boxes.values():
            if cell[0] < box[2] + halo - 0.001 and box[0] - halo < cell[2] - 0.001 and \
                    cell[1] < box[3] + halo - 0.001 and box[1] - halo < cell[3] - 0.001:
                inside_halo.append(cname)
                break
    check.figure("cells within keep-outs", len(inside_halo), not inside_halo,
                 f"none within {halo} um of a macro")
    for cname in inside_halo[:5]:
        print(f"        {cname} at ({components[cname]['x']:.2f}, {components[cname]['y']:.2f})")
    rows_in_halo = [r for r in rows for box in boxes.values()
                    if r[0] < box[2] + halo - 0.001 and box[0] - halo < r[2] - 0.001
                    and r[1] < box[3] + halo - 0.001 and box[1] - halo < r[1] + float(settings["row_height"]) - 0.001]
    check.figure("rows within keep-outs", len(rows_in_halo), not rows_in_halo, "none")
    unguarded = [name for name, box in boxes.items() if not any(
        b[0] <= max(box[0] - halo, core[0]) + 0.01 and b[1] <= max(box[1] - halo, core[1]) + 0.01
        and b[2] >= min(box[2] + halo, core[2]) - 0.01 and b[3] >= min(box[3] + halo, core[3]) - 0.01
        for b in layout["blockages"])]
    check.figure("macros without a keep-out blockage", len(unguarded), not unguarded,
                 "each macro's halo held by a placement blockage for global placement")

    # Pins by interface and edge
    print("pins")
    edge_layer = {"east": settings["pin_layer_east"], "south": settings["pin_layer_south"]}
    signal_pins = {n: p for n, p in pins.items() if not p["special"]}
    by_interface = {}
    for name, pin in sorted(signal_pins.items()):
        rule = next((r for r in PIN_RULES if re.match(r[1], name)), None)
        if rule is None:
            check.figure(f"pin {name}", "no interface", False, "every port has an edge")
            continue
        label, pattern, side, band = rule
        if pin["x"] is None:
            edge = "unplaced"
        elif abs(pin["x"] - die[2]) < 0.5:
            edge = "east"
        elif abs(pin["x"] - die[0]) < 0.5:
            edge = "west"
        elif abs(pin["y"] - die[1]) < 0.5:
            edge = "south"
        elif abs(pin["y"] - die[3]) < 0.5:
            edge = "north"
        else:
            edge = "inside"
        band_ok = {"north half": pin["y"] is not None and pin["y"] > height / 2,
                   "south half": pin["y"] is not None and pin["y"] < height / 2,
                   "middle": pin["y"] is not None and abs(pin["y"] - height / 2) <= 2.0,
                   "any": True}[band]
        good = edge == side and band_ok and pin["layer"] == edge_layer.get(side)
        entry = by_interface.setdefault(label, [0, 0, side, band])
        entry[0] += 1
        if not good:
            entry[1] += 1
            print(f"        {name}: {edge} edge at ({pin['x']}, {pin['y']}) on {pin['layer']}")
    for label, (count, bad, side, band) in by_interface.items():
        where = f"{side} edge" + ("" if band == "any" else f", {band}")
        check.figure(f"{label} pins", f"{count - bad} of {count}", bad == 0,
                     f"on the {where}, on {edge_layer[side]}")

    # Routing layers
    print("layers")
    top = settings["top_routing_layer"]
    limit = LAYER_ORDER.index(top)
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.figure(key, settings[key], LAYER_ORDER.index(high) <= limit, f"up to {top}")
    used = set(layout["wire_layers"]) | set(layout["special_layers"])
    for pin in pins.values():
        used.update(pin["layers"])
    high_layers = sorted(l for l in used if l in LAYER_ORDER and LAYER_ORDER.index(l) > limit)
    check.figure("layers in the layout", " ".join(sorted(used)) or "none", not high_layers, f"up to {top}")
    supply_layers = sorted({l for p in pins.values() if p["special"] for l in p["layers"]})
    check.figure("supply pins", " ".join(supply_layers), supply_layers == [settings["strap_layer"]],
                 f"the {settings['strap_layer']} straps")

    # Scan chains
    print("scan")
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    spare_flops = {n for n in flops if n.startswith("spare_")}
    flops -= spare_flops
    plain = sorted(n for n, c in components.items() if re.match(r"(DFF|DHL|DLL|ASYNC)", c["master"])
                   and not fnmatch.fnmatchcase(n, settings["scan_skip"]))
    check.figure("flops without scan", len(plain), not plain, "none but synchronizer first stages")
    loads = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
    pin_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_of[(inst, pin)] = net
    def reach(net):
        """Scan inputs and ports behind a net, through buffers and inverters that repair added."""
        found_si, found_ports, frontier, visited = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if inst == "PIN":
                    found_ports.append(pin)
                elif pin == "SI" and inst in flops:
                    found_si.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV)", master):
                    frontier.append(pin_of.get((inst, "Y")))
        return found_si, found_ports

    chains = int(settings["scan_chains"])
    seen = set()
    for chain in range(chains):
        net = pin_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        ended = None
        while net is not None:
            next_si, ports = reach(net)
            if len(next_si) != 1:
                ended = next((p for p in ports if p.startswith("scan_out")), None)
                if len(next_si) > 1:
                    print(f"        chain {chain} forks at net {net}")
                break
            flop = next_si[0]
            if flop in seen:
                print(f"        chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = pin_of.get((flop, "QN"))
        check.figure(f"chain {chain}", f"{length} flops, ends at {ended}",
                     length > 0 and ended == f"scan_out[{chain}]", f"from scan_in[{chain}] to scan_out[{chain}]")
    check.figure("chains", chains, len(seen) == len(flops) and flops,
                 f"{len(seen)} of {len(flops)} scan flops on them, each once")

    # Spare flops keep SI and SE on their cluster's tie net until a fix takes them
    untied = sorted(n for n in spare_flops
                    if not all((pin_of.get((n, pin)) or "").startswith("spare_") for pin in ("SI", "SE")))
    check.figure("spare flops", f"{len(spare_flops)} off the chains, {len(untied)} with SI or SE untied",
                 not untied, "SI and SE on a spare tie net")

    # Scan enable through buffers only
    reached = set()
    frontier = [pin_of.get(("PIN", "scan_en"))]
    depth = 0
    while frontier and depth < 20:
        following = []
        for net in frontier:
            for inst, pin in loads.get(net, []):
                if inst in flops and pin == "SE":
                    reached.add(inst)
                elif pin == "A" and components.get(inst, {}).get("master", "").startswith("BUF"):
                    following.append(pin_of.get((inst, "Y")))
        frontier = [n for n in following if n]
        depth += 1 if frontier else 0
    check.figure("scan enable", f"{len(reached)} flops through {depth} buffer levels",
                 len(reached) == len(flops) and depth >= 2, "every flop, through a buffer tree")

    if check.misses:
        print(f"check_floorplan: FAIL, {len(check.misses)} misses: {', '.join(check.misses)}")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
