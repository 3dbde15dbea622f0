#!/usr/bin/env python3
"""Hand-off view header"""

import argparse
import sys
from pathlib import Path

COMMENTS = {
    "hash": ("# ", "# ", ""),
    "slash": ("// ", "// ", ""),
    "block": ("/* ", "   ", " */"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="the file as the writer left it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--comment", choices=sorted(COMMENTS), required=True)
    parser.add_argument("--line", action="append", required=True, help="a header line, first the title")
    args = parser.parse_args()

    text = Path(args.raw).read_text()
    if not text.strip():
        sys.exit(f"label: {args.raw} is empty")

    # Drop the writer's own stamp on the first line, since the header names the
    # script that ran it
    lines = text.splitlines(keepends=True)
    if "generated-by:" in lines[0]:
        lines = lines[1:]

    first, middle, last = COMMENTS[args.comment]
    header = [(first if index == 0 else middle) + line for index, line in enumerate(args.line)]
    header[-1] += last
    Path(args.out).write_text("\n".join(header) + "\n" + "".join(lines))
    print(f"label: wrote {args.out}, {len(lines)} lines below the header")


if __name__ == "__main__":
    main()
