#!/usr/bin/env python3
"""Copy of a LEF abstract with one north pin moved to the west edge, on M4."""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
block = re.search(rf"  PIN {re.escape(pin)}\n.*?  END {re.escape(pin)}\n", text, re.S)
if not block:
    sys.exit(f"move_lef_pin: no pin {pin} in {source}")
moved = re.sub(r"LAYER \S+ ;", "LAYER M4 ;", block.group(0))
moved = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", "RECT  0 40.0 0.084 40.024 ;", moved)
open(target, "w").write(text.replace(block.group(0), moved))
