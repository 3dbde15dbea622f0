#!/usr/bin/env python3
# Reach of a metal change's nets

import argparse
import re
import sys
from pathlib import Path

from spare_reach import PREFIX, REPEATERS, Layout, gap, read_lefs

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    sys.exit(f"eco-reach: {message}")


def say(message):
    print(f"eco-reach: {message}", flush=True)


def read_change(path):
    # Spares taken and pin moves of the change file
    if not Path(path).is_file():
        fail(f"{path} is missing")
    cells = {}
    pins = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cell" and len(words) >= 4:
            cells[words[1]] = words[2]
        elif words[0] == "pin" and len(words) == 4:
            pins.append(tuple(words[1:]))
        elif words[0] == "route" and len(words) == 3:
            continue
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells or not pins:
        fail(f"{path} names no spare or no pin")
    return cells, pins


def via_layers(layout, net):
    # Cut layers of a net's vias, from the routing layer that each via leaves
    number, text = layout.routing[net]
    cuts = set()
    layer = None
    for token in TOKEN.findall(text):
        if re.fullmatch(r"M\d+", token):
            layer = int(token[1:])
        elif re.fullmatch(r"(?i)via\w*", token):
            if layer is None:
                fail(f"{layout.path}:{number}: a via of net {net} has no layer")
            match = re.fullmatch(r"(?i)via(\d)(\d)\w*", token)
            low = int(match.group(1)) if match else layer
            cuts.add(f"V{low}")
    return cuts


def measure(layout, net, box):
    # Layers, wire length and nearest distance of one net to the cluster
    shapes = layout.wires(net)
    layers = sorted({shape[0] for shape in shapes if re.fullmatch(r"M\d+", shape[0])}, key=lambda name: int(name[1:]))
    length = sum(shape[3] - shape[1] + shape[4] - shape[2] for shape in shapes)
    pins = []
    for owner, pin in layout.nets[net]:
        pins.extend(layout.pin_shapes(owner, pin))
    nearest = {}
    for layer, *shape in shapes + pins:
        if re.fullmatch(r"M\d+", layer):
            distance = gap(box, shape)
            nearest[layer] = min(nearest.get(layer, distance), distance)
    low = min((value for layer, value in nearest.items() if int(layer[1:]) <= 4), default=None)
    cuts = sorted(via_layers(layout, net), key=lambda name: int(name[1:]))
    return {"layers": layers, "cuts": cuts, "length": length, "low": low, "nearest": nearest,
            "upper": [layer for layer in layers if int(layer[1:]) > 4] + [cut for cut in cuts if int(cut[1:]) > 3]}


def describe(net, figures):
    layers = " ".join(figures["layers"]) or "none"
    cuts = " ".join(figures["cuts"]) or "none"
    low = f"{figures['low']:.2f}" if figures["low"] is not None else "--"
    return f"{net:26s} {layers:18s} {cuts:15s} {figures['length']:8.2f} {low:>8s}"


