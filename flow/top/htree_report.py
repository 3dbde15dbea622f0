#!/usr/bin/env python3
# H-tree rebuild report

import argparse
import datetime
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import provenance  # noqa: E402

STAGES = ("scan", "gplace", "dplace", "htree", "cts")
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
TREE_LINE = re.compile(r"^htree: ")
TAP_LINE = re.compile(r"^htree: (tap \d|centre tap) (\S+) arrives at ([-0-9.]+) to ([-0-9.]+) ps at the (slow|fast) corner$")
SPREAD_LINE = re.compile(r"^htree: partition taps spread ([-0-9.]+) ps at the (slow|fast) corner$")


def fail(message):
    sys.exit(f"htree-report: {message}")


def read_figures(folder):
    path = Path(folder) / "report" / "figures.tsv"
    if not path.is_file():
        fail(f"{path} is missing, so the tap session did not end")
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CORNERS:
            fail(f"cannot read the line '{line}' of {path}")
        corner, kind, name, first, second = fields
        figures.setdefault(corner, {}).setdefault(kind, {})[name] = (first, second)
    for corner in CORNERS:
        kinds = figures.get(corner, {})
        counts = {kind: len(kinds.get(kind, {})) for kind in ("tap", "view", "centre", "root", "flops", "count")}
        if counts != {"tap": 4, "view": 4, "centre": 1, "root": 4, "flops": 2, "count": 2}:
            fail(f"{path} holds {counts} at the {corner} corner")
    return figures


def tool_of(folder):
    log = Path(folder) / "report" / "report.log"
    for line in log.read_text().splitlines()[:5]:
        if line.startswith("generated-by: "):
            version = line.split(": ", 1)[1].partition(" ")[2]
            return f"layout tool {version} (tools/README.rst)"
    fail(f"{log} does not name the tool that wrote it")


def tree_lines(folder):
    log = Path(folder) / "htree" / "htree.log"
    if not log.is_file():
        fail(f"{log} is missing")
    lines = [line for line in log.read_text().splitlines() if TREE_LINE.match(line)]
    if sum(1 for line in lines if TAP_LINE.match(line)) != 10 or sum(1 for line in lines if SPREAD_LINE.match(line)) != 2:
        fail(f"{log} lacks the tap arrivals of both corners")
    return lines


def digest(path):
    path = Path(path)
    if not path.is_file():
        return "missing"
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def compare_runs(first, second):
    """Return the differences between two runs, as lines"""
    differences = []
    for folder in (first, second):
        read_figures(folder)
    for name, read in (("figures", lambda folder: (Path(folder) / "report" / "figures.tsv").read_text().splitlines()),
                       ("H-tree lines", tree_lines)):
        lines_first = read(first)
        lines_second = read(second)
        for index in range(max(len(lines_first), len(lines_second))):
            one = lines_first[index] if index < len(lines_first) else "(none)"
            other = lines_second[index] if index < len(lines_second) else "(none)"
            if one != other:
                differences.append(f"{name} line {index + 1}: '{one}' against '{other}'")
    for stage in STAGES:
        one = digest(Path(first) / stage / "lpm_top.def")
        other = digest(Path(second) / stage / "lpm_top.def")
        if one != other or one == "missing":
            differences.append(f"{stage} DEF {one} against {other}")
    return differences


def late(figures, corner, kind, name):
    return float(figures[corner][kind][name][1])


def clock_figures(figures, corner):
    """Tap spread, insertion delay and skew of clk at one corner"""
    taps = {name: late(figures, corner, "tap", name) for name in figures[corner]["tap"]}
    inside = {name: taps[name] + late(figures, corner, "view", name) for name in taps}
    top_first, top_last = (float(value) for value in figures[corner]["flops"]["clk"])
    earliest = min(top_first, min(inside.values()))
    latest = max(top_last, max(inside.values()))
    return {
        "spread": max(taps.values()) - min(taps.values()),
        "inside": inside,
        "insertion": latest,
        "skew": latest - earliest,
    }


def commit_of():
    try:
        return provenance.describe()
    except (OSError, RuntimeError) as error:
        fail(f"cannot read the checkout: {error}")


