#!/usr/bin/env python3
# Revision field wiring on a routed DEF

import argparse
import hashlib
import re
import sys
from pathlib import Path

BIT_NET = "u_ahb.u_revision{bit}.bit_net"
OPEN_NET = "u_ahb.u_revision{bit}.open_net"
TIE_HIGH = "u_ahb.u_revision{bit}.g_tie.u_tie_high"
TIE_LOW = "u_ahb.u_revision{bit}.g_tie.u_tie_low"

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r"\(|\)|[^\s()]+")


def say(message):
    print(f"revision-field: {message}", flush=True)


def fail(message):
    sys.exit(f"revision-field: {message}")


def unescape(name):
    return name.replace("\\", "")


def layer_key(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return (99, name)
    return (int(match.group(2)) + (0.5 if match.group(1) == "V" else 0), name)


# LEF reading

def lef_lines(path):
    # Words of each LEF line, with comments and quoted property text left out
    in_string = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kept = []
        for index, piece in enumerate(line.split('"')):
            if index:
                in_string = not in_string
            if in_string:
                continue
            kept.append(piece.split("#")[0])
            if "#" in piece:
                break
        yield number, " ".join(kept).replace(";", " ; ").split()


def read_lefs(paths):
    # Routing widths, fixed vias and cells (size, class, pins) of the LEFs, in um
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        stack = []
        layer = via = macro = pin = None
        port_layer = None
        for number, words in lef_lines(path):
            if not words:
                continue
            key = words[0]
            where = stack[-1] if stack else None
            if key == "END":
                if stack and (len(words) == 1 or words[1] == stack[-1][1]):
                    kind = stack.pop()[0]
                    if kind == "PIN":
                        pin = None
                    elif kind == "MACRO":
                        macro = None
                    elif kind == "VIA":
                        via = None
                    elif kind == "LAYER":
                        layer = None
                continue
            if where is None:
                if key == "LAYER" and len(words) >= 2:
                    stack.append(("LAYER", words[1]))
                    layer = words[1]
                elif key == "VIA" and len(words) >= 2:
                    stack.append(("VIA", words[1]))
                    via = vias.setdefault(words[1], [])
                    port_layer = None
                elif key == "MACRO" and len(words) >= 2:
                    stack.append(("MACRO", words[1]))
                    macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif key in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE", "SPACING"):
                    stack.append((key, words[1] if len(words) > 1 and key not in ("PROPERTYDEFINITIONS", "UNITS",
                                                                                   "SPACING") else key))
                continue
            kind = where[0]
            if kind == "LAYER" and key == "WIDTH" and len(words) == 3 and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
            elif kind == "VIA":
                if key == "LAYER":
                    port_layer = words[1]
                elif key == "RECT":
                    values = [float(word) for word in words[1:5]]
                    via.append((port_layer, min(values[0::2]), min(values[1::2]), max(values[0::2]),
                                max(values[1::2])))
            elif kind == "MACRO":
                if key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    stack.append(("PIN", words[1]))
                    pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "", "shapes": []})
                elif key == "OBS":
                    stack.append(("OBS", "OBS"))
            elif kind == "PIN":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    stack.append(("PORT", "PORT"))
            elif kind == "PORT":
                if key == "LAYER":
                    port_layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    values = words[3:] if words[1] == "MASK" else words[1:]
                    try:
                        values = [float(word) for word in values if word != ";"]
                    except ValueError:
                        fail(f"{path}:{number}: cannot read '{' '.join(words)}'")
                    xs, ys = values[0::2], values[1::2]
                    if not xs or len(xs) != len(ys):
                        fail(f"{path}:{number}: cannot read '{' '.join(words)}'")
                    pin["shapes"].append((port_layer, min(xs), min(ys), max(xs), max(ys)))
    return widths, vias, macros


# DEF reading

