#!/usr/bin/env python3
# Release files against their recorded digests

import argparse
import hashlib
import struct
import sys
from pathlib import Path

BGNLIB = 0x01
BGNSTR = 0x05
DATES = 24


def say(message):
    print(f"release-digest: {message}", flush=True)


def plain_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def gds_digest(path):
    # A GDS stream carries its write dates in BGNLIB and BGNSTR, so they are
    # zeroed before the stream is hashed
    data = bytearray(Path(path).read_bytes())
    position = 0
    dates = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"broken record at byte {position}")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"a date record of {length} bytes at byte {position}")
            data[position + 4:position + 4 + DATES] = bytes(DATES)
            dates += 1
        position += length
    if dates == 0:
        raise ValueError("no BGNLIB record")
    return hashlib.sha256(data).hexdigest()


def measure(kind, path):
    return gds_digest(path) if kind == "gds" else plain_digest(path)


def kind_of(path):
    return "gds" if path.lower().endswith(".gds") else "file"


def read_record(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in ("gds", "file") or len(words[2]) != 64:
            sys.exit(f"release-digest: {path}:{number}: expected 'kind name sha256'")
        entries[words[1]] = (words[0], words[2])
    return entries


def pairs(items, parser):
    result = []
    for item in items:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"{item} is not NAME=PATH")
        result.append((name, path))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True)
    parser.add_argument("--write", action="store_true", help="write the record from the files instead")
    parser.add_argument("--note", action="append", default=[], help="a line of the record's header")
    parser.add_argument("files", nargs="+", metavar="NAME=PATH")
    args = parser.parse_args()
    files = pairs(args.files, parser)

    # Write a new record
    if args.write:
        lines = [f"# {note}".rstrip() for note in args.note]
        lines += ["#", "# kind gds: sha256 of the stream with the BGNLIB and BGNSTR dates zeroed",
                  "# kind file: sha256 of the file as it stands", "#", "# kind name sha256"]
        for name, path in files:
            kind = kind_of(path)
            value = measure(kind, path)
            lines.append(f"{kind} {name} {value}")
            say(f"{name}: {kind} {value} from {path}")
            if kind == "gds":
                say(f"{name}: plain sha256 {plain_digest(path)}")
        Path(args.record).write_text("\n".join(lines) + "\n")
        say(f"wrote {args.record}")
        return

    # Compare with the record
    record = read_record(args.record)
    say(f"{len(record)} files in {args.record}; a GDS is compared with its BGNLIB and BGNSTR dates zeroed")
    misses = 0
    for name, path in files:
        if name not in record:
            say(f"{name}: not in the record: FAIL")
            misses += 1
            continue
        kind, expected = record[name]
        if not Path(path).is_file():
            say(f"{name}: {path} is missing: FAIL")
            misses += 1
            continue
        try:
            value = measure(kind, path)
        except (OSError, ValueError) as error:
            say(f"{name}: {path} cannot be read as {kind}: {error}: FAIL")
            misses += 1
            continue
        if value == expected:
            say(f"{name}: {kind} {value[:16]} equals the record: PASS")
        else:
            say(f"{name}: {kind} {value[:16]} from {path}, record {expected[:16]}: FAIL")
            misses += 1
    unchecked = sorted(set(record) - {name for name, _ in files})
    if unchecked:
        say(f"not compared here: {' '.join(unchecked)}")
    say(f"{len(files)} files, {misses} differ or are missing: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
