#!/usr/bin/env python3
"""Top level congestion picture"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")


def read_guides(path):
    """Guide boxes in database units, by layer."""
    boxes = {}
    with open(path) as handle:
        text = handle.read()
    for net, body in re.findall(r"^(\S+)\n\(\n(.*?)\n\)", text, re.S | re.M):
        for line in body.split("\n"):
            x0, y0, x1, y1, layer = line.split()
            boxes.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
    return boxes


def write_png(path, pixels):
    """Write an RGB image from an array of shape (rows, columns, 3)."""
    rows, columns, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        head = handle.read(200000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", head).groups()]
    boxes = read_guides(args.guides)
    if not boxes:
        sys.exit(f"congestion: no guides in {args.guides}")

    # Take the gcell from the smallest guide box, which covers one gcell
    gcell = min(min(x1 - x0, y1 - y0) for layer in boxes.values() for x0, y0, x1, y1 in layer)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # Count the guides crossing each gcell in each direction against its tracks
    demand = {"H": np.zeros((rows, columns)), "V": np.zeros((rows, columns))}
    supply = {"H": 0.0, "V": 0.0}
    for layer, pitch in PITCH.items():
        direction = "H" if layer in HORIZONTAL else "V"
        supply[direction] += gcell / units / pitch
        for x0, y0, x1, y1 in boxes.get(layer, []):
            demand[direction][(y0 - die[1]) // gcell:(y1 - die[1] + gcell - 1) // gcell,
                              (x0 - die[0]) // gcell:(x1 - die[0] + gcell - 1) // gcell] += 1
    usage = np.maximum(demand["H"] / supply["H"], demand["V"] / supply["V"])

    # Colour from black through blue and green to red at full use
    level = np.clip(usage, 0.0, 1.0)
    pixels = np.zeros((rows, columns, 3))
    pixels[..., 0] = np.clip(level * 2 - 1, 0, 1) * 255
    pixels[..., 1] = np.clip(1 - abs(level * 2 - 1), 0, 1) * 255 * (level > 0)
    pixels[..., 2] = np.clip(1 - level * 2, 0, 1) * 255 * (level > 0)
    pixels[usage > 1.0] = (255, 255, 255)
    pixels = np.repeat(np.repeat(pixels[::-1], args.scale, 0), args.scale, 1)
    write_png(args.out, pixels)
    print(f"congestion: {columns} x {rows} gcells of {gcell / units:.3f} um, highest use {usage.max():.2f} "
          f"of the tracks, {int((usage > 0.8).sum())} gcells over 80%, wrote {args.out}")


if __name__ == "__main__":
    main()
