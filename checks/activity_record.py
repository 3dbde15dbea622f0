#!/usr/bin/env python3
# Netlists that a window's activity was simulated on

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bench_digest(files):
    """One digest over the bench's files, in the order that the list gives"""
    digest = hashlib.sha256()
    for path in files:
        digest.update(f"{Path(path).name} {sha256(path)}\n".encode())
    return digest.hexdigest()


def current(args):
    entries = []
    for path in args.netlist:
        if not Path(path).is_file():
            sys.exit(f"{args.prefix}: netlist {path} is missing, FAIL")
        entries.append(("netlist", Path(path).name, sha256(path), path))
    if args.bench:
        entries.append(("bench", "files", bench_digest(args.bench), f"{len(args.bench)} files"))
    return entries


def write(args):
    lines = [" ".join(entry) for entry in current(args)]
    Path(args.record).write_text("\n".join(lines) + "\n")


def check(args):
    activity = args.record.removesuffix(".netlists") + ".saif"
    path = Path(args.record)
    if not path.is_file():
        print(f"{args.prefix}: activity {activity} has no netlist record {path}, so its netlists are unknown, FAIL")
        sys.exit(1)
    recorded = {}
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=3)
        if len(fields) != 4:
            print(f"{args.prefix}: cannot read the line '{line}' of {path}, FAIL")
            sys.exit(1)
        recorded[fields[0], fields[1]] = fields[2]
    failed = False
    for kind, name, value, place in current(args):
        was = recorded.get((kind, name))
        if kind == "netlist" and was != value:
            print(f"{args.prefix}: activity {activity} was simulated on {name} {(was or 'none')[:16]}, "
                  f"not on {place} {value[:16]}, FAIL")
            failed = True
        elif kind == "bench" and was != value:
            print(f"{args.prefix}: activity {activity} was simulated with bench files {(was or 'none')[:16]}, "
                  f"not with today's {value[:16]}, FAIL")
            failed = True
    if failed:
        sys.exit(1)
    print(f"{args.prefix}: activity {activity} was simulated on "
          + " and ".join(f"{name} {value[:16]}" for kind, name, value, _ in current(args) if kind == "netlist"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--record", required=True, help="the record beside the activity, WINDOW.netlists")
    parser.add_argument("--netlist", nargs="+", required=True, help="the partition's and top's final netlists")
    parser.add_argument("--bench", nargs="*", default=[], help="the bench's files, SRAM models included")
    parser.add_argument("--prefix", default="power-breakdown", help="the check's name in its messages")
    args = parser.parse_args()
    if args.action == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
