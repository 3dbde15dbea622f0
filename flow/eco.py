#!/usr/bin/env python3
"""ECO of a routed layout"""

import argparse
import csv
import gzip
import math
import os
import re
import shlex
import shutil
import subprocess
import sys

from flowdata import parse_settings

FLOW = os.path.dirname(os.path.abspath(__file__))
TIMING_SCRIPT = os.path.join(FLOW, "eco_timing.tcl")
APPLY_SCRIPT = os.path.join(FLOW, "eco_apply.tcl")
# The sign-off extraction: the layout read from its DEF, as the Vt stage, the
# checks and the hand-off read it. Extracted from the database in the session,
# a long net between two partitions read 30 ps less slew at SS.
EXTRACT_SCRIPT = os.path.join(os.path.dirname(FLOW), "checks", "extract.tcl")

# Derates of the constraints, early on hold and late on setup
EARLY_DERATE = 0.95
LATE_DERATE = 1.05

# A delay cell is counted at its least delay for hold, with a short input slew
# and one load, and at a long slew and a wire's load for setup (ps, fF)
HOLD_POINT = (10.0, 1.0)
SETUP_POINT = (40.0, 4.0)

# Delay cells in front of one endpoint in one round, and cells sized on one path
CHAIN_LIMIT = 6
STAGES_PER_PATH = 3

# Changes of slack smaller than this, in ps, come from rerouted neighbours and
# do not count as worse
NOISE = 0.5

# A load slew over this many times the driver's own is the wire's
WIRE_SLEW_RATIO = 2.0

LIMIT_UNITS = {"max_slew": "ps", "max_capacitance": "fF", "max_fanout": "loads"}


def say(text):
    print(f"eco: {text}", flush=True)


def fail(text):
    say(text)
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


class Timing:
    """What the timing sessions of every mode found on one layout."""

    def __init__(self):
        self.corners = []
        self.worst = {}
        self.ends = []
        self.slack = {}
        self.stages = {}
        self.limits = []
        self.equiv = {}
        self.missing = []

    def read(self, mode, path):
        complete = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "done":
                    complete = True
                elif kind == "worst":
                    self.worst[(mode, fields[1], fields[2])] = number(fields[3])
                    if fields[2] not in self.corners:
                        self.corners.append(fields[2])
                elif kind == "end":
                    self.ends.append({"mode": mode, "check": fields[1], "corner": fields[2], "pin": fields[3],
                                      "slack": float(fields[4]), "start": fields[5]})
                elif kind == "slack":
                    self.slack[(mode, fields[1], fields[2])] = (number(fields[3]), number(fields[4]))
                elif kind == "stage":
                    key = (mode, fields[1], fields[2])
                    self.stages.setdefault(key, []).append({
                        "instance": fields[4], "master": fields[5], "input": fields[6], "output": fields[7],
                        "delay": float(fields[8]), "hold": float(fields[9])})
                elif kind == "limit":
                    self.limits.append({"mode": mode, "kind": fields[1], "corner": fields[2], "pin": fields[3],
                                        "limit": float(fields[4]), "value": float(fields[5]),
                                        "slack": float(fields[6]), "driver": fields[7], "master": fields[8],
                                        "net": fields[9], "loads": int(fields[10]), "clock": fields[11] == "clock",
                                        "direction": fields[12], "driver_slew": number(fields[13])})
                elif kind == "equiv":
                    self.equiv.setdefault(fields[1], {})[fields[2]] = {"area": float(fields[3]),
                                                                       "dont_use": fields[4] == "1"}
                elif kind == "missing":
                    self.missing.append(fields[1])
                elif kind == "netlimit":
                    self.slack[(mode, f"net:{fields[1]}:{fields[3]}", fields[2])] = (number(fields[4]), None)
                else:
                    raise ValueError(f"{path}: unread line {line.strip()}")
        if not complete:
            raise ValueError(f"{path} ends early")

    def failing(self, margins):
        """Endpoints and pins under their margin, worst first, one entry each."""
        found = {}
        for end in self.ends:
            if end["slack"] >= margins[end["check"]]:
                continue
            key = (end["check"], end["pin"])
            if key not in found or end["slack"] < found[key]["slack"]:
                found[key] = end
        for limit in self.limits:
            key = (limit["kind"], limit["pin"])
            if key not in found or limit["slack"] < found[key]["slack"]:
                found[key] = dict(limit, check=limit["kind"])
        return sorted(found.values(), key=lambda item: item["slack"])

    def endpoint(self, pin):
        """Setup and hold slack at a pin, by mode and corner."""
        return {(mode, corner): value for (mode, name, corner), value in self.slack.items() if name == pin}

    def figures(self):
        """Worst slack of each check and the count of endpoints and pins under 0."""
        result = {}
        for check in ("setup", "hold"):
            values = [value for (mode, name, corner), value in self.worst.items() if name == check and value is not None]
            failing = {end["pin"] for end in self.ends if end["check"] == check and end["slack"] < 0}
            result[check] = (min(values) if values else None, failing)
        result["limits"] = (None, {(limit["kind"], limit["pin"]) for limit in self.limits})
        return result


