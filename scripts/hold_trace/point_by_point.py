"""Point-by-point delays of the first full_clock_expanded path in two reports."""
import re, sys

def points(path):
    text = open(path).read()
    block = text[text.index("Startpoint:"):text.index("slack (")]
    rows, side = [], "launch"
    for line in block.splitlines():
        if "data arrival time" in line:
            side = "capture"; continue
        match = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]?\s*\S.*)$", line)
        if not match or line.strip().startswith("-"):
            continue
        delay, time, what = match.groups()
        what = re.sub(r"\s+", " ", what.strip())
        rows.append((side, what, float(delay)))
    return rows

first, second = points(sys.argv[1]), points(sys.argv[2])
print(f"{'':8s} {'point':70s} {'A':>8s} {'B':>8s} {'B-A':>7s}")
for (side, what, a), (_, other, b) in zip(first, second):
    mark = "" if what == other else f"  [B: {other}]"
    print(f"{side:8s} {what[:70]:70s} {a:8.3f} {b:8.3f} {b - a:+7.3f}{mark}")
