#!/usr/bin/env python3
"""Gated groups, boundary flops and SRAM pins in flat timing"""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import boundary_flops  # noqa: E402

PARTITION = "lpm_trie"
INPUT_PORTS = ("lk_in_", "srst_n", "chain_in", "scan_in")
OUTPUT_PORTS = ("lk_out_", "chain_out", "wr_pending", "scan_out")
CAPTURE_PINS = ("D", "SI")
LAUNCH_PINS = ("Q", "QN")
SESSIONS = (("func", "fast"), ("func", "slow"), ("shift", "fast"), ("shift", "slow"))
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SETUP_GUARD_PS = 54


class Failure(Exception):
    pass


def read_rows(path, widths):
    """Rows of a tab-separated file, each with one of the given field counts."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in widths:
            raise Failure(f"{path} line {number} does not parse: {line!r}")
        rows.append(fields)
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path} holds {text!r} where a figure belongs") from None


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def split_level(name, copies):
    head, _, rest = name.partition("/")
    if rest and head in copies:
        return head, rest
    return "top", name


def group_of(local):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$.*$", "", local))


def read_session(folder, copies):
    """Clock arrivals, SRAM clocks, SRAM hold by group and SRAM setup by bus of one session."""
    latency = collections.defaultdict(dict)
    path = folder / "latency.tsv"
    for pin, level, clock, early, late in read_rows(path, (5,)):
        if clock == "clk":
            local = split_level(instance_of(pin), copies)[1]
            latency[level][local] = (number(early, path) + number(late, path)) / 2
    for level in ["top", *copies]:
        if not latency[level]:
            raise Failure(f"{path} gives no clk register of {level}")

    path = folder / "sram_clock.tsv"
    sram_clock = [(level, name, kind, number(arrival, path)) for level, name, kind, arrival in read_rows(path, (4,))]

    path = folder / "sram_hold.tsv"
    hold = {}
    for row in read_rows(path, (4, 6)):
        level, group, count = row[:3]
        if len(row) == 4:
            if row[3] != "none":
                raise Failure(f"{path} row {row!r} does not parse")
            hold[(level, group)] = None
            continue
        hold[(level, group)] = (number(row[3], path), instance_of(row[4]), row[5])

    path = folder / "sram_setup.tsv"
    setup = {}
    for row in read_rows(path, (5, 7)):
        kind, direction, bus, count = row[:4]
        if len(row) == 5:
            if row[4] != "none":
                raise Failure(f"{path} row {row!r} does not parse")
            setup[(kind, direction, bus)] = None
            continue
        setup[(kind, direction, bus)] = (number(row[4], path), row[5], row[6])
    path = folder / "paths.tsv"
    crossing = {}
    for row in read_rows(path, (4, 11)):
        if row[0] == "hold" and row[1] in ("into", "out", "chain"):
            crossing[row[2]] = None if row[3] == "none" else (number(row[3], path), row[4], row[5])
    return {"latency": latency, "sram_clock": sram_clock, "hold": hold, "setup": setup, "crossing": crossing}


def read_module(path, module):
    """Cells with their pin nets, and port directions, of one module of a netlist."""
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    text = Path(path).read_text()
    start = text.find(f"module {module}")
    if start < 0:
        raise Failure(f"{path} has no module {module}")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            ports[name] = direction
    cells = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in statement.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            pins[pin] = net.strip()
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        raise Failure(f"{path} module {module} holds no cell")
    return ports, cells


def partition_port_flops(path):
    """Partition flops at its ports, through buffers and inverters alone, with the
    kinds of port that each serves."""
    ports, cells = read_module(path, PARTITION)
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in boundary_flops.OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    roles = collections.defaultdict(set)
    port_nets = [net for net in list(loads) + list(driver) if re.sub(r"\[\d+\]$", "", net) in ports]
    for net in sorted(set(port_nets)):
        port = re.sub(r"\[\d+\]$", "", net)
        if ports[port] == "input" and port.startswith(INPUT_PORTS):
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for name, pin in loads.get(current, []):
                    cell, pins = cells[name]
                    if cell.startswith(boundary_flops.PASSING) and pin == "A":
                        stack += [pins[out] for out in pins if out in boundary_flops.OUTPUT_PINS]
                    elif boundary_flops.FLOP.match(cell) and pin in CAPTURE_PINS:
                        roles[name].add("input")
        elif ports[port] == "output" and port.startswith(OUTPUT_PORTS):
            current = net
            while current in driver:
                name, pin = driver[current]
                cell, pins = cells[name]
                if cell.startswith(boundary_flops.PASSING) and "A" in pins:
                    current = pins["A"]
                    continue
                if boundary_flops.FLOP.match(cell) and pin in LAUNCH_PINS:
                    roles[name].add("chain_out" if port == "chain_out" else "output")
                break
    if not roles:
        raise Failure(f"{path}: no flop found at a partition port")
    return roles


def top_boundary_partners(path):
    """Top boundary flops, as checks/boundary_flops.py finds them, with the
    partition copies that each launches into or captures from."""
    cells, drivers, loads = boundary_flops.read_netlist(path)
    found = boundary_flops.boundary_flops(cells, drivers, loads)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(dict)
    for net, (name, pin) in drivers.items():
        outputs[name].append(net)
    for net, pins in loads.items():
        for name, pin in pins:
            inputs[name][pin] = net
    partners = {}
    for name, (kind, cell) in found.items():
        copies = set()
        if kind == "launch":
            stack, seen = list(outputs[name]), set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in loads.get(net, []):
                    if cells[load] == PARTITION and pin != "clk":
                        copies.add(load)
                    elif cells[load].startswith(boundary_flops.PASSING):
                        stack += outputs[load]
        else:
            net = inputs[name].get("D")
            while net in drivers:
                source, pin = drivers[net]
                if cells[source] == PARTITION:
                    copies.add(source)
                    break
                if not cells[source].startswith(boundary_flops.PASSING):
                    break
                net = inputs[source].get("A")
        if not copies:
            raise Failure(f"top boundary flop {name} ({kind}) reaches no partition copy")
        partners[name] = (kind, sorted(copies))
    return partners


def windows(args):
    """Clock arrival windows against the mean register arrival that the port
    budgets count from: each bound in ps with the corner it is judged at, hold
    bounds at FF and setup bounds at SS."""
    hold_late = args.input_min_ps - args.hold_uncertainty_ps
    output_early = args.output_min_ps + args.hold_uncertainty_ps - args.clock_to_output_ps
    chain_early = -args.chain_out_min_ps + args.hold_uncertainty_ps - args.clock_to_output_ps
    return {
        "input": ((-args.input_allowance_ps, "slow"), (hold_late, "fast")),
        "output": ((output_early, "fast"), (args.input_allowance_ps, "slow")),
        "chain_out": ((chain_early, "fast"), (args.input_allowance_ps, "slow")),
        "launch": ((0.0, "fast"), (args.station_offset_ps, "slow")),
        "capture": ((-args.station_offset_ps, "slow"), (0.0, "fast")),
    }


def intersect(bounds):
    return max((low for low, _ in bounds), key=lambda bound: bound[0]), \
        min((high for _, high in bounds), key=lambda bound: bound[0])


def bound_text(low, high):
    return f"{low[0]:+.0f} {CORNER_NAMES[low[1]]} to {high[0]:+.0f} {CORNER_NAMES[high[1]]}"


def judge(low, high, found):
    """Inside or outside, from the offsets of each corner."""
    if min(found[low[1]]) < low[0] or max(found[high[1]]) > high[0]:
        return "OUTSIDE"
    return "inside"


def table(lines, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines.append("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append("")


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", metavar=("MODE", "CORNER", "FOLDER"), required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--partition-groups", nargs="+", required=True)
    parser.add_argument("--top-groups", nargs="+", required=True)
    parser.add_argument("--boundary-count", type=int, required=True)
    parser.add_argument("--input-min-ps", type=float, required=True)
    parser.add_argument("--output-min-ps", type=float, required=True)
    parser.add_argument("--chain-out-min-ps", type=float, required=True)
    parser.add_argument("--hold-uncertainty-ps", type=float, required=True)
    parser.add_argument("--clock-to-output-ps", type=float, required=True)
    parser.add_argument("--input-allowance-ps", type=float, required=True)
    parser.add_argument("--station-offset-ps", type=float, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", default="", help="where the routed layouts come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    try:
        given = {(mode, corner): Path(folder) for mode, corner, folder in args.session}
        missing = [f"{mode} {corner}" for mode, corner in SESSIONS if (mode, corner) not in given]
        if missing:
            raise Failure(f"no session for {', '.join(missing)}")
        sessions = {}
        for key in SESSIONS:
            print(f"gate-timing: reading the {key[0]} {key[1]} session in {given[key]}")
            sessions[key] = read_session(given[key], args.copies)
        print(f"gate-timing: walking the ports of {args.partition_netlist}")
        port_roles = partition_port_flops(args.partition_netlist)
        print(f"gate-timing: walking the partition boundary of {args.top_netlist}")
        partners = top_boundary_partners(args.top_netlist)
    except Failure as failure:
        print(f"gate-timing: {failure}, FAIL")
        sys.exit(1)

    if len(partners) != args.boundary_count:
        faults.append(f"{len(partners)} top boundary flops found, expected {args.boundary_count}")
    window = windows(args)
    lines = [f"Generated by make gate-timing from flat timing of {args.run}.",
             *([f"Layouts: {args.layout}."] if args.layout else []), ""]

    # Hold at the SRAM inputs by launching group
    lines += ["1. Hold at the SRAM inputs by launching register group, worst over the copies, ps", ""]
    keys = sorted({key for session in sessions.values() for key, found in session["hold"].items() if found})
    gated = {("partition", group) for group in args.partition_groups} | {("top", group) for group in args.top_groups}
    rows = []
    for level, group in sorted(keys, key=lambda key: sessions[("func", "fast")]["hold"].get(key) or (1e9,)):
        worst = sessions[("func", "fast")]["hold"].get((level, group))
        figures = [sessions[key]["hold"].get((level, group)) for key in SESSIONS]
        if worst is None:
            worst = min((found for found in figures if found), key=lambda found: found[0])
        _, start = split_level(worst[1], args.copies)
        end_level, end = split_level(worst[2], args.copies)
        sram, _, pin = end.rpartition("/")
        rows.append([level, group, "yes" if (level, group) in gated else "",
                     *[signed(found[0] if found else None) for found in figures],
                     f"{start}", f"{end_level} {sram.removesuffix('.u_macro')} {pin}"])
    table(lines, ["level", "group", "gated", "func FF", "func SS", "shift FF", "shift SS",
                  "worst register (func FF)", "SRAM and pin"], rows)

    # Clock arrival of the gated groups and the boundary flops
    lines += ["2. Clock arrival, middle of early and late, against the mean register arrival, ps", ""]
    means = {}
    for corner in ("slow", "fast"):
        latency = sessions[("func", corner)]["latency"]
        for level, arrivals in latency.items():
            means[(corner, level)] = statistics.fmean(arrivals.values())
    rows = [[level, f"{means[('slow', level)]:.1f}", f"{means[('fast', level)]:.1f}",
             len(sessions[("func", "slow")]["latency"][level])] for level in ["top", *args.copies]]
    table(lines, ["level", "mean SS", "mean FF", "registers"], rows)

    lines += ["Windows against the mean of the partition copy that the ports belong to:", ""]
    sources = {
        "input": "partition pin registers on lk_in, srst_n, chain_in, scan_in",
        "output": "partition registers driving lk_out, wr_pending, scan_out",
        "chain_out": "partition registers driving chain_out",
        "launch": "top boundary flops launching into a partition",
        "capture": "top boundary flops capturing from a partition",
    }
    table(lines, ["role", "flops", "from", "to"],
          [[role, sources[role], f"{low[0]:+.0f} at {CORNER_NAMES[low[1]]}", f"{high[0]:+.0f} at {CORNER_NAMES[high[1]]}"]
           for role, (low, high) in window.items()])

    # Each flop's offset against its window, in the partition copy it belongs to or faces
    flops = []
    for copy in args.copies:
        for name, roles in port_roles.items():
            flops.append((f"{copy}/{name}", copy, copy, sorted(roles)))
    for name, (kind, copies) in partners.items():
        for copy in copies:
            flops.append((name, "top", copy, [kind]))

    def offsets(corner, members):
        latency = sessions[("func", corner)]["latency"]
        found = []
        for name, level, reference in members:
            local = split_level(name, args.copies)[1]
            if local not in latency[level]:
                faults.append(f"{name} has no clock arrival in the func {corner} session")
                continue
            found.append(latency[level][local] - means[(corner, reference)])
        return found

    by_group = collections.defaultdict(list)
    for name, level, reference, roles in flops:
        side = "partition" if level != "top" else "top"
        group = group_of(split_level(name, args.copies)[1])
        by_group[(side, group, tuple(roles))].append((name, level, reference))
    rows = []
    outside = 0
    for (side, group, roles), members in sorted(by_group.items()):
        low, high = intersect([window[role] for role in roles])
        row = [side, group, ",".join(roles), len(members), bound_text(low, high)]
        found = {corner: offsets(corner, members) for corner in ("slow", "fast")}
        if not found["slow"] or not found["fast"]:
            rows.append(row + ["-", "-", "-", "-", "no arrival"])
            continue
        for corner in ("slow", "fast"):
            row += [f"{min(found[corner]):+.1f}", f"{max(found[corner]):+.1f}"]
        verdict = judge(low, high, found)
        outside += verdict == "OUTSIDE"
        rows.append(row + [verdict])
    lines.append(f"Boundary flops: {sum(len(members) for members in by_group.values())} pins in "
                 f"{len(by_group)} groups, {len(partners)} top flops, "
                 f"{len(port_roles)} flops at the ports of each copy")
    lines.append("")
    table(lines, ["level", "group", "role", "flops", "window", "SS min", "SS max", "FF min", "FF max", "verdict"],
          rows)
    lines.append(f"Boundary groups outside their window: {outside}")
    lines.append("")

    # Flat hold across each boundary, which the windows leave to the paths
    lines += ["Worst flat hold across each partition boundary at FF, ps:", ""]
    rows = []
    for label in sorted(sessions[("func", "fast")]["crossing"]):
        figures = [sessions[(mode, "fast")]["crossing"].get(label) for mode in ("func", "shift")]
        worst = figures[0] or figures[1]
        rows.append([label, *[signed(found[0] if found else None) for found in figures],
                     instance_of(worst[1]) if worst else "-", instance_of(worst[2]) if worst else "-"])
    table(lines, ["crossing", "func", "shift", "start (func)", "end (func)"], rows)

    # Gated groups, with the window of their port role if they have one
    boundary_names = {(("partition" if level != "top" else "top"), split_level(name, args.copies)[1])
                      for name, level, _, _ in flops}
    rows = []
    for side, groups in (("partition", args.partition_groups), ("top", args.top_groups)):
        levels = args.copies if side == "partition" else ["top"]
        for group in groups:
            members = [(f"{level}/{local}" if level != "top" else local, level, level)
                       for level in levels
                       for local in sessions[("func", "slow")]["latency"][level] if group_of(local) == group]
            if not members:
                faults.append(f"gated group {group} has no register in the {side}")
                rows.append([side, group, 0, "missing", "-", "-", "-", "-", "-", "FAIL"])
                continue
            at_port = sum((side, split_level(name, args.copies)[1]) in boundary_names for name, _, _ in members)
            if side == "top":
                members = [(name, level, copy) for name, level, _ in members
                           for copy in (partners[name][1] if name in partners else [level])]
            roles = sorted({role for (group_side, group_name, role_set), _ in by_group.items()
                            if group_side == side and group_name == group for role in role_set})
            found = {corner: offsets(corner, members) for corner in ("slow", "fast")}
            row = [side, group, len(members), f"{at_port} at ports" if at_port else "internal"]
            if not found["slow"] or not found["fast"]:
                rows.append(row + ["-", "-", "-", "-", "-", "no arrival"])
                continue
            verdict = "-"
            if roles:
                low, high = intersect([window[role] for role in roles])
                row.append(bound_text(low, high))
                verdict = judge(low, high, found)
            else:
                row.append("no port")
            for corner in ("slow", "fast"):
                row += [f"{min(found[corner]):+.1f}", f"{max(found[corner]):+.1f}"]
            rows.append(row + [verdict])
    lines.append("Gated groups (the top's engine groups against the mean of the copy that they face where they "
                 "are boundary flops, else against the top's mean):")
    lines.append("")
    table(lines, ["level", "group", "flops", "ports", "window", "SS min", "SS max", "FF min", "FF max", "verdict"],
          rows)

    # SRAM paths for the setup guard
    lines += [f"3. Worst setup path of each SRAM pin bus at SS in func, ps (guard {SETUP_GUARD_PS} ps)", ""]
    levels = {kind: level for level, _, kind, _ in sessions[("func", "slow")]["sram_clock"]}
    rows = []
    for key in sorted(sessions[("func", "slow")]["setup"]):
        kind, direction, bus = key
        found = sessions[("func", "slow")]["setup"][key]
        if found is None:
            rows.append(["partition" if levels.get(kind) != "top" else "top", kind, direction, bus, "-", "no path",
                         "-", "-"])
            continue
        slack, start, end = found
        rows.append(["partition" if levels.get(kind) != "top" else "top", kind, direction, bus, signed(slack),
                     "within" if slack < SETUP_GUARD_PS else "clear", start, end])
    table(lines, ["level", "SRAM", "direction", "bus", "slack", "guard", "start", "end"], rows)
    shift = [found[0] for found in sessions[("shift", "slow")]["setup"].values() if found]
    if shift:
        lines += [f"In shift, at the 10 ns shift clock, the least of these is {min(shift):+.1f} ps.", ""]

    # SRAM clock lead at both levels
    lines += ["4. SRAM clock lead over the mean register arrival of its level, ps", ""]
    rows = []
    for corner in ("slow", "fast"):
        for level, name, kind, arrival in sessions[("func", corner)]["sram_clock"]:
            lead = means[(corner, level)] - arrival
            rows.append([CORNER_NAMES[corner], level, name.removesuffix(".u_macro"), kind, f"{arrival:.1f}",
                         f"{lead:+.1f}"])
    summary = []
    for corner in ("slow", "fast"):
        for side, kinds in (("root arrays", ("fakeram7_2048x39",)), ("partition SRAMs",
                                                                   ("fakeram_256x128", "fakeram7_256x32"))):
            leads = [float(row[5]) for row in rows if row[0] == CORNER_NAMES[corner] and row[3] in kinds]
            if not leads:
                faults.append(f"no {side} in the func {corner} session")
                continue
            summary.append([CORNER_NAMES[corner], side, len(leads), f"{min(leads):+.1f}", f"{max(leads):+.1f}"])
    table(lines, ["corner", "SRAMs", "count", "least lead", "most lead"], summary)
    table(lines, ["corner", "level", "SRAM", "kind", "arrival", "lead"],
          [row for row in rows if row[3] == "fakeram7_2048x39"])

    for fault in faults:
        lines.append(f"FAIL: {fault}")
    lines.append(f"gate-timing: {'PASS' if not faults else 'FAIL'}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"gate-timing: {fault}, FAIL")
    print(f"gate-timing: report in {args.out}, {outside} boundary groups outside their window, "
          f"{'PASS' if not faults else 'FAIL'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
