#!/usr/bin/env python3
"""Top level bump points"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from flowdata import parse_settings  # noqa: E402


def supply_straps(path, layer):
    """x ranges of each supply net's straps on one layer, from the DEF's supply pins."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    straps = {}
    for statement in pins.split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+) \+ SPECIAL", statement)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            raise ValueError(f"supply pin {match.group(1)} is not placed")
        px, py = int(place.group(1)) / units, int(place.group(2)) / units
        for x0, y0, x1, y1 in re.findall(rf"\+ LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         statement):
            straps.setdefault(match.group(2), []).append((px + int(x0) / units, px + int(x1) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    die, straps = supply_straps(args.def_path, "M9")
    if sorted(straps) != ["VDD", "VSS"] or not all(straps.values()):
        sys.exit(f"bumps: expected M9 straps of VDD and VSS, found {sorted(straps)}")
    width = die[2] - die[0]
    height = die[3] - die[1]

    # Lay the bumps in rows, the two rails alternating at half the pitch, centred on
    # the die. With the rows staggered, each rail's columns move by half the pitch
    # from row to row, so that both rails reach both die edges.
    stagger = int(settings.get("bump_stagger", "0"))
    step = pitch / 2
    columns = int((width - pad) // step) + 1
    rows = int((height - pad) // pitch) + 1
    x0 = die[0] + (width - (columns - 1) * step) / 2
    y0 = die[1] + (height - (rows - 1) * pitch) / 2
    sources = {"VDD": [], "VSS": []}
    bumps = {"VDD": 0, "VSS": 0}
    for row in range(rows):
        y = y0 + row * pitch
        for column in range(columns):
            x = x0 + column * step
            net = "VDD" if (column + stagger * row) % 2 == 0 else "VSS"
            bumps[net] += 1

            # Feed every strap of the rail under the pad, at three points along it
            under = [(a + b) / 2 for a, b in straps[net] if b > x - pad / 2 and a < x + pad / 2]
            if not under:
                sys.exit(f"bumps: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
            for strap_x in under:
                for offset in (-pad / 3, 0.0, pad / 3):
                    sources[net].append((strap_x, y + offset))

    with open(args.out, "w") as handle:
        handle.write("# Written by flow/top/bumps.py from the top's floorplan (make power-sources-top)\n")
        handle.write(f"# Bump feed points on the M9 straps, {pad:g} um pads, {pitch:g} um apart on each rail\n")
        handle.write("[power.sources]\n")
        for net, points in sources.items():
            items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            handle.write(f"{net} = [{items}]\n")
    print(f"bumps: {columns} x {rows} bumps, {bumps['VDD']} on VDD and {bumps['VSS']} on VSS, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} feed points, wrote {args.out}")


if __name__ == "__main__":
    main()
