#!/usr/bin/env python3
# IR drop of both levels added per rail

import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


def supply_volts(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    sys.exit(f"ir-sum: {liberty} gives no VDD voltage")


def macro_powers(args):
    limits = tomllib.loads(Path(args.limits).read_text())
    powers = limits.get("power", {}).get("macro_mw", {})
    if not powers:
        sys.exit(f"ir-sum: {args.limits} gives no macro powers")
    print(" ".join(f"{name} {milliwatts / 1000.0:g}" for name, milliwatts in powers.items()))


def sources(args):
    volts = supply_volts(args.liberty)
    points = tomllib.loads(Path(args.toml).read_text()).get("power", {}).get("sources", {})
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        if not points.get(rail):
            sys.exit(f"ir-sum: {args.toml} has no sources for {rail}")
        level = volts if rail == "VDD" else 0.0
        lines = [f"{x}, {y}, {args.size}, {level}\n" for _, x, y in points[rail]]
        (out / f"{rail}.vsrc").write_text("".join(lines))
        print(f"ir-sum: {len(lines)} {rail} feed points from {args.toml}")


def read_summary(folder):
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        sys.exit(f"ir-sum: {path} is missing, so the analysis did not end")
    return {key: value for key, value in (line.split() for line in path.read_text().splitlines())}


def level_power(folder):
    # Standard cells as timed, with each macro at its stated power
    report = json.loads((Path(folder) / "power.json").read_text())
    macros = float(read_summary(folder)["macro_watts"])
    return report["Total"]["total"] - report["Macro"]["total"] + macros


def block_powers(args):
    words = []
    for item in args.copy:
        name, folder = item.split("=", 1)
        words.append(f"{name} {level_power(folder):.6g}")
    print(" ".join(words))


def voltages(folder, rail):
    path = Path(folder) / f"{rail}.csv"
    if not path.is_file():
        sys.exit(f"ir-sum: {path} is missing")
    rows = list(csv.DictReader(path.open()))
    if not rows:
        sys.exit(f"ir-sum: {path} has no pins")
    return [(row["Instance"], float(row["Voltage"])) for row in rows]


def judge(args):
    volts = supply_volts(args.liberty)
    limit = volts * args.limit_pct / 100.0
    copies = dict(item.split("=", 1) for item in args.copy)
    top_summary = read_summary(args.top)
    if int(top_summary["blocks"]) != len(copies) or int(top_summary["macros"]) == 0:
        sys.exit(f"ir-sum: the top's analysis set {top_summary['blocks']} blocks and {top_summary['macros']} macros")
    for name, folder in copies.items():
        if int(read_summary(folder)["macros"]) == 0:
            sys.exit(f"ir-sum: the analysis of {name} set no macro power")
    print(f"ir-sum: supply {volts:g} V, limit {args.limit_pct:g}% ({1000 * limit:.2f} mV) per rail")
    failed = False
    for rail in RAILS:
        def drop(value):
            return volts - value if rail == "VDD" else value

        top = voltages(args.top, rail)
        at_pins = {name: drop(value) for name, value in top if name in copies}
        missing = sorted(set(copies) - set(at_pins))
        if missing:
            sys.exit(f"ir-sum: the top's {rail} analysis has no pin of {', '.join(missing)}")
        own = max(drop(value) for name, value in top if name not in copies)
        print(f"ir-sum: {rail} top cells {1000 * own:.2f} mV")
        worst = own
        for name, folder in sorted(copies.items()):
            inside = max(drop(value) for _, value in voltages(folder, rail))
            total = at_pins[name] + inside
            print(f"ir-sum: {rail} {name}: top at its pins {1000 * at_pins[name]:.2f} mV, "
                  f"partition {1000 * inside:.2f} mV, sum {1000 * total:.2f} mV")
            worst = max(worst, total)
        percent = 100.0 * worst / volts
        verdict = "PASS" if worst <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir-sum: {rail} worst drop {1000 * worst:.2f} mV, {percent:.2f}%, limit {args.limit_pct:g}%: {verdict}")
    print(f"ir-sum: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("macro-powers")
    command.add_argument("limits")
    command = commands.add_parser("sources")
    command.add_argument("--toml", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--size", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("block-powers")
    command.add_argument("--copy", nargs="+", required=True, help="NAME=FOLDER of each copy's analysis")
    command = commands.add_parser("judge")
    command.add_argument("--top", required=True)
    command.add_argument("--copy", nargs="+", required=True, help="NAME=FOLDER of each copy's analysis")
    command.add_argument("--liberty", required=True)
    command.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    {"macro-powers": macro_powers, "sources": sources, "block-powers": block_powers, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