def read_cell_delay(paths, cell, point, pin_from="A"):
    """Mean of the rise and fall delay of a cell's arc from its Liberty files, at one slew and load."""
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
        if not start:
            continue
        following = re.search(r"\n\s*cell\s*\(", text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        timing = re.search(rf"related_pin\s*:\s*\"{pin_from}\"\s*;(.*?)\n\s*\}}\s*\n\s*\}}", body, re.S)
        if not timing:
            raise ValueError(f"{path}: {cell} has no arc from {pin_from}")
        delays = []
        for table in ("cell_rise", "cell_fall"):
            found = re.search(rf"{table}\s*\(\s*\w+\s*\)\s*\{{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                              rf"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);", timing.group(1), re.S)
            if not found:
                raise ValueError(f"{path}: {cell} has no {table} table")
            slews = [float(v) for v in found.group(1).split(",")]
            loads = [float(v) for v in found.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(3))]
            delays.append(interpolate(slews, loads, rows, *point))
        return sum(delays) / 2
    raise ValueError(f"no Liberty file of {paths} describes {cell}")


def interpolate(xs, ys, table, x, y):
    def bracket(values, value):
        index = max(0, min(len(values) - 2, next((i - 1 for i, v in enumerate(values) if v >= value), len(values) - 2)))
        low, high = values[index], values[index + 1]
        return index, (value - low) / (high - low)
    i, u = bracket(xs, x)
    j, v = bracket(ys, y)
    return ((1 - u) * (1 - v) * table[i][j] + u * (1 - v) * table[i + 1][j]
            + (1 - u) * v * table[i][j + 1] + u * v * table[i + 1][j + 1])


