#!/usr/bin/env python3
# Power of two layouts against the recovery targets

import argparse
import json
import re
import sys
from pathlib import Path

ROWS = [
    ("htree", "H-tree buffers"),
    ("clock_tree", "clock tree buffers"),
    ("clock_gate", "clock gates"),
    ("clock_pins", "register clock pins"),
    ("clock_network", "  clock network"),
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
    ("total", "total"),
]
CLOCK_ROWS = ("htree", "clock_tree", "clock_gate", "clock_pins")
SUMMED = {"clock_network": CLOCK_ROWS, "total": tuple(key for key, _ in ROWS
                                                      if key not in ("clock_network", "total"))}
LEVELS = [("partition", "partition (one copy)"), ("top", "top's own cells"), ("whole", "all")]
CORNERS = [("typical", "TT"), ("slow", "SS"), ("fast", "FF")]
FIGURES = {"leakage": ("leakage_w", 1e6, "uW", 2), "full": ("full_w", 1e3, "mW", 3), "idle": ("idle_w", 1e3, "mW", 3),
           "ratio": ("idle_ratio_pct", 1.0, "%", 2)}
FIGURE_NAMES = {"leakage": "leakage", "full": "full load", "idle": "idle", "ratio": "idle over full load"}


def fail(message):
    print(f"power-compare: {message}, FAIL")
    sys.exit(1)


def load(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing, so its breakdown did not run")
    try:
        figures = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    try:
        for window in ("typical_workload", "typical_idle"):
            for row in SUMMED["total"]:
                for level, _ in LEVELS:
                    values = figures[window][row][level]
                    if len(values) != 3:
                        raise KeyError(f"{window} {row} {level}")
        for corner, _ in CORNERS:
            for level, _ in LEVELS:
                for key, *_ in FIGURES.values():
                    float(figures["corners"][corner][level][key])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} gives no figure {error}")
    return figures


def row_power(figures, window, row, level):
    """Power of one row in W, internal, switching and leakage added"""
    rows = SUMMED.get(row, (row,))
    return sum(sum(figures[f"typical_{window}"][name][level]) for name in rows)


def corner_figure(figures, corner, level, figure):
    key, *_ = FIGURES[figure]
    return figures["corners"][corner][level][key]


def change(before, after):
    if before == 0:
        return "-"
    return f"{100 * (after - before) / before:+.1f}%"