def read_chain(layout, port):
    # Nets from a port back through repeaters to the logic that drives it
    chain = []
    net = layout.pin_net.get(("PIN", port))
    while net is not None and net not in chain:
        chain.append(net)
        driver = next(((owner, pin) for owner, pin in layout.nets[net]
                       if owner != "PIN" and layout.pin_direction(owner, pin) == "OUTPUT"), None)
        if driver is None:
            break
        owner = driver[0]
        master = layout.components[owner][0]
        if not REPEATERS.match(master):
            chain.append(f"driver {owner} {master}")
            break
        inputs = [name for pin, name in layout.instance_pins[owner] if layout.pin_direction(owner, pin) == "INPUT"]
        net = inputs[0] if len(inputs) == 1 else None
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the base layout")
    parser.add_argument("--change", required=True, help="the change file")
    parser.add_argument("--cluster", required=True)
    parser.add_argument("--bus", required=True, help="the read data port, without its index")
    parser.add_argument("--bits", required=True, help="field bits as HIGH:LOW")
    parser.add_argument("--also", nargs="*", default=[], help="more nets to measure, such as the select's sources")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    cells, pins = read_change(args.change)
    say(f"reading {args.def_file}")
    layout = Layout(args.def_file, macros)
    members = [name for name in layout.components if name.startswith(f"{PREFIX}{args.cluster}_")]
    if not members:
        fail(f"no spare cell of cluster {args.cluster} in {args.def_file}")
    boxes = [layout.instance_box(name) for name in members]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    say(f"cluster {args.cluster}: {len(members)} cells in ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")

    # Sort the change's nets into cut, read, tie and new nets
    problems = []
    roles = {}
    for cell in cells:
        if cell not in layout.components:
            problems.append(f"spare {cell} is not in the layout")
        elif layout.components[cell][0] != cells[cell]:
            problems.append(f"{cell} is {layout.components[cell][0]}, not {cells[cell]}")
    for owner, pin, net in pins:
        if owner not in layout.components:
            problems.append(f"cell {owner} is not in the layout")
            continue
        old = layout.pin_net.get((owner, pin))
        if old is not None and old != net:
            roles[old] = "tie" if old.startswith(f"{PREFIX}{args.cluster}_") else "cut"
        if net in layout.nets:
            roles.setdefault(net, "read")
        else:
            roles.setdefault(net, "new")
    for net in args.also:
        if net not in layout.nets:
            problems.append(f"net {net} is not in the layout")
        roles.setdefault(net, "source")

    lines = [f"Nets of the metal change {args.change} on {args.def_file} (sha256 {layout.digest})",
             f"Cluster {args.cluster}: {len(members)} spare cells in ({box[0]:.2f}, {box[1]:.2f}) to "
             f"({box[2]:.2f}, {box[3]:.2f}) um. Layers and cuts are those of the net's wires and vias,",
             "length is its wire in um, and low the nearest wire or pin on M4 and below to the cluster's box.",
             "A cut or read net with wire above M4 or a via above V3 would change an upper mask.", "",
             f"{'role':7s}{'net':26s} {'layers':18s} {'vias':15s} {'length':>8s} {'low um':>8s}  verdict"]
    for net, role in sorted(roles.items(), key=lambda item: ("cut", "read", "tie", "source", "new").index(item[1])):
        if role == "new":
            lines.append(f"{role:7s}{net:26s} (made by the change)")
            continue
        if net not in layout.nets:
            continue
        figures = measure(layout, net, box)
        judged = role in ("cut", "read", "tie")
        bad = judged and figures["upper"]
        verdict = "FAIL" if bad else ("PASS" if judged else "--")
        if bad:
            problems.append(f"{role} net {net} has {' '.join(figures['upper'])}")
        lines.append(f"{role:7s}{describe(net, figures)}  {verdict}")
        say(f"{role} {describe(net, figures)} {verdict}")

    # Read data chains of the field's bits, for this change and later ones
    high, low = (int(value) for value in args.bits.split(":"))
    lines += ["", f"Read data chains of {args.bus}[{high}:{low}], from the port back to the logic. The first",
              "net is the port's, the last the logic gate's output; a later change cuts one of them, and a",
              "port net that is cut must be driven by a buffer again.", ""]
    for bit in range(high, low - 1, -1):
        port = f"{args.bus}[{bit}]"
        if ("PIN", port) not in layout.pin_net:
            problems.append(f"port {port} has no net")
            continue
        chain = read_chain(layout, port)
        options = []
        lines.append(f"bit {bit}: {chain[-1] if chain[-1].startswith('driver') else 'no logic driver found'}")
        for net in chain:
            if net.startswith("driver"):
                continue
            figures = measure(layout, net, box)
            if not figures["upper"] and figures["low"] is not None:
                where = "port net, a spare buffer must drive the port" if net == chain[0] else "no buffer needed"
                options.append(f"{net} at {figures['low']:.2f} um ({where})")
            lines.append(f"       {describe(net, figures)}")
        if options:
            lines.append(f"       cuts on M4 and below: {'; '.join(options)}")
        else:
            lines.append("       every net of the chain has wire above M4: a cut here changes an upper mask")
        say(f"bit {bit}: {len(chain) - 1} nets, cuts on M4 and below: {'; '.join(options) or 'none'}")

    verdict = "FAIL" if problems else "PASS"
    lines += ["", f"{len(problems)} problems: {verdict}"] + [f"  {problem}" for problem in problems]
    Path(args.out).write_text("\n".join(lines) + "\n")
    for problem in problems:
        say(problem)
    say(f"wrote {args.out}")
    say(f"{len(problems)} problems: {verdict}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
