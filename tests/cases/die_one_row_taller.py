#!/usr/bin/env python3
"""Copy of a placed DEF with the die one row (0.27 um) taller.

The north edge moves up by one row and takes the signal pins on it along,
so the die's height is all that differs from the slot.
"""

import re
import sys

ROW_UM = 0.27

source, target = sys.argv[1:3]
text = open(source).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
if not units or not die or not pins:
    sys.exit(f"die_one_row_taller: no UNITS, DIEAREA or PINS in {source}")
row = round(ROW_UM * int(units.group(1)))
top = int(die.group(4))


def raise_pin(match):
    pin = match.group(0)
    shape = re.search(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", pin)
    place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", pin)
    if not shape or not place or int(place.group(3)) + int(shape.group(1)) != top:
        return pin
    raise_pin.moved += 1
    y = int(place.group(3)) + row
    return pin[:place.start()] + f"+ {place.group(1)} ( {place.group(2)} {y} ) N ;" + pin[place.end():]


raise_pin.moved = 0
section = re.sub(r"^    - .*?(?=^    - |\Z)", raise_pin, pins.group(1), flags=re.S | re.M)
text = (text[:die.start()] + f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {die.group(3)} {top + row} ) ;"
        + text[die.end():pins.start(1)] + section + text[pins.end(1):])
open(target, "w").write(text)
print(f"die_one_row_taller: die top {top} to {top + row}, {raise_pin.moved} north pins raised with it")
