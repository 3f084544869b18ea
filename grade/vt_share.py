#!/usr/bin/env python3
"""Standard cells of a DEF by threshold flavor, failing above the SLVT limit.

Usage: vt_share.py LAYOUT.def [LIMIT_PCT]

Fill, decap and tap cells are left out of the count, as are macros.
"""

import re
import sys

path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 32.0
text = open(path).read()
section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    sys.exit(f"VT SHARE FAIL: no COMPONENTS section in {path}")

flavors = {"R": 0, "L": 0, "SL": 0}
components = 0
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M):
    components += 1
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        continue
    if re.match(r"(FILLER|DECAP|TAPCELL)", match.group(1)):
        continue
    flavors[match.group(2)] += 1
if components != int(section.group(1)):
    sys.exit(f"VT SHARE FAIL: {components} components read, the section says {section.group(1)}")

cells = sum(flavors.values())
if cells == 0:
    sys.exit(f"VT SHARE FAIL: no standard cells in {path}")
shares = {flavor: 100.0 * count / cells for flavor, count in flavors.items()}
print(f"cells {cells}: RVT {flavors['R']} ({shares['R']:.1f}%), LVT {flavors['L']} ({shares['L']:.1f}%), "
      f"SLVT {flavors['SL']} ({shares['SL']:.1f}%)")
if shares["SL"] > limit:
    print(f"VT SHARE FAIL: SLVT {shares['SL']:.1f}% of cells, above {limit:g}%")
    sys.exit(1)
print(f"VT SHARE PASS: SLVT {shares['SL']:.1f}% of cells, {limit:g}% at most")
