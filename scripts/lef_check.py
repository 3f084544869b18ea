#!/usr/bin/env python3
"""LEF abstract of cancan_sde against the pin sides of the floorplan."""

import fnmatch
import re
import sys

# Signal layers by edge, as the pin placer uses them
EDGE_LAYER = {"left": "IO_PLACER_H", "right": "IO_PLACER_H", "top": "IO_PLACER_V", "bottom": "IO_PLACER_V"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
BLOCKED_SHARE = 0.9


def expected_sides(pins_tcl):
    """Glob patterns and their side from each set_io_pin_constraint."""
    text = open(pins_tcl).read().replace("\\\n", " ")
    sides = []
    for command in re.findall(r"^\s*set_io_pin_constraint\b.*$", text, re.M):
        region = re.search(r"-region\s+(\w+):", command)
        patterns = re.findall(r"port_names\s+(\{[^}]*\}|\S+?)\]", command)
        if not region or not patterns:
            sys.exit(f"lef_check: can't read the pin constraint: {command.strip()}")
        for pattern in patterns:
            for name in pattern.strip("{}").split():
                sides.append((name, region.group(1)))
    if not sides:
        sys.exit(f"lef_check: no set_io_pin_constraint in {pins_tcl}")
    return sides


def flow_layers(config_mk):
    settings = dict(re.findall(r"^export\s+(\w+)\s*=\s*(\S+)", open(config_mk).read(), re.M))
    try:
        return {edge: settings[name] for edge, name in EDGE_LAYER.items()}
    except KeyError as missing:
        sys.exit(f"lef_check: {missing} not set in {config_mk}")


def read_lef(lef_file):
    """Die size, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)]."""
    size = None
    pins = {}
    obstructions = []
    shapes = None
    layer = None
    for line in open(lef_file):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
            shapes = pins[pin][1]
        elif words[0] == "USE" and shapes is not None and pins:
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            shapes = obstructions
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] in pins:
            shapes = None
    if size is None or not pins:
        sys.exit(f"lef_check: no SIZE or no PIN in {lef_file}")
    return size, pins, obstructions


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    edges = {"left": x0 <= 0, "right": x1 >= size[0], "bottom": y0 <= 0, "top": y1 >= size[1]}
    found = [edge for edge, touches in edges.items() if touches]
    return found[0] if len(found) == 1 else None


def main(lef_file, pins_tcl, config_mk):
    sides = expected_sides(pins_tcl)
    layers = flow_layers(config_mk)
    size, pins, obstructions = read_lef(lef_file)
    failures = []

    # Signal pins
    signals = 0
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        signals += 1
        wanted = {side for pattern, side in sides if fnmatch.fnmatchcase(name, pattern)}
        if len(wanted) != 1:
            failures.append(f"{name}: {len(wanted)} sides in {pins_tcl}")
            continue
        side = wanted.pop()
        if not shapes:
            failures.append(f"{name}: no shape")
        for layer, rect in shapes:
            edge = edge_of(rect, size)
            if edge != side or layer != layers[side]:
                failures.append(f"{name}: {layer} on the {edge or 'inside'} edge, wanted {layers[side]} on the {side}")

    # Supplies
    supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    if not supplies:
        failures.append("no supply pins")
    for name in supplies:
        off = {layer for layer, _ in pins[name][1]} - {SUPPLY_LAYER}
        if not pins[name][1] or off:
            failures.append(f"{name}: supply shapes on {sorted(off) or 'no layer'}, wanted {SUPPLY_LAYER} only")

    # Obstructions
    die = size[0] * size[1]
    for layer in BLOCKED_LAYERS:
        area = sum((x1 - x0) * (y1 - y0) for shape_layer, (x0, y0, x1, y1) in obstructions if shape_layer == layer)
        if area < BLOCKED_SHARE * die:
            failures.append(f"obstruction on {layer} covers {area / die:.0%} of the die")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "LEF CHECK FAILED" if failures else "LEF CHECK PASSED"
    print(f"{verdict}: {signals} signal pins, {len(supplies)} supply pins, "
          f"obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lef_check.py LEF PINS_TCL CONFIG_MK")
    sys.exit(main(*sys.argv[1:]))
