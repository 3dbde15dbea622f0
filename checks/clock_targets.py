#!/usr/bin/env python3
# Clock targets across both levels

import argparse
import sys
from pathlib import Path


def read_table(path, columns):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"clock-targets: {path} is missing, so the flat timing session did not end")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != columns:
            sys.exit(f"clock-targets: cannot read the line '{line}' of {path}")
        rows.append(fields)
    if not rows:
        sys.exit(f"clock-targets: {path} is empty")
    return rows


def judge(label, figure, limit):
    verdict = "PASS" if figure <= limit else "FAIL"
    print(f"clock-targets: {label} {figure:.1f} ps, limit {limit:.1f} ps: {verdict}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True, help="one folder for each mode and corner")
    parser.add_argument("--max-insertion-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    parser.add_argument("--max-tap-spread-ps", type=float, required=True)
    parser.add_argument("--partitions", type=int, required=True)
    args = parser.parse_args()

    failed = False
    for folder in args.results:
        summary = dict(line.split() for line in (Path(folder) / "summary.txt").read_text().splitlines())
        name = f"{summary['mode']} {summary['corner']}"

        # Late arrival at every flop's clock pin, by clock, over both levels
        latency = {}
        levels = {}
        for pin, level, clock, early, late in read_table(Path(folder) / "latency.tsv", 5):
            if late in ("", "nan") or float(late) > 1e20:
                sys.exit(f"clock-targets: {name}: {pin} has no clock arrival")
            latency.setdefault(clock, []).append(float(late))
            levels.setdefault(clock, set()).add(level)
        for clock in sorted(latency):
            arrivals = latency[clock]
            print(f"clock-targets: {name} {clock}: {len(arrivals)} flops in {', '.join(sorted(levels[clock]))}, "
                  f"late arrival {min(arrivals):.1f} to {max(arrivals):.1f} ps")
            failed |= judge(f"{name} {clock} insertion delay", max(arrivals), args.max_insertion_ps)
            failed |= judge(f"{name} {clock} skew", max(arrivals) - min(arrivals), args.max_skew_ps)

        # Late arrival at each partition's clock pin
        taps = read_table(Path(folder) / "taps.tsv", 3)
        if len(taps) != args.partitions:
            sys.exit(f"clock-targets: {name}: {len(taps)} taps, expected {args.partitions}")
        arrivals = [float(late) for _, _, late in taps]
        for pin, _, late in taps:
            print(f"clock-targets: {name} tap {pin} at {float(late):.1f} ps")
        failed |= judge(f"{name} tap spread", max(arrivals) - min(arrivals), args.max_tap_spread_ps)

    print(f"clock-targets: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
