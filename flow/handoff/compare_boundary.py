#!/usr/bin/env python3
"""Partition views against flat timing"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Port groups of the partition, first match wins
GROUPS = [
    ("lookup in", r"lk_in_\w+(\[\d+\])?"),
    ("lookup out", r"lk_out_\w+(\[\d+\])?"),
    ("write chain in", r"chain_in\[\d+\]"),
    ("write chain out", r"chain_out\[\d+\]"),
    ("wr_pending", r"wr_pending"),
    ("scan enable", r"scan_en"),
    ("scan in", r"scan_in\[\d+\]"),
    ("scan out", r"scan_out\[\d+\]"),
    ("srst_n", r"srst_n"),
]

# Checks of each direction, each with the slack that it reads. The margin is
# positive where the view is the safer: a later output on the late arc, an
# earlier one on the early arc, and a larger setup or hold requirement.
CHECKS = {
    "output": [("clock-to-output late", "setup"), ("clock-to-output early", "hold")],
    "input": [("setup", "setup"), ("hold", "hold")],
}


def group_of(pin):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, pin):
            return name
    sys.exit(f"boundary: no port group for the partition pin {pin}")


def number(text):
    return None if text == "none" else float(text)


def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"boundary: {path} is missing or empty")
    taps, pins = {}, {}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                if row["direction"] == "clock":
                    taps[row["instance"]] = (float(row["late"]), float(row["early"]))
                elif row["direction"] in CHECKS:
                    pins[(row["instance"], row["pin"])] = (row["direction"], number(row["setup"]),
                                                           number(row["hold"]))
                else:
                    raise ValueError(row["direction"])
            except (KeyError, TypeError, ValueError) as error:
                sys.exit(f"boundary: {path} has a line that does not read: {row} ({error})")
    if not taps or not pins:
        sys.exit(f"boundary: {path} holds no clock pin or no partition pin")
    return taps, pins


def margin(check, flat_slack, view_slack, tap):
    """View margin over flat timing of one check at one pin: the slack that
    flat timing gives over the view's, with the view's own clock pin arrival
    taken out"""
    (flat_late, flat_early), (view_late, view_early) = tap
    if check in ("clock-to-output late", "hold"):
        return (flat_slack - view_slack) - (view_late - flat_late)
    return (flat_slack - view_slack) + (view_early - flat_early)


def compare(results, mode, corner, tolerance, report):
    flat_taps, flat_pins = read_table(results / f"flat_{mode}_{corner}.tsv")
    view_taps, view_pins = read_table(results / f"view_{mode}_{corner}.tsv")
    if flat_taps.keys() != view_taps.keys() or flat_pins.keys() != view_pins.keys():
        sys.exit(f"boundary: the flat and view tables of {mode} {corner} list different pins")
    failures = 0

    # Compare the clock pin arrivals
    for instance in sorted(flat_taps):
        for index, edge in enumerate(("late", "early")):
            gap = view_taps[instance][index] - flat_taps[instance][index]
            verdict = "PASS" if abs(gap) <= tolerance else "FAIL"
            failures += verdict == "FAIL"
            report.append(f"{mode:5}  {corner:6}  {'clock pin ' + instance:26}  {edge + ' arrival':22}  "
                          f"{1:4}  {gap:+8.2f}  {instance + '/clk':36}  {verdict}")

    # Find the least margin of each group and check
    worst = {}
    for (instance, pin), flat in flat_pins.items():
        view = view_pins[(instance, pin)]
        direction = flat[0]
        group = group_of(pin)
        tap = (flat_taps[instance], view_taps[instance])
        for check, side in CHECKS[direction]:
            index = 1 if side == "setup" else 2
            key = (group, check)
            entry = worst.setdefault(key, {"pins": 0, "untimed": 0, "margin": None, "pin": "", "one_sided": []})
            if flat[index] is None and view[index] is None:
                entry["untimed"] += 1
                continue
            if flat[index] is None or view[index] is None:
                entry["one_sided"].append(f"{instance}/{pin}")
                continue
            entry["pins"] += 1
            value = margin(check, flat[index], view[index], tap)
            if entry["margin"] is None or value < entry["margin"]:
                entry["margin"], entry["pin"] = value, f"{instance}/{pin}"

    for (group, check), entry in sorted(worst.items()):
        if entry["one_sided"]:
            failures += 1
            report.append(f"{mode:5}  {corner:6}  {group:26}  {check:22}  timed on one side only at "
                          f"{', '.join(entry['one_sided'][:3])}  FAIL")
        if entry["margin"] is None:
            report.append(f"{mode:5}  {corner:6}  {group:26}  {check:22}  {0:4}  {'-':>8}  "
                          f"{entry['untimed']} pins without a path")
            continue
        verdict = "PASS" if entry["margin"] >= -tolerance else "FAIL"
        failures += verdict == "FAIL"
        report.append(f"{mode:5}  {corner:6}  {group:26}  {check:22}  {entry['pins']:4}  {entry['margin']:+8.2f}  "
                      f"{entry['pin']:36}  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    report = [
        "Partition views against flat timing",
        "",
        "Written by flow/handoff/compare_boundary.py (make handoff). Each line is the",
        "least margin of the view over flat timing among the pins of a group, in ps.",
        "A positive margin is on the safe side. Clock pin lines give the view's",
        f"arrival minus the flat one. Limit {args.tolerance_ps:g} ps on the unsafe side.",
        "",
        f"{'mode':5}  {'corner':6}  {'group':26}  {'check':22}  {'pins':>4}  {'margin':>8}  {'least at':36}  verdict",
    ]
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            print(f"boundary: comparing the partition views with flat timing, {mode} mode, {corner} corner")
            failures += compare(args.results, mode, corner, args.tolerance_ps, report)
    args.out.write_text("\n".join(report) + "\n")

    for line in report[8:]:
        if line.endswith("FAIL"):
            print(f"boundary: {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"boundary: {failures} group checks past {args.tolerance_ps:g} ps on the unsafe side, "
          f"table in {args.out}: {verdict}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
