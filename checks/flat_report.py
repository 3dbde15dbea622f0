#!/usr/bin/env python3
# Flat timing report for the hand-off

import argparse
import datetime
import hashlib
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
import provenance  # noqa: E402

COLUMNS = 11
WORST_COUNT = 20
MODE_NAMES = {"func": "Functional mode (func)", "shift": "Scan shift mode (shift)"}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
CHECKS = (("setup", "slow"), ("hold", "slow"), ("hold", "fast"))


def fail(message):
    sys.exit(f"flat-report: {message}")


def read_session(folder):
    folder = Path(folder)
    summary_path = folder / "summary.txt"
    paths_path = folder / "paths.tsv"
    for path in (summary_path, paths_path):
        if not path.is_file():
            fail(f"{path} is missing, so the session did not end")
    if paths_path.stat().st_mtime < summary_path.stat().st_mtime:
        fail(f"{paths_path} is older than {summary_path}, so it comes from an earlier session")
    summary = {}
    for line in summary_path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            fail(f"cannot read the line '{line}' of {summary_path}")
        summary[words[0]] = words[1]
    rows = []
    for line in paths_path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 4 and fields[3] == "none":
            fail(f"{paths_path}: no {fields[0]} path for {fields[2]}")
        if len(fields) != COLUMNS or fields[0] not in ("setup", "hold") or fields[10] not in ("yes", "no"):
            fail(f"cannot read the line '{line}' of {paths_path}")
        check, category, label, slack, start, end, _, launch, _, capture, sram = fields
        rows.append({"check": check, "category": category, "label": label, "slack": float(slack), "start": start,
                     "end": end, "launch": launch, "capture": capture, "sram": sram == "yes"})
    log = folder / "session.log"
    tool = next((line.split(": ", 1)[1] for line in log.read_text().splitlines()[:5]
                 if line.startswith("generated-by: ")), None)
    if tool is None:
        fail(f"{log} does not name the tool that wrote it")
    return {"summary": summary, "rows": rows, "tool": tool, "time": paths_path.stat().st_mtime}


def check_session(name, session, partitions):
    """Fail unless a session holds every kind of path that the report shows"""
    for check in ("setup", "hold"):
        rows = [row for row in session["rows"] if row["check"] == check]
        worst = [row for row in rows if row["category"] == "worst"]
        if len(worst) != WORST_COUNT:
            fail(f"{name}: {len(worst)} worst {check} paths, expected {WORST_COUNT}")
        for category, count in (("into", partitions), ("out", partitions), ("chain", partitions - 1)):
            found = sum(1 for row in rows if row["category"] == category)
            if found != count:
                fail(f"{name}: {found} {category} {check} paths, expected {count}")
        models = sum(1 for row in rows if row["category"] == "sram")
        if models == 0 or models % 2:
            fail(f"{name}: {models} SRAM {check} paths, expected one into and one out of each model")
        worst_slack = float(session["summary"][f"{check}_slack_ps"])
        if abs(worst[0]["slack"] - worst_slack) > 0.05:
            fail(f"{name}: the worst {check} path has {worst[0]['slack']:+.1f} ps, the session's worst slack is "
                 f"{worst_slack:+.1f} ps")


