# LEF and netlist readers for the checks

import re
import sys
from pathlib import Path

KEYWORDS = ("module", "input", "output", "wire", "assign", "inout", "reg", "endmodule")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


def bits(expression):
    # Split a connection into single-bit nets, most significant first
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            sys.exit(f"netlist: cannot read the connection {expression}")
        return [item.strip() for item in expression[1:-1].split(",")]
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


class Netlist:
    def __init__(self, path, macros):
        self.path = path
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        modules = re.findall(r"^module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            sys.exit(f"netlist: {path} holds {len(modules)} modules, expected one")
        self.name = modules[0]
        if re.search(r"^\s*assign\s", text, re.M):
            sys.exit(f"netlist: {path} joins nets by assign, which these checks do not follow")
        for kind, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
            names = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(names)
        body = text[text.find(");") + 2:]
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.group(1), match.group(2).replace("\\", "")
            cell = macros.get(master)
            if cell is None:
                sys.exit(f"netlist: {path}: no LEF for {master} of {name}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
                nets = [net.replace("\\", "").strip() for net in bits(expression)]
                if len(nets) == 1 and pin in cell.pins:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    sys.exit(f"netlist: {path}: {master} has no pin {pin} ({name})")
                if not net:
                    continue
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.inputs:
            self.drivers.setdefault(net, ("", net))
        for net in self.outputs:
            self.loads.setdefault(net, []).append(("", net))


def single_path(master, macros):
    # A buffer, inverter or delay cell: one input, one output
    if not re.match(r"(BUF|INV|HB)", master):
        return None
    pins = macros[master].pins
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0], master.startswith("INV")