def place(box, origin, orient, size):
    # Move a cell's box (in DEF units) to its placed origin and orientation
    x0, y0, x1, y1 = box
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        point = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                 "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        corners.append(point)
    return (origin[0] + min(corners[0][0], corners[1][0]), origin[1] + min(corners[0][1], corners[1][1]),
            origin[0] + max(corners[0][0], corners[1][0]), origin[1] + max(corners[0][1], corners[1][1]))


class Unparsed(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return None, 0
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"the {name} section has no end")
    return text[start.end():end], start.end()


def statements(body, offset):
    # The '- NAME ...' statements of a section, each with its offset in the file
    position = 0
    for piece in body.split(";"):
        stripped = piece.lstrip()
        if stripped:
            yield offset + position + len(piece) - len(stripped), stripped
        position += len(piece) + 1


class Routed:
    def __init__(self, path, widths, vias):
        self.path = path
        raw = Path(path).read_bytes()
        self.digest = hashlib.sha256(raw).hexdigest()
        self.text = raw.decode()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not match:
            fail(f"{path} has no UNITS line")
        self.scale = int(match.group(1))
        self.widths = {name: round(value * self.scale) for name, value in widths.items()}
        self.vias = {name: [(layer,) + tuple(round(value * self.scale) for value in box) for layer, *box in shapes]
                     for name, shapes in vias.items()}
        self.read_vias()
        self.nets_body, self.nets_offset = section(self.text, "NETS")
        if self.nets_body is None:
            fail(f"{path} has no NETS section")

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def unparsed(self, offset, statement, detail):
        fail(f"{self.path}:{self.line_of(offset)}: cannot read {detail} in '{' '.join(statement.split())[:90]}'")

    def read_vias(self):
        # Vias that the DEF defines, fixed or generated from a rule
        body, offset = section(self.text, "VIAS")
        if body is None:
            return
        for start, statement in statements(body, offset):
            tokens = TOKEN.findall(statement)
            if tokens[0] != "-" or len(tokens) < 2:
                self.unparsed(start, statement, "a via")
            name = tokens[1]
            shapes = []
            rule = {}
            index = 2
            try:
                while index < len(tokens):
                    if tokens[index] != "+":
                        raise Unparsed(tokens[index])
                    key = tokens[index + 1]
                    if key in ("RECT", "POLYGON"):
                        layer = tokens[index + 2]
                        index += 3
                        if tokens[index] == "+" and tokens[index + 1] == "MASK":
                            index += 3
                        points = []
                        while index < len(tokens) and tokens[index] == "(":
                            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                            index += 4
                        xs, ys = [point[0] for point in points], [point[1] for point in points]
                        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                    elif key == "VIARULE":
                        rule["rule"] = tokens[index + 2]
                        index += 3
                    elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                        rule[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
                        index += 4
                    elif key in ("ENCLOSURE", "OFFSET"):
                        rule[key] = tuple(int(word) for word in tokens[index + 2:index + 6])
                        index += 6
                    elif key == "LAYERS":
                        rule[key] = tuple(tokens[index + 2:index + 5])
                        index += 5
                    else:
                        raise Unparsed(key)
            except (Unparsed, IndexError, ValueError) as error:
                self.unparsed(start, statement, f"via {name} ({error})")
            if rule:
                if not all(key in rule for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS")):
                    self.unparsed(start, statement, f"the rule of via {name}")
                shapes += self.generated(rule)
            self.vias[name] = shapes

    @staticmethod
    def generated(rule):
        # Cut array of a rule via with its two metal enclosures
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        rows, columns = rule.get("ROWCOL", (1, 1))
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        offsets = rule.get("OFFSET", (0, 0, 0, 0))
        bottom, cut, top = rule["LAYERS"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x0, y0 = origin_x - width // 2, origin_y - height // 2
        shapes = []
        for row in range(rows):
            for column in range(columns):
                left = x0 + column * (cut_x + space_x)
                low = y0 + row * (cut_y + space_y)
                shapes.append((cut, left, low, left + cut_x, low + cut_y))
        shapes.append((bottom, x0 - bottom_x + offsets[0], y0 - bottom_y + offsets[1],
                       x0 + width + bottom_x + offsets[0], y0 + height + bottom_y + offsets[1]))
        shapes.append((top, x0 - top_x + offsets[2], y0 - top_y + offsets[3],
                       x0 + width + top_x + offsets[2], y0 + height + top_y + offsets[3]))
        return shapes

    def components(self, names):
        # Master, origin, orientation and status of the named cells
        body, offset = section(self.text, "COMPONENTS")
        if body is None:
            fail(f"{self.path} has no COMPONENTS section")
        found = {}
        for start, statement in statements(body, offset):
            words = statement.split(None, 3)
            if len(words) < 3 or words[0] != "-":
                self.unparsed(start, statement, "a component")
            name = unescape(words[1])
            if name not in names:
                continue
            tokens = TOKEN.findall(statement)
            status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")),
                          None)
            if status is None:
                found[name] = (tokens[2], None, None, "UNPLACED")
                continue
            try:
                if tokens[status + 1] != "(" or tokens[status + 4] != ")" or tokens[status + 5] not in ORIENTS:
                    raise ValueError(tokens[status:status + 6])
                origin = (int(tokens[status + 2]), int(tokens[status + 3]))
            except (IndexError, ValueError):
                self.unparsed(start, statement, f"the place of {name}")
            found[name] = (tokens[2], origin, tokens[status + 5], tokens[status])
        return found

    def nets(self, names):
        # Connections and routing of the named nets
        found = {}
        for start, statement in statements(self.nets_body, self.nets_offset):
            if not statement.startswith("- "):
                self.unparsed(start, statement, "a net")
            name = unescape(statement[2:].split(None, 1)[0])
            if name in names:
                found[name] = self.net(start, statement)
        return found

    def pin_count(self, instance):
        return self.nets_body.count(f"( {instance} ")

    def net(self, start, statement):
        tokens = TOKEN.findall(statement)
        pins = []
        index = 2
        try:
            while index < len(tokens) and tokens[index] == "(":
                if tokens[index + 3] != ")":
                    raise Unparsed("a connection")
                pins.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            shapes = []
            while index < len(tokens):
                if tokens[index] != "+":
                    raise Unparsed(tokens[index])
                key = tokens[index + 1]
                if key in ("USE", "SOURCE", "WEIGHT", "PATTERN"):
                    index += 3
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.route(tokens, index + 2, shapes)
                else:
                    raise Unparsed(key)
        except (Unparsed, IndexError, ValueError) as error:
            self.unparsed(start, statement, f"the net ({error})")
        return pins, shapes

    def route(self, tokens, index, shapes):
        # Wires, vias and patches of one routing statement, each shape as
        # (layer, x0, y0, x1, y1, piece), where shapes of one via share a piece
        layer = tokens[index]
        index += 1
        last = None
        while index < len(tokens) and tokens[index] != "+":
            token = tokens[index]
            if token == "NEW":
                layer = tokens[index + 1]
                last = None
                index += 2
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if layer not in self.widths:
                    raise Unparsed(f"width of {layer}")
                width = self.widths[layer]
                extension = int(values[2]) if len(values) > 2 else width // 2
                if len(values) > 3:
                    raise Unparsed("point")
                if last is not None:
                    (px, py, pext) = last
                    if px != x and py != y:
                        raise Unparsed("diagonal wire")
                    if py == y:
                        shapes.append((layer, min(px, x) - (pext if px < x else extension),
                                       y - width // 2, max(px, x) + (extension if px < x else pext), y + width // 2,
                                       ("wire", len(shapes))))
                    else:
                        shapes.append((layer, x - width // 2, min(py, y) - (pext if py < y else extension),
                                       x + width // 2, max(py, y) + (extension if py < y else pext),
                                       ("wire", len(shapes))))
                last = (x, y, extension)
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or last is None:
                    raise Unparsed("patch")
                dx0, dy0, dx1, dy1 = (int(word) for word in tokens[index + 2:index + 6])
                shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1,
                               ("patch", len(shapes))))
                index += 7
            elif token == "VIRTUAL":
                end = tokens.index(")", index)
                last = (int(tokens[index + 2]), int(tokens[index + 3]), 0)
                index = end + 1
            elif token in self.vias:
                if last is None:
                    raise Unparsed(f"via {token} without a point")
                piece = ("via", len(shapes))
                metals = []
                for via_layer, x0, y0, x1, y1 in self.vias[token]:
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1, piece))
                    if via_layer.startswith("M"):
                        metals.append(via_layer)
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
                    index += 1
                others = [metal for metal in metals if metal != layer]
                layer = others[0] if others else layer
                index += 1
            else:
                raise Unparsed(f"'{token}'")
        return index


