#!/usr/bin/env python3
# Idle against full-load standard-cell power

import argparse
import json
import re
import sys
from pathlib import Path


def cell_power(folder, least_annotated):
    folder = Path(folder)
    for name in ("power.json", "activity.txt"):
        if not (folder / name).is_file():
            sys.exit(f"power-ratio: {folder / name} is missing, so the power session did not end")
    report = json.loads((folder / "power.json").read_text())
    for group in ("Total", "Macro", "Pad"):
        if group not in report:
            sys.exit(f"power-ratio: {folder / 'power.json'} has no {group} group")
    counts = dict(re.findall(r"^(\w+)\s+(\d+)$", (folder / "activity.txt").read_text(), re.M))
    if not counts:
        sys.exit(f"power-ratio: cannot read {folder / 'activity.txt'}")
    annotated = sum(int(value) for key, value in counts.items() if key != "unannotated")
    total = annotated + int(counts.get("unannotated", 0))
    share = 100.0 * annotated / total if total else 0.0
    if share < least_annotated:
        sys.exit(f"power-ratio: {folder} has activity on {share:.1f}% of its pins, less than {least_annotated}%")
    watts = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
    return watts, share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power session of the workload window")
    parser.add_argument("--idle", required=True, help="power session of the idle window")
    parser.add_argument("--max-ratio-pct", type=float, required=True)
    parser.add_argument("--least-annotated-pct", type=float, required=True)
    args = parser.parse_args()

    # Every figure rests on the SRAM models' pin loads and read data
    full, full_share = cell_power(args.workload, args.least_annotated_pct)
    idle, idle_share = cell_power(args.idle, args.least_annotated_pct)
    print(f"power-ratio: full load standard-cell power {1000 * full:.3f} mW (estimate, "
          f"activity on {full_share:.1f}% of pins)")
    print(f"power-ratio: idle standard-cell power {1000 * idle:.3f} mW (estimate, activity on {idle_share:.1f}% of pins)")
    if full <= 0:
        sys.exit("power-ratio: the full-load power is not positive")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= args.max_ratio_pct else "FAIL"
    print(f"power-ratio: idle over full load {ratio:.2f}% (estimate), limit {args.max_ratio_pct:g}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
