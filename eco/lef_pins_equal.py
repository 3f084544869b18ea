#!/usr/bin/env python3
"""Pins of two LEF abstracts compared: names, order, direction, use, layers and shapes."""

import re
import sys


def read_pins(path):
    pins = []
    text = open(path).read()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins.append((name, direction and direction.group(1), use and use.group(1), sorted(shapes)))
    if not pins:
        sys.exit(f"lef_pins_equal: no pins in {path}")
    return pins


reference, candidate = (read_pins(path) for path in sys.argv[1:3])
failures = []
if [pin[0] for pin in reference] != [pin[0] for pin in candidate]:
    failures.append("FAIL pin names or order differ")
for old, new in zip(reference, candidate):
    if old != new and old[0] == new[0]:
        failures.append(f"FAIL {old[0]}: {old[1:]} became {new[1:]}")
for line in failures:
    print(line)
if failures:
    sys.exit(1)
print(f"LEF PINS EQUAL: {len(reference)} pins with the same order, direction, use, layers and shapes")
