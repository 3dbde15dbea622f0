#!/usr/bin/env python3
"""Release 1.2 references of the floorplan comparison"""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_compare import read_abstract, read_bumps  # noqa: E402

COMMIT = "d155e8e"
ABSTRACTS = {"lpm_trie": "views/lpm_trie/lpm_trie.lef", "lpm_top": "views/lpm_top/lpm_top.lef"}
BUMPS = "signoff/lpm_top.power.toml"


def shown(path):
    result = subprocess.run(["git", "show", f"{COMMIT}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"release12_references: {result.stderr.strip()}")
    return result.stdout


def header(title, path):
    return [f"# {title}",
            f"# Written by checks/release12_references.py from {path} of commit {COMMIT}", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the references")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Write each abstract's outline and every shape of every pin
    for level, path in ABSTRACTS.items():
        name, size, pins = read_abstract(shown(path), path)
        lines = header(f"Outline and pins of {name}, release 1.2", path)
        lines.append(f"outline {name} {size[0]:g} {size[1]:g}")
        for pin in sorted(pins):
            for shape in pins[pin]:
                lines.append(f"pin {pin} {shape[0]} {shape[1]:g} {shape[2]:g} {shape[3]:g} {shape[4]:g}")
        with open(os.path.join(args.out, f"{level}.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"release12_references: {name} {size[0]:g} x {size[1]:g} um, {len(pins)} pins")

    # Write the bump feed points
    points = read_bumps(shown(BUMPS), BUMPS)
    lines = header("Bump feed points of lpm_top, release 1.2", BUMPS)
    lines += [f"bump {net} {layer} {x:.3f} {y:.3f}" for net, layer, x, y in points]
    with open(os.path.join(args.out, "lpm_top_bumps.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release12_references: {len(points)} bump feed points")


if __name__ == "__main__":
    main()
