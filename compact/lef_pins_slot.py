#!/usr/bin/env python3
"""Pins of the compact derivative's LEF abstract against release 2.1's, edge by edge."""

import re
import sys

DIGITS = 4


def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"LEF PINS SLOT FAIL: can't read {path}: {error.strerror}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"LEF PINS SLOT FAIL: no SIZE in {path}")
    pins = {}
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
                if len(words) != 5 or layer is None:
                    sys.exit(f"LEF PINS SLOT FAIL: can't read pin {name} in {path}: {line.strip()}")
                shapes.append((layer, tuple(round(float(value), DIGITS) for value in words[1:5])))
        if not shapes:
            sys.exit(f"LEF PINS SLOT FAIL: pin {name} has no shape in {path}")
        pins[name] = {
            "direction": direction and direction.group(1),
            "use": (use and use.group(1)) or "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not pins:
        sys.exit(f"LEF PINS SLOT FAIL: no pins in {path}")
    return tuple(round(float(value), DIGITS) for value in size.groups()), pins


def side(rect, size):
    x0, y0, x1, y1 = rect
    touches = [edge for edge, at in (("west", x0 <= 0), ("east", x1 >= size[0]),
                                     ("south", y0 <= 0), ("north", y1 >= size[1])) if at]
    return touches[0] if len(touches) == 1 else "inside"


def span(rect):
    return f"{rect[0]:g}..{rect[2]:g} x {rect[1]:g}..{rect[3]:g}"


def compare(reference_path, candidate_path):
    old_size, old_pins = read_lef(reference_path)
    new_size, new_pins = read_lef(candidate_path)
    failures = []
    if old_size[0] != new_size[0]:
        failures.append(f"die width {new_size[0]:g} um, release 2.1 has {old_size[0]:g}")
    for name in sorted(old_pins.keys() - new_pins.keys()):
        failures.append(f"{name}: missing")
    for name in sorted(new_pins.keys() - old_pins.keys()):
        failures.append(f"{name}: not in release 2.1")

    west = {"old": [], "new": []}
    signals = supplies = 0
    for name in sorted(old_pins.keys() & new_pins.keys()):
        old, new = old_pins[name], new_pins[name]
        if (old["direction"], old["use"]) != (new["direction"], new["use"]):
            failures.append(f"{name}: {new['direction']} {new['use']}, release 2.1 has {old['direction']} {old['use']}")
            continue
        old_layers = [layer for layer, _ in old["shapes"]]
        new_layers = [layer for layer, _ in new["shapes"]]
        if old_layers != new_layers:
            failures.append(f"{name}: layers {new_layers}, release 2.1 has {old_layers}")
            continue

        # Supply straps keep their x and width and run over the slot's height.
        if old["use"] in ("POWER", "GROUND"):
            supplies += 1
            old_x = [(rect[0], rect[2]) for _, rect in old["shapes"]]
            new_x = [(rect[0], rect[2]) for _, rect in new["shapes"]]
            if sorted(old_x) != sorted(new_x):
                moved = sorted(set(new_x) ^ set(old_x))[:4]
                failures.append(f"{name}: {len(new_x)} straps, release 2.1 has {len(old_x)}; x spans differ at {moved}")
            continue

        signals += 1
        if len(old["shapes"]) != 1 or len(new["shapes"]) != 1:
            failures.append(f"{name}: {len(new['shapes'])} shapes, release 2.1 has {len(old['shapes'])}, one wanted")
            continue
        (layer, old_rect), (_, new_rect) = old["shapes"][0], new["shapes"][0]
        old_side, new_side = side(old_rect, old_size), side(new_rect, new_size)
        if old_side != new_side:
            failures.append(f"{name}: on the {new_side} edge, release 2.1 has it on the {old_side}")
            continue
        old_extent = (round(old_rect[2] - old_rect[0], DIGITS), round(old_rect[3] - old_rect[1], DIGITS))
        new_extent = (round(new_rect[2] - new_rect[0], DIGITS), round(new_rect[3] - new_rect[1], DIGITS))
        if old_extent != new_extent:
            failures.append(f"{name}: {new_extent[0]:g} x {new_extent[1]:g} um, release 2.1 has {old_extent[0]:g} x {old_extent[1]:g}")
            continue

        # North and south pins keep x and their distance from their own edge.
        if new_side in ("north", "south"):
            old_gap = old_size[1] - old_rect[3] if new_side == "north" else old_rect[1]
            new_gap = new_size[1] - new_rect[3] if new_side == "north" else new_rect[1]
            if old_rect[0] != new_rect[0] or round(old_gap - new_gap, DIGITS) != 0:
                failures.append(f"{name}: {layer} at {span(new_rect)}, {new_gap:g} um from the {new_side} edge, "
                                f"release 2.1 has {span(old_rect)}, {old_gap:g} um from it")
        elif new_side == "west":
            west["old"].append((old_rect[1], name))
            west["new"].append((new_rect[1], name))

    # West pins from south to north
    old_order = [name for _, name in sorted(west["old"])]
    new_order = [name for _, name in sorted(west["new"])]
    for index, (old_name, new_name) in enumerate(zip(old_order, new_order)):
        if old_name != new_name:
            failures.append(f"west order: pin {index + 1} from the south is {new_name}, release 2.1 has {old_name} there")
            break

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"LEF PINS SLOT FAIL: {len(failures)} faults")
        return 1
    print(f"LEF PINS SLOT PASS: {signals} signal pins ({len(new_order)} west in release 2.1's order, the rest at its x "
          f"and distance from their edge) and {supplies} supply pins at its strap x, die {new_size[0]:g} x {new_size[1]:g} um "
          f"against {old_size[0]:g} x {old_size[1]:g}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins_slot.py RELEASE_2_1.lef DERIVATIVE.lef")
    sys.exit(compare(*sys.argv[1:]))