class Stage:
    """Runs the layout sessions of the ECO with the flow's environment."""

    def __init__(self, args):
        self.command = shlex.split(args.layout)
        self.level = args.level
        self.modes = args.mode
        self.work = os.path.join(args.work, "sessions")
        self.cells = args.hold_cell

    def run(self, name, script, env):
        log = os.path.join(self.work, f"{name}.log")
        environment = dict(os.environ, ECO_LEVEL=self.level, ECO_WORK=self.work, **env)
        with open(log, "w") as handle:
            process = subprocess.Popen(self.command + [script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       env=environment, text=True, stdin=subprocess.DEVNULL)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("eco "):
                    print("  " + line.rstrip(), flush=True)
            status = process.wait()
        if status:
            with open(log) as handle:
                tail = handle.readlines()[-20:]
            print("".join(tail), end="")
            return False, log
        return True, log

    def extract(self, label, layout_def):
        spef = os.path.join(self.work, f"{label}.spef")
        rules = os.path.join(os.environ.get("PLATFORM_DIR", ""), "rcx_patterns.rules")
        if not os.path.isfile(rules):
            fail(f"no extraction rules at {rules}: PLATFORM_DIR is unset or wrong")
        say(f"extraction of {label} from {layout_def}")
        passed, log = self.run(f"{label}_extract", EXTRACT_SCRIPT, {"DEF": layout_def, "SPEF": spef, "RC_RULES": rules})
        if not passed or not os.path.isfile(spef) or not os.path.getsize(spef):
            fail(f"the extraction of {label} wrote no parasitics, log {log}")
        return spef

    def time(self, label, odb, spef, margins, watch=None, trace=0):
        timing = Timing()
        watch_file = ""
        if watch:
            watch_file = os.path.join(self.work, f"{label}_watch.txt")
            with open(watch_file, "w") as handle:
                handle.write("\n".join(sorted(watch)) + "\n")
        for mode, sdc in self.modes:
            report = os.path.join(self.work, f"{label}_{mode}.tsv")
            say(f"timing {label} in mode {mode}")
            passed, log = self.run(f"{label}_{mode}", TIMING_SCRIPT, {
                "STAGE_IN": odb, "SDC": sdc, "ECO_MODE": mode, "ECO_SPEF": spef, "ECO_REPORT": report,
                "ECO_SETUP_LIMIT": str(margins["setup"]), "ECO_HOLD_LIMIT": str(margins["hold"]),
                "ECO_LIMIT_SHARE": str(1 - margins["limit"] / 100),
                "ECO_WATCH": watch_file, "ECO_TRACE": str(trace), "ECO_CELLS": self.cells})
            if not passed:
                fail(f"the timing session of mode {mode} failed, log {log}")
            timing.read(mode, report)
        if timing.missing:
            fail(f"the timing of {label} lacks the pins {' '.join(timing.missing[:10])}")
        return timing


class Planner:
    """Chooses the changes of one round from the timing of the layout."""

    def __init__(self, timing, margins, hold_cell, cell_delays, vt_order, resized=()):
        self.timing = timing
        self.margins = margins
        self.resized = set(resized)
        self.hold_cell = hold_cell
        self.cell_delays = cell_delays
        self.vt_order = vt_order
        self.edits = []
        self.changes = []
        self.left = []
        self.sized = {}
        self.split = set()
        self.repeated = set()

    def flavour(self, master):
        return master.rsplit("_", 1)[-1]

    def faster(self, master):
        """The next faster threshold flavour of a cell, else the next larger size."""
        options = self.timing.equiv.get(master, {})
        flavour = self.flavour(master)
        if flavour in self.vt_order and self.vt_order.index(flavour) + 1 < len(self.vt_order):
            swapped = master[:-len(flavour)] + self.vt_order[self.vt_order.index(flavour) + 1]
            if swapped in options and not options[swapped]["dont_use"]:
                return swapped, "threshold swap"
        return self.larger(master, 1.0)

    def larger(self, master, ratio):
        """The smallest cell of the same flavour with at least ratio times the area, else the largest one."""
        options = self.timing.equiv.get(master, {})
        if master not in options:
            return None, None
        area = options[master]["area"]
        bigger = sorted((item["area"], name) for name, item in options.items()
                        if not item["dont_use"] and item["area"] > area and self.flavour(name) == self.flavour(master))
        if not bigger:
            return None, None
        for size, name in bigger:
            if size >= area * ratio:
                return name, "upsize"
        return bigger[-1][1], "upsize"

    def plan(self, failing):
        for item in failing:
            if item["check"] == "hold":
                self.plan_hold(item)
        for item in failing:
            if item["check"] == "setup":
                self.plan_setup(item)
            elif item["check"] in LIMIT_UNITS:
                self.plan_limit(item)
        for name, (cell, change, trial) in self.sized.items():
            self.edits.append(f"eco_resize {{{name}}} {cell}" + (f" {{{trial[0]}}} {trial[1]}" if trial else ""))

    def plan_hold(self, item):
        pin = item["pin"]
        slacks = self.timing.endpoint(pin)
        need = 0
        room = math.inf
        for (mode, corner), (setup, hold) in slacks.items():
            gain = EARLY_DERATE * self.cell_delays[corner][0]
            cost = LATE_DERATE * self.cell_delays[corner][1]
            if hold is not None and hold < self.margins["hold"]:
                need = max(need, math.ceil((self.margins["hold"] - hold) / gain))
            if setup is not None:
                room = min(room, math.floor((setup - self.margins["setup"]) / cost))
        count = min(need, room, CHAIN_LIMIT)
        reason = f"hold {item['slack']:.1f} ps, under the {self.margins['hold']:g} ps margin"
        if count <= 0:
            self.left.append(dict(item, reason=f"{reason}, and no setup room for a delay cell"))
            return
        if count < need:
            reason += f", {need} cells needed and {count} fit the setup slack"
        self.edits.append(f"# {reason} at {pin} in mode {item['mode']} at {item['corner']}")
        self.edits.append(f"eco_hold_buffer {{{pin}}} {self.hold_cell} {count}")
        self.changes.append(dict(item, change=f"add {count} x {self.hold_cell}", made=pin, reason=reason, watch=pin))

    def plan_setup(self, item):
        pin = item["pin"]
        stages = self.timing.stages.get((item["mode"], pin, item["corner"]), [])
        reason = f"setup {item['slack']:.1f} ps, under the {self.margins['setup']:g} ps margin"
        chosen = 0
        for stage in sorted(stages, key=lambda stage: -stage["delay"]):
            if chosen == STAGES_PER_PATH:
                break
            if stage["instance"] in self.sized or stage["hold"] < 2 * self.margins["hold"]:
                continue
            cell, change = self.faster(stage["master"])
            if cell is None:
                continue
            self.sized[stage["instance"]] = (cell, change, (pin, item["corner"]))
            self.changes.append(dict(item, change=f"{change} {stage['master']} to {cell}", made=stage["instance"],
                                     reason=f"{reason}, stage of {stage['delay']:.1f} ps", watch=pin))
            chosen += 1
        if not chosen:
            self.left.append(dict(item, reason=f"{reason}, and no stage of its path can be sized"))

    def plan_limit(self, item):
        unit = LIMIT_UNITS[item["check"]]
        against = f"{item['limit']:g}"
        if item["check"] != "max_fanout":
            against += f" ({100 - self.margins['limit']:g}% of the limit)"
        reason = f"{item['check'].replace('_', ' ')} {item['value']:g} {unit} against {against} on net {item['net']}"
        if item["clock"]:
            self.left.append(dict(item, reason=f"{reason}, a clock net, which the tree owns"))
            return
        if item["master"] == "-":
            self.left.append(dict(item, reason=f"{reason}, driven by {item['driver']}, which cannot be sized"))
            return
        # A slew that the wire more than doubles, or that a driver grown in an
        # earlier round still leaves over the share, comes from a wire too long
        # for any cell, and a repeater halves it
        long_wire = item["check"] == "max_slew" and (
            item["driver"] in self.resized
            or (item["direction"] == "input" and item["driver_slew"] is not None
                and item["value"] > WIRE_SLEW_RATIO * item["driver_slew"]))
        cell = None
        if item["check"] != "max_fanout" and not long_wire:
            ratio = item["value"] / item["limit"] if item["limit"] else 2.0
            cell, change = self.larger(item["master"], ratio)
        if cell is not None:
            previous = self.sized.get(item["driver"])
            options = self.timing.equiv[item["master"]]
            if previous is None or options.get(previous[0], {"area": 0})["area"] < options[cell]["area"]:
                self.sized[item["driver"]] = (cell, change, None)
            self.changes.append(dict(item, change=f"{change} {item['master']} to {cell}", made=item["driver"],
                                     reason=reason, watch="net:" + item["net"]))
            return
        split, _ = self.larger(self.hold_cell, 2.0)
        if item["check"] != "max_fanout" and (item["check"] == "max_slew" or item["loads"] < 2):
            if item["pin"] in self.repeated or item["direction"] != "input":
                self.left.append(dict(item, reason=f"{reason}, with no larger driver and no load pin to repeat"))
                return
            self.repeated.add(item["pin"])
            self.edits.append(f"# {reason}")
            self.edits.append(f"eco_repeater {{{item['pin']}}} {split or self.hold_cell}")
            self.changes.append(dict(item, change=f"add a repeater {split or self.hold_cell}", made=item["pin"],
                                     reason=reason, watch="net:" + item["net"]))
            return
        if item["loads"] < 2:
            self.left.append(dict(item, reason=f"{reason}, with no larger driver"))
            return
        if item["net"] in self.split:
            return
        self.split.add(item["net"])
        limit = int(item["limit"]) if item["check"] == "max_fanout" else max(2, item["loads"] // 2)
        self.edits.append(f"# {reason}")
        self.edits.append(f"eco_split_fanout {{{item['net']}}} {split or self.hold_cell} {limit}")
        self.changes.append(dict(item, change=f"split {item['loads']} loads over new {split or self.hold_cell}",
                                 made=item["net"], reason=reason, watch="net:" + item["net"]))


def slack_of(timing, change):
    """Slack of a change's check at its pin, mode and corner, on one layout."""
    watch = change["watch"]
    if watch.startswith("net:"):
        value = timing.slack.get((change["mode"], f"{watch}:{change['check']}", change["corner"]))
        return value[0] if value else None
    value = timing.slack.get((change["mode"], watch, change["corner"]))
    if value is None:
        return None
    return value[0] if change["check"] == "setup" else value[1]


def describe(figures):
    return (f"setup {rounded(figures['setup'][0], 1)} ps, hold {rounded(figures['hold'][0], 1)} ps, "
            f"{len(figures['setup'][1])} setup, {len(figures['hold'][1])} hold and "
            f"{len(figures['limits'][1])} limit margin misses")


def worse(before, after):
    """Reasons why a layout is worse than the one it came from."""
    reasons = []
    for check in ("setup", "hold", "limits"):
        new = sorted(after[check][1] - before[check][1])
        if new:
            example = new[0] if check != "limits" else f"{new[0][0].replace('_', ' ')} at {new[0][1]}"
            kind = "limit margin misses" if check == "limits" else f"{check} violations"
            reasons.append(f"{len(new)} new {kind}, such as {example}")
        old, now = before[check][0], after[check][0]
        if old is not None and now is not None and now < 0 and now < old - NOISE:
            reasons.append(f"worst {check} slack fell from {old:.1f} to {now:.1f} ps")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="flow folder of the level, with its settings.tcl")
    parser.add_argument("--settings", help="settings file to take the margins from, default LEVEL/settings.tcl")
    parser.add_argument("--input", required=True, help="routed database")
    parser.add_argument("--input-def", required=True, help="DEF written with the routed database")
    parser.add_argument("--output", required=True)
    parser.add_argument("--output-def", required=True)
    parser.add_argument("--mode", action="append", required=True, type=lambda text: tuple(text.split("=", 1)),
                        help="NAME=SDC, the main mode first")
    parser.add_argument("--work", required=True, help="folder of the sessions, reports and record")
    parser.add_argument("--layout", required=True, help="layout command, to which each script is appended")
    parser.add_argument("--hold-cell", required=True)
    parser.add_argument("--vt-order", nargs="+", required=True, help="threshold flavours by name suffix, slowest first")
    parser.add_argument("--rounds", type=int, default=3)
    parser.add_argument("--trace", type=int, default=50, help="setup paths traced for sizing in each mode and corner")
    args = parser.parse_args()

    # Read the margins
    settings = parse_settings(args.settings or os.path.join(args.level, "settings.tcl"))
    margins = {}
    for check in ("setup", "hold", "limit"):
        if f"{check}_margin" not in settings:
            fail(f"{args.settings or args.level + '/settings.tcl'} sets no {check}_margin")
        margins[check] = float(settings[f"{check}_margin"])
    say(f"{os.path.basename(args.input)}: fixing to {margins['setup']:g} ps of setup and "
        f"{margins['hold']:g} ps of hold slack, and slew and load {margins['limit']:g}% under their limits, "
        f"in modes {', '.join(mode for mode, _ in args.mode)}")

    # Clear the last run's sessions
    stage = Stage(args)
    shutil.rmtree(stage.work, ignore_errors=True)
    os.makedirs(stage.work)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)

    # Time the routed layout
    before_spef = stage.extract("before", args.input_def)
    before = stage.time("before", args.input, before_spef, margins, trace=args.trace)
    failing = before.failing(margins)
    figures = before.figures()
    say(f"before: {describe(figures)}, {plural(len(failing), 'endpoint or pin', 'endpoints and pins')} "
        f"under the margins")
    record = os.path.join(args.work, "changes.csv")
    columns = ["round", "cell", "change", "check", "endpoint", "net", "mode", "corner", "slack_before", "slack_after",
               "unit", "reason"]
    rows = []
    left = []
    resized = set()

    if not failing:
        shutil.copyfile(args.input, args.output)
        shutil.copyfile(args.input_def, args.output_def)
        summary = (f"eco: nothing to fix, {describe(figures)}; the database is the routed one, unchanged")
    else:
        delays = {}
        for corner in before.corners:
            libraries = os.environ.get(f"{corner.upper()}_LIBS", "").split()
            delays[corner] = [read_cell_delay(libraries, args.hold_cell, point) for point in (HOLD_POINT, SETUP_POINT)]
            say(f"{args.hold_cell} delays {delays[corner][0]:.1f} to {delays[corner][1]:.1f} ps at {corner}")

        current, current_def, current_spef, timing, start = (args.input, args.input_def, before_spef, before,
                                                              figures)
        ending = f"for a round past the {args.rounds} allowed"
        for round_number in range(1, args.rounds + 1):
            planner = Planner(timing, margins, args.hold_cell, delays, args.vt_order, resized)
            planner.plan(timing.failing(margins))
            left = planner.left
            if not planner.edits:
                say(f"round {round_number}: no change can be planned")
                break

            # Write and apply the round's changes
            label = f"round{round_number}"
            edits = os.path.join(stage.work, f"{label}_edits.tcl")
            with open(edits, "w") as handle:
                handle.write(f"# ECO changes of {label}, written by flow/eco.py\n\n" + "\n".join(planner.edits) + "\n")
            say(f"{label}: {plural(len(planner.changes), 'change')}, written to {edits}")
            odb = os.path.join(stage.work, f"{label}.odb")
            layout_def = os.path.join(stage.work, f"{label}.def")
            done = os.path.join(stage.work, f"{label}_done.txt")
            passed, log = stage.run(f"{label}_apply", APPLY_SCRIPT, {
                "STAGE_IN": current, "SDC": args.mode[0][1], "ECO_EDITS": edits, "STAGE_ODB": odb,
                "STAGE_DEF": layout_def, "ECO_SPEF_IN": current_spef, "ECO_DONE": done,
                "ECO_ROUND": label})
            if not passed:
                fail(f"{label}: the changes could not be made, placed or routed, log {log}")
            made = {}
            kept = {}
            routed = []
            with open(done) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] in ("buffered", "split", "repeated"):
                        made.setdefault(fields[1], []).append(fields[2])
                    elif fields[0] == "resized":
                        made[fields[1]] = [fields[1]]
                    elif fields[0] == "kept":
                        kept[fields[1]] = fields[4:]
                    elif fields[0] == "routed":
                        routed.append(fields)
            missing = [change for change in planner.changes if change["made"] not in made and change["made"] not in kept]
            if missing:
                fail(f"{label}: the session did not make {missing[0]['change']} at {missing[0]['made']}, log {log}")
            for change in planner.changes:
                if change["made"] in kept and kept[change["made"]] == ["dont_touch"]:
                    say(f"{label}: {change['made']} is dont_touch, so {change['change']} was not made")
                elif change["made"] in kept:
                    through, endpoint = kept[change["made"]]
                    say(f"{label}: {change['change']} at {change['made']} gained {through} ps on its own paths "
                        f"and {endpoint} ps at {change['pin']}, so it was taken back")
            planner.changes = [change for change in planner.changes if change["made"] in made]
            if not made:
                say(f"{label}: no planned change gained slack, so the layout stays as it was")
                ending = f"which no change of {label} mended"
                break
            if not routed:
                fail(f"{label}: the session ended before its layout was written, log {log}")
            _, nets, markers = routed[-1]
            with open(log) as handle:
                counts = re.findall(r"Number of violations = (\d+)", handle.read())
            if int(markers) or (counts and int(counts[-1])):
                fail(f"{label}: {nets} nets were routed again, and the router leaves "
                     f"{max(int(markers), int(counts[-1]) if counts else 0)} violations, log {log}")

            # Extract and time the changed layout, with the changed endpoints and nets watched
            spef = stage.extract(label, layout_def)
            watch = {change["watch"] for change in planner.changes}
            after = stage.time(label, odb, spef, margins, watch=watch, trace=args.trace)
            result = after.figures()
            problems = worse(timing.figures(), result)
            for change in planner.changes:
                rows.append({"round": round_number, "cell": " ".join(made[change["made"]]),
                             "change": ("dropped: " if problems else "") + change["change"],
                             "check": change["check"], "endpoint": change["pin"], "net": change.get("net", "-"),
                             "mode": change["mode"],
                             "corner": change["corner"], "slack_before": rounded(change["slack"]),
                             "slack_after": rounded(slack_of(after, change)),
                             "unit": LIMIT_UNITS.get(change["check"], "ps"), "reason": change["reason"]})
            say(f"{label}: {describe(result)}")
            if problems:
                say(f"{label} made the layout worse: {'; '.join(problems)}")
                if round_number == 1:
                    write_record(record, columns, rows)
                    fail(f"the ECO made the layout worse and is not saved, record {record}")
                say(f"{label} is dropped, and round {round_number - 1} stands")
                ending = f"which {label} tried and dropped"
                break
            current, current_def, current_spef, timing = odb, layout_def, spef, after
            resized.update(name for name, cells in made.items() if cells == [name])
            if not after.failing(margins):
                break

        # Give the reason for each endpoint or pin still under its margin
        final = Planner(timing, margins, args.hold_cell, delays, args.vt_order, resized)
        final.plan(timing.failing(margins))
        left = final.left + [dict(change, reason=f"{change['reason']}, {ending}") for change in final.changes]

        shutil.copyfile(current, args.output)
        shutil.copyfile(current_def, args.output_def)
        remaining = timing.failing(margins)
        kept_rows = [row for row in rows if not row["change"].startswith("dropped")]
        if current == args.input:
            summary = (f"eco: no change could be made, {describe(start)}; the database is the routed one, unchanged; "
                       f"{plural(len(remaining), 'endpoint or pin stays', 'endpoints and pins stay')} "
                       f"under the margins")
        else:
            cells = {cell for row in kept_rows for cell in row["cell"].split()}
            summary = (f"eco: {plural(len(kept_rows), 'change')} to {plural(len(cells), 'cell')} in "
                       f"{plural(max(row['round'] for row in kept_rows), 'round')}, "
                       f"from {describe(start)} to {describe(timing.figures())}; "
                       f"{plural(len(remaining), 'endpoint or pin stays', 'endpoints and pins stay')} "
                       f"under the margins")
        for item in remaining:
            unit = LIMIT_UNITS.get(item["check"], "ps")
            reasons = [entry["reason"] for entry in left if entry["pin"] == item["pin"]]
            say(f"left: {item['check']} {item['slack']:.1f} {unit} at {item['pin']} in mode {item['mode']} "
                f"at {item['corner']}{', ' + reasons[0] if reasons else ''}")

    write_record(record, columns, rows)
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    for row in rows:
        net = f" on net {row['net']}" if row["net"] != "-" else ""
        say(f"changed {row['cell']}: {row['change']}, {row['check']} at {row['endpoint']}{net} in mode {row['mode']} "
            f"at {row['corner']}, {row['slack_before']} to {row['slack_after']} {row['unit']}")
    print(summary, flush=True)


def plural(count, one, many=None):
    return f"{count} {one if count == 1 else many or one + 's'}"


def rounded(value, digits=2):
    return "-" if value is None else f"{value:.{digits}f}"


def write_record(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
