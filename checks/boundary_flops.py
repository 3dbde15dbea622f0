#!/usr/bin/env python3
"""Top flops at the partition boundary"""

import argparse
import collections
import re
import sys
from pathlib import Path

PARTITION = "lpm_trie"
PARTITION_OUTPUTS = ("lk_out", "chain_out", "wr_pending", "scan_out")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
PASSING = ("BUF", "INV", "HB")
FLOP = re.compile(r"^(SDFH|DFFHQN)x\d+_ASAP7_75t_\w+$")


def read_netlist(path):
    """Cells, net drivers and net loads of the top module."""
    text = Path(path).read_text()
    start = text.find("module lpm_top")
    if start < 0:
        sys.exit(f"boundary-flops: {path} has no module lpm_top")
    body = text[start:text.index("endmodule", start)]
    cells, drivers, loads = {}, {}, collections.defaultdict(list)
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", connections):
            pin, nets = pin_match.group(1), pin_match.group(2).strip()
            for net in [item.strip() for item in nets.strip("{}").split(",") if item.strip()]:
                if re.match(r"^\d+'[bh]", net):
                    continue
                if cell == PARTITION:
                    if pin.startswith(PARTITION_OUTPUTS):
                        drivers[net] = (name, pin)
                    else:
                        loads[net].append((name, pin))
                elif pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not any(cell == PARTITION for cell in cells.values()):
        sys.exit(f"boundary-flops: {path} holds no {PARTITION}")
    return cells, drivers, loads


def boundary_flops(cells, drivers, loads):
    """Flops that launch into a partition and flops that a partition's outputs reach,
    through buffers and inverters alone."""
    input_net = {}
    for net, pins in loads.items():
        for inst, pin in pins:
            if pin == "A" and cells[inst].startswith(PASSING):
                input_net[inst] = net
    outputs = collections.defaultdict(list)
    for net, (inst, pin) in drivers.items():
        outputs[inst].append(net)

    found = {}
    for net, pins in loads.items():
        if not any(cells[inst] == PARTITION and pin != "clk" for inst, pin in pins):
            continue
        while net in drivers:
            inst = drivers[net][0]
            cell = cells[inst]
            if cell.startswith(PASSING) and inst in input_net:
                net = input_net[inst]
                continue
            if FLOP.match(cell):
                found[inst] = ("launch", cell)
            elif cell != PARTITION:
                sys.exit(f"boundary-flops: partition input net {net} is driven by {inst} ({cell}), "
                         "which is neither a flop, a buffer nor a partition")
            break

    for net, (inst, pin) in drivers.items():
        if cells[inst] != PARTITION:
            continue
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(current, []):
                cell = cells[load]
                if cell.startswith(PASSING):
                    stack += outputs[load]
                elif FLOP.match(cell) and pin == "D":
                    if found.get(load, ("capture",))[0] == "launch":
                        sys.exit(f"boundary-flops: {load} both launches into and captures from a partition")
                    found[load] = ("capture", cell)
    if not found:
        sys.exit("boundary-flops: no flop at the partition boundary")
    return found


def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("launch", "capture"):
            sys.exit(f"boundary-flops: {path} line {number} does not parse: {line!r}")
        table[fields[1]] = (fields[0], fields[2])
    if not table:
        sys.exit(f"boundary-flops: {path} lists no flop")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--table", help="compare with this table")
    action.add_argument("--write", help="write the table of this netlist")
    parser.add_argument("--source", default="", help="the release and commit of the netlist, for --write")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"boundary-flops: {args.netlist} is missing")
    found = boundary_flops(*read_netlist(args.netlist))
    counts = collections.Counter(found.values())

    if args.write:
        if not args.source:
            sys.exit("boundary-flops: --write needs --source")
        lines = ["# Top flops that launch into a partition or capture from one, with their cells",
                 f"# Generated by checks/boundary_flops.py --write from the final top netlist of {args.source}.",
                 "# Do not edit by hand."]
        lines += [f"{kind}\t{name}\t{cell}" for name, (kind, cell) in sorted(found.items())]
        Path(args.write).write_text("\n".join(lines) + "\n")
        print(f"boundary-flops: wrote {len(found)} flops to {args.write}")
        return

    table = read_table(args.table)
    reference = collections.Counter(table.values())
    print(f"boundary-flops: {args.netlist} against {args.table}")
    print(f"boundary-flops: {'kind':8} {'cell':22} {'reference':>9} {'netlist':>9}")
    for key in sorted(set(reference) | set(counts)):
        print(f"boundary-flops: {key[0]:8} {key[1]:22} {reference[key]:9} {counts[key]:9}")
    faults = []
    for name in sorted(set(table) | set(found)):
        if name not in found:
            faults.append(f"{name} ({table[name][0]}) is not at the boundary in the netlist")
        elif name not in table:
            faults.append(f"{name} ({found[name][0]}, {found[name][1]}) is not in the table")
        elif found[name] != table[name]:
            faults.append(f"{name} is {found[name][1]} ({found[name][0]}), the table gives {table[name][1]} "
                          f"({table[name][0]})")
    for fault in faults:
        print(f"boundary-flops: {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"boundary-flops: {len(found)} flops, {len(faults)} differ from the table: {verdict}")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
