#!/usr/bin/env python3
# Signals within reach of each spare cluster

import argparse
import hashlib
import re
import sys
import tkinter
from pathlib import Path

PREFIX = "spare_"

# The kit's buffers, inverters and hold buffers pass a signal on unchanged or
# inverted, so their outputs carry it too
REPEATERS = re.compile(r"^(BUF|INV|HB)[0-9x]")

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"spare-reach: {message}")


def tcl_pattern(pattern):
    # Translate a Tcl 'string match' pattern into a regular expression
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "\\" and index + 1 < len(pattern):
            index += 1
            parts.append(re.escape(pattern[index]))
        elif char == "[":
            end = pattern.find("]", index + 1)
            if end < 0:
                fail(f"pattern {pattern} has an open bracket")
            parts.append("[" + pattern[index + 1:end].replace("\\", "\\\\") + "]")
            index = end
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z")


def read_settings(path):
    # Source the settings as the flow does
    if not Path(path).is_file():
        fail(f"{path} is missing")
    tcl = tkinter.Tcl()
    try:
        tcl.eval(f"source {{{path}}}")
        clusters = tcl.splitlist(tcl.eval("set spare_clusters"))
        reads = tcl.splitlist(tcl.eval("set spare_reads"))
        reach = float(tcl.eval("set spare_reach"))
        layer = tcl.eval("set spare_reach_layer")
    except (tkinter.TclError, ValueError) as error:
        fail(f"{path}: {error}")
    if len(clusters) % 2 or len(reads) % 2:
        fail(f"{path}: spare_clusters or spare_reads is not a list of names and patterns")
    reads = {reads[index]: list(tcl.splitlist(reads[index + 1])) for index in range(0, len(reads), 2)}
    names = list(clusters[0::2])
    for cluster in names:
        if not reads.get(cluster):
            fail(f"{path}: spare_reads names no signal for cluster {cluster}")
    for cluster in reads:
        if cluster not in names:
            fail(f"{path}: spare_reads names {cluster}, which is no cluster of spare_clusters")
    if not re.fullmatch(r"M\d+", layer) or reach <= 0:
        fail(f"{path}: spare_reach_layer {layer} or spare_reach {reach} is not a metal and a distance")
    return names, reads, reach, int(layer[1:])


def read_lefs(paths):
    # Size and pin shapes of every macro, in um
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        macro = pin = layer = None
        macro_name = pin_name = ""
        block = ""
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro, macro_name = macros.setdefault(words[1], {"size": None, "pins": {}}), words[1]
            elif macro is None:
                continue
            elif key == "END":
                if len(words) == 1:
                    block = ""
                elif pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == macro_name:
                    macro = None
            elif key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin, pin_name = macro["pins"].setdefault(words[1], {"direction": "", "shapes": []}), words[1]
            elif key in ("PORT", "OBS"):
                block = key
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif block == "PORT" and key == "LAYER":
                layer = words[1]
            elif block == "PORT" and key in ("RECT", "POLYGON"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    values = [float(word) for word in values]
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                xs, ys = values[0::2], values[1::2]
                if not xs or len(xs) != len(ys):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return macros


def place(shape, origin, orient, size):
    # Move a macro's shape to its placed origin and orientation
    x0, y0, x1, y1 = shape
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (size[0] - x, size[1] - y)
        elif orient == "FN":
            point = (size[0] - x, y)
        elif orient == "FS":
            point = (x, size[1] - y)
        elif orient == "E":
            point = (y, size[0] - x)
        elif orient == "W":
            point = (size[1] - y, x)
        elif orient == "FE":
            point = (y, x)
        else:
            point = (size[1] - y, size[0] - x)
        corners.append(point)
    return (origin[0] + min(corners[0][0], corners[1][0]), origin[1] + min(corners[0][1], corners[1][1]),
            origin[0] + max(corners[0][0], corners[1][0]), origin[1] + max(corners[0][1], corners[1][1]))


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.end():end], text.count("\n", 0, start.end()) + 1


def statements(body, first_line):
    # Split a section into its '- NAME ...;' statements, with their line numbers
    line = first_line
    for piece in body.split(";"):
        stripped = piece.lstrip()
        start = line + piece[:len(piece) - len(stripped)].count("\n")
        line += piece.count("\n")
        if stripped:
            yield start, stripped


