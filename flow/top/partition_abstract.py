#!/usr/bin/env python3
"""Provisional partition abstract"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from flowdata import parse_settings  # noqa: E402


TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_DEPTH = 0.24
PIN_HALF_WIDTH = 0.012
CORE_MARGIN = 1.08


def rtl_ports(path, module):
    """Ports of an ANSI module header as [(name, direction, width)]."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*", "", text)
    header = re.search(rf"\bmodule\s+{module}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"partition_abstract: no header of module {module} in {path}")
    ports = []
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", item)
        if not match:
            sys.exit(f"partition_abstract: cannot read port declaration '{item}'")
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
        ports.append((match.group(4), match.group(1), width))
    return ports


def bits_of(ports, prefix):
    names = []
    for name, _, width in ports:
        if not name.startswith(prefix):
            continue
        names += [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]
    return names


def on_track(value):
    return round(TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH, 3)


def spread(names, low, high):
    step = (high - low) / max(len(names), 1)
    if step < 2 * TRACK_PITCH:
        sys.exit(f"partition_abstract: {len(names)} pins do not fit between {low:.2f} and {high:.2f} um")
    return {name: on_track(low + (index + 0.5) * step) for index, name in enumerate(names)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", required=True)
    args = parser.parse_args()

    settings = parse_settings(args.settings)
    ports = rtl_ports(args.rtl, "lpm_trie")
    directions = {}
    for name, direction, width in ports:
        for bit in ([name] if width == 0 else [f"{name}[{index}]" for index in range(width)]):
            directions[bit] = direction
    width = round(args.width, 3)
    height = round(args.height, 3)
    middle = height / 2

    # Place the pins as the partition's own floorplan does in its R0 view
    east = {}
    east.update(spread(bits_of(ports, "lk_in_"), middle + 1.5, height - 3.0))
    east.update(spread(bits_of(ports, "lk_out_"), 3.0, middle - 1.5))
    east["clk"] = on_track(middle)
    east["srst_n"] = on_track(middle - 0.75)
    south_names = []
    for index in range(81):
        south_names += [f"chain_in[{index}]", f"chain_out[{index}]"]
    south_names = ["scan_in[0]", "scan_out[0]", "scan_en"] + south_names + ["wr_pending", "scan_in[1]",
                                                                          "scan_out[1]"]
    south = spread(south_names, 3.0, width - 3.0)
    missing = sorted(set(directions) - set(east) - set(south))
    if missing:
        sys.exit(f"partition_abstract: ports without a place {missing}")

    east_layer = settings["pin_layer_east"]
    south_layer = settings["pin_layer_south"]
    strap_layer = settings["strap_layer"]
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO lpm_trie",
        "  CLASS BLOCK ;",
        "  FOREIGN lpm_trie 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(name, layer, rect):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {directions[name].upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {name}",
        ])

    for name, y in east.items():
        pin(name, east_layer, (width - PIN_DEPTH, y - PIN_HALF_WIDTH, width, y + PIN_HALF_WIDTH))
    for name, x in south.items():
        pin(name, south_layer, (x - PIN_HALF_WIDTH, 0.0, x + PIN_HALF_WIDTH, PIN_DEPTH))

    # Supply straps, ground first as the partition's grid lays them
    strap_width = float(settings["strap_width"])
    strap_pitch = float(settings["strap_pitch"])
    strap_spacing = float(settings["strap_spacing"])
    strap_offset = float(settings["strap_offset"])
    straps = {"VSS": [], "VDD": []}
    x = CORE_MARGIN + strap_offset
    while x + 2 * strap_width + strap_spacing < width - CORE_MARGIN:
        straps["VSS"].append((x, CORE_MARGIN, x + strap_width, height - CORE_MARGIN))
        x2 = x + strap_width + strap_spacing
        straps["VDD"].append((x2, CORE_MARGIN, x2 + strap_width, height - CORE_MARGIN))
        x += strap_pitch
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      f"      LAYER {strap_layer} ;"])
        for rect in straps[net]:
            lines.append("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect))
        lines.extend(["    END", f"  END {net}"])

    # Block every layer of the partition but the pin edges and the straps
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3"):
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;")
    lines.append(f"    LAYER {east_layer} ;")
    lines.append(f"      RECT 0.000 0.000 {width - 2 * PIN_DEPTH:.3f} {height:.3f} ;")
    lines.append(f"    LAYER {south_layer} ;")
    edges = [0.0]
    for vss, vdd in zip(straps["VSS"], straps["VDD"]):
        edges += [vss[0] - strap_spacing, vdd[2] + strap_spacing]
    edges.append(width)
    for left, right in zip(edges[::2], edges[1::2]):
        lines.append(f"      RECT {left:.3f} {2 * PIN_DEPTH:.3f} {right:.3f} {height:.3f} ;")
    lines.extend(["  END", "END lpm_trie", "", "END LIBRARY"])

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the ports alone, so that synthesis keeps the partition as a black box
    declarations = []
    for name, direction, size in ports:
        bus = f" [{size - 1}:0]" if size else ""
        declarations.append(f"  {direction} logic{bus} {name}")
    with open(args.box, "w") as handle:
        handle.write("// Partition black box\n(* blackbox *)\nmodule lpm_trie (\n")
        handle.write(",\n".join(declarations) + "\n);\nendmodule\n")
    print(f"partition_abstract: {width} x {height} um, {len(east)} east and {len(south)} south pins, "
          f"{len(straps['VDD'])} strap pairs, wrote {args.out}")


if __name__ == "__main__":
    main()
