#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan link cut: the SI pin of
the flop in the middle of one chain is tied to 0, so the chain trace and the
shift test must both fail on that chain."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    netlist = scan_chains.Netlist(args.netlist, scan_chains.read_directions(args.lef))
    flops, _, fault = scan_chains.trace(netlist, args.chain)
    if fault or len(flops) < 3:
        raise SystemExit(f"chain {args.chain} is not whole to begin with: {fault}")
    victim = flops[len(flops) // 2]
    master = netlist.cells[victim][0]

    with open(args.netlist) as source:
        text = source.read()
    name = re.escape(victim)
    start = re.search(rf"\b{re.escape(master)}\s+\\?{name}\s*\(", text)
    if not start:
        raise SystemExit(f"{victim} not found in {args.netlist}")
    end = text.index(";", start.end())
    cell = text[start.start():end]
    cut, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", cell)
    if count != 1:
        raise SystemExit(f"{victim} has {count} SI pins")

    with open(args.out, "w") as copy:
        copy.write(text[:start.start()] + cut + text[end:])
    print(f"chain {args.chain}: SI of flop {len(flops) // 2 + 1} of {len(flops)} ({victim}) tied to 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
