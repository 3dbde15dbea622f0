#!/usr/bin/env python3
# Spare cells of the routed levels

import argparse
import re
import sys
import tkinter
from pathlib import Path

PREFIX = "spare_"
TIE_LABELS = ("tiehi", "tielo")


def read_settings(path):
    # Source the level's settings in a Tcl interpreter, so that the lists read
    # exactly as the flow reads them
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
        mix = [tcl.splitlist(entry) for entry in tcl.splitlist(tcl.eval("set spare_mix"))]
        ties = tcl.splitlist(tcl.eval("set spare_ties"))
        clusters = tcl.splitlist(tcl.eval("set spare_clusters"))
        used = set(tcl.splitlist(tcl.eval("set spare_used")))
    except tkinter.TclError as error:
        sys.exit(f"spare-cells: {path}: {error}")
    if len(ties) != 2 or len(clusters) % 2 or any(len(entry) != 4 for entry in mix):
        sys.exit(f"spare-cells: {path}: spare_ties, spare_mix or spare_clusters is malformed")
    mix = [(label, master, int(count), tie) for label, master, count, tie in mix]
    return mix, ties, list(clusters[0::2]), used


def read_pins(paths):
    # Direction and use of every pin of every cell
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = pins.setdefault(words[1], {})
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro.setdefault(words[1], {"direction": "", "use": "SIGNAL"})
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) == 2 and pin is not None:
                pin = None
    return pins


def plain(name):
    # Name without DEF's escapes
    return re.sub(r"\\(.)", r"\1", name)


def read_layout(path, others=()):
    # Spare components with their masters and status, and every net that
    # touches a spare pin or a pin of the other instances named
    text = Path(path).read_text()
    components = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare-cells: {path} has no COMPONENTS section")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith(PREFIX):
            continue
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components[words[1]] = (words[2], status)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"spare-cells: {path} has no NETS section")
    pin_nets = {}
    net_pins = {}
    for statement in text[start:end].split(";")[1:]:
        head = statement.split("\n  + ")[0].split(" + ")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if not any(instance.startswith(PREFIX) or instance in others for instance, _ in pins):
            continue
        net = plain(words[1])
        net_pins[net] = pins
        for instance, pin in pins:
            pin_nets[(instance, pin)] = net
    return components, pin_nets, net_pins


def read_patch(path):
    # Spares that a change takes, from its 'cell NAME MASTER ...' lines, and
    # the pins that it moves, from its 'pin CELL PIN NET' lines
    cells = {}
    moves = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words or words[0] not in ("cell", "pin"):
            continue
        if words[0] == "cell":
            if len(words) < 3:
                sys.exit(f"spare-cells: {path}:{number}: a cell line needs a name and a master")
            cells[words[1]] = words[2]
        else:
            if len(words) != 4:
                sys.exit(f"spare-cells: {path}:{number}: a pin line needs a cell, a pin and a net")
            moves.append((number, words[1], words[2], words[3]))
    return cells, moves


