#!/usr/bin/env python3
"""Spare cluster sites: a greedy cover of every area, point by point, and of
the logic cells, each within its reach of a site, then extra sites where an
area's share of the clusters falls short of its share of the logic."""

import argparse
import heapq
import math


def read_areas(path):
    areas = []
    with open(path) as handle:
        for line in handle:
            name, x0, y0, x1, y1, reach = line.split()
            areas.append((name, float(x0), float(y0), float(x1), float(y1), float(reach)))
    return areas


def read_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            x, y, reach, area = line.split()
            cells.append((float(x), float(y), float(reach), area))
    return cells


class Lattice:
    """Candidate sites on a square grid, kept inside the areas and clear of
    their edges (the macro halos lie just outside)."""

    def __init__(self, areas, pitch, inset):
        self.pitch = pitch
        self.sites = {}
        for name, x0, y0, x1, y1, _ in areas:
            for gx in range(math.ceil((x0 + inset) / pitch), math.floor((x1 - inset) / pitch) + 1):
                for gy in range(math.ceil((y0 + inset) / pitch), math.floor((y1 - inset) / pitch) + 1):
                    self.sites.setdefault((gx, gy), name)

    def within(self, x, y, reach):
        pitch = self.pitch
        for gx in range(math.ceil((x - reach) / pitch), math.floor((x + reach) / pitch) + 1):
            left = reach - abs(gx * pitch - x)
            if left < 0:
                continue
            for gy in range(math.ceil((y - left) / pitch), math.floor((y + left) / pitch) + 1):
                if (gx, gy) in self.sites:
                    yield (gx, gy)


def bins_of(cells, reach_of, resolution=1.0):
    """Cells merged by position on a fine grid and by reach."""
    bins = {}
    for x, y, reach, area in cells:
        key = (round(x / resolution), round(y / resolution), reach_of(reach), area)
        bins[key] = bins.get(key, 0) + 1
    return [(kx * resolution, ky * resolution, r, area, count) for (kx, ky, r, area), count in sorted(bins.items())]


def greedy_cover(lattice, bins, allowed=None):
    """Sites in the order a greedy cover takes them, until every bin lies
    within its reach of one."""
    members = {}
    gain = {}
    for index, (x, y, reach, area, count) in enumerate(bins):
        sites = [site for site in lattice.within(x, y, reach) if allowed is None or lattice.sites[site] == allowed]
        if not sites:
            raise SystemExit(f"spares: no site within {reach:.1f} um of the cells at ({x:.1f}, {y:.1f})")
        for site in sites:
            members.setdefault(site, []).append(index)
            gain[site] = gain.get(site, 0) + count
    covers = {}
    for site, indexes in members.items():
        for index in indexes:
            covers.setdefault(index, []).append(site)
    open_bins = set(covers)
    heap = [(-value, site) for site, value in gain.items()]
    heapq.heapify(heap)
    added = []
    while open_bins:
        value, site = heapq.heappop(heap)
        if -value != gain[site]:
            if gain[site] > 0:
                heapq.heappush(heap, (-gain[site], site))
            continue
        added.append(site)
        for index in members[site]:
            if index in open_bins:
                open_bins.discard(index)
                for other in covers[index]:
                    gain[other] -= bins[index][4]
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("areas")
    parser.add_argument("output")
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--spread", type=float, default=2.0)
    parser.add_argument("--margin", type=float, default=1.5)
    parser.add_argument("--pitch", type=float, default=1.5)
    parser.add_argument("--tight-margin", type=float, default=0.0)
    args = parser.parse_args()

    areas = read_areas(args.areas)
    cells = read_cells(args.cells)

    lattice = Lattice(areas, args.pitch, inset=2.5)

    # Cover at the reach less the margin that the cluster's own spread and
    # legalization take
    # Every point of an area is covered at the area's reach less the
    # cluster's own spread, so cells that the tree and repair add or move
    # later are covered too. The cells are covered at a further margin for
    # their moves in legalization.
    points = []
    for name, x0, y0, x1, y1, reach in areas:
        for x in range(math.ceil(x0), math.floor(x1) + 1):
            for y in range(math.ceil(y0), math.floor(y1) + 1):
                points.append((float(x), float(y), reach, name))
    bins = bins_of(points, lambda reach: reach - args.spread)

    # A tight register in an area of the far reach is covered by its own
    # position alone, so the tree stage's moves count against it as well.
    area_reach = {name: reach for name, *_, reach in areas}
    cover_cells = cells
    if args.tight_margin:
        cover_cells = [(x, y, reach - args.tight_margin if reach < area_reach[area] else reach, area)
                       for x, y, reach, area in cells]
    bins += bins_of(cover_cells, lambda reach: reach - args.spread - args.margin)
    chosen = greedy_cover(lattice, bins)
    covering = len(chosen)

    # Extra sites by largest remainder of each area's share of the logic.
    # Each area offers the sites of its own cover at half the reach, in the
    # cover's order, clear of the sites already taken.
    logic = {name: 0 for name, *_ in areas}
    for *_, area in cells:
        logic[area] += 1
    counts = {name: 0 for name in logic}
    for site in chosen:
        counts[lattice.sites[site]] += 1
    total = sum(logic.values())
    offers = {}
    for name, *_, reach in areas:
        if not logic[name]:
            continue
        half = bins_of([cell for cell in cells if cell[3] == name], lambda reach: reach / 2, args.pitch)
        offers[name] = (greedy_cover(lattice, half, allowed=name), reach / 2)
    while len(chosen) < args.clusters:
        short = sorted(offers, key=lambda name: (counts[name] - args.clusters * logic[name] / total, name))
        placed = False
        for name in short:
            sites, clearance = offers[name]
            while sites:
                gx, gy = sites.pop(0)
                if all(abs(gx - cx) + abs(gy - cy) > clearance / args.pitch for cx, cy in chosen):
                    chosen.append((gx, gy))
                    counts[name] += 1
                    placed = True
                    break
            if placed:
                break
        if not placed:
            break

    with open(args.output, "w") as handle:
        for gx, gy in chosen:
            handle.write(f"{gx * args.pitch:.3f} {gy * args.pitch:.3f} {lattice.sites[(gx, gy)]}\n")
    print(f"Spare sites: {len(chosen)} ({covering} to cover the reach), "
          + ", ".join(f"{name} {counts[name]} for {logic[name]} cells" for name in logic))


if __name__ == "__main__":
    main()
