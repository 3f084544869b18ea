#!/usr/bin/env python3
"""Copy of a flat netlist with one pin of one instance moved to another net."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("net")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if not re.search(rf"^\s*wire\s+{re.escape(args.net)}\s*;", text, re.M):
        raise SystemExit(f"rewire_pin: no wire {args.net} in {args.netlist}")
    start = re.search(rf"^\s*\w+\s+{re.escape(args.instance)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"rewire_pin: no instance {args.instance} in {args.netlist}")
    end = text.index(";", start.end())
    cell = text[start.start():end]
    old = re.search(rf"\.{re.escape(args.pin)}\(\s*([^()]*?)\s*\)", cell)
    if not old:
        raise SystemExit(f"rewire_pin: {args.instance} has no pin {args.pin}")
    if old.group(1) == args.net:
        raise SystemExit(f"rewire_pin: {args.instance}/{args.pin} is on {args.net} already")
    cell = cell[:old.start()] + f".{args.pin}({args.net})" + cell[old.end():]

    with open(args.out, "w") as copy:
        copy.write(text[:start.start()] + cell + text[end:])
    print(f"rewire_pin: {args.instance}/{args.pin} moved from {old.group(1)} to {args.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
