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
import provenance  # noqa: E402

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
    needed += [str(Path(item.split("=", 1)[1]) / "power.json") for item in args.block]
    needed += [args.sources] if args.sources else []
    missing = [path for path in needed if not Path(path).is_file()]
    if missing:
        sys.exit(f"spread-ir: missing {', '.join(missing)}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits = tomllib.loads(Path(args.limits).read_text())
    limit = limits["limits"]["ir_drop_pct"]
    volts = supply_volts(args.liberty)
    settings = parse_settings(args.settings)

    # Take the macro powers given here, and stop where a macro of the level's
    # limits has none
    command_mw = limits.get("power", {}).get("macro_mw", {})
    macro_mw = {}
    for item in args.macro_mw:
        master, _, power = item.partition("=")
        try:
            macro_mw[master] = float(power)
        except ValueError:
            sys.exit(f"spread-ir: cannot read the macro power {item}")
    missing = sorted(set(command_mw) - set(macro_mw))
    if missing:
        sys.exit(f"spread-ir: no macro power given for {', '.join(missing)}")
    for master in sorted(command_mw):
        print(f"spread-ir: {master} at {macro_mw[master]:g} mW, the sign-off command's {command_mw[master]:g} mW")

    # Take every instance at the power of the level's sign-off run and add the
    # macro power given here. A hardened block takes the total of its own
    # spread analysis.
    block_mw = {}
    for item in args.block:
        master, folder = item.split("=", 1)
        block_mw[master] = json.loads((Path(folder) / "power.json").read_text())["total_mw"]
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
    used = {master: macro_mw[master] for master in command_mw}
    (out / "power.json").write_text(json.dumps({
        "total_mw": round(sum(watts.values()) * 1000, 6), "macro_mw": used, "command_macro_mw": command_mw,
        "block_mw": block_mw}, indent=2) + "\n")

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


def read_drops(folder, rail, volts):
    """Rows of one rail's solution, each with its drop in volts."""
    path = folder / f"{rail}.csv"
    if not path.is_file():
        sys.exit(f"spread-ir: {path} is missing, so the analysis did not end")
    rows = list(csv.DictReader(path.open()))
    if not any(row["Instance"].startswith("spread_") for row in rows):
        sys.exit(f"spread-ir: {path} has no spread block pins")
    for row in rows:
        row["drop"] = volts - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
    return rows


def sink_layers(folder):
    path = folder / "sinks.csv"
    if not path.is_file():
        sys.exit(f"spread-ir: {path} is missing")
    return {row["sink"]: row["layer"] for row in csv.DictReader(path.open())}


def place_of(row, layers, level):
    """Block and layer of a node: a sink lies on its block's pin, a cell on its rails."""
    name = row["Instance"]
    if name.startswith("spread_"):
        return name[len("spread_"):].rsplit("_", 2)[0], layers.get(name, "?")
    return level, row["Layer"]


def judge(args):
    folder = Path(args.results)
    limit, volts = (float(word) for word in (folder / "limit.txt").read_text().split())
    layers = sink_layers(folder)
    below = None
    if args.add:
        below = Path(args.add)
        below_volts = float((below / "limit.txt").read_text().split()[1])
        if below_volts != volts:
            sys.exit(f"spread-ir: {below} was solved at {below_volts} V, this level at {volts} V")
    failed = False
    for rail in RAILS:
        rows = read_drops(folder, rail, volts)
        rows.sort(key=lambda row: row["drop"], reverse=True)
        worst = rows[0]
        percent = 100.0 * worst["drop"] / volts
        block, _ = place_of(worst, layers, args.level)
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"spread-ir: {rail} worst drop {1000 * worst['drop']:.2f} mV, {percent:.3f}% (at most {limit:g}%), "
              f"at {block} ({float(worst['X location']):.3f}, {float(worst['Y location']):.3f}): {verdict}")

        # List the worst nodes with the block and layer of each
        with (folder / f"worst_{rail}.txt").open("w") as handle:
            handle.write(f"# Worst {args.worst} {rail} nodes of {args.level}, written by flow/top/spread_ir.py\n")
            handle.write("rank  drop_mV  drop_pct  block  layer  x_um  y_um  instance\n")
            for rank, row in enumerate(rows[:args.worst], 1):
                block, layer = place_of(row, layers, args.level)
                handle.write(f"{rank} {1000 * row['drop']:.3f} {100 * row['drop'] / volts:.3f} {block} {layer} "
                             f"{float(row['X location']):.3f} {float(row['Y location']):.3f} {row['Instance']}\n")

        # Add the worst drop of the level below to this level's worst
        if below is not None:
            own = max(row["drop"] for row in read_drops(below, rail, volts))
            total = 100.0 * (worst["drop"] + own) / volts
            verdict = "PASS" if total <= args.total_limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"spread-ir: {rail} both levels {1000 * (worst['drop'] + own):.2f} mV, {total:.3f}% "
                  f"(at most {args.total_limit:g}%), the level below {1000 * own:.2f} mV: {verdict}")
    print(f"spread-ir: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def drop_map(args):
    """Picture of one rail's drop, each pixel the worst node under it."""
    import numpy
    import struct
    import zlib

    folder = Path(args.results)
    volts = float((folder / "limit.txt").read_text().split()[1])
    rows = read_drops(folder, args.rail, volts)
    xs = numpy.array([float(row["X location"]) for row in rows])
    ys = numpy.array([float(row["Y location"]) for row in rows])
    drops = numpy.array([100.0 * row["drop"] / volts for row in rows])
    scale = args.pixels_per_um
    width = int(numpy.ceil(xs.max() * scale)) + 1
    height = int(numpy.ceil(ys.max() * scale)) + 1
    image = numpy.full((height, width), -1.0)
    columns = (xs * scale).astype(int)
    lines = height - 1 - (ys * scale).astype(int)
    numpy.maximum.at(image, (lines, columns), drops)

    # Spread each node into the empty pixels around it, so that a strap reads as
    # the area it feeds
    for _ in range(args.fill):
        empty = image < 0
        if not empty.any():
            break
        grown = image.copy()
        for shifted in (numpy.roll(image, 1, 0), numpy.roll(image, -1, 0),
                        numpy.roll(image, 1, 1), numpy.roll(image, -1, 1)):
            grown = numpy.maximum(grown, numpy.where(empty, shifted, -1.0))
        image = numpy.where(empty, grown, image)

    # Colour from blue at no drop to red at the full scale, grey where no node lies
    top = args.full_scale
    share = numpy.clip(image / top, 0.0, 1.0)
    red = (255 * numpy.clip(2 * share, 0, 1)).astype(numpy.uint8)
    green = (255 * (1 - numpy.abs(2 * share - 1))).astype(numpy.uint8)
    blue = (255 * numpy.clip(2 - 2 * share, 0, 1)).astype(numpy.uint8)
    pixels = numpy.stack([red, green, blue], axis=2)
    pixels[image < 0] = (40, 40, 40)
    raw = b"".join(b"\x00" + pixels[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(args.out).write_bytes(png)
    print(f"spread-ir: {args.rail} map {width} x {height}, worst {drops.max():.3f}%, "
          f"red at {top:g}%, wrote {args.out}")


def commit_of():
    """The checked-out commit and the digest of the design's inputs."""
    try:
        return provenance.describe()
    except (OSError, RuntimeError) as error:
        sys.exit(f"spread-ir: the checkout cannot be read: {error}")


def report(args):
    """Drop report of both levels for the hand-off."""
    levels = [("top", Path(args.top), "lpm_top"), ("partition", Path(args.partition), "lpm_trie")]

    # Read the macro powers of each level, and stop where the top spread
    # another partition current than the partition's own analysis gives
    powers = {}
    for name, folder, level in levels:
        path = folder / "power.json"
        if not path.is_file():
            sys.exit(f"spread-ir: {path} is missing, so the {name}'s inputs were not written")
        powers[name] = json.loads(path.read_text())
    taken = powers["top"]["block_mw"].get("lpm_trie")
    if taken is None or abs(taken - powers["partition"]["total_mw"]) > 1e-3:
        sys.exit(f"spread-ir: the top took {taken} mW for each partition, its own analysis gives "
                 f"{powers['partition']['total_mw']} mW")
    used = {**powers["partition"]["macro_mw"], **powers["top"]["macro_mw"]}
    command = {**powers["partition"]["command_macro_mw"], **powers["top"]["command_macro_mw"]}

    figures = {}
    for name, folder, level in levels:
        limit, volts = (float(word) for word in (folder / "limit.txt").read_text().split())
        layers = sink_layers(folder)
        for rail in RAILS:
            rows = sorted(read_drops(folder, rail, volts), key=lambda row: row["drop"], reverse=True)
            figures[name, rail] = (limit, volts, rows, layers, level)
    lines = [
        "Static drop of Witherite-LPM",
        "============================",
        "",
        "Written by flow/top/spread_ir.py (make drop-report) from the spread analyses of both levels.",
        "Every figure rests on the fakeram models' supply pins and the stated macro powers, and is an",
        "estimate. Drops are static, in mV and in percent of the supply, at "
        f"{figures['top', 'VDD'][1]:g} V, as in the sign-off command's ir check.",
        "",
        f"commit     {commit_of()}",
        f"tool       OpenROAD {args.tool_version.strip()}, static solver (analyze_power_grid), from the routed DEFs",
        f"top run    {args.top}",
        f"partition  {args.partition}",
        f"bumps      {args.sources}",
        "",
        "macro              used_mW  command_mW  ratio",
        *[f"{master:17}  {used[master]:7.3f}  {command[master]:10.3f}  {used[master] / command[master]:5.3f}"
          for master in sorted(used)],
        f"{'lpm_trie':17}  {taken:7.3f}  (each partition at the top, from the partition's own analysis)",
        "",
        "Every macro instance draws its used power (SPREAD_MACRO_MW in flow/top/top.mk). The sign-off",
        "command's own power and ir figures rest on the locked limits' 1.2 GHz powers (command_mW),",
        "since it takes no others.",
        "",
        "rail  level      worst_mV  worst_pct  limit_pct  verdict  block      layer  x_um      y_um",
    ]
    failed = False
    for rail in RAILS:
        total = 0.0
        for name, _, _ in levels:
            limit, volts, rows, layers, level = figures[name, rail]
            worst = rows[0]
            block, layer = place_of(worst, layers, level)
            percent = 100.0 * worst["drop"] / volts
            verdict = "PASS" if percent <= limit else "FAIL"
            failed |= verdict == "FAIL"
            total += worst["drop"]
            lines.append(f"{rail:4}  {name:9}  {1000 * worst['drop']:8.2f}  {percent:9.3f}  {limit:9.2f}  {verdict:7}  "
                         f"{block:9}  {layer:5}  {float(worst['X location']):8.3f}  {float(worst['Y location']):8.3f}")
        percent = 100.0 * total / volts
        verdict = "PASS" if percent <= args.total_limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{rail:4}  {'sum':9}  {1000 * total:8.2f}  {percent:9.3f}  {args.total_limit:9.2f}  {verdict}")
    for name, folder, level in levels:
        for rail in RAILS:
            limit, volts, rows, layers, level = figures[name, rail]
            lines += ["", f"Worst {args.worst} {rail} nodes, {name} ({level})", "",
                      "rank  drop_mV  drop_pct  block      layer  x_um      y_um      instance"]
            for rank, row in enumerate(rows[:args.worst], 1):
                block, layer = place_of(row, layers, level)
                lines.append(f"{rank:4}  {1000 * row['drop']:7.3f}  {100 * row['drop'] / volts:8.3f}  {block:9}  "
                             f"{layer:5}  {float(row['X location']):8.3f}  {float(row['Y location']):8.3f}  "
                             f"{row['Instance']}")
    lines += ["", "Drop maps: lpm_top_VDD.png, lpm_top_VSS.png (red at the top's share), lpm_trie_VDD.png,",
              "lpm_trie_VSS.png (red at the partition's share), blue at no drop.", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"spread-ir: wrote {args.out}: {'FAIL' if failed else 'PASS'}")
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
    command.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=MW, the power of each instance of a macro")
    command.add_argument("--block", nargs="*", default=[], help="MASTER=FOLDER of a hardened block's spread analysis")
    command.add_argument("--draw", nargs="*", default=[], help="MASTER=FOLDER of a block's own spread analysis")
    command.add_argument("--draw-settings", help="the block's layout settings, which name its strap layer")
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--results", required=True)
    command.add_argument("--level", required=True, help="the level's name, given to its own cells")
    command.add_argument("--worst", type=int, default=20, help="nodes to list for each rail")
    command.add_argument("--add", help="the spread analysis of the level below, whose worst drop adds")
    command.add_argument("--total-limit", type=float, help="limit in percent on both levels added")
    command = commands.add_parser("map")
    command.add_argument("--results", required=True)
    command.add_argument("--rail", choices=RAILS, required=True)
    command.add_argument("--pixels-per-um", type=float, default=2.0)
    command.add_argument("--full-scale", type=float, required=True, help="drop in percent shown red")
    command.add_argument("--fill", type=int, default=12, help="pixels that a node spreads into its empty surround")
    command.add_argument("--out", required=True)
    command = commands.add_parser("report")
    command.add_argument("--top", required=True, help="the top's spread analysis")
    command.add_argument("--partition", required=True, help="the partition's spread analysis")
    command.add_argument("--sources", required=True, help="the bump points that fed the top")
    command.add_argument("--tool-version", required=True)
    command.add_argument("--total-limit", type=float, required=True)
    command.add_argument("--worst", type=int, default=20)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "judge" and args.add and args.total_limit is None:
        parser.error("--add needs --total-limit")
    {"inputs": inputs, "judge": judge, "map": drop_map, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
