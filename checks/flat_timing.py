#!/usr/bin/env python3
# Flat timing slack

import argparse
import sys
from pathlib import Path

KEYS = ("mode", "corner", "registers", "unannotated_loaded_nets", "setup_slack_ps", "hold_slack_ps")


def read_summary(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        sys.exit(f"flat-timing: {path} is missing, so the session did not end")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            sys.exit(f"flat-timing: cannot read the line '{line}' of {path}")
        figures[words[0]] = words[1]
    missing = [key for key in KEYS if key not in figures]
    if missing:
        sys.exit(f"flat-timing: {path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True, help="one folder for each mode and corner")
    parser.add_argument("--min-slack-ps", type=float, default=0.0)
    args = parser.parse_args()

    failed = False
    for folder in args.results:
        figures = read_summary(folder)
        name = f"{figures['mode']} {figures['corner']}"
        for side in ("setup", "hold"):
            slack = float(figures[f"{side}_slack_ps"])
            verdict = "PASS" if slack >= args.min_slack_ps else "FAIL"
            failed |= verdict == "FAIL"
            print(f"flat-timing: {name} {side} slack {slack:+.1f} ps, limit {args.min_slack_ps:+.1f} ps: {verdict}")
        unannotated = int(figures["unannotated_loaded_nets"])
        verdict = "PASS" if unannotated == 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"flat-timing: {name} loaded nets without parasitics {unannotated}, limit 0: {verdict}")

    print(f"flat-timing: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