def check_level(name, settings_path, def_path, patch_paths, pins):
    mix, ties, clusters, used = read_settings(settings_path)
    patches = {path: read_patch(path) for path in patch_paths}
    moved = {cell for _, moves in patches.values() for _, cell, _, _ in moves}
    components, pin_nets, net_pins = read_layout(def_path, moved)
    print(f"spare-cells: {name}: {len(clusters)} clusters of {sum(entry[2] for entry in mix)} spares and 2 ties "
          f"in {settings_path}, {len(components)} spare cells in {def_path}")
    misses = []

    # Expected names and masters
    expected = {}
    for cluster in clusters:
        for label, master in zip(TIE_LABELS, ties):
            expected[f"{PREFIX}{cluster}_{label}"] = (cluster, label, master, None)
        for label, master, count, tie in mix:
            for index in range(count):
                expected[f"{PREFIX}{cluster}_{label}_{index}"] = (cluster, label, master, tie)

    # Count by type, as asked and as found
    labels = list(TIE_LABELS) + [entry[0] for entry in mix]
    masters = dict(zip(TIE_LABELS, ties)) | {entry[0]: entry[1] for entry in mix}
    for label in labels:
        asked = sum(1 for item in expected.values() if item[1] == label)
        found = sum(1 for instance, item in expected.items() if item[1] == label
                    and components.get(instance, ("", ""))[0] == item[2])
        verdict = "PASS" if asked == found else "FAIL"
        print(f"spare-cells: {name}: {label:6s} {masters[label]:22s} {found} of {asked}: {verdict}")
        if asked != found:
            misses.append(f"{asked - found} {label} missing or of another cell")
    for instance in sorted(set(components) - set(expected)):
        misses.append(f"{instance} ({components[instance][0]}) is not in the settings")
    for instance in sorted(expected):
        if instance in components and components[instance][0] != expected[instance][2]:
            misses.append(f"{instance} is {components[instance][0]}, not {expected[instance][2]}")

    for instance in sorted(used - set(expected)):
        misses.append(f"{instance} is listed as used but is no spare of the settings")

    # Spares taken by each patch of this level, and its pin moves, which the
    # layout must hold
    spares = {instance for instance, item in expected.items() if item[3] is not None}
    for path, (taken, moves) in patches.items():
        for instance, master in sorted(taken.items()):
            if instance not in spares:
                misses.append(f"{instance} in {path} is no spare of {name}")
            elif instance in components and components[instance][0] != master:
                misses.append(f"{instance} is {master} in {path} but {components[instance][0]} in the layout")
        used |= set(taken) & spares
        held = 0
        for number, cell, pin, net in moves:
            found = pin_nets.get((cell, pin))
            if found == plain(net):
                held += 1
            else:
                misses.append(f"{cell}/{pin} is on {found or 'no net'}, not on {net} as {path}:{number} moves it")
        print(f"spare-cells: {name}: {len(taken)} spares taken by {path}, {held} of its {len(moves)} pin moves "
              f"in the layout")

    # Fixed places, tied inputs and open outputs. A spare that a fix has
    # taken keeps its place and name, and its pins are the fix's own, but it
    # may take a constant from its own cluster's tie net alone.
    tie_nets = {f"{PREFIX}{cluster}_{level}": cluster for cluster in clusters for level in ("high", "low")}
    for instance, (cluster, label, master, tie) in sorted(expected.items()):
        if instance not in components:
            continue
        cell, status = components[instance]
        if status != "FIXED":
            misses.append(f"{instance} is {status}, not FIXED")
        if instance in used:
            for (owner, pin), net in sorted(pin_nets.items()):
                if owner == instance and net in tie_nets and tie_nets[net] != cluster:
                    misses.append(f"{instance}/{pin}, used by a fix, is on {net} of cluster {tie_nets[net]}")
            continue
        if cell not in pins:
            misses.append(f"{instance}: no LEF for {cell}")
            continue
        for pin, info in sorted(pins[cell].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_nets.get((instance, pin))
            if info["direction"] == "OUTPUT":
                if tie is None:
                    level = "high" if label == "tiehi" else "low"
                    if net != f"{PREFIX}{cluster}_{level}":
                        misses.append(f"{instance}/{pin} drives {net}, not {PREFIX}{cluster}_{level}")
                elif net is not None:
                    misses.append(f"{instance}/{pin} drives {net}, so the cell is in use")
            elif info["use"] == "CLOCK":
                if net is None or net.startswith(PREFIX):
                    misses.append(f"{instance}/{pin} is on {net or 'no net'}, not on a clock")
            elif net != f"{PREFIX}{cluster}_{tie}":
                misses.append(f"{instance}/{pin} is on {net or 'no net'}, not tied {tie} by {PREFIX}{cluster}_{tie}")

    # Tie nets driven by their own tie cell and holding their own cluster alone
    for cluster in clusters:
        for level, label in (("high", "tiehi"), ("low", "tielo")):
            net = f"{PREFIX}{cluster}_{level}"
            drivers = [instance for instance, pin in net_pins.get(net, [])
                       if pins.get(components.get(instance, ("", ""))[0], {}).get(pin, {}).get("direction") == "OUTPUT"]
            if drivers != [f"{PREFIX}{cluster}_{label}"]:
                misses.append(f"net {net} is driven by {', '.join(drivers) or 'nothing'}")
            strangers = sorted({instance for instance, _ in net_pins.get(net, [])
                                if not instance.startswith(f"{PREFIX}{cluster}_") and instance not in used})
            if strangers:
                misses.append(f"net {net} reaches {', '.join(strangers[:3])}, outside its cluster")

    for miss in misses[:20]:
        print(f"spare-cells: {name}: {miss}")
    if len(misses) > 20:
        print(f"spare-cells: {name}: {len(misses) - 20} more misses")
    print(f"spare-cells: {name}: {len(spares)} spares ({len(used)} used by fixes) and {2 * len(clusters)} ties, "
          f"{len(misses)} misses: {'FAIL' if misses else 'PASS'}")
    return expected, components, used, not misses


class PatchAction(argparse.Action):
    # Give each --patch to the --level before it
    def __call__(self, parser, namespace, value, option=None):
        if not namespace.level:
            parser.error("--patch must follow the --level that it changes")
        namespace.patches.setdefault(namespace.level[-1][0], []).append(value)


def cell_text(counts):
    return f"{counts[0]}/{counts[1]}/{counts[2]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SETTINGS", "DEF"))
    parser.add_argument("--patch", action=PatchAction, default={}, dest="patches", metavar="FILE",
                        help="a change on the level named before it, whose 'cell' lines name the spares it takes")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lef)
    passed = True
    counts = {}
    labels = []
    rows = []
    for name, settings_path, def_path in args.level:
        print(f"spare-cells: reading {def_path}")
        expected, components, used, level_passed = check_level(name, settings_path, def_path,
                                                               args.patches.get(name, []), pins)
        passed &= level_passed

        # Placed, used and left by cluster and type
        for instance, (cluster, label, master, tie) in expected.items():
            if tie is None:
                continue
            if label not in labels:
                labels.append(label)
            if (name, cluster) not in rows:
                rows.append((name, cluster))
            placed = components.get(instance, ("", ""))[0] == master
            taken = placed and instance in used
            for key in ((name, cluster, label), (name, "total", label), ("all", "total", label)):
                entry = counts.setdefault(key, [0, 0, 0])
                entry[0] += placed
                entry[1] += taken
                entry[2] += placed and not taken
        rows.append((name, "total"))

    # Table of spares placed, used and left
    rows.append(("all", "total"))
    print("spare-cells: spares placed/used/left by level, cluster and type")
    print("spare-cells: " + f"{'level':10s}{'cluster':10s}" + "".join(f"{label:>9s}" for label in labels)
          + f"{'all':>12s}")
    for level, cluster in rows:
        row = [counts[(level, cluster, label)] for label in labels]
        whole = [sum(entry[index] for entry in row) for index in range(3)]
        print("spare-cells: " + f"{level:10s}{cluster:10s}" + "".join(f"{cell_text(entry):>9s}" for entry in row)
              + f"{cell_text(whole):>12s}")
    print(f"spare-cells: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
