#!/usr/bin/env python3
# Scan chains of the routed netlists

import argparse
import re
import sys
from pathlib import Path

from netlists import Netlist, read_lefs, single_path

SPARE_PREFIX = "spare_"


def followers(netlist, net, macros):
    # Chain elements that a net reaches through buffers and inverters, with the
    # inversions on the way
    found = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master, pins = netlist.instances[name]
            if macros[master].kind.startswith("BLOCK"):
                if pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inverted))
                continue
            if pin == "SI":
                found.append(("flop", name, inverted))
                continue
            path = single_path(master, macros)
            if path is not None and pin == path[0]:
                stack.append((pins[path[1]], inverted ^ path[2]))
    return found


def walk(netlist, net, macros, label, stop):
    # Follow one chain from a net to an output port or a block's scan input
    flops = []
    inverted = 0
    while True:
        found = followers(netlist, net, macros)
        if len(found) != 1:
            where = ", ".join(f"{kind} {item}" for kind, item, _ in found) or "nothing"
            sys.exit(f"scan-shift: {label} splits or ends after {len(flops)} flops, at {where}")
        kind, item, flipped = found[0]
        inverted ^= flipped
        if kind == "flop":
            if item in flops:
                sys.exit(f"scan-shift: {label} loops at {item}")
            flops.append(item)
            inverted ^= 1
            net = netlist.instances[item][1]["QN"]
        elif kind == stop or kind == "port":
            return flops, inverted, kind, item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--trie-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with each chain's length")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    top = Netlist(args.top_netlist, macros)
    trie = Netlist(args.trie_netlist, macros)
    print(f"scan-shift: tracing {args.chains} chains through {args.top_netlist} and {args.trie_netlist}")

    # Trace each partition chain once, from its scan input to its scan output
    segments = {}
    for port in sorted(p for p in trie.inputs if p.startswith("scan_in[")):
        flops, inverted, kind, item = walk(trie, port, macros, f"partition chain {port}", "port")
        if kind != "port" or not item.startswith("scan_out["):
            sys.exit(f"scan-shift: partition chain {port} ends at {item}")
        segments[port] = (flops, inverted, item)
        print(f"scan-shift: partition {port} to {item}: {len(flops)} flops")

    lengths = []
    inversions = []
    on_chain = set()
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        if net not in top.inputs:
            sys.exit(f"scan-shift: the top has no port {net}")
        length = 0
        inverted = 0
        path = []
        while True:
            flops, flipped, kind, item = walk(top, net, macros, f"chain {chain}", "block")
            length += len(flops)
            inverted ^= flipped
            on_chain.update(flops)
            path.append(f"{len(flops)} top flops")
            if kind == "port":
                break
            copy, pin = item
            flops, flipped, out = segments[pin]
            length += len(flops)
            inverted ^= flipped
            on_chain.update(f"{copy}/{flop}" for flop in flops)
            path.append(f"{copy} {pin} to {out}")
            net = top.instances[copy][1][out]
        if item != f"scan_out[{chain}]":
            sys.exit(f"scan-shift: chain {chain} ends at {item}")
        lengths.append(length)
        inversions.append(inverted)
        print(f"scan-shift: chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'} "
              f"({', '.join(path)})")

    # Every scan flop of every copy must be on a chain, except the spare flops,
    # whose scan pins stay tied until a fix takes them
    copies = [name for name, (master, _) in top.instances.items() if macros[master].kind.startswith("BLOCK")
              and master == trie.name]
    scan_flops = {name for name, (_, pins) in top.instances.items() if "SI" in pins}
    trie_scan = {name for name, (_, pins) in trie.instances.items() if "SI" in pins}
    scan_flops.update(f"{copy}/{name}" for copy in copies for name in trie_scan)
    # Spare flops stay off the chains until a fix puts one on
    spares = {name for name in scan_flops if name.split("/")[-1].startswith(SPARE_PREFIX)}
    used = spares & on_chain
    scan_flops -= spares - used
    print(f"scan-shift: {len(spares) - len(used)} spare flops stay off the chains, "
          f"{len(used)} on them: {', '.join(sorted(used)) or 'none'}")
    off_chain = sorted(scan_flops - on_chain)
    print(f"scan-shift: {len(on_chain)} of {len(scan_flops)} scan flops on the chains")
    if off_chain:
        sys.exit(f"scan-shift: {len(off_chain)} scan flops are on no chain, first {off_chain[0]}")

    Path(args.include).parent.mkdir(parents=True, exist_ok=True)
    Path(args.include).write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(n) for n in inversions)}}};\n")


if __name__ == "__main__":
    main()
