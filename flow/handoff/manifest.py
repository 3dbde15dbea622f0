#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="folder of the hand-off views")
    parser.add_argument("--records", required=True, help="folder of the commit that built each view")
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path(args.root)

    # Every view must be there, with content, and with the commit that built it
    rows = []
    for name in sorted(args.views):
        path = root / name
        record = Path(args.records) / (name.replace("/", "_") + ".commit")
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        if not record.is_file():
            sys.exit(f"manifest: {record} does not say which commit built {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, path.stat().st_size, digest.hexdigest(), record.read_text().strip()))

    lines = ["# Witherite-LPM hand-off views",
             f"# Written by flow/handoff/manifest.py (make handoff) from {root}",
             "# Each view's size in bytes, its SHA-256 and the commit that built it, marked",
             "# -changed where a design input differed from that commit (flow/provenance.py).",
             ""]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'view':<{width}}  {'bytes':>10}  {'sha256':<64}  commit")
    lines += [f"{name:<{width}}  {size:>10}  {digest}  {commit}" for name, size, digest, commit in rows]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views in {args.out}")


if __name__ == "__main__":
    main()