class Layout:
    def __init__(self, path, macros):
        if not Path(path).is_file():
            fail(f"{path} is missing")
        self.path = path
        raw = Path(path).read_bytes()
        self.digest = hashlib.sha256(raw).hexdigest()[:12]
        text = raw.decode()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            fail(f"{path} has no UNITS line")
        self.scale = float(match.group(1))
        self.macros = macros

        # Components
        self.components = {}
        body, first = section(text, "COMPONENTS", path)
        for number, statement in statements(body, first):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}:{number}: cannot read the component '{statement[:60]}'")
            name, master = unescape(words[1]), words[2]
            status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if status is None:
                continue
            try:
                origin = (int(words[status + 2]) / self.scale, int(words[status + 3]) / self.scale)
                orient = words[status + 5]
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read the place of {name}")
            if orient not in ORIENTS:
                fail(f"{path}:{number}: {name} has no orientation")
            self.components[name] = (master, origin, orient)

        # Block pins
        self.ports = {}
        body, first = section(text, "PINS", path)
        for number, statement in statements(body, first):
            words = statement.split()
            if words[0] != "-":
                fail(f"{path}:{number}: cannot read the pin '{statement[:60]}'")
            shapes = []
            layer = None
            origin = None
            for match in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                     r"|\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement):
                if match.group(1):
                    layer = match.group(1)
                    shapes.append((layer,) + tuple(int(match.group(index)) / self.scale for index in range(2, 6)))
                else:
                    origin = (int(match.group(6)) / self.scale, int(match.group(7)) / self.scale, match.group(8))
            if shapes and origin:
                placed = []
                for layer, x0, y0, x1, y1 in shapes:
                    box = place((x0, y0, x1, y1), origin[:2], origin[2], (0.0, 0.0))
                    placed.append((layer,) + box)
                self.ports[unescape(words[1])] = placed

        # Net connections, keeping the routing text for later
        self.nets = {}
        self.routing = {}
        self.pin_net = {}
        self.instance_pins = {}
        body, first = section(text, "NETS", path)
        for number, statement in statements(body, first):
            head, plus, rest = statement.partition("+")
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                fail(f"{path}:{number}: cannot read the net '{statement[:60]}'")
            name = unescape(words[1])
            pins = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = pins
            self.routing[name] = (number, plus + rest)
            for owner, pin in pins:
                self.pin_net[(owner, pin)] = name
                self.instance_pins.setdefault(owner, []).append((pin, name))

    def pin_direction(self, owner, pin):
        master = self.components.get(owner, ("",))[0]
        return self.macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction", "")

    def instance_box(self, name):
        master, origin, orient = self.components[name]
        if master not in self.macros or not self.macros[master]["size"]:
            fail(f"{self.path}: no LEF for {master} of {name}")
        size = self.macros[master]["size"]
        return place((0.0, 0.0) + size, origin, orient, size)

    def pin_shapes(self, owner, pin):
        # Shapes of one connection, a block pin or a cell pin
        if owner == "PIN":
            return self.ports.get(pin, [])
        master, origin, orient = self.components[owner]
        macro = self.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            fail(f"{self.path}: no LEF pin {pin} of {master} ({owner})")
        return [(shape[0],) + place(shape[1:], origin, orient, macro["size"]) for shape in macro["pins"][pin]["shapes"]]

    def wires(self, name):
        # Wire, patch and via shapes of one net, as (layer, box)
        number, text = self.routing[name]
        shapes = []
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        routing = False
        layer = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                key = tokens[index + 1] if index + 1 < len(tokens) else ""
                routing = key in ROUTE_KEYS
                index += 2
                if routing:
                    layer, last = tokens[index], None
                    index += 1
                continue
            if not routing:
                index += 1
                continue
            if token == "NEW":
                layer, last = tokens[index + 1], None
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    fail(f"{self.path}:{number}: cannot read a point of net {name}")
                x = last[0] if values[0] == "*" else int(values[0]) / self.scale
                y = last[1] if values[1] == "*" else int(values[1]) / self.scale
                if last is not None:
                    shapes.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                else:
                    shapes.append((layer, x, y, x, y))
                last = (x, y)
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    fail(f"{self.path}:{number}: cannot read a patch of net {name}")
                dx0, dy0, dx1, dy1 = (int(value) / self.scale for value in tokens[index + 2:index + 6])
                shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
            elif token == "MASK":
                index += 2
            elif token.upper().startswith("VIA") and last is not None:
                above = f"M{int(layer[1:]) + 1}" if re.fullmatch(r"M\d+", layer) else layer
                shapes.append((above, last[0], last[1], last[0], last[1]))
                index += 1
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
            elif token == "TAPERRULE":
                index += 2
            else:
                fail(f"{self.path}:{number}: cannot read '{token}' in the routing of net {name}")
        return shapes


def gap(box, shape):
    # Manhattan distance between two boxes, 0 when they touch
    dx = max(box[0] - shape[2], shape[0] - box[2], 0.0)
    dy = max(box[1] - shape[3], shape[1] - box[3], 0.0)
    return dx + dy


def register_name(instance):
    # Register name as written in the RTL, without the synthesis suffix
    return instance.split("$", 1)[0]


def carriers(layout, roots):
    # Follow each net through buffers, inverters and hold buffers
    found = []
    queue = list(roots)
    while queue:
        net = queue.pop(0)
        if net in found:
            continue
        found.append(net)
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN" or owner.startswith(PREFIX) or layout.pin_direction(owner, pin) != "INPUT":
                continue
            if not REPEATERS.match(layout.components[owner][0]):
                continue
            for output, next_net in layout.instance_pins.get(owner, []):
                if layout.pin_direction(owner, output) == "OUTPUT":
                    queue.append(next_net)
    return found


