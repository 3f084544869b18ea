#!/usr/bin/env python3
"""Copy of a DEF with a given share of its RVT and LVT logic cells renamed to SLVT."""

import re
import sys

source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
body, tail = rest.split("END COMPONENTS", 1)
lines = body.split("\n")
logic = [index for index, line in enumerate(lines)
         if re.match(r"\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_(R|L)\b", line)]
wanted = int(share * len(logic)) + 1
for index in logic[:wanted]:
    lines[index] = re.sub(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", lines[index], count=1)
open(target, "w").write(head + "\nCOMPONENTS " + "\n".join(lines) + "END COMPONENTS" + tail)
print(f"swap_to_slvt: {wanted} of {len(logic)} RVT and LVT cells renamed to SLVT")
