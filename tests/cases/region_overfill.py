#!/usr/bin/env python3
"""Copy of a DEF with logic cells moved into one region: region_overfill.py IN.def OUT.def --lef LEF..."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import region_table  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--region", default="lane0_channel")
parser.add_argument("--cells", type=int, default=2000)
args = parser.parse_args()

library = region_table.read_library(args.lef)
layout = region_table.read_def(args.source, library)
regions = {region[0]: region[1:] for region in region_table.regions_of(layout, library)}
x0, y0, x1, y1 = regions[args.region]

chosen = []
for name, (master, status, x, y, orient) in layout.components.items():
    cell = region_table.cell_of(library, master)
    if status == "PLACED" and not region_table.is_macro(cell) and not region_table.is_physical(cell):
        chosen.append(name)
    if len(chosen) == args.cells:
        break
if len(chosen) < args.cells:
    sys.exit(f"region_overfill: only {len(chosen)} placed logic cells in {args.source}")

# Grid of lower-left corners inside the region
dbu = layout.dbu
step_x, step_y = 0.216, 0.27
columns = int((x1 - x0 - 1.0) / step_x)
rows = int((y1 - y0 - 0.5) / step_y)
spots = {}
for index, name in enumerate(chosen):
    column, row = index % columns, (index // columns) % rows
    spots[name] = (round((x0 + column * step_x) * dbu), round((y0 + row * step_y) * dbu))

placed = re.compile(r"^(\s*-\s+(\S+)\s+\S+.*\+\s*PLACED\s*\(\s*)-?\d+\s+-?\d+(\s*\).*)$")
moved = 0
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        found = placed.match(line)
        if found and region_table.plain(found.group(2)) in spots:
            x, y = spots[region_table.plain(found.group(2))]
            line = f"{found.group(1)}{x} {y}{found.group(3)}\n"
            moved += 1
        target.write(line)
if moved != args.cells:
    sys.exit(f"region_overfill: {moved} cells rewritten, {args.cells} wanted")
print(f"region_overfill: {moved} cells moved into {args.region} "
      f"({x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um)")
