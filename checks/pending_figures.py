#!/usr/bin/env python3
"""Pending reasons against a sign-off run"""

# Each row of signoff/pending that names a sign-off check must quote the
# figures that the run of that level gives for the check's open items, rounded
# to two decimals, so that a release run never carries the reason of an older
# layout. Rows under a key without a colon belong to the project's own scripts
# and are not compared here.

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s*(%|ps|mV|mA|um)")


def fail(message):
    sys.exit(f"pending-figures: {message}")


def rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not reason.strip():
            fail(f"{path}:{number} has no reason")
        yield key, reason.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--runs", required=True, help="folder that holds one sign-off run folder per level")
    args = parser.parse_args()

    compared = 0
    for key, reason in rows(Path(args.pending)):
        if ":" not in key:
            continue
        level, check = key.split(":", 1)
        report = Path(args.runs) / level / "report.json"
        if not report.is_file():
            fail(f"{key}: {report} is missing, so its figures cannot be compared")
        result = json.loads(report.read_text())["checks"].get(check)
        if result is None:
            fail(f"{key}: {report} has no check {check}")
        items = [item for item in result.get("items", []) if item.get("status") != "pass"]
        if not items:
            print(f"pending-figures: {key} has no open item in {report}, so its row is stale")
            sys.exit(1)
        for item in items:
            match = FIGURE.match(item.get("text", ""))
            if not match:
                fail(f"{key}: cannot read a figure in '{item.get('text', '')}'")
            figure = f"{float(match.group(1)):.2f}{match.group(2)}"
            if figure not in reason:
                print(f"pending-figures: {key} {item['name']} reads {figure} in {report}, not in the pending reason")
                sys.exit(1)
            print(f"pending-figures: {key} {item['name']} {figure} is quoted")
            compared += 1
    print(f"pending-figures: {compared} figures compared, all quoted")


if __name__ == "__main__":
    main()
