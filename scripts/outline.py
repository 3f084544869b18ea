#!/usr/bin/env python3
"""Core and die outline of cancan_sde: outline.py NETLIST LEF... > outline.mk"""
import math
import re
import sys

UTILIZATION = 0.54
ASPECT = 5.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
DIE_MARGIN = 1.08


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def instance_masters(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = {}
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    return masters


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    sizes = lef_sizes(lefs)
    masters = instance_masters(netlist)

    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit("outline.py: no LEF size for " + ", ".join(missing))

    cell_count = sum(n for m, n in masters.items() if not m.startswith("fakeram"))
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in masters.items() if not m.startswith("fakeram"))
    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in masters.items() if m.startswith("fakeram"))

    core_area = (cell_area + macro_area) / UTILIZATION
    height = math.ceil(math.sqrt(core_area / ASPECT) / ROW_HEIGHT) * ROW_HEIGHT
    width = math.ceil(ASPECT * height / SITE_WIDTH) * SITE_WIDTH

    low = DIE_MARGIN
    print(f"# cells {cell_count}, cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
    print(f"# core {width:.3f} x {height:.3f} um at {100 * (cell_area + macro_area) / (width * height):.1f}% utilization")
    print(f"export CORE_AREA = {low:.3f} {low:.3f} {low + width:.3f} {low + height:.3f}")
    print(f"export DIE_AREA = 0 0 {width + 2 * low:.3f} {height + 2 * low:.3f}")


main()
