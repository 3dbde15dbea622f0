#!/usr/bin/env python3
# Windows and verdicts of the sign-off DRC draws

import argparse
import json
import statistics
import sys
from pathlib import Path

import klayout.db as db

def window_centre(path):
    # Find a clipped window's centre as the median of its layers' centres,
    # since each clip carries a halo of the cells that cross its edges
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty() or region.count() < 10:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        xs.append((box.left + box.right) / 2)
        ys.append((box.bottom + box.top) / 2)
    if not xs:
        sys.exit(f"drc draws: {path} holds no shapes")
    return round(statistics.median(xs), 1), round(statistics.median(ys), 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="LEVEL:SEED:FOLDER of a drc run")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [
        "# Sign-off DRC draws: the seed of each run, the windows that the command",
        "# drew and its verdict. Written by checks/drc_draws.py (make drc-draws) from",
        "# each run's report and window clips. A window is named by the centre of its",
        "# clip in um from the die's lower left corner.",
        "",
    ]
    failed = False
    for entry in args.run:
        level, seed, folder = entry.split(":", 2)
        report_path = Path(folder) / "report.json"
        if not report_path.is_file():
            sys.exit(f"drc draws: {report_path} is missing")
        check = json.loads(report_path.read_text())["checks"].get("drc")
        if check is None:
            sys.exit(f"drc draws: {report_path} has no drc check")
        windows = sorted(window_centre(path) for path in sorted((Path(folder) / "drc").glob("window*.gds")))
        if not windows:
            sys.exit(f"drc draws: {folder}/drc holds no window clips")
        drawn = [note for note in check.get("notes", []) if "windows" in note]
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        lines.append(f"{level} seed {seed}: drc {check['status'].upper()}, {violations} violations, "
                     f"{stock} markers in rules that stock blocks break too; {drawn[0] if drawn else 'every window'}")
        lines.append("  windows " + " ".join(f"({x:g},{y:g})" for x, y in windows))
        print(lines[-2])
        failed = failed or check["status"] != "pass"
    args.out.write_text("\n".join(lines) + "\n")
    print(f"drc draws: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