# Wiring

def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def groups(shapes):
    # Connected pieces of a net's shapes, joined where metal meets metal
    parent = {}

    def root(piece):
        while parent.setdefault(piece, piece) != piece:
            parent[piece] = parent[parent[piece]]
            piece = parent[piece]
        return piece

    metal = [shape for shape in shapes if shape[0].startswith("M")]
    for shape in shapes:
        root(shape[5])
    for first in range(len(metal)):
        for second in range(first + 1, len(metal)):
            if touches(metal[first], metal[second]):
                parent[root(metal[first][5])] = root(metal[second][5])
    return root


def pin_boxes(layout, macros, component, pin):
    master, origin, orient, _ = component
    macro = macros[master]
    size = tuple(round(value * layout.scale) for value in macro["size"])
    boxes = []
    for layer, *box in macro["pins"][pin]["shapes"]:
        scaled = tuple(round(value * layout.scale) for value in box)
        boxes.append((layer,) + place(scaled, origin, orient, size))
    return boxes


def reached(shapes, boxes):
    # Pieces of the net's wiring that touch any of the pin's boxes
    return {shape[5] for shape in shapes for box in boxes if touches(shape, box)}


def tie_pins(macros, ties, problems):
    # Signal pin of each tie, whose cell must be of its kind and placed
    found = {}
    for side, (name, component) in ties.items():
        master, origin, _, _ = component
        macro = macros.get(master)
        kind = "TIEHIGH" if side == "high" else "TIELOW"
        if macro is None or kind not in macro["class"].split():
            problems.append(f"{name} is {master}, not a {kind} cell")
        elif origin is None:
            problems.append(f"{name} is not placed")
        else:
            signal = [pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")]
            if len(signal) == 1:
                found[side] = signal[0]
            else:
                problems.append(f"{master} has {len(signal)} signal pins")
    return found


def pair_distance(layout, macros, ties, pins, problems):
    # Check that the ties abut or nearly so in one row, and give the distance
    # between their pins along the row in um
    high, low = ties["high"][1], ties["low"][1]
    if high[1][1] != low[1][1] or high[2] != low[2]:
        problems.append(f"ties not in one row: {high[1]} {high[2]} and {low[1]} {low[2]}")
    else:
        widths = {side: round(macros[ties[side][1][0]]["size"][0] * layout.scale) for side in ties}
        left, right = sorted(ties, key=lambda side: ties[side][1][1][0])
        gap = ties[right][1][1][0] - ties[left][1][1][0] - widths[left]
        if gap < 0 or gap > min(widths.values()):
            problems.append(f"ties {gap / layout.scale:.3f} um apart, not beside each other")
    centres = {}
    for side in ties:
        boxes = pin_boxes(layout, macros, ties[side][1], pins[side])
        centres[side] = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    return abs(centres["high"] - centres["low"]) / layout.scale


def check_bit(layout, macros, nets, components, bit, allowed, top_layer):
    # Value that the bit's wiring gives, or None, with the bit's problems and line
    names = {"bit": BIT_NET.format(bit=bit), "open": OPEN_NET.format(bit=bit),
             "high": TIE_HIGH.format(bit=bit), "low": TIE_LOW.format(bit=bit)}
    missing = [name for key, name in names.items() if name not in (nets if key in ("bit", "open") else components)]
    if missing:
        return None, [f"not in the DEF: {' '.join(missing)}"], f"bit {bit}: missing"
    problems = []
    ties = {side: (names[side], components[names[side]]) for side in ("high", "low")}
    pins = tie_pins(macros, ties, problems)
    bit_pins, bit_shapes = nets[names["bit"]]
    open_pins, open_shapes = nets[names["open"]]

    # Connections: one tie of the pair and the readers on the bit net, the
    # other tie alone on the open net
    joined = [side for side in pins if (ties[side][0], pins[side]) in bit_pins]
    readers = [(owner, pin) for owner, pin in bit_pins if owner not in (names["high"], names["low"])]
    for owner, pin in readers:
        macro = macros.get(components[owner][0]) if owner in components else None
        if macro is None or pin not in macro["pins"]:
            problems.append(f"bit net pin {owner}/{pin} is of no known cell")
        elif "TIEHIGH" in macro["class"] or "TIELOW" in macro["class"]:
            problems.append(f"bit net reaches the tie {owner} of another bit")
        elif macro["pins"][pin]["direction"] != "INPUT":
            problems.append(f"bit net pin {owner}/{pin} is not an input")
    if len(joined) != 1:
        problems.append(f"bit net joins {len(joined)} ties of its pair")
    if not readers:
        problems.append("bit net has no reader")
    if len(joined) == 1 and len(pins) == 2:
        other = "low" if joined[0] == "high" else "high"
        if open_pins != [(ties[other][0], pins[other])]:
            problems.append(f"open net has pins {open_pins}, not {ties[other][0]}/{pins[other]} alone")
        for side in ties:
            count = layout.pin_count(ties[side][0])
            if count != 1:
                problems.append(f"{ties[side][0]} is on {count} nets")
    distance = pair_distance(layout, macros, ties, pins, problems) if len(pins) == 2 else None

    # Layers of the bit net's wiring
    layers = sorted({shape[0] for shape in bit_shapes}, key=layer_key)
    above = [layer for layer in layers if layer not in allowed]
    if above:
        problems.append(f"bit net wired on {' '.join(above)}, above {top_layer}")
    if not bit_shapes:
        problems.append("bit net has no wiring")

    # Tie that the wiring reaches, and the readers joined to it
    read = None
    if len(pins) == 2 and bit_shapes:
        root = groups(bit_shapes)
        touched = {side: reached(bit_shapes, pin_boxes(layout, macros, ties[side][1], pins[side])) for side in ties}
        sides = [side for side in ties if touched[side]]
        if len(sides) != 1:
            problems.append(f"bit net wiring reaches {'both ties' if sides else 'no tie'}")
        else:
            read = 1 if sides[0] == "high" else 0
            if joined and joined[0] != sides[0]:
                problems.append(f"bit net names the tie-{joined[0]} but its wiring reaches the tie-{sides[0]}")
            tie_group = {root(piece) for piece in touched[sides[0]]}
            for owner, pin in readers:
                if owner in components and components[owner][1] is not None:
                    hit = reached(bit_shapes, pin_boxes(layout, macros, components[owner], pin))
                    if not tie_group & {root(piece) for piece in hit}:
                        problems.append(f"bit net wiring does not join {owner}/{pin} to its tie")
        if open_shapes and len(joined) == 1 and \
                reached(open_shapes, pin_boxes(layout, macros, ties[joined[0]][1], pins[joined[0]])):
            problems.append("open net wiring reaches the bit's tie")

    # M1 that the bit net draws beyond the pins that it lands on
    landed = [box for owner, pin in bit_pins
              if owner in components and components[owner][1] is not None
              and pin in macros.get(components[owner][0], {"pins": {}})["pins"]
              for box in pin_boxes(layout, macros, components[owner], pin) if box[0] == "M1"]
    beyond = [shape for shape in bit_shapes if shape[0] == "M1" and not any(
        box[1] <= shape[1] and box[2] <= shape[2] and shape[3] <= box[3] and shape[4] <= box[4] for box in landed)]

    # Line of the bit
    length = sum(max(shape[3] - shape[1], shape[4] - shape[2]) - layout.widths.get(shape[0], 0)
                 for shape in bit_shapes if shape[5][0] == "wire") / layout.scale
    tie = f"tie-{joined[0]}" if len(joined) == 1 else "no single tie"
    line = (f"bit {bit}: {tie}, value {'-' if read is None else read}, pin to pin "
            f"{'-' if distance is None else f'{distance:.3f}'} um, wiring {' '.join(layers) or 'none'} "
            f"{length:.3f} um, {f'{len(beyond)} M1 shapes beyond the pins' if beyond else 'M1 within the pins'}, "
            f"readers {' '.join(f'{owner}/{pin}' for owner, pin in readers) or 'none'}")
    return read, problems, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--expect", required=True, help="value of the field's bits, as 0x2200")
    parser.add_argument("--first", type=int, default=16, help="lowest STATUS bit of the field")
    parser.add_argument("--last", type=int, default=31, help="highest STATUS bit of the field")
    parser.add_argument("--top-layer", default="M2", help="highest metal that a bit net may use")
    parser.add_argument("--report", help="also write the lines to this file")
    args = parser.parse_args()

    expected = int(args.expect, 0)
    bits = list(range(args.first, args.last + 1))
    if not bits or expected >> len(bits):
        fail(f"{args.expect} does not fit bits {args.last}:{args.first}")
    top = int(args.top_layer[1:])
    allowed = {f"M{number}" for number in range(1, top + 1)} | {f"V{number}" for number in range(1, top)}

    # Read the LEFs and the field's part of the DEF
    widths, vias, macros = read_lefs(args.lef)
    say(f"{len(macros)} cells, {len(vias)} vias and {len(widths)} routing widths from {len(args.lef)} LEFs")
    say(f"reading {args.def_path}")
    layout = Routed(args.def_path, widths, vias)
    wanted = {name.format(bit=bit) for bit in bits for name in (BIT_NET, OPEN_NET)}
    nets = layout.nets(wanted)
    cells = {name.format(bit=bit) for bit in bits for name in (TIE_HIGH, TIE_LOW)}
    for pins, _ in nets.values():
        cells.update(owner for owner, _ in pins)
    components = layout.components(cells)
    say(f"{len(nets)} of {len(wanted)} field nets and {len(components)} of their cells found")

    # Check each bit
    lines = []
    misses = []
    value = 0
    for position, bit in enumerate(bits):
        read, problems, line = check_bit(layout, macros, nets, components, bit, allowed, args.top_layer)
        want = (expected >> position) & 1
        if read is None:
            problems.append("no value read")
        else:
            value |= read << position
            if read != want:
                problems.append(f"reads {read}, expected {want}")
        lines.append(f"{line}: {'FAIL' if problems else 'PASS'}")
        lines += [f"  {problem}" for problem in problems]
        if problems:
            misses.append(f"bit {bit}")

    # Field value and verdict
    digits = (len(bits) + 3) // 4
    lines.append(f"field bits {args.last}:{args.first} read 0x{value:0{digits}x} from the wiring, "
                 f"expected 0x{expected:0{digits}x}")
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"{len(bits)} bits, {len(misses)} missed{': ' + ' '.join(misses) if misses else ''}: {verdict}")
    for line in lines:
        say(line)
    if args.report:
        header = [f"Revision field of {args.def_path} (sha256 {layout.digest[:16]}), bit nets on "
                  f"{args.top_layer} and below", ""]
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(header + lines) + "\n")
        say(f"wrote {args.report}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