def check_level(name, settings_path, def_path, macros):
    clusters, reads, reach, top_layer = read_settings(settings_path)
    print(f"spare-reach: {name}: reading {def_path}")
    layout = Layout(def_path, macros)
    print(f"spare-reach: {name}: {len(clusters)} clusters, reach {reach:.2f} um on M{top_layer} and below, "
          f"{len(layout.nets)} nets")

    # Register outputs by RTL name
    registers = {}
    for instance, (master, origin, orient) in layout.components.items():
        if instance.startswith(PREFIX) or master not in macros:
            continue
        outputs = [layout.pin_net[(instance, pin)] for pin, info in macros[master]["pins"].items()
                   if info["direction"] == "OUTPUT" and (instance, pin) in layout.pin_net]
        if outputs and any(pin in macros[master]["pins"] for pin in ("CLK", "CK")):
            registers[register_name(instance)] = outputs

    rows = []
    misses = []
    for cluster in clusters:
        members = [instance for instance in layout.components if instance.startswith(f"{PREFIX}{cluster}_")]
        if not members:
            misses.append(f"cluster {cluster} has no spare cells in {def_path}")
            continue
        boxes = [layout.instance_box(instance) for instance in members]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        print(f"spare-reach: {name}: cluster {cluster} of {len(members)} cells in "
              f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")

        for pattern in reads[cluster]:
            expression = tcl_pattern(pattern)
            signals = {}
            for net in layout.nets:
                if expression.match(net):
                    signals.setdefault(net, [net])
            for register, outputs in registers.items():
                if expression.match(register):
                    signals.setdefault(register, outputs)
            if not signals:
                misses.append(f"{cluster}: {pattern} matches no net or register")
                print(f"spare-reach: {name}: {cluster:8s} {pattern}: no net or register: FAIL")
                continue

            for signal, roots in sorted(signals.items()):
                nets = carriers(layout, roots)
                low = None
                high = None
                for net in nets:
                    shapes = layout.wires(net)
                    for owner, pin in layout.nets[net]:
                        shapes.extend(layout.pin_shapes(owner, pin))
                    for layer, *shape in shapes:
                        if not re.fullmatch(r"M\d+", layer):
                            continue
                        distance = gap(box, shape)
                        entry = (distance, layer, net)
                        if int(layer[1:]) <= top_layer:
                            low = min(low, entry) if low else entry
                        else:
                            high = min(high, entry) if high else entry
                within = low is not None and low[0] <= reach
                rows.append((name, cluster, signal, len(nets), low, high, within))
                nearest = f"{low[1]} at {low[0]:.2f} um ({low[2]})" if low else "none"
                upper = f", M{top_layer + 1} and above at {high[0]:.2f} um ({high[2]})" if high else ""
                print(f"spare-reach: {name}: {cluster:8s} {signal}: {len(nets)} nets, nearest M{top_layer} "
                      f"and below {nearest}{upper}: {'PASS' if within else 'FAIL'}")
                if not within:
                    misses.append(f"{cluster}: {signal} has no wire or pin on M{top_layer} and below "
                                  f"within {reach:.2f} um")
    return layout, reach, top_layer, rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SETTINGS", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    lines = []
    misses = []
    for name, settings_path, def_path in args.level:
        layout, reach, top_layer, rows, level_misses = check_level(name, settings_path, def_path, macros)
        misses.extend(f"{name}: {miss}" for miss in level_misses)
        lines.append(f"Level {name}: {def_path} (sha256 {layout.digest}), reach {reach:.2f} um "
                     f"on M{top_layer} and below")
        lines.append("")
        lines.append(f"{'cluster':9s}{'signal':40s}{'nets':>5s}{'low um':>9s}{'layer':>6s}"
                     f"{'upper um':>10s}{'layer':>6s}  verdict")
        for level, cluster, signal, count, low, high, within in rows:
            low_text = (f"{low[0]:9.2f}{low[1]:>6s}") if low else f"{'--':>9s}{'--':>6s}"
            high_text = (f"{high[0]:10.2f}{high[1]:>6s}") if high else f"{'--':>10s}{'--':>6s}"
            lines.append(f"{cluster:9s}{signal:40s}{count:5d}{low_text}{high_text}  "
                         f"{'PASS' if within else 'FAIL'}")
        lines.append("")
        by_cluster = {}
        for level, cluster, signal, count, low, high, within in rows:
            entry = by_cluster.setdefault(cluster, [0, 0])
            entry[0] += within
            entry[1] += 1
        for cluster, (within, total) in by_cluster.items():
            print(f"spare-reach: {name}: {cluster:8s} {within} of {total} signals within reach")
        lines.append("")

    for miss in misses[:30]:
        print(f"spare-reach: {miss}")
    if len(misses) > 30:
        print(f"spare-reach: {len(misses) - 30} more misses")
    verdict = "FAIL" if misses else "PASS"
    header = [f"Spare clusters and the signals that a fix reads, written by checks/spare_reach.py",
              f"Low is the nearest wire or pin on the lower layers, upper the nearest above them,",
              f"both measured from the cluster's box. {len(misses)} misses: {verdict}", ""]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    print(f"spare-reach: wrote {args.out}")
    print(f"spare-reach: {len(misses)} misses: {verdict}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
