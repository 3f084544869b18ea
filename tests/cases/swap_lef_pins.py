#!/usr/bin/env python3
"""Copy of a LEF abstract with the shapes of two signal pins swapped.

Two neighbours on the west edge keep their layer, size and side, so only
their order from south to north changes.
"""

import re
import sys

source, target, first, second = sys.argv[1:5]
text = open(source).read()


def pin_block(name):
    block = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    if not block:
        sys.exit(f"swap_lef_pins: no pin {name} in {source}")
    return block.group(0)


def port(block):
    return re.search(r"    PORT\n.*?    END\n", block, re.S).group(0)


first_block, second_block = pin_block(first), pin_block(second)
first_port, second_port = port(first_block), port(second_block)
if first_port == second_port:
    sys.exit(f"swap_lef_pins: {first} and {second} have the same shapes")
text = text.replace(first_block, first_block.replace(first_port, second_port))
text = text.replace(second_block, second_block.replace(second_port, first_port))
open(target, "w").write(text)
print(f"swap_lef_pins: {first} and {second} swapped places")
