#!/usr/bin/env python3
# Digests of the release 2.2 base

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Files of the base's breakdown record, by the name that the record gives,
# and their places in a build folder
FILES = [
    ("layout", "lpm_trie.v", "lpm_trie/final/lpm_trie.v"),
    ("layout", "lpm_top.v", "lpm_top/final/lpm_top.v"),
    ("layout", "lpm_trie.spef", "checks/parasitics/lpm_trie.spef"),
    ("layout", "lpm_top.spef", "checks/parasitics/lpm_top.spef"),
    ("activity", "workload.saif", "checks/power/workload.saif"),
    ("activity", "idle.saif", "checks/power/idle.saif"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def record_prefixes(record):
    """First digits of each input in the record's input table"""
    prefixes = {}
    for line in Path(record).read_text().splitlines():
        match = re.match(r"^.*``([\w.]+)``\s+``([0-9a-f]{8,64})``\s*$", line)
        if match:
            prefixes[match.group(1)] = match.group(2)
    missing = [name for _, name, _ in FILES if name not in prefixes]
    if missing:
        sys.exit(f"power-base: {record} gives no digest of {', '.join(missing)}, FAIL")
    return prefixes


def read_digests(path):
    digests = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            sys.exit(f"power-base: cannot read the line '{line}' of {path}, FAIL")
        digests.append(fields)
    return digests


def write(args):
    prefixes = record_prefixes(args.record)
    lines = [
        "# sha256 of the release 2.2 base's final netlists, extractions and activity, as its power",
        f"# breakdown read them. Written by checks/base_digests.py from the first digits in {args.record},",
        f"# completed to full digests from the files of the base's build of {args.commit}.",
    ]
    for kind, name, place in FILES:
        path = Path(args.build) / place
        value = sha256(path)
        if not value.startswith(prefixes[name]):
            sys.exit(f"power-base: {path} is {value[:16]}, the record gives {prefixes[name]}, FAIL")
        print(f"power-base: {place} {value[:16]} agrees with the record")
        lines.append(f"{kind:<9} {value}  {place}")
    Path(args.digests).write_text("\n".join(lines) + "\n")
    print(f"power-base: wrote {args.digests}")


def check(args):
    prefixes = record_prefixes(args.record)
    by_place = {place: name for _, name, place in FILES}
    failed = 0
    for kind, value, place in read_digests(args.digests):
        if kind not in args.kinds:
            continue
        name = by_place.get(place)
        if name is None or not value.startswith(prefixes[name]):
            print(f"power-base: {args.digests} gives {place} as {value[:16]}, not as the record does, FAIL")
            failed += 1
            continue
        path = Path(args.build) / place
        if not path.is_file():
            print(f"power-base: {path} is missing, FAIL")
            failed += 1
            continue
        rebuilt = sha256(path)
        if rebuilt == value:
            print(f"power-base: {place} {rebuilt} equal")
        else:
            print(f"power-base: {place} rebuilt {rebuilt}, recorded {value}, FAIL")
            failed += 1
    if failed:
        sys.exit(1)
    print(f"power-base: every {' and '.join(args.kinds)} file equal to the record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--record", required=True, help="the base's power breakdown record")
    parser.add_argument("--digests", required=True, help="the committed digests")
    parser.add_argument("--build", required=True, help="build folder that holds the files")
    parser.add_argument("--commit", default="ef4df48", help="the base's commit, for the header")
    parser.add_argument("--kinds", nargs="+", default=["layout"], help="kinds of file to check")
    args = parser.parse_args()
    if args.action == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
