#!/usr/bin/env python3
# Standard-cell power breakdown

import argparse
import collections
import fnmatch
import gzip
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

from hold_cells import HOLD_CELLS, HoldCells

# Cell classes by the name within its level, in the order they are tried. The
# flow's scripts and the repair commands give these names.
NAME_CLASSES = [
    ("field", "revision field", r"u_ahb\.u_revision\d+\..*", "top"),
    ("spare", "spare cells", r"spare_.*", None),
    ("htree", "H-tree buffers", r"clock_(entry|centre|west|east|core_tap)", "top"),
    ("clock_tree", "clock tree builder buffers", r"clkbuf_.*", None),
    ("clock_tree", "partition clock root and taps", r"clock_root\d*|clock_tap_(east|west)", "partition"),
    ("clock_tree", "SRAM clock buffers", r"sram_clock_buffer\d*", "partition"),
    ("clock_tree", "centre tap delay buffers", r"clock_core_delay_\d*", "top"),
    ("clock_tree", "stream balance buffers", r"clock_balance_\d+_\d*", "top"),
    ("corridor", "corridor repeaters", r"corridor\d*", "partition"),
    ("scan_hold", "hand-placed scan input hold buffers", r"scan_hold_\d+_\d+_\d*", "top"),
    ("scan_in", "scan input buffers", r"scan_in\d+_buffer", None),
    ("scan_enable", "scan enable tree buffers", r"scan_enable_\d+_\d+_buffer|scan_enable_port\d*|scan_en_port_\d*",
     None),
    ("hold", "hold buffers", "|".join(pattern for _, pattern in HOLD_CELLS), None),
    ("repair", "repair buffers", r"(rebuffer|load_slew|fanout|max_length|split|wire|eco_repeater|eco_fanout)\d+",
     None),
    ("port", "port buffers", r"(input|output)\d+", None),
    ("remap", "gates remapped by the repair", r"remap\d+", None),
    ("synthesis", "synthesized gates", r"_\d+_", None),
]
RTL_NAME = re.compile(r".*(\$_|\.).*")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")