def digest(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def commit_of():
    try:
        return provenance.describe()
    except (OSError, RuntimeError) as error:
        fail(f"cannot read the checkout: {error}")


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("-" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def basis(row):
    return "estimate" if row["sram"] else "extracted"


def path_rows(rows, first, shown):
    shown.extend(rows)
    return [(first(row), f"{row['slack']:+.1f}", row["start"], row["end"], row["launch"], row["capture"], basis(row))
            for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True, help="one folder for each mode and corner")
    parser.add_argument("--inputs", nargs="+", required=True, help="netlists and parasitics that the sessions read")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sessions = {}
    for folder in args.results:
        print(f"flat-report: reading {folder}")
        session = read_session(folder)
        key = (session["summary"]["mode"], session["summary"]["corner"])
        check_session(f"{key[0]} {key[1]}", session, args.partitions)
        sessions[key] = session
    modes = list(MODE_NAMES)
    for mode in modes:
        for corner in ("slow", "fast"):
            if (mode, corner) not in sessions:
                fail(f"no session of {mode} at {corner}")
    tools = sorted({f"layout tool {session['tool'].partition(' ')[2]} (tools/README.rst)" for session in sessions.values()})
    made = datetime.datetime.fromtimestamp(max(session["time"] for session in sessions.values()), datetime.timezone.utc)

    lines = [
        "Flat timing of Witherite-LPM",
        "============================",
        "",
    ]
    lines += textwrap.wrap(
        "Written by checks/flat_report.py (make flat-report) from the sessions of checks/flat_timing.tcl, "
        f"one for each mode and corner. Each session links the top's netlist with the {args.partitions} "
        "partition copies, reads the top's SPEF and the partition's SPEF under each copy, and times with "
        "propagated clocks and the derates of both levels' constraints. Slacks and arrivals are in ps.", 80)
    lines += [
        "",
        f"commit  {commit_of()}",
        f"tool    {', '.join(tools)}",
        f"run     {', '.join(args.results)}, {made:%Y-%m-%d %H:%M} UTC",
    ]
    for path in args.inputs:
        lines.append(f"input   {path} (SHA-256 {digest(path)})")
    lines += [
        "",
    ]
    lines += textwrap.wrap(
        "Launch is the late arrival at the launching register's clock pin and capture the early arrival at "
        "the capturing one for setup, and the reverse for hold, both counted from the clock's edge at its "
        "port. The slack also holds the clock reconvergence credit, which the two arrivals do not. At an "
        "output port the capture arrival is that of the register pin that the output delay counts from. A "
        "dash stands for an input port, or for a path without a capture clock. Every figure in a row marked "
        "estimate rests on a path that starts or ends at an SRAM, whose timing comes from the abstract SRAM "
        "model.", 80)
    lines += [
        "",
        "Worst slack",
        "-----------",
        "",
    ]
    slack_rows = []
    for mode in modes:
        for corner in ("slow", "fast"):
            session = sessions[(mode, corner)]
            cells = [mode, CORNER_NAMES[corner]]
            for check in ("setup", "hold"):
                first = next(row for row in session["rows"] if row["check"] == check and row["category"] == "worst")
                cells.append(f"{float(session['summary'][f'{check}_slack_ps']):+.1f} ({basis(first)})")
            slack_rows.append(tuple(cells))
    lines += table(("mode", "corner", "setup", "hold"), slack_rows)
    lines += [""]

    shown = []
    for mode in modes:
        title = MODE_NAMES[mode]
        lines += [title, "-" * len(title), ""]
        for check, corner in CHECKS:
            session = sessions[(mode, corner)]
            heading = f"{check.capitalize()} at {CORNER_NAMES[corner]}, {WORST_COUNT} worst paths"
            lines += [heading, "~" * len(heading), ""]
            worst = [row for row in session["rows"] if row["check"] == check and row["category"] == "worst"]
            lines += table(("rank", "slack", "startpoint", "endpoint", "launch", "capture", "basis"),
                           path_rows(worst, lambda row: row["label"], shown))
            lines += [""]

        heading = "Partition boundaries"
        lines += [heading, "~" * len(heading), "",
                  "The worst path from a top register into each partition (in) and from each",
                  "partition to a top register (out).", ""]
        rows = []
        for check, corner in CHECKS:
            session = sessions[(mode, corner)]
            crossing = [row for row in session["rows"] if row["check"] == check and row["category"] in ("into", "out")]
            rows += path_rows(crossing, lambda row: f"{check} {CORNER_NAMES[corner]} {row['label']}", shown)
        lines += table(("path", "slack", "startpoint", "endpoint", "launch", "capture", "basis"), rows)
        lines += [""]

        heading = "Write chain hops"
        lines += [heading, "~" * len(heading), "",
                  "The worst path from chain_out of each partition to chain_in of the next.", ""]
        rows = []
        for check, corner in CHECKS:
            session = sessions[(mode, corner)]
            hops = [row for row in session["rows"] if row["check"] == check and row["category"] == "chain"]
            rows += path_rows(hops, lambda row: f"{check} {CORNER_NAMES[corner]} {row['label']}", shown)
        lines += table(("hop", "slack", "startpoint", "endpoint", "launch", "capture", "basis"), rows)
        lines += [""]

        heading = "SRAM paths"
        lines += [heading, "~" * len(heading), "",
                  "The worst path into and out of each SRAM model. Every figure here is an",
                  "estimate.", ""]
        rows = []
        for check, corner in CHECKS:
            session = sessions[(mode, corner)]
            models = [row for row in session["rows"] if row["check"] == check and row["category"] == "sram"]
            rows += path_rows(models, lambda row: f"{check} {CORNER_NAMES[corner]} {row['label']}", shown)
        lines += table(("model", "slack", "startpoint", "endpoint", "launch", "capture", "basis"), rows)
        lines += [""]

    estimates = sum(1 for row in shown if row["sram"])
    unmarked = [row for row in shown if row["category"] == "sram" and not row["sram"]]
    if unmarked:
        fail(f"the SRAM path {unmarked[0]['start']} to {unmarked[0]['end']} is not marked estimate")
    lines += [f"{estimates} of the {len(shown)} paths above start or end at an SRAM and are marked estimate."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for row in slack_rows:
        print(f"flat-report: {' '.join(row)}")
    print(f"flat-report: {estimates} of {len(shown)} paths marked estimate")
    print(f"flat-report: wrote {args.out}")


if __name__ == "__main__":
    main()
