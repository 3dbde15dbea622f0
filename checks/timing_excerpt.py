#!/usr/bin/env python3
"""Worst paths of a sign-off run"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import provenance  # noqa: E402

CHECKS = (("setup", "SS"), ("setup", "FF"), ("hold", "FF"), ("hold", "SS"))


def paths_of(report):
    """Start, end and slack of every path in one of the command's timing reports."""
    if not report.is_file():
        sys.exit(f"timing-excerpt: {report} is missing")
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"^Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"timing-excerpt: {report} has a slack without its start and end")
            paths.append((float(match.group(1)), start, end))
            start = end = None
    if not paths:
        sys.exit(f"timing-excerpt: {report} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a whole sign-off run's folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    modes = sorted(folder.name for folder in (run / "timing").iterdir() if folder.is_dir()) \
        if (run / "timing").is_dir() else []
    if not modes:
        sys.exit(f"timing-excerpt: {run} has no timing results")
    try:
        source = provenance.describe()
    except (OSError, RuntimeError) as error:
        sys.exit(f"timing-excerpt: the checkout cannot be read: {error}")
    lines = [f"Worst paths of {args.level}", "=" * (15 + len(args.level)), "",
             f"Written by checks/timing_excerpt.py (make timing-excerpt) from {run}/timing,",
             "the worst of the paths that the sign-off command's own reports list,",
             f"at commit {source}.",
             "Slack in ps. Paths into or out of an SRAM rest on the fakeram models and are estimates.", ""]
    for mode in modes:
        for check, corner in CHECKS:
            paths = sorted(paths_of(run / "timing" / mode / corner / f"{check}.rpt"))[:args.count]
            lines += [f"{check} {mode} {corner}", "",
                      f"{'slack':>8}  {'startpoint':<44}  endpoint"]
            for slack, start, end in paths:
                lines.append(f"{1000 * slack:8.1f}  {start:<44}  {end}")
            lines.append("")
            print(f"timing-excerpt: {args.level} {check} {mode} {corner} worst {1000 * paths[0][0]:.1f} ps")
    Path(args.out).write_text("\n".join(lines))
    print(f"timing-excerpt: wrote {args.out}")


if __name__ == "__main__":
    main()