def table(headers, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    line = "  ".join("-" * width for width in widths)
    out += [line, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), line]
    for row in rows:
        out.append("  ".join(str(cell).rjust(width) if re.fullmatch(r"[-+\d.%]+", str(cell)) else
                             str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out += [line, ""]


def parse_target(text):
    """LEVEL/FIGURE/CORNER/LIMIT, where LIMIT is a value with its unit or 'base'"""
    fields = text.split("/")
    if len(fields) != 4 or fields[0] not in dict(LEVELS) or fields[1] not in FIGURES or fields[2] not in dict(CORNERS):
        fail(f"cannot read the target '{text}'")
    level, figure, corner, limit = fields
    if limit == "base":
        return level, figure, corner, None
    match = re.fullmatch(r"([\d.]+)(uW|mW|%)", limit)
    if not match or match.group(2) != FIGURES[figure][2]:
        fail(f"the target '{text}' has no value in {FIGURES[figure][2]}")
    return level, figure, corner, float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="figures.json of the base's breakdown")
    parser.add_argument("--after", required=True, help="figures.json of the breakdown to judge")
    parser.add_argument("--before-name", default="base")
    parser.add_argument("--after-name", default="head")
    parser.add_argument("--target", nargs="+", default=[], help="LEVEL/FIGURE/CORNER/LIMIT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    targets = [parse_target(text) for text in args.target]
    names = (args.before_name, args.after_name)
    report = ["Standard-cell power before and after", "====================================", ""]
    report.append(f"{names[0]}: {args.before}")
    report.append(f"{names[1]}: {args.after}")
    report.append("Every figure is an estimate of the breakdown, which rests on the SRAM models and the kit's")
    report.append("typical view. Change is the second layout's against the first.")
    report.append("")

    # Every row of the breakdown by level, full load and idle
    for window, title in (("workload", "full load"), ("idle", "idle")):
        report.append(f"Standard-cell power at TT, {title}, mW")
        report.append("")
        rows = []
        for row, label in ROWS:
            line = [label]
            for level, _ in LEVELS:
                old, new = (row_power(figures, window, row, level) for figures in (before, after))
                line += [f"{old * 1e3:.3f}", f"{new * 1e3:.3f}", change(old, new)]
            rows.append(line)
        headers = ["row"]
        for short in ("part", "top", "all"):
            headers += [f"{short} {names[0]}", f"{short} {names[1]}", "change"]
        table(headers, rows, report)
        whole = [row_power(figures, window, "total", "whole") for figures in (before, after)]
        print(f"power-compare: TT {title} {whole[0] * 1e3:.3f} mW {names[0]}, {whole[1] * 1e3:.3f} mW {names[1]} "
              f"({change(*whole)})")
    report.append("part: one partition copy, the mean of four; top: the top's own cells; all: the top with its")
    report.append("four partitions.")
    report.append("")

    # Leakage, power and idle ratio by corner
    report.append("Leakage, full load, idle and idle ratio by corner")
    report.append("")
    rows = []
    for figure in ("leakage", "full", "idle", "ratio"):
        _, scale, unit, digits = FIGURES[figure]
        for corner, corner_name in CORNERS:
            line = [f"{FIGURE_NAMES[figure]}, {corner_name} ({unit})"]
            for level, _ in LEVELS:
                old, new = (corner_figure(figures, corner, level, figure) for figures in (before, after))
                line += [f"{old * scale:.{digits}f}", f"{new * scale:.{digits}f}", change(old, new)]
            rows.append(line)
    headers = ["figure"]
    for short in ("part", "top", "all"):
        headers += [f"{short} {names[0]}", f"{short} {names[1]}", "change"]
    table(headers, rows, report)

    # Targets, each judged on the second layout
    report.append(f"Targets, judged on {names[1]}")
    report.append("")
    rows = []
    missed = 0
    for level, figure, corner, limit in targets:
        _, scale, unit, digits = FIGURES[figure]
        old = corner_figure(before, corner, level, figure) * scale
        new = corner_figure(after, corner, level, figure) * scale
        bound = old if limit is None else limit
        verdict = "pass" if new <= bound else "miss"
        missed += verdict == "miss"
        bound_text = f"{names[0]}, {old:.{digits}f}" if limit is None else f"{limit:g}"
        rows.append([f"{FIGURE_NAMES[figure]}, {dict(CORNERS)[corner]} ({unit})", dict(LEVELS)[level],
                     f"{old:.{digits}f}", f"{new:.{digits}f}", f"at most {bound_text}", verdict])
    table(["figure", "level", names[0], names[1], "target", "verdict"], rows, report)
    report.append("A miss is a figure to report, not a failure of this comparison.")
    report.append("")
    print(f"power-compare: {len(targets) - missed} of {len(targets)} targets met on {names[1]}, {missed} missed")

    # Clock figures and setup slack, where both breakdowns give them
    report.append("Clock leads and spread, flat, func, ps")
    report.append("")
    rows = []
    for corner, corner_name in CORNERS[1:]:
        for key, label in (("lead_min_ps", "SRAM clock lead, least"), ("lead_max_ps", "SRAM clock lead, most"),
                           ("spread_max_ps", "partition register spread"),
                           ("root_lead_min_ps", "root array clock lead, least"),
                           ("root_lead_max_ps", "root array clock lead, most")):
            values = [figures.get("clock", {}).get(corner, {}).get(key) for figures in (before, after)]
            rows.append([f"{label}, {corner_name}"] + [f"{value:.1f}" if value is not None else "-"
                                                      for value in values])
    table(["figure", names[0], names[1]], rows, report)
    report.append("Setup slack of the endpoints at SS, flat")
    report.append("")
    rows = []
    for mode in ("func", "shift"):
        for level in ("partitions", "top", "all"):
            entries = [figures.get("slack", {}).get(mode, {}).get(level) for figures in (before, after)]
            line = [mode, level]
            for entry in entries:
                if entry is None:
                    line += ["-"] * 4
                    continue
                below = {float(limit): count for limit, count in entry["below"].items()}
                line += [f"{entry['worst_ps']:.1f}"] + [str(below.get(limit, "-")) for limit in (25.0, 50.0, 100.0)]
            rows.append(line)
    table(["mode", "level"] + [f"{name} {item}" for name in names
                               for item in ("worst", "< 25", "< 50", "< 100")], rows, report)

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report) + "\n")
    print(f"power-compare: report {args.out}")


if __name__ == "__main__":
    main()