def stage_commands(path, flow, run):
    """Compare the stage commands of the flow and of a run, stage by stage"""
    commands = {}
    for line in Path(path).read_text().splitlines():
        found = re.search(r" STAGE_ODB=(\S+)/(\w+)/lpm_top\.odb .* \S+\.tcl > ", line)
        if found:
            commands[(found.group(1), found.group(2))] = line
    rows = []
    for stage in ("htree", "cts"):
        ours = commands.get((run, stage))
        theirs = commands.get((flow, stage))
        if ours is None or theirs is None:
            fail(f"{path} lacks the {stage} command of {flow} or of {run}")
        script = re.search(r" (\S+\.tcl) > ", theirs).group(1)
        if re.search(r" (\S+\.tcl) > ", ours).group(1) != script:
            fail(f"the {stage} stage of {run} runs another script than the flow's")
        words_ours = ours.replace(run + "/", flow + "/").split()
        words_theirs = theirs.split()
        changed = [f"'{words_ours[index - 1]} {one}' for '{words_theirs[index - 1]} {other}'"
                   for index, (one, other) in enumerate(zip(words_ours, words_theirs)) if one != other]
        if len(words_ours) != len(words_theirs):
            changed.append("a different number of words")
        rows.append((stage, script, "none" if not changed else ", ".join(changed)))
    return rows


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("-" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def write_report(args):
    first, second = args.runs
    print(f"htree-report: comparing {first} with {second}")
    differences = compare_runs(first, second)
    for line in differences:
        print(f"htree-report: {line}")
    if differences:
        fail(f"{first} and {second} differ in {len(differences)} places: FAIL")
    print("htree-report: both runs give the same databases and figures")

    rebuilt = read_figures(first)
    routed = read_figures(args.routed)
    commands = stage_commands(args.commands, args.flow, first)
    made = datetime.datetime.fromtimestamp((Path(first) / "report" / "figures.tsv").stat().st_mtime,
                                           datetime.timezone.utc)
    lines = [
        "H-tree rebuilt from the floorplan",
        "=================================",
        "",
        "Written by flow/top/htree_report.py (make htree-report) from the tap sessions of",
        "flow/top/htree_report.tcl. Times are rising arrivals of clk in ps from the",
        "clk port, at SS (slow) and FF (fast).",
        "",
        f"commit            {commit_of()}",
        f"tool              {tool_of(first)}",
        f"run               {first}, again as {second}, {made:%Y-%m-%d %H:%M} UTC",
        f"start             {args.floorplan}",
        f"stages            {', '.join(STAGES)}, each by the flow's own rule",
        f"routed layout     {args.routed_database}",
        f"routed parasitics {args.routed_parasitics}",
        "",
        "Stages",
        "------",
        "",
        "Each run copies the floorplan and runs the flow's stage rules from it into",
        "its own folder. Placement builds no clock. The H-tree stage runs",
        "flow/top/htree.tcl, and the clock tree stage flow/top/clock_tree.tcl builds",
        "the trees below the root cluster tap, the stream gates and hclk. The",
        "partitions' own trees are not built again but taken from their timing views.",
        f"The flow's stages in {args.flow} run the same scripts (make -n):",
        "",
    ]
    lines += table(("stage", "script", "differences from the flow's command"), commands)
    lines += ["", "Databases of both runs and of the flow (first 16 hex digits of the DEF's SHA-256):", ""]
    rows = []
    for stage in STAGES:
        ours = digest(Path(first) / stage / "lpm_top.def")
        rows.append((stage, ours, digest(Path(second) / stage / "lpm_top.def"),
                     digest(Path(args.flow) / stage / "lpm_top.def"),
                     "yes" if ours == digest(Path(args.flow) / stage / "lpm_top.def") else "no"))
    lines += table(("stage", "first run", "second run", "flow", "run equals flow"), rows)
    lines += ["", "Both runs wrote the same databases and the same figures.", ""]

    lines += ["H-tree script", "-------------", "",
              "The script's own lines, right after the H is built and before the trees",
              "below the taps (placement wire estimate, H wires priced as M6):", ""]
    lines += ["  " + line for line in tree_lines(first) if TAP_LINE.match(line) or SPREAD_LINE.match(line)]
    lines += [""]

    lines += ["Taps after the clock trees", "--------------------------", "",
              "Rebuilt is the first run after its clock tree stage, with wires estimated",
              "from the placement. Routed is the routed top with its extracted parasitics.",
              "Each cell gives early / late arrival.", ""]
    failed = False
    for corner in CORNERS:
        name = CORNER_NAMES[corner]
        rows = []
        for kind, label in (("tap", "partition tap"), ("centre", "root cluster tap"), ("root", "root array clock pin")):
            for pin in sorted(rebuilt[corner][kind]):
                if pin not in routed[corner][kind]:
                    fail(f"the routed top has no {pin}")
                one = rebuilt[corner][kind][pin]
                other = routed[corner][kind][pin]
                mark = " (estimate)" if kind == "root" else ""
                rows.append((f"{label} {pin}{mark}", f"{float(one[0]):.1f} / {float(one[1]):.1f}",
                             f"{float(other[0]):.1f} / {float(other[1]):.1f}",
                             f"{float(one[1]) - float(other[1]):+.1f}"))
        lines += [f"{name}:", ""]
        lines += table(("pin", "rebuilt", "routed", "rebuilt less routed, late"), rows)
        lines += [""]

    lines += ["Clock targets", "-------------", "",
              "The partitions' registers are placed at the tap's late arrival plus the",
              "longest clock tree delay of the partition's timing view at the tap's slew.",
              "Insertion delay is the latest of those and of the top's own flops. Skew is",
              "that less the earliest of the top's flops and of the partitions' latest",
              "registers. The spread of the partitions' own registers is not in the view.", ""]
    rows = []
    for corner in CORNERS:
        one = clock_figures(rebuilt, corner)
        other = clock_figures(routed, corner)
        for figure, label, limit in (("spread", "partition tap spread", args.max_tap_spread_ps),
                                     ("insertion", "insertion delay", args.max_insertion_ps),
                                     ("skew", "skew", args.max_skew_ps)):
            verdicts = []
            for source in (one, other):
                verdict = "PASS" if source[figure] <= limit else "FAIL"
                failed |= verdict == "FAIL"
                verdicts.append(verdict)
            rows.append((f"{CORNER_NAMES[corner]} {label}", f"{one[figure]:.1f}", f"{other[figure]:.1f}",
                         f"{limit:g}", " / ".join(verdicts)))
        for pin in sorted(one["inside"]):
            rows.append((f"{CORNER_NAMES[corner]} latest register behind {pin}", f"{one['inside'][pin]:.1f}",
                         f"{other['inside'][pin]:.1f}", "--", "--"))
        for clock in ("clk", "hclk"):
            one_range = rebuilt[corner]["flops"][clock]
            other_range = routed[corner]["flops"][clock]
            rows.append((f"{CORNER_NAMES[corner]} top {clock} flops ({rebuilt[corner]['count'][clock][0]})",
                         f"{float(one_range[0]):.1f} to {float(one_range[1]):.1f}",
                         f"{float(other_range[0]):.1f} to {float(other_range[1]):.1f}", "--", "--"))
    lines += table(("figure", "rebuilt", "routed", "limit", "verdict"), rows)
    lines += ["", "Root array clock pins rest on the SRAM model's pin capacitance and are",
              "estimates.", "", f"htree-report: {'FAIL' if failed else 'PASS'}"]

    Path(args.out).write_text("\n".join(lines) + "\n")
    for line in lines[:-1]:
        if line.endswith("PASS") or line.endswith("FAIL"):
            print(f"htree-report: {line}")
    print(lines[-1])
    print(f"htree-report: wrote {args.out}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare", help="fail unless two runs agree")
    compare.add_argument("--runs", nargs=2, required=True)
    write = commands.add_parser("write", help="compare two runs and write the report")
    write.add_argument("--runs", nargs=2, required=True)
    write.add_argument("--routed", required=True, help="folder of the routed top's tap session")
    write.add_argument("--floorplan", required=True)
    write.add_argument("--routed-database", required=True)
    write.add_argument("--routed-parasitics", required=True)
    write.add_argument("--flow", required=True, help="the flow's own folder of the top")
    write.add_argument("--commands", required=True, help="make -n output of the flow's and the run's stages")
    write.add_argument("--max-insertion-ps", type=float, required=True)
    write.add_argument("--max-skew-ps", type=float, required=True)
    write.add_argument("--max-tap-spread-ps", type=float, required=True)
    write.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "compare":
        first, second = args.runs
        print(f"htree-compare: comparing {first} with {second}")
        differences = compare_runs(first, second)
        for line in differences:
            print(f"htree-compare: {line}")
        print(f"htree-compare: differing lines {len(differences)}, limit 0: {'FAIL' if differences else 'PASS'}")
        sys.exit(1 if differences else 0)
    write_report(args)


if __name__ == "__main__":
    main()
