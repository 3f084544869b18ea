#!/usr/bin/env python3
"""Copy of a Liberty model with every value of one timing group raised by 20 ps."""

import re
import sys

source, target, pin, timing_type = sys.argv[1:5]
shift = 20.0
text = open(source).read()
start = text.find(f'    pin("{pin}") {{')
group = re.compile(r"      timing\(\) \{\n.*?\n      \}\n", re.S)
for match in group.finditer(text, start if start >= 0 else len(text)):
    if f"timing_type : {timing_type};" in match.group(0):
        break
else:
    sys.exit(f"shift_liberty_arc: no {timing_type} arc on {pin} in {source}")


def raise_values(values):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + shift:g}", values.group(1))
    return f"values({numbers});"


shifted = re.sub(r"values\((.*?)\);", raise_values, match.group(0), flags=re.S)
open(target, "w").write(text[:match.start()] + shifted + text[match.end():])
