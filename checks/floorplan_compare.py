#!/usr/bin/env python3
"""Outlines, pins and bumps against release 1.2"""

import argparse
import re
import sys
import tomllib


def read_abstract(text, source):
    """Outline and pin shapes of the one macro of a LEF abstract."""
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f"{source} holds {len(macros)} whole MACRO sections, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{source} gives {name} no SIZE")
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M))
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            layer = None
            for line in port.strip().splitlines():
                line = line.strip()
                match = re.fullmatch(r"LAYER\s+(\S+)\s*;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = re.fullmatch(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                if not match or layer is None:
                    raise ValueError(f"{source}: pin {pin} has a port line that does not parse: {line}")
                shapes.append((layer,) + tuple(round(float(v), 4) for v in match.groups()))
        if not shapes:
            raise ValueError(f"{source}: pin {pin} has no shape")
        pins[pin] = sorted(shapes)
    if len(pins) != declared:
        raise ValueError(f"{source} declares {declared} pins and {len(pins)} of them parse")
    return name, (float(size.group(1)), float(size.group(2))), pins


def read_bumps(text, source):
    """Bump feed points of a power sources file, as sorted (net, layer, x, y)."""
    try:
        data = tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{source} does not parse: {error}")
    sources = data.get("power", {}).get("sources")
    if not sources:
        raise ValueError(f"{source} has no [power.sources] section")
    points = []
    for net, entries in sources.items():
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise ValueError(f"{source}: {net} entry {entry} is not [layer, x, y]")
            points.append((net, entry[0], round(float(entry[1]), 4), round(float(entry[2]), 4)))
    return sorted(points)


def read_reference(path):
    """Outline, pins and bumps of a committed reference."""
    outline, pins, bumps = None, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "outline" and len(fields) == 4:
                    outline = (fields[1], (float(fields[2]), float(fields[3])))
                elif fields[0] == "pin" and len(fields) == 7:
                    pins.setdefault(fields[1], []).append((fields[2],) + tuple(float(v) for v in fields[3:]))
                elif fields[0] == "bump" and len(fields) == 5:
                    bumps.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"{path}:{number}: line does not parse: {line.strip()}")
    return outline, {pin: sorted(shapes) for pin, shapes in pins.items()}, sorted(bumps)


def shape_text(shapes):
    return "; ".join(f"{s[0]} {s[1]:g} {s[2]:g} {s[3]:g} {s[4]:g}" for s in shapes)


def compare_abstract(reference_path, lef_path):
    """Differences of one abstract from its reference, as lines."""
    outline, reference_pins, _ = read_reference(reference_path)
    if outline is None or not reference_pins:
        raise ValueError(f"{reference_path} lacks its outline or its pins")
    with open(lef_path) as handle:
        name, size, pins = read_abstract(handle.read(), lef_path)
    print(f"floorplan-compare: {lef_path}: {name} {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
    differences = []
    if name != outline[0] or any(abs(a - b) > 1e-4 for a, b in zip(size, outline[1])):
        differences.append(f"{name} outline {size[0]:g} x {size[1]:g} um, release 1.2 "
                           f"{outline[0]} {outline[1][0]:g} x {outline[1][1]:g} um")
    for pin in sorted(set(reference_pins) | set(pins)):
        if pin not in pins:
            differences.append(f"{name} pin {pin} is missing")
        elif pin not in reference_pins:
            differences.append(f"{name} pin {pin} is not in release 1.2")
        elif len(pins[pin]) != len(reference_pins[pin]) or any(
                a[0] != b[0] or any(abs(p - q) > 1e-4 for p, q in zip(a[1:], b[1:]))
                for a, b in zip(pins[pin], reference_pins[pin])):
            differences.append(f"{name} pin {pin} is {shape_text(pins[pin])[:120]}, "
                               f"release 1.2 {shape_text(reference_pins[pin])[:120]}")
    return differences


def compare_bumps(reference_path, bumps_path):
    _, _, reference = read_reference(reference_path)
    if not reference:
        raise ValueError(f"{reference_path} lacks its bumps")
    with open(bumps_path) as handle:
        points = read_bumps(handle.read(), bumps_path)
    print(f"floorplan-compare: {bumps_path}: {len(points)} bump feed points")
    differences = []
    for point in sorted(set(points) - set(reference)):
        differences.append(f"bump point {point} is not in release 1.2")
    for point in sorted(set(reference) - set(points)):
        differences.append(f"bump point {point} of release 1.2 is missing")
    if not differences and len(points) != len(reference):
        differences.append(f"{len(points)} bump points, release 1.2 {len(reference)}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", nargs=2, action="append", default=[], metavar=("REFERENCE", "LEF"))
    parser.add_argument("--bumps", nargs=2, action="append", default=[], metavar=("REFERENCE", "TOML"))
    args = parser.parse_args()

    differences = []
    try:
        for reference, lef in args.abstract:
            differences += compare_abstract(reference, lef)
        for reference, bumps in args.bumps:
            differences += compare_bumps(reference, bumps)
    except (OSError, ValueError) as error:
        print(f"floorplan-compare: {error}")
        print("floorplan-compare: FAIL")
        sys.exit(1)

    for line in differences[:40]:
        print(f"floorplan-compare: {line}")
    if len(differences) > 40:
        print(f"floorplan-compare: and {len(differences) - 40} more")
    if differences:
        print(f"floorplan-compare: {len(differences)} differences from release 1.2, FAIL")
        sys.exit(1)
    print(f"floorplan-compare: every outline, pin and bump point equals release 1.2's "
          f"({len(args.abstract)} abstracts, {len(args.bumps)} bump files), PASS")


if __name__ == "__main__":
    main()
