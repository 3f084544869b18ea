#!/usr/bin/env python3
"""Copy of a LEF abstract with one signal pin moved by one routing track along its edge.

A pin on M5 (the north and south edges) moves east by M5's pitch, a pin on
M4 (the west edge) moves north by M4's pitch. Both pitches are 48 nm in the
kit's technology LEF.
"""

import re
import sys

PITCH = {"M4": (0.0, 0.048), "M5": (0.048, 0.0)}

source, target, pin = sys.argv[1:4]
text = open(source).read()
block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
if not block:
    sys.exit(f"shift_lef_pin_track: no pin {pin} in {source}")
layer = re.search(r"LAYER (\S+) ;", block.group(0)).group(1)
if layer not in PITCH:
    sys.exit(f"shift_lef_pin_track: pin {pin} is on {layer}, expected M4 or M5")
dx, dy = PITCH[layer]


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0 + dx:.4f} {y0 + dy:.4f} {x1 + dx:.4f} {y1 + dy:.4f} ;"


moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
open(target, "w").write(text.replace(block.group(0), moved))
print(f"shift_lef_pin_track: {pin} moved one {layer} track")
