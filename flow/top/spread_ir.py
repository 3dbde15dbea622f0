#!/usr/bin/env python3
"""Static drop with spread block currents"""

import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flowdata import parse_settings  # noqa: E402

RAILS = ("VDD", "VSS")


def supply_volts(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    sys.exit(f"spread-ir: {liberty} gives no nominal voltage")


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                return int(match.group(1))
    sys.exit(f"spread-ir: {path} gives no units")


def strap_draw(folder, layer, units):
    """Current that a block's own analysis draws through each via onto its straps."""
    draw = {}
    for rail in RAILS:
        path = Path(folder) / f"{rail}.current.csv"
        if not path.is_file():
            sys.exit(f"spread-ir: {path} is missing")
        vias = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                ends = [(row[f"Node{end} Layer"], row[f"Node{end} X location"], row[f"Node{end} Y location"])
                        for end in (0, 1)]
                on_strap = [end for end in ends if end[0] == layer]
                if len(on_strap) == 1:
                    _, x, y = on_strap[0]
                    vias.append((round(float(x) * units), round(float(y) * units), float(row["Current"])))
        if not vias:
            sys.exit(f"spread-ir: {path} has no vias onto {layer}")
        draw[rail] = vias
    return draw


def inputs(args):
    # Stop where an input is missing
    needed = [args.instances, args.limits, args.settings, args.def_path, args.rc, args.liberty]
    needed += [str(Path(item.split("=", 1)[1]) / "report.json") for item in args.block]
    needed += [args.sources] if args.sources else []
    missing = [path for path in needed if not Path(path).is_file()]
    if missing:
        sys.exit(f"spread-ir: missing {', '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads(Path(args.limits).read_text())
    limit = limits["limits"]["ir_drop_pct"]
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    volts = supply_volts(args.liberty)
    settings = parse_settings(args.settings)

    # Take every instance at the power of the level's sign-off run and add the
    # stated macro power. A hardened block takes the power of its own run.
    block_mw = {}
    for item in args.block:
        master, folder = item.split("=", 1)
        block_mw[master] = json.loads((Path(folder) / "report.json").read_text())["figures"]["power_mw"]
    watts = {}
    blocks = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
            if row["cell"] in block_mw:
                power = block_mw[row["cell"]] / 1000.0
                blocks += 1
            if power > 0.0:
                watts[row["instance"]] = power
    if args.block and not blocks:
        sys.exit(f"spread-ir: {args.instances} has none of {', '.join(block_mw)}")
    print(f"spread-ir: {len(watts)} instances with power, {sum(watts.values()) * 1000:.2f} mW in all, "
          f"{blocks} hardened blocks")

    resistance = re.findall(r"^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)", Path(args.rc).read_text(), re.M)
    if not resistance:
        sys.exit(f"spread-ir: {args.rc} gives no layer resistance")

    # Read each block's own draw onto its straps
    draws = {}
    if args.draw:
        units = def_units(args.def_path)
        layer = parse_settings(args.draw_settings)["strap_layer"]
        for item in args.draw:
            master, folder = item.split("=", 1)
            draws[master] = strap_draw(folder, layer, units)
            for rail, vias in draws[master].items():
                amps = sum(current for _, _, current in vias)
                print(f"spread-ir: {master} draws {1000 * amps:.2f} mA of {rail} through {len(vias)} vias")

    # Hand the wire values, the bump points, the draws and the powers to the analysis
    with open(out / "inputs.tcl", "w") as handle:
        handle.write(f"set volts {volts}\n")
        handle.write(f"set piece_um {2 * float(settings['row_height'])}\n")
        handle.write("set layer_resistance {" + " ".join(f"{name} {value}" for name, value in resistance) + "}\n")
        handle.write("set sources {\n")
        if args.sources:
            sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]
            for rail in RAILS:
                if not sources.get(rail):
                    sys.exit(f"spread-ir: {args.sources} has no sources for {rail}")
                points = " ".join(f"{{{layer} {x} {y}}}" for layer, x, y in sources[rail])
                handle.write(f"  {rail} {{{points}}}\n")
                print(f"spread-ir: {len(sources[rail])} {rail} feed points")
        handle.write("}\n")
        if args.sources:
            handle.write(f"set source_um {settings['mesh_m9_width']}\n")
        handle.write("set draw {\n")
        for master, draw in draws.items():
            handle.write(f"  {master} {{\n")
            for rail, vias in draw.items():
                handle.write(f"    {rail} {{" + " ".join(f"{x} {y} {current:.6g}" for x, y, current in vias) + "}\n")
            handle.write("  }\n")
        handle.write("}\n")
        handle.write("set watts {\n")
        for name, power in watts.items():
            handle.write(f"  {{{name}}} {power:.9g}\n")
        handle.write("}\n")
    (out / "limit.txt").write_text(f"{limit}\n{volts}\n")


def judge(args):
    folder = Path(args.results)
    limit, volts = (float(word) for word in (folder / "limit.txt").read_text().split())
    failed = False
    for rail in RAILS:
        path = folder / f"{rail}.csv"
        if not path.is_file():
            sys.exit(f"spread-ir: {path} is missing, so the analysis did not end")
        rows = list(csv.DictReader(path.open()))
        if not any(row["Instance"].startswith("spread_") for row in rows):
            sys.exit(f"spread-ir: {path} has no spread block pins")

        def drop(row):
            return volts - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])

        worst = max(rows, key=drop)
        percent = 100.0 * drop(worst) / volts
        place = worst["Instance"]
        if place.startswith("spread_"):
            place = place[len("spread_"):].rsplit("_", 2)[0]
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"spread-ir: {rail} worst drop {1000 * drop(worst):.2f} mV, {percent:.3f}% (at most {limit:g}%), "
              f"at {place} ({float(worst['X location']):.3f}, {float(worst['Y location']):.3f}): {verdict}")
    print(f"spread-ir: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("inputs")
    command.add_argument("--instances", required=True, help="power/instances.tsv of the level's sign-off run")
    command.add_argument("--limits", required=True)
    command.add_argument("--settings", required=True, help="the level's layout settings")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--rc", required=True, help="the kit's setRC.tcl")
    command.add_argument("--liberty", required=True, help="a Liberty file of the sign-off corner")
    command.add_argument("--sources", help="bump points; without them each rail is fed at its pins")
    command.add_argument("--block", nargs="*", default=[], help="MASTER=FOLDER of a hardened block's sign-off run")
    command.add_argument("--draw", nargs="*", default=[], help="MASTER=FOLDER of a block's own spread analysis")
    command.add_argument("--draw-settings", help="the block's layout settings, which name its strap layer")
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--results", required=True)
    args = parser.parse_args()
    {"inputs": inputs, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
