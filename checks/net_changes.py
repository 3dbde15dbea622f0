#!/usr/bin/env python3
# Nets whose wiring a metal change touched

import argparse
import re
import sys
from pathlib import Path

from eco_reach import TOKEN, read_change
from spare_reach import Layout, read_lefs


def say(message):
    print(f"net-changes: {message}", flush=True)


def fail(message):
    sys.exit(f"net-changes: {message}")


def wiring(layout, net):
    # Wire segments and vias of one net, each as a hashable item
    items = set()
    for shape in layout.wires(net):
        items.add(("wire",) + shape)
    number, text = layout.routing[net]
    layer = None
    last = None
    tokens = TOKEN.findall(text)
    for index, token in enumerate(tokens):
        if re.fullmatch(r"M\d+", token):
            layer = token
        elif token == "(" and index + 2 < len(tokens):
            last = (tokens[index + 1], tokens[index + 2])
        elif re.fullmatch(r"(?i)via\w*", token):
            match = re.fullmatch(r"(?i)via(\d)(\d)\w*", token)
            cut = f"V{match.group(1)}" if match else f"V{layer[1:]}"
            items.add(("via", cut, token, layer, last))
    return items


def layers_of(items):
    found = set()
    for item in items:
        found.add(item[1])
    return sorted(found, key=lambda name: (int(name[1:]), name[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after it")
    parser.add_argument("--change", required=True, help="the change file")
    parser.add_argument("--fixed", nargs="*", default=[], help="layers that no net may change on")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    cells, pins = read_change(args.change)
    say(f"reading {args.start}")
    start = Layout(args.start, macros)
    say(f"reading {args.final}")
    final = Layout(args.final, macros)

    # Nets that the change names, and those that its pins leave
    allowed = {net for _, _, net in pins}
    for owner, pin, net in pins:
        old = start.pin_net.get((owner, pin))
        if old is not None:
            allowed.add(old)

    problems = []
    rows = []
    by_layer = {}
    for net in sorted(set(start.nets) | set(final.nets)):
        if net in start.nets and net in final.nets and start.routing[net][1] == final.routing[net][1] \
                and sorted(start.nets[net]) == sorted(final.nets[net]):
            continue
        before = wiring(start, net) if net in start.nets else set()
        after = wiring(final, net) if net in final.nets else set()
        removed = layers_of(before - after)
        added = layers_of(after - before)
        if net not in start.nets or net not in final.nets:
            kind = "new" if net in final.nets else "removed"
        else:
            kind = "pins changed" if sorted(start.nets[net]) != sorted(final.nets[net]) else "pins kept"
        rows.append((net, kind, removed, added))
        for layer in set(removed) | set(added):
            by_layer.setdefault(layer, []).append(net)
        if net not in allowed:
            problems.append(f"net {net} is not named by the change but its wiring changed")
        for layer in set(removed) | set(added):
            if layer in args.fixed:
                problems.append(f"net {net} changes {layer}")

    lines = [f"Nets whose wiring differs between {args.start} (sha256 {start.digest}) and {args.final} "
             f"(sha256 {final.digest})", "",
             f"{'net':28s} {'pins':13s} {'layers removed':26s} layers added"]
    for net, kind, removed, added in rows:
        lines.append(f"{net:28s} {kind:13s} {' '.join(removed) or '--':26s} {' '.join(added) or '--'}")
    lines += ["", "Layers and the nets that change them:"]
    for layer in sorted(by_layer, key=lambda name: (int(name[1:]), name[0])):
        lines.append(f"  {layer:4s} {' '.join(sorted(by_layer[layer]))}")
    verdict = "FAIL" if problems else "PASS"
    lines += ["", f"{len(rows)} nets changed, {len(problems)} problems: {verdict}"] + [f"  {p}" for p in problems]
    Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        say(line)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
