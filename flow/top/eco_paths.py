#!/usr/bin/env python3
# Before-and-after table of the metal change's paths

import argparse
import sys
from pathlib import Path

STAGES = ("base", "final")
CORNERS = ("slow", "fast")
MODES = ("func", "shift")


def read_run(path):
    # Worst setup and hold slack of each net, with their endpoints
    if not path.is_file():
        sys.exit(f"eco paths: {path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"eco paths: {path}: unreadable line: {line}")
        rows[fields[0]] = fields[1:]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [
        "# Timing through the nets of metal revision 1, before (the 2.0 top) and after,",
        "# in ps. Written by flow/top/eco_paths.py (make eco1-paths) from one timing",
        "# session per layout, corner and mode on the sign-off command's extraction of",
        "# each layout. Setup at the slow corner, hold at the fast one; '-' where the",
        "# net does not exist or no path runs through it in that mode.",
        "",
    ]
    worst = None
    for mode in MODES:
        before_slow = read_run(args.runs / f"base_slow_{mode}.tsv")
        after_slow = read_run(args.runs / f"final_slow_{mode}.tsv")
        before_fast = read_run(args.runs / f"base_fast_{mode}.tsv")
        after_fast = read_run(args.runs / f"final_fast_{mode}.tsv")
        lines.append(f"mode {mode}")
        lines.append(f"{'net':<24} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}  "
                     "endpoint after (setup)")
        for net in sorted(after_slow):
            cells = [before_slow.get(net, ["-"] * 4)[0], after_slow[net][0],
                     before_fast.get(net, ["-"] * 4)[2], after_fast.get(net, ["-"] * 4)[2]]
            lines.append(f"{net:<24} {cells[0]:>12} {cells[1]:>12} {cells[2]:>12} {cells[3]:>12}  {after_slow[net][1]}")
            for value in (cells[1], cells[3]):
                if value != "-" and (worst is None or float(value) < worst):
                    worst = float(value)
        lines.append("")
    if worst is None:
        sys.exit("eco paths: no path runs through the changed nets")
    lines.append(f"worst slack after the change: {worst:.1f} ps")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"eco paths: wrote {args.out}, worst slack after {worst:.1f} ps")
    return 0 if worst >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
