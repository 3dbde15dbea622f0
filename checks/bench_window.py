#!/usr/bin/env python3
# Window of a bench run

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("window", help="name of the window, as the bench prints it (workload, idle)")
    args = parser.parse_args()

    text = Path(args.log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"bench window: {args.log} does not end with BENCH PASS")
    times = []
    for edge in ("start", "end"):
        match = re.search(rf"^FIGURE {args.window}_{edge}_ns ([0-9.]+)$", text, re.M)
        if not match:
            sys.exit(f"bench window: {args.log} gives no {args.window}_{edge}_ns")
        times.append(round(float(match.group(1)) * 1000))
    if times[1] <= times[0]:
        sys.exit(f"bench window: {args.window} ends at {times[1]} ps, before it starts at {times[0]} ps")

    # Print the window in picoseconds, start then end
    print(times[0], times[1])


if __name__ == "__main__":
    main()
