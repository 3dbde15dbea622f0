#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_]*)\b.*?^endmodule", re.M | re.S)
FLAVOR = re.compile(r"^(.*_ASAP7_75t)_(L|R|SL)$")

# The kit's clock gates are latch_posedge_precontrol cells, which the
# Liberty reader leaves out, so their model is written here.
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def used_cells(netlists):
    defined = set()
    used = set()
    for path in netlists:
        text = Path(path).read_text()
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
        for cell, _ in INSTANCE.findall(text):
            if cell not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                used.add(cell)
    return used - defined


def lef_classes(lefs):
    classes = {}
    for path in lefs:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(w for w in words[1:] if w != ";")
                name = None
    return classes


def liberty_gate_cells(liberties):
    gates = set()
    for path in liberties:
        text = Path(path).read_text()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)", text):
            if match.group(2) == "latch_posedge_precontrol":
                gates.add(match.group(1))
    return gates


def liberty_models(liberties):
    models = {}
    with tempfile.TemporaryDirectory() as folder:
        for index, path in enumerate(liberties):
            out = Path(folder) / f"cells{index}.v"
            script = f"read_liberty -ignore_miss_func {path}; write_verilog -noattr {out}"
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"cell_models: yosys failed on {path}\n{result.stderr}")
            for match in MODULE.finditer(out.read_text()):
                models[match.group(1)] = match.group(0) + "\n"
    return models


def kit_models(files):
    models = {}
    for path in files:
        for match in MODULE.finditer(Path(path).read_text()):
            models[match.group(1)] = match.group(0) + "\n"
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--kit-verilog", nargs="*", default=[], help="combinational models, else Liberty's")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--modelled", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = sorted(used_cells(args.netlist) - set(args.modelled))
    classes = lef_classes(args.lef)
    kit = kit_models(args.kit_verilog)
    liberty = liberty_models(args.liberty)
    gates = liberty_gate_cells(path for path in args.liberty if not path.endswith(".gz"))

    # Take a flop from its Liberty function, and other logic from the kit's
    # model of its base name in its own flavor where one is given
    text = ["`timescale 1ns/1ps\n"]
    counts = {"kit": 0, "liberty": 0, "clock gate": 0, "physical": 0}
    sequential = {name for name, body in liberty.items() if "always" in body}
    missing = []
    for cell in cells:
        flavor = FLAVOR.match(cell)
        regular = f"{flavor.group(1)}_R" if flavor else cell
        if cell in gates:
            text.append(CLOCK_GATE.format(name=cell))
            counts["clock gate"] += 1
        elif kit and cell not in sequential and regular in kit and "altos_" not in kit[regular]:
            text.append(re.sub(rf"^module\s+{regular}\b", f"module {cell}", kit[regular], count=1))
            counts["kit"] += 1
        elif cell in liberty:
            text.append(liberty[cell])
            counts["liberty"] += 1
        elif classes.get(cell, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            text.append(f"module {cell};\nendmodule\n")
            counts["physical"] += 1
        else:
            missing.append(cell)

    if missing:
        print(f"cell_models: no model for {len(missing)} cells: {' '.join(missing)}")
        sys.exit(1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text))
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"cell_models: {len(cells)} cells ({summary}) in {args.out}")


if __name__ == "__main__":
    main()
