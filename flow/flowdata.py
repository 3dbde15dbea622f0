"""Readers for the flow's settings, LEF, netlists and DEF"""

import re


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def parse_settings(path):
    """Read the plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def parse_lef_sizes(paths):
    """Size and class of every macro in the LEF files."""
    sizes, classes = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def parse_lef_pins(path, macro):
    """Signal pin rectangles of one macro, as {pin: (layer, x0, y0, x1, y1)}."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.S | re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", match.group(2))
        pins[match.group(1)] = (rect.group(1),) + tuple(float(rect.group(i)) for i in range(2, 6))
    return pins


def read_pin_table(path):
    """Pins of a committed pin table, as {pin: (layer, x0, y0, x1, y1)}."""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] in pins:
                raise ValueError(f"{path}:{number}: {fields[0]} is listed twice")
            try:
                if len(fields) != 6:
                    raise ValueError
                pins[fields[0]] = (fields[1],) + tuple(float(v) for v in fields[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: not a pin line: {line}")
    return pins


def edge_point(rect, width, height):
    """Point on the outline where a pin rectangle meets it: the place that place_pin takes."""
    _, x0, y0, x1, y1 = rect
    if abs(x0) < 1e-6:
        return 0.0, (y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return width, (y0 + y1) / 2
    if abs(y0) < 1e-6:
        return (x0 + x1) / 2, 0.0
    if abs(y1 - height) < 1e-6:
        return (x0 + x1) / 2, height
    return None


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def parse_netlist(path):
    """Ports as {name: (direction, width)} and cells as {instance: master} of a flat netlist."""
    ports, cells = {}, {}
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text, re.M):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
        ports[match.group(4)] = (match.group(1), width, int(match.group(3) or 0))
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)
        cells[name[1:] if name.startswith("\\") else name] = match.group(1)
    return ports, cells


def port_bits(ports):
    """Every bit of every port, in declaration order, as the layout names them."""
    bits = []
    for name, (direction, width, low) in ports.items():
        if width == 0:
            bits.append(name)
        else:
            bits += [f"{name}[{low + i}]" for i in range(width)]
    return bits


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    """Die, rows, components, pins, nets and special wiring layers of a DEF file."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    scale = 1.0 / units
    die = [int(v) * scale for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        rows.append((x * scale, y * scale, (x + count * step) * scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise ValueError(f"{path} has no {name} section")
        return [entry.strip() for entry in found.group(1).split(";") if entry.strip().startswith("-")]

    components = {}
    for entry in section("COMPONENTS"):
        head = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[unescape(head[1])] = {
            "master": head[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in section("PINS"):
        head = entry.split()
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        pins[unescape(head[1])] = {
            "net": unescape(net),
            "special": "+ SPECIAL" in entry,
            "layer": layer.group(1) if layer else None,
            "layers": sorted(set(re.findall(r"\+ LAYER (\S+)", entry))),
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
        }

    nets = {}
    wire_layers = set()
    for entry in section("NETS"):
        name = unescape(entry.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    special_layers = set()
    for entry in section("SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))

    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (found.group(1).split(";") if found else []):
        rect = re.search(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if rect and "+ SOFT" not in entry and "+ PARTIAL" not in entry:
            blockages.append(tuple(int(v) * scale for v in rect.groups()))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers, "blockages": blockages}