# Rows of the breakdown, and the classes that each row takes
ROWS = [
    ("htree", "H-tree buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("clock_pins", "register clock pins"),
    ("sequential", "registers, other than clock pins"),
    ("combinational", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("scan_enable", "scan enable tree"),
    ("scan_buffers", "scan input buffers"),
    ("corridor", "corridor repeaters"),
    ("spare", "spare cells"),
    ("field", "revision field"),
]
CLOCK_ROWS = ("htree", "clock_tree", "clock_gate", "clock_pins")
ROW_OF = {"remap": "combinational", "synthesis": "combinational", "scan_hold": "scan_buffers",
          "scan_in": "scan_buffers"}

# Classes that no lever may touch, apart from the clock tree by the clock lever
OUT_OF_BOUNDS = {"htree", "clock_tree", "clock_gate", "field", "spare", "scan_hold", "corridor", "scan_enable"}

CELL = re.compile(r"(?P<function>[A-Za-z0-9]+?)x(?P<drive>\d+p\d+|\d+|p\d+)(?P<flavour>[a-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_ORDER = ("SLVT", "LVT", "RVT")
ESTIMATE = "(estimate)"
NUMBER = re.compile(r"-?[\d.]+|-")


def fail(message):
    print(f"power-breakdown: {message}, FAIL")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing, so its session did not end")
    return path


def read_tsv(path, columns):
    rows = []
    for line in need(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != columns:
            fail(f"cannot read the line '{line}' of {path}")
        rows.append(fields)
    return rows


def read_power(path):
    """Instance powers in W, one entry for each instance. The report escapes
    brackets in names and can list a partition cell twice, so repeats must
    agree."""
    powers = {}
    for entry in json.loads(need(path).read_text()):
        name = re.sub(r"\\(.)", r"\1", entry["name"])
        figures = (entry["internal"], entry["switching"], entry["leakage"])
        if name in powers and powers[name] != figures:
            fail(f"{path} gives {name} two different powers")
        powers[name] = figures
    return powers


def drive_value(text):
    return float(text.replace("p", "."))


def parse_cell(master):
    match = CELL.match(master)
    if not match:
        return None
    return match.group("function") + match.group("flavour"), match.group("drive"), VT_NAMES[match.group("vt")]


def split_level(name, partitions):
    head, _, rest = name.partition("/")
    if rest and head in partitions:
        return head, rest
    return "top", name


def classify(local, level, master, kind, in_scan_tree, in_scan_input):
    """Class and the pattern label of one cell. The scan enable tree and the
    buffer chains into the partitions' scan inputs are found by walking the
    netlist, since the repair puts buffers of its own names into both."""
    if PHYSICAL.match(master):
        return "physical", "tap, fill and decap cells"
    if kind == "macro":
        return "macro", "SRAM macros"
    scope = "top" if level == "top" else "partition"
    found = None
    for key, label, pattern, where in NAME_CLASSES:
        if (where is None or where == scope) and re.fullmatch(pattern, local):
            found = (key, label)
            break
    if kind == "clock_gate" and (found is None or found[0] not in ("spare", "field")):
        return "clock_gate", "clock gate cells"
    if found and found[0] in ("field", "spare", "htree", "clock_tree", "corridor", "scan_hold", "scan_in"):
        return found
    if in_scan_tree:
        if found and found[0] == "scan_enable":
            return found
        return "scan_enable", f"{found[1] if found else 'other buffers'} on the scan enable tree"
    if in_scan_input:
        return "scan_hold", f"{found[1] if found else 'other buffers'} into a partition's scan input"
    if found:
        return found
    if kind == "register":
        return "sequential", "registers named from the RTL" if RTL_NAME.match(local) else "other registers"
    if RTL_NAME.match(local):
        return "combinational", "cells named from the RTL"
    return "unmatched", "no pattern"


def read_liberty(paths):
    """Average leakage of each cell in the libraries, and every cell name"""
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            for block in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", chunk):
                if "when" in block or "VSS" in block:
                    continue
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", block)
                if value:
                    leakage[name] = float(value.group(1))
                    break
            leakage.setdefault(name, None)
    return leakage


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table(headers, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join("-" * width for width in widths)
    out.append(line)
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    out.append(line)
    for row in rows:
        out.append("  ".join(str(cell).rjust(width) if NUMBER.fullmatch(str(cell)) else str(cell).ljust(width)
                             for cell, width in zip(row, widths)).rstrip())
    out.append(line)
    out.append("")


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", nargs=3, action="append", required=True, metavar=("CORNER", "WINDOW", "FOLDER"))
    parser.add_argument("--timing", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FOLDER"))
    parser.add_argument("--typical", required=True, help="name of the corner that the breakdown is made at")
    parser.add_argument("--liberty", nargs="+", required=True, help="the typical corner's cell libraries")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cell patterns that the flow bars")
    parser.add_argument("--boundary-flops", required=True, help="table of the top's boundary flops")
    parser.add_argument("--boundary-count", type=int, required=True, help="the number of boundary flops")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--root-arrays", type=int, required=True, help="the number of root arrays at the top")
    parser.add_argument("--period-ns", type=float, required=True, help="period of the lookup clock")
    parser.add_argument("--guard-ps", type=float, required=True, help="setup guard of the Vt and sizing levers")
    parser.add_argument("--slack-bins-ps", type=float, nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="layout and activity files, for their digests")
    parser.add_argument("--run", required=True, help="the build and commit that the figures come from")
    parser.add_argument("--restored", action="append", default=[], metavar="LEVEL=FILE",
                        help="the recover stage's record of restored buffers, for top or partition")
    parser.add_argument("--out", required=True)
    parser.add_argument("--figures", required=True, help="the same figures as JSON")
    args = parser.parse_args()

    report = []
    figures = {}

    def say(line):
        print(f"power-breakdown: {line}")

    # Read every power session
    sessions = {}
    for corner, window, folder in args.power:
        folder = Path(folder)
        sessions[corner, window] = {
            "cells": read_power(folder / "cells.json"),
            "groups": json.loads(need(folder / "groups.json").read_text()),
            "folder": folder,
        }
    corners = list(dict.fromkeys(corner for corner, _ in sessions))
    windows = list(dict.fromkeys(window for _, window in sessions))
    if args.typical not in corners or "workload" not in windows or "idle" not in windows:
        fail("the typical corner's workload and idle sessions are both needed")
    typical = args.typical
    base = sessions[typical, "workload"]["folder"]

    # Classify every cell of the typical workload session's table
    partitions = set()
    cell_rows = read_tsv(base / "cells.tsv", 6)
    for name, *_ in cell_rows:
        head, _, rest = name.partition("/")
        if rest:
            partitions.add(head)
    if len(partitions) != args.partitions:
        fail(f"{len(partitions)} partition copies in {base / 'cells.tsv'}, expected {args.partitions}")
    partitions = sorted(partitions)
    records = {}
    for entry in args.restored:
        level, _, path = entry.partition("=")
        if level not in ("top", "partition") or not path:
            fail(f"cannot read --restored {entry}")
        records.setdefault(level, []).append(path)
    hold_cells = {level: HoldCells(records.get(level, [])) for level in ("top", "partition")}
    cells = {}
    patterns = collections.Counter()
    unmatched = []
    for name, master, kind, clock_tree, scan_tree, scan_input in cell_rows:
        level, local = split_level(name, partitions)
        # A buffer that the recover stage put back is classed as the one that
        # it stands for
        origin = hold_cells["top" if level == "top" else "partition"].origin(local)
        key, label = classify(origin, level, master, kind, scan_tree == "1", scan_input == "1")
        if key == "unmatched":
            key = "sequential" if kind == "register" else "combinational"
            unmatched.append((name, master, key))
        # A cell that the flow inserted for hold goes to the hold row whatever
        # its class, as layout-targets counts it (hold_cells.py)
        try:
            held = hold_cells["top" if level == "top" else "partition"].stage(local)
        except ValueError as error:
            fail(f"{level}: {error}")
        row = "hold" if held and key not in ("physical", "macro") else ROW_OF.get(key, key)
        cells[name] = {"level": level, "local": local, "master": master, "kind": kind, "class": key,
                       "row": row, "clock_walk": clock_tree == "1"}
        patterns[("partition" if level != "top" else "top", key, label)] += 1

    # Hold the name classes of the clock network to the walk of the clock trees
    clock_classes = {"htree", "clock_tree", "clock_gate"}
    named_off_walk = [name for name, cell in cells.items() if cell["class"] in clock_classes and not cell["clock_walk"]]
    walk_unnamed = [name for name, cell in cells.items() if cell["clock_walk"] and cell["class"] not in clock_classes]

    # Mark the boundary flops
    boundary = set()
    for line in Path(args.boundary_flops).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        boundary.add(line.split("\t")[1])
    missing_boundary = sorted(name for name in boundary if name not in cells)
    for name in boundary & set(cells):
        cells[name]["boundary"] = True
    if len(boundary) != args.boundary_count:
        fail(f"{args.boundary_flops} lists {len(boundary)} boundary flops, expected {args.boundary_count}")

    # Each register's clock pin power, from the session with its other pins silenced
    clock_pin_power = {}
    register_activity = {}
    for window in windows:
        folder = sessions[typical, window]["folder"]
        silenced = read_power(folder / "clock_pins.json")
        clock_pin_power[window] = {name: power[0] for name, power in silenced.items()}
        register_activity[window] = {name: (clock, float(period) * 1e-12, float(clock_density), float(output))
                                     for name, clock, period, clock_density, output
                                     in read_tsv(folder / "registers.tsv", 5)}

    # Hold the lookup clock's period in the sessions to the design file's
    periods = {activity[1] for window in windows for activity in register_activity[window].values()
               if activity[0] == "clk"}
    wanted = args.period_ns * 1e-9
    if not periods or any(abs(period - wanted) > 0.01 * wanted for period in periods):
        fail(f"the sessions time clk at {sorted(p * 1e12 for p in periods)} ps, the design file at {wanted * 1e12:g} ps")

    # Sum the power of each row, level and session
    levels = ["partition", "top", "whole"]

    def sums(corner, window):
        powers = sessions[corner, window]["cells"]
        pins = clock_pin_power.get(window, {}) if corner == typical else {}
        total = {(level, row): [0.0, 0.0, 0.0] for level in ("top", *partitions) for row, _ in ROWS}
        missing = 0
        for name, cell in cells.items():
            if cell["class"] in ("physical", "macro"):
                continue
            if name not in powers:
                missing += 1
                continue
            internal, switching, leakage = powers[name]
            row = cell["row"]
            if corner == typical and cell["class"] == "sequential" and name in pins:
                pin = min(pins[name], internal)
                total[cell["level"], "clock_pins"][0] += pin
                internal -= pin
            figures_row = total[cell["level"], row]
            figures_row[0] += internal
            figures_row[1] += switching
            figures_row[2] += leakage
        if missing:
            fail(f"{missing} standard cells have no power in {corner} {window}")
        result = {}
        for row, _ in ROWS:
            top = total["top", row]
            copies = [total[name, row] for name in partitions]
            whole = [top[index] + sum(copy[index] for copy in copies) for index in range(3)]
            mean = [sum(copy[index] for copy in copies) / len(copies) for index in range(3)]
            result[row] = {"partition": mean, "top": top, "whole": whole}
        per_copy = {name: sum(sum(total[name, row]) for row, _ in ROWS) for name in partitions}
        return result, per_copy

    breakdowns = {}
    for corner, window in sessions:
        breakdowns[corner, window] = sums(corner, window)

    # Hold the sum of the cells to the groups' total without macros and pads
    for (corner, window), session in sessions.items():
        groups = session["groups"]
        group_total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        cell_total = sum(sum(figures["whole"]) for figures in breakdowns[corner, window][0].values())
        off = abs(cell_total - group_total) / group_total * 100 if group_total else 100
        if off > 0.1:
            fail(f"{corner} {window}: the cells add up to {cell_total * 1e3:.4f} mW, the groups to "
                 f"{group_total * 1e3:.4f} mW")

    # Report header
    report.append("Standard-cell power breakdown")
    report.append("=============================")
    report.append("")
    report.append(f"Run: {args.run}")
    report.append("Every figure is an estimate: it rests on the SRAM models' pin loads and read data, on the")
    report.append("bench's activity and on the kit's typical view (its SS and FF views where a line says so).")
    report.append("SRAM macro power is left out: the models give one figure per macro.")
    report.append("")
    report.append("Inputs (sha256, first 16 digits):")
    for path in args.inputs:
        report.append(f"  {digest(path)}  {path}")
    report.append("")

    # Pattern table
    report.append("Cell classes by name and master")
    report.append("")
    rows = [(scope, key, label, count) for (scope, key, label), count in sorted(patterns.items())]
    table(["level", "class", "pattern", "cells"], rows, report)
    report.append(f"Cells that match no pattern: {len(unmatched)}"
                  + (", counted by function:" if unmatched else ""))
    for name, master, key in unmatched[:40]:
        report.append(f"  {name} {master} ({key})")
    report.append(f"Clock network cells by name off the walk of the clock trees: {len(named_off_walk)}")
    for name in named_off_walk[:20]:
        report.append(f"  {name}")
    report.append(f"Cells on the walk of the clock trees that no clock pattern names: {len(walk_unnamed)}")
    for name in walk_unnamed[:20]:
        report.append(f"  {name} {cells[name]['master']}")
    report.append(f"Boundary flops of the table missing from the netlist: {len(missing_boundary)}")
    report.append(f"Revision field cells: {sum(1 for cell in cells.values() if cell['class'] == 'field')}")
    report.append("")
    say(f"{len(cells)} cells, {len(unmatched)} match no pattern, {len(walk_unnamed)} clock tree cells unnamed, "
        f"{len(named_off_walk)} named clock cells off the tree")

    # Breakdown at the typical corner
    for window in ("workload", "idle"):
        result, per_copy = breakdowns[typical, window]
        title = "full load" if window == "workload" else "idle"
        report.append(f"Standard-cell power at the typical corner, {title} ({window} window) {ESTIMATE}")
        report.append("")
        rows = []
        totals = {level: [0.0, 0.0, 0.0] for level in levels}
        for row, label in ROWS:
            values = []
            for level in levels:
                internal, switching, leakage = result[row][level]
                values += [fmt(internal * 1e3), fmt(switching * 1e3), fmt(leakage * 1e6, 2),
                           fmt((internal + switching + leakage) * 1e3)]
                for index, value in enumerate((internal, switching, leakage)):
                    totals[level][index] += value
            rows.append([label] + values)
            if row == "clock_pins":
                clock_values = []
                for level in levels:
                    clock = [sum(result[name][level][index] for name in CLOCK_ROWS) for index in range(3)]
                    clock_values += [fmt(clock[0] * 1e3), fmt(clock[1] * 1e3), fmt(clock[2] * 1e6, 2),
                                     fmt(sum(clock) * 1e3)]
                rows.append(["  clock network"] + clock_values)
        rows.append(["total"] + [item for level in levels for item in
                                 (fmt(totals[level][0] * 1e3), fmt(totals[level][1] * 1e3),
                                  fmt(totals[level][2] * 1e6, 2), fmt(sum(totals[level]) * 1e3))])
        headers = ["row"]
        for level in ("partition", "top", "whole"):
            short = {"partition": "part", "top": "top", "whole": "all"}[level]
            headers += [f"{short} int", f"{short} sw", f"{short} leak", f"{short} total"]
        table(headers, rows, report)
        report.append("Internal, switching and total power in mW, leakage in uW. part: the mean of the "
                      + str(len(partitions)) + " partition")
        report.append("copies; top: the top's own cells; all: the top with its " + str(len(partitions)) + " partitions.")
        report.append("Per copy, total mW: " + ", ".join(f"{name} {per_copy[name] * 1e3:.3f}" for name in partitions))
        report.append("")
        figures[f"{typical}_{window}"] = {row: result[row] for row, _ in ROWS}
        whole = sum(totals["whole"])
        clock = sum(sum(result[name]["whole"]) for name in CLOCK_ROWS)
        say(f"{typical} {window}: {whole * 1e3:.3f} mW standard cells, clock network {clock * 1e3:.3f} mW "
            f"({100 * clock / whole:.1f}%), leakage {totals['whole'][2] * 1e6:.2f} uW {ESTIMATE}")

    # Clock network cells by pattern
    report.append(f"Clock network cells by pattern at the typical corner, full load {ESTIMATE}")
    report.append("")
    powers = sessions[typical, "workload"]["cells"]
    idle_powers = sessions[typical, "idle"]["cells"]
    by_pattern = {}
    for name, cell in cells.items():
        if cell["class"] in ("htree", "clock_tree", "clock_gate"):
            scope = "partition" if cell["level"] != "top" else "top"
            label = classify(cell["local"], cell["level"], cell["master"], cell["kind"], False, False)[1]
            entry = by_pattern.setdefault((scope, label), [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += sum(powers[name][:2])
            entry[2] += powers[name][2]
            entry[3] += sum(idle_powers[name])
    rows = []
    for (scope, label), (count, dynamic, leakage, idle) in sorted(by_pattern.items()):
        copies = len(partitions) if scope == "partition" else 1
        rows.append([scope, label, count // copies, fmt(dynamic / copies * 1e3), fmt(leakage / copies * 1e6, 2),
                     fmt(idle / copies * 1e3)])
    table(["level", "pattern", "cells", "full mW", "leak uW", "idle mW"], rows, report)
    report.append("The partition's lines are for one copy. Full load is internal and switching power, and the")
    report.append("switching of a buffer includes the wire and clock pins that it drives.")
    report.append("")

    report.append("Register clock pins: the internal power of every register in a second report of the same")
    report.append("session in which all its other pins are held at their own duty without toggles, so that")
    report.append("only its clock edges draw. It is taken out of the registers' row and counted in the clock")
    report.append("network. The clock pins' capacitance is in the switching of the tree cells that drive them.")
    macro_pins = {}
    for window in windows:
        silenced = sessions[typical, window]["cells"]
        pins = clock_pin_power[window]
        macros = [name for name, cell in cells.items() if cell["class"] == "macro"]
        macro_pins[window] = (sum(pins.get(name, 0.0) for name in macros), sum(silenced[name][0] for name in macros))
    report.append("SRAM clock pins, by the same method on the SRAM models, stay in the macro figure: "
                  + ", ".join(f"{window} {pins * 1e3:.2f} of {total * 1e3:.2f} mW internal"
                              for window, (pins, total) in macro_pins.items()) + f" {ESTIMATE}.")
    report.append("")

    # Leakage and idle ratio by corner
    report.append(f"Leakage and idle ratio by corner {ESTIMATE}")
    report.append("")
    rows = []
    for corner in corners:
        row = [corner]
        for level in levels:
            full = sum(sum(breakdowns[corner, "workload"][0][name][level]) for name, _ in ROWS)
            idle = sum(sum(breakdowns[corner, "idle"][0][name][level]) for name, _ in ROWS)
            leakage = sum(breakdowns[corner, "workload"][0][name][level][2] for name, _ in ROWS)
            row += [fmt(leakage * 1e6, 2), fmt(full * 1e3), fmt(idle * 1e3), fmt(100 * idle / full, 2)]
            figures.setdefault("corners", {}).setdefault(corner, {})[level] = {
                "leakage_w": leakage, "full_w": full, "idle_w": idle, "idle_ratio_pct": 100 * idle / full}
        rows.append(row)
        whole = figures["corners"][corner]["whole"]
        say(f"{corner}: leakage {whole['leakage_w'] * 1e6:.2f} uW, idle over full load "
            f"{whole['idle_ratio_pct']:.2f}% {ESTIMATE}")
    headers = ["corner"]
    for short in ("part", "top", "all"):
        headers += [f"{short} leak uW", f"{short} full mW", f"{short} idle mW", f"{short} idle %"]
    table(headers, rows, report)
    report.append("The corners' libraries: typical TT 0.7 V 25 C, slow SS 0.63 V 100 C, fast FF 0.77 V 0 C, with")
    report.append("the same activity and parasitics. Leakage is that of the full-load window.")
    report.append("")

    # Leakage by class and corner
    report.append(f"Leakage by row and corner, all levels, uW {ESTIMATE}")
    report.append("")
    rows = []
    for row, label in ROWS:
        rows.append([label] + [fmt(breakdowns[corner, "workload"][0][row]["whole"][2] * 1e6, 2) for corner in corners])
    table(["row"] + corners, rows, report)

    # Cells and leakage by Vt and drive
    leakage_typical = sessions[typical, "workload"]["cells"]
    by_vt = {}
    for name, cell in cells.items():
        if cell["class"] in ("physical", "macro"):
            continue
        parsed = parse_cell(cell["master"])
        if not parsed:
            fail(f"cannot read the Vt and drive of {cell['master']}")
        _, drive, vt = parsed
        scope = "partition" if cell["level"] != "top" else "top"
        entry = by_vt.setdefault((scope, drive), {vt_name: [0, 0.0] for vt_name in VT_ORDER})
        entry[vt][0] += 1
        entry[vt][1] += leakage_typical[name][2]
    for scope in ("partition", "top"):
        copies = len(partitions) if scope == "partition" else 1
        report.append(f"Cells and typical leakage by Vt and drive, {scope}"
                      + (" (one copy)" if scope == "partition" else "") + f", nW {ESTIMATE}")
        report.append("")
        rows = []
        totals = {vt: [0, 0.0] for vt in VT_ORDER}
        for (entry_scope, drive), entry in sorted(by_vt.items(), key=lambda item: drive_value(item[0][1])):
            if entry_scope != scope:
                continue
            row = [f"x{drive}"]
            for vt in VT_ORDER:
                count, leakage = entry[vt]
                row += [count // copies, fmt(leakage / copies * 1e9, 1)]
                totals[vt][0] += count
                totals[vt][1] += leakage
            rows.append(row)
        rows.append(["total"] + [item for vt in VT_ORDER for item in
                                 (totals[vt][0] // copies, fmt(totals[vt][1] / copies * 1e9, 1))])
        table(["drive"] + [item for vt in VT_ORDER for item in (f"{vt} cells", f"{vt} nW")], rows, report)
        cells_all = sum(totals[vt][0] for vt in VT_ORDER)
        figures.setdefault("vt", {})[scope] = {vt: {"cells": totals[vt][0] // copies,
                                                    "leakage_w": totals[vt][1] / copies} for vt in VT_ORDER}
        say(f"{scope}: " + ", ".join(f"{vt} {totals[vt][0] // copies} cells ({100 * totals[vt][0] / cells_all:.1f}%), "
                                     f"{totals[vt][1] / copies * 1e9:.1f} nW" for vt in VT_ORDER))

    # Slack at SS in both modes
    timing = {}
    for mode, corner, folder in args.timing:
        folder = Path(folder)
        timing[mode, corner] = {
            "endpoints": read_tsv(folder / "endpoints.tsv", 3),
            "cells": {name: float(slack) for name, slack in read_tsv(folder / "cell_slack.tsv", 2)},
            "clock": read_tsv_loose(folder / "partition_clock.tsv"),
            "root": read_tsv_loose(folder / "root_clock.tsv"),
            "summary": dict(line.split() for line in need(folder / "summary.txt").read_text().splitlines()),
        }
    setup_sessions = [(mode, corner) for mode, corner in timing if corner == "slow"]
    if {mode for mode, _ in setup_sessions} != {"func", "shift"}:
        fail("the slow corner's func and shift sessions are both needed")
    report.append(f"Setup slack of the endpoints at SS, flat across both levels {ESTIMATE}")
    report.append("")
    rows = []
    bins = sorted(args.slack_bins_ps)
    for mode, corner in sorted(setup_sessions):
        for level_name in ("top", "partitions", "all"):
            slacks = []
            for _, level, slack in timing[mode, corner]["endpoints"]:
                if slack == "none":
                    continue
                if level_name == "all" or (level_name == "top") == (level == "top"):
                    slacks.append(float(slack))
            row = [mode, level_name, len(slacks), fmt(min(slacks), 1), sum(1 for slack in slacks if slack < 0)]
            row += [sum(1 for slack in slacks if slack < limit) for limit in bins]
            rows.append(row)
            figures.setdefault("slack", {}).setdefault(mode, {})[level_name] = {
                "endpoints": len(slacks), "worst_ps": min(slacks),
                "below": {str(limit): count for limit, count in zip(bins, row[5:])}}
        whole = figures["slack"][mode]["all"]
        say(f"SS {mode}: worst {whole['worst_ps']:.1f} ps, " + ", ".join(
            f"{count} endpoints below {limit:g} ps" for limit, count in zip(bins, rows[-1][5:])))
    table(["mode", "level", "endpoints", "worst ps", "negative"] + [f"< {limit:g} ps" for limit in bins], rows, report)
    report.append("Each endpoint is a register's or SRAM's data pin, a clock gate's enable or an output, with its")
    report.append("worst setup slack. Endpoints that no path constrains are left out.")
    report.append("")

    # Worst slack of each cell over both modes
    def cell_slack(name):
        values = [timing[key]["cells"].get(name) for key in setup_sessions]
        values = [value for value in values if value is not None]
        return min(values) if values else None

    def draw(names, corner=typical, window="workload"):
        powers = sessions[corner, window]["cells"]
        internal = sum(powers[name][0] for name in names)
        switching = sum(powers[name][1] for name in names)
        leakage = sum(powers[name][2] for name in names)
        return internal, switching, leakage

    library_leakage = read_liberty(args.liberty)
    barred = [pattern for pattern in args.dont_use]

    def rvt_leakage(master):
        function, drive, vt = parse_cell(master)
        twin = re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", master)
        own = library_leakage.get(master)
        other = library_leakage.get(twin)
        if not own or other is None:
            return None
        return other / own

    # Vt lever
    def in_bounds(name):
        cell = cells[name]
        return cell["class"] not in OUT_OF_BOUNDS and not cell.get("boundary")

    fast_vt = [name for name, cell in cells.items() if cell["class"] not in ("physical", "macro")
               and parse_cell(cell["master"])[2] in ("LVT", "SLVT")]
    guarded = [name for name in fast_vt if (cell_slack(name) is None or cell_slack(name) >= args.guard_ps)]
    vt_lever = [name for name in guarded if in_bounds(name)]
    vt_out = [name for name in guarded if not in_bounds(name)]

    def savings(names, corner):
        powers = sessions[corner, "workload"]["cells"]
        saved = 0.0
        for name in names:
            ratio = rvt_leakage(cells[name]["master"])
            if ratio is not None:
                saved += powers[name][2] * (1 - ratio)
        return saved

    # Downsizing and buffer removal lever
    smallest = {}
    for master in library_leakage:
        if any(fnmatch.fnmatch(master, pattern) for pattern in barred):
            continue
        parsed = parse_cell(master)
        if parsed:
            function, drive, _ = parsed
            smallest[function] = min(smallest.get(function, 99.0), drive_value(drive))
    buffers = [name for name, cell in cells.items() if cell["class"] in ("hold", "repair") and in_bounds(name)]
    hold_buffers = [name for name in buffers if cells[name]["class"] == "hold"]
    repair_buffers = [name for name in buffers if cells[name]["class"] == "repair"]
    sized_up = []
    for name, cell in cells.items():
        if cell["class"] in ("physical", "macro", "hold", "repair") or not in_bounds(name):
            continue
        function, drive, _ = parse_cell(cell["master"])
        if function in smallest and drive_value(drive) > smallest[function]:
            slack = cell_slack(name)
            if slack is None or slack >= args.guard_ps:
                sized_up.append(name)

    # Clock lever: the tree's buffers, not its gates
    clock_lever = [name for name, cell in cells.items() if cell["class"] in ("htree", "clock_tree")]

    # Register enables: registers clocked in nearly every cycle of their own
    # clock whose output holds through the window
    def edges(activity):
        clock, period, clock_density, output = activity
        return clock_density * period / 2 if period else 0.0

    def toggles(activity):
        clock, period, clock_density, output = activity
        return output * period / 2 if period else 0.0

    groups = {}
    for name, cell in cells.items():
        if cell["class"] != "sequential":
            continue
        level = "top" if cell["level"] == "top" else "partition"
        head = cell["local"].split(".")[0]
        word = re.match(r"[A-Za-z_]*[A-Za-z]", head)
        head = re.sub(r"\d+$", "", word.group(0) if word else head)
        group = groups.setdefault((level, head), {"names": [], "held": [], "clocks": set()})
        group["names"].append(name)
        activity = register_activity["workload"][name]
        group["clocks"].add(activity[0])
        if edges(activity) >= 0.99 and activity[3] == 0:
            group["held"].append(name)
    enable_lever = [name for group in groups.values() for name in group["held"] if in_bounds(name)]

    def clock_pins(names, window="workload"):
        return sum(clock_pin_power[window].get(name, 0.0) for name in names)

    report.append(f"Registers by group: clocking, output toggles and clock pin power {ESTIMATE}")
    report.append("")
    rows = []
    for (level, head), group in sorted(groups.items(), key=lambda item: -clock_pins(item[1]["names"])):
        names = group["names"]
        copies = len(partitions) if level == "partition" else 1
        workload = [register_activity["workload"][name] for name in names]
        idle = [register_activity["idle"][name] for name in names]
        clocked = statistics.mean(edges(activity) for activity in workload)
        rate = statistics.mean(toggles(activity) for activity in workload)
        idle_clocked = statistics.mean(edges(activity) for activity in idle)
        rows.append([level, head, " ".join(sorted(group["clocks"])), len(names) // copies, fmt(clocked, 3),
                     fmt(rate, 4), len(group["held"]) // copies, fmt(clock_pins(names) * 1e3, 3),
                     fmt(clock_pins(group["held"]) * 1e3, 3), fmt(idle_clocked, 3),
                     fmt(clock_pins(names, "idle") * 1e3, 3)])
        figures.setdefault("registers", {})[f"{level} {head}"] = {
            "flops": len(names) // copies, "clocked": clocked, "toggles": rate, "held": len(group["held"]) // copies,
            "clock_pins_w": clock_pins(names), "held_clock_pins_w": clock_pins(group["held"]),
            "idle_clock_pins_w": clock_pins(names, "idle")}
    table(["level", "group", "clock", "flops", "clocked", "toggles", "held", "pins mW", "held mW", "idle clocked",
           "idle mW"], rows, report)
    report.append("clocked: the share of its clock's cycles with an edge at the flop; toggles: output transitions per")
    report.append("cycle, over the full-load window; held: flops clocked in every cycle whose output never toggled")
    report.append("there. Flops are counted per copy, powers for all copies.")
    report.append("")

    # Lever reach
    report.append(f"Reach of each lever at most: the cells it may touch and what they draw {ESTIMATE}")
    report.append("")
    rows = []
    levers = [
        ("Vt recovery", vt_lever, f"LVT and SLVT cells with {args.guard_ps:g} ps or more of setup slack at SS in func "
                                  "and shift, in bounds"),
        ("  out of bounds", vt_out, "the same cells that no lever may touch"),
        ("hold buffer removal", hold_buffers, "hold buffers, in bounds"),
        ("repair buffer removal", repair_buffers, "repair buffers off the scan enable tree and corridor"),
        ("downsizing", sized_up, f"cells above the smallest usable drive, with {args.guard_ps:g} ps or more"),
        ("clock network", clock_lever, "H-tree and clock tree buffers (clock gates excluded)"),
        ("register enables", enable_lever, "register clock pins of held flops (internal only)"),
    ]
    for label, names, scope in levers:
        if label == "register enables":
            internal = clock_pins(names)
            full = internal
            leakage = {corner: 0.0 for corner in corners}
        else:
            internal, switching, _ = draw(names)
            full = sum(draw(names))
            leakage = {corner: draw(names, corner)[2] for corner in corners}
        row = [label, len(names)] + [fmt(leakage[corner] * 1e6, 2) for corner in corners] + [fmt(full * 1e3, 3)]
        rows.append(row)
        figures.setdefault("levers", {})[label.strip()] = {"cells": len(names), "full_w": full,
                                                            "leakage_w": leakage, "scope": scope}
    table(["lever", "cells"] + [f"leak {corner} uW" for corner in corners] + ["full load mW"], rows, report)
    for label, names, scope in levers:
        report.append(f"  {label.strip()}: {scope}")
    saved = {corner: savings(vt_lever, corner) for corner in corners}
    figures["levers"]["Vt recovery"]["rvt_saving_w"] = saved
    report.append("If every Vt lever cell went to RVT at the same drive, leakage would fall by "
                  + ", ".join(f"{saved[corner] * 1e6:.2f} uW at {corner}" for corner in corners)
                  + f" {ESTIMATE}, from the libraries' mean leakage of each pair of cells.")
    report.append("")

    # Lever reach at each level, against the level's own totals
    report.append(f"Reach of each lever by level at the typical corner, against the level's total {ESTIMATE}")
    report.append("")
    level_totals = {}
    for level in ("partition", "top"):
        result = breakdowns[typical, "workload"][0]
        level_totals[level] = (sum(result[row][level][2] for row, _ in ROWS),
                               sum(sum(result[row][level]) for row, _ in ROWS))
    rows = []
    for label, names, scope in levers:
        row = [label]
        for level in ("partition", "top"):
            chosen = [name for name in names if (cells[name]["level"] == "top") == (level == "top")]
            copies = len(partitions) if level == "partition" else 1
            if label == "register enables":
                leakage, full = 0.0, clock_pins(chosen) / copies
            else:
                leakage, full = draw(chosen)[2] / copies, sum(draw(chosen)) / copies
            if label == "Vt recovery":
                leakage = savings(chosen, typical) / copies
            total_leakage, total_full = level_totals[level]
            row += [len(chosen) // copies, fmt(leakage * 1e6, 2), fmt(100 * leakage / total_leakage, 1),
                    fmt(full * 1e3, 3), fmt(100 * full / total_full, 1)]
            figures["levers"][label.strip()].setdefault("levels", {})[level] = {
                "cells": len(chosen) // copies, "leakage_w": leakage, "full_w": full}
        rows.append(row)
    table(["lever", "part cells", "part leak uW", "%", "part full mW", "%", "top cells", "top leak uW", "%",
           "top full mW", "%"], rows, report)
    report.append("The partition's figures are for one copy. The Vt lever's leakage here is the fall if its cells")
    report.append("went to RVT, and every other lever's what its cells draw. Totals: partition "
                  f"{level_totals['partition'][0] * 1e6:.2f} uW leakage and {level_totals['partition'][1] * 1e3:.3f} mW, "
                  f"top {level_totals['top'][0] * 1e6:.2f} uW and {level_totals['top'][1] * 1e3:.3f} mW.")
    report.append("")
    say("Vt lever " + f"{len(vt_lever)} cells, {saved[typical] * 1e6:.2f} uW of typical leakage at most {ESTIMATE}")
    say(f"register enables {len(enable_lever)} held flops, {clock_pins(enable_lever) * 1e3:.3f} mW of clock pins "
        f"{ESTIMATE}")

    # SRAM clock lead and partition skew
    report.append(f"SRAM clock lead and partition clock spread, routed, flat {ESTIMATE}")
    report.append("")
    rows = []
    for mode, corner in sorted(timing):
        if mode != "func":
            continue
        leads = collections.defaultdict(list)
        spreads = []
        for fields in timing[mode, corner]["clock"]:
            if fields[0] == "registers":
                spreads.append(float(fields[4]) - float(fields[3]))
            else:
                _, local = split_level(fields[1], partitions)
                leads[local].append(float(fields[3]))
        for local, values in sorted(leads.items()):
            rows.append([corner, local, fmt(min(values), 1), fmt(max(values), 1)])
        rows.append([corner, "register spread", fmt(min(spreads), 1), fmt(max(spreads), 1)])
        every = [value for values in leads.values() for value in values]
        figures.setdefault("clock", {})[corner] = {"lead_min_ps": min(every), "lead_max_ps": max(every),
                                                   "spread_max_ps": max(spreads)}
        say(f"{corner}: SRAM clock lead {min(every):.1f} to {max(every):.1f} ps, partition spread up to "
            f"{max(spreads):.1f} ps {ESTIMATE}")
    table(["corner", "SRAM", "least ps", "most ps"], rows, report)
    report.append("The lead is the SRAM clock pin's arrival before the mean arrival at its copy's registers, and")
    report.append("the spread the latest less the earliest register arrival in one copy, both from the middle of")
    report.append("the early and late arrival with the sign-off derates, over the four copies.")
    report.append("")

    # Root arrays' clock lead at the top
    report.append(f"Root array clock lead at the top, routed, flat {ESTIMATE}")
    report.append("")
    rows = []
    for mode, corner in sorted(timing):
        if mode != "func":
            continue
        leads = []
        for fields in timing[mode, corner]["root"]:
            if fields[0] == "registers":
                rows.append([corner, f"top registers of clk ({fields[2]})", fmt(float(fields[3]), 1),
                             fmt(float(fields[4]), 1), fmt(float(fields[5]), 1), "-"])
            else:
                leads.append(float(fields[3]))
                rows.append([corner, fields[1], "-", "-", fmt(float(fields[2]), 1), fmt(float(fields[3]), 1)])
        if len(leads) != args.root_arrays:
            fail(f"{len(leads)} root arrays in the {corner} timing session, expected {args.root_arrays}")
        figures["clock"][corner].update({"root_lead_min_ps": min(leads), "root_lead_max_ps": max(leads)})
        say(f"{corner}: root array clock lead {min(leads):.1f} to {max(leads):.1f} ps {ESTIMATE}")
    table(["corner", "pins", "earliest ps", "latest ps", "arrival ps", "lead ps"], rows, report)
    report.append("The lead is the root array's clock pin arrival before the mean arrival at the top's own")
    report.append("registers of clk, measured as in the partition. The slave's registers on hclk are left out.")
    report.append("")

    Path(args.out).write_text("\n".join(report) + "\n")
    Path(args.figures).write_text(json.dumps(figures, indent=1) + "\n")
    say(f"report {args.out}")
    if unmatched:
        say(f"{len(unmatched)} cells match no pattern and are counted by function, see the report")
    say("done")


def read_tsv_loose(path):
    return [line.split("\t") for line in need(path).read_text().splitlines()]


if __name__ == "__main__":
    main()
