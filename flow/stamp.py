#!/usr/bin/env python3
"""Content stamp of a stage's inputs"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...  (INPUT is a file or NAME=VALUE)")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for item in inputs:
        if "=" in item and not os.path.exists(item):
            digest.update(f"setting {item}\n".encode())
            continue
        if not os.path.isfile(item):
            sys.exit(f"stamp: input {item} of {stamp} is missing")
        with open(item, "rb") as handle:
            digest.update(f"file {item} {hashlib.sha256(handle.read()).hexdigest()}\n".encode())
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the inputs changed, so make sees its date move
    if os.path.exists(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp: inputs of {os.path.dirname(stamp)} changed")


if __name__ == "__main__":
    main()
