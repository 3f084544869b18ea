"""Hold slack at FF by endpoint: the flow's extraction against sign-off's, same references."""
import sys

def load(path):
    ends = {}
    for line in open(path):
        pin, slack, start = line.rstrip("\n").split("\t")
        ends[pin] = (float(slack), start)
    return ends

signoff = load(sys.argv[1])
flow = load(sys.argv[2])
rows = sorted((signoff[pin][0], flow[pin][0], pin, signoff[pin][1]) for pin in signoff if pin in flow)
gaps = sorted(f - s for s, f, _, _ in rows)
def share(limit):
    return sum(gap <= limit for gap in gaps) / len(gaps)
print(f"endpoints {len(rows)}; flow minus sign-off: min {gaps[0]:+.2f}, median {gaps[len(gaps)//2]:+.2f}, "
      f"99% {gaps[int(0.99*len(gaps))]:+.2f}, 99.9% {gaps[int(0.999*len(gaps))]:+.2f}, max {gaps[-1]:+.2f} ps")
near = [(s, f, p, st) for s, f, p, st in rows if s < 20]
near_gaps = sorted(f - s for s, f, _, _ in near)
print(f"sign-off slack under 20 ps: {len(near)} endpoints; flow minus sign-off max {near_gaps[-1]:+.2f}, "
      f"median {near_gaps[len(near_gaps)//2]:+.2f} ps")
port = [(s, f, p, st) for s, f, p, st in rows if "/" not in st and st not in ("",)]
port_gaps = sorted(f - s for s, f, _, _ in port)
if port_gaps:
    print(f"from ports: {len(port)} endpoints; flow minus sign-off min {port_gaps[0]:+.2f}, max {port_gaps[-1]:+.2f} ps")
print("least sign-off slack:")
for s, f, p, st in rows[:8]:
    print(f"  {s:7.2f} {f:7.2f} {f - s:+6.2f}  {p}  from {st}")
print("largest flow optimism among sign-off slack under 20 ps:")
for s, f, p, st in sorted(near, key=lambda r: r[0] - r[1])[:5]:
    print(f"  {s:7.2f} {f:7.2f} {f - s:+6.2f}  {p}  from {st}")
