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


def session_period(folder, clock):
    """Period in ps that the power session read for the clock from the constraints."""
    path = Path(folder) / "clock.txt"
    if not path.is_file():
        sys.exit(f"power-ratio: {path} is missing, so the power session did not end")
    words = path.read_text().split()
    if len(words) != 2 or words[0] != clock:
        sys.exit(f"power-ratio: {path} gives no period of {clock}")
    return float(words[1])


def simulated_period(saif, scope, clock):
    """Period in ps of the clock in the bench's run, from its toggles over the window."""
    duration = None
    path = []
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"\(DURATION (\d+)\)", text)
            if match:
                duration = int(match.group(1))
                continue
            depth = text.count("(") - text.count(")")
            if depth > 0:
                match = re.match(r"\(INSTANCE (\S+)$", text)
                path.append(match.group(1) if match else None)
                continue
            if depth < 0:
                del path[depth:]
                continue
            match = re.match(rf"\({re.escape(clock)} \(.*\(TC (\d+)\)\)$", text)
            if match and "/".join(name for name in path if name) == scope:
                toggles = int(match.group(1))
                if not duration or not toggles:
                    sys.exit(f"power-ratio: {saif} shows {clock} stopped or gives no duration")
                return 2.0 * duration / toggles
    sys.exit(f"power-ratio: {saif} has no net {clock} in {scope}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="power session of the workload window")
    parser.add_argument("--idle", required=True, help="power session of the idle window")
    parser.add_argument("--max-ratio-pct", type=float, required=True)
    parser.add_argument("--least-annotated-pct", type=float, required=True)
    parser.add_argument("--clock", required=True, help="the clock whose period the runs must have")
    parser.add_argument("--period-ns", type=float, required=True, help="its period in the design file")
    parser.add_argument("--scope", required=True, help="the design's scope in the activity, with / between names")
    parser.add_argument("--period-tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # Hold the simulated and the constrained period to the design file's
    wanted = 1000.0 * args.period_ns
    periods_ok = True
    for window, folder in (("workload", args.workload), ("idle", args.idle)):
        simulated = simulated_period(f"{folder}.saif", args.scope, args.clock)
        constrained = session_period(folder, args.clock)
        for name, period in (("bench run", simulated), ("power session", constrained)):
            off = 100.0 * abs(period - wanted) / wanted
            verdict = "PASS" if off <= args.period_tolerance_pct else "FAIL"
            periods_ok &= verdict == "PASS"
            print(f"power-ratio: {window} {name} {args.clock} period {period:.1f} ps, design file {wanted:g} ps: {verdict}")
    if not periods_ok:
        print("power-ratio: the runs are not at the design file's period: FAIL")
        sys.exit(1)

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
