#!/usr/bin/env python3
"""Pin table from a committed abstract"""

import argparse
import os
import subprocess
import sys
import tempfile

from flowdata import natural_key, parse_lef_pins, parse_lef_sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--view", required=True, help="abstract's path in the repository")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the abstract as that commit holds it
    shown = subprocess.run(["git", "show", f"{args.commit}:{args.view}"], capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f"pin_table: {shown.stderr.strip()}")
    with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as handle:
        handle.write(shown.stdout)
        path = handle.name
    try:
        sizes, _ = parse_lef_sizes([path])
        pins = parse_lef_pins(path, args.macro)
    finally:
        os.unlink(path)
    if args.macro not in sizes or not pins:
        sys.exit(f"pin_table: no {args.macro} pins in {args.view} of {args.commit}")

    # Write one line per signal pin
    width, height = sizes[args.macro]
    lines = [f"# {args.title}",
             f"# Written by flow/pin_table.py from {args.view} of commit {args.commit}",
             f"# Outline {width:g} x {height:g} um. Columns: pin, layer, x0 y0 x1 y1 in um",
             ""]
    for name in sorted(pins, key=natural_key):
        layer, x0, y0, x1, y1 = pins[name]
        lines.append(f"{name} {layer} {x0:g} {y0:g} {x1:g} {y1:g}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins of {args.macro} written to {args.out}")


if __name__ == "__main__":
    main()
