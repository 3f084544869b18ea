#!/usr/bin/env python3
"""Region density, routing load and supply drop of the base and the compact derivative"""

import argparse
import csv
import math
import os
import re
import sys

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_VOLTS = 0.70
DROP_BUDGET_PCT = 1.0
LINE_BUFFER = "fakeram_256x64"
LANE_SRAM = "fakeram7_64x256"
MOVING_PREFIX = "u_host.u_regs."
READ_DATA_PREFIX = "u_host.u_regs.ack_rdata["
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF

class Library:
    def __init__(self):
        self.layers = {}
        self.cells = {}
        self.sites = {}


def read_lef(path, library):
    if not os.path.isfile(path):
        raise InputError(f"no LEF file {path}")
    skip_until = None
    layer = None
    macro = None
    pin = None
    in_shape = False
    in_quote = False
    with open(path) as handle:
        for raw in handle:
            line = raw.split("#", 1)[0].strip()
            quotes = line.count('"')
            if in_quote:
                in_quote = quotes % 2 == 0
                continue
            if quotes % 2 == 1:
                in_quote = True
                continue
            words = line.split()
            if not words:
                continue
            key = words[0]

            if skip_until:
                if words[:len(skip_until)] == skip_until:
                    skip_until = None
                continue

            if layer is not None:
                if key == "END" and words[1:2] == [layer["name"]]:
                    if layer.get("type") == "ROUTING":
                        library.layers[layer["name"]] = layer
                    layer = None
                elif key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "PITCH":
                    layer["pitches"] = [float(word) for word in words[1:] if word != ";"]
                elif key == "SPACING" and "spacing" not in layer and len(words) == 3:
                    layer["spacing"] = float(words[1])
                continue

            if macro is not None:
                if in_shape:
                    in_shape = key != "END"
                elif key in ("PORT", "OBS"):
                    in_shape = True
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "END" and pin is not None and words[1:2] == [pin]:
                    pin = None
                elif key == "END" and words[1:2] == [macro["name"]]:
                    library.cells[macro["name"]] = macro
                    macro = None
                elif pin is not None and key == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif pin is None and key == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and key == "SIZE":
                    macro["width"], macro["height"] = float(words[1]), float(words[3])
                continue

            if key == "LAYER" and len(words) == 2:
                layer = {"name": words[1]}
            elif key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": "", "pins": {}}
            elif key == "SITE" and len(words) == 2:
                site = words[1]
                for site_line in handle:
                    site_words = site_line.split()
                    if site_words[:1] == ["SIZE"]:
                        library.sites[site] = (float(site_words[1]), float(site_words[3]))
                    if site_words[:2] == ["END", site]:
                        break
            elif key in ("VIA", "VIARULE", "NONDEFAULTRULE") and len(words) >= 2:
                skip_until = ["END", words[1]]
            elif key in ("PROPERTYDEFINITIONS", "UNITS"):
                skip_until = ["END", key]


def read_library(paths):
    library = Library()
    for path in paths:
        read_lef(path, library)
    for name in ROUTING_LAYERS:
        layer = library.layers.get(name)
        if not layer or "direction" not in layer or "pitches" not in layer or "spacing" not in layer:
            raise InputError(f"no direction, pitch or spacing for routing layer {name} in the LEF files")
        pitches = layer["pitches"]
        # A pair of pitches is x then y, and the tracks of a layer are spaced across its direction.
        layer["pitch"] = pitches[-1] if layer["direction"] == "HORIZONTAL" else pitches[0]
    if not library.sites:
        raise InputError("no SITE in the LEF files")
    return library


def cell_of(library, master):
    cell = library.cells.get(master)
    if cell is None or "width" not in cell:
        raise InputError(f"no LEF size for {master}")
    return cell


def is_macro(cell):
    return cell["class"].startswith("BLOCK")


def is_physical(cell):
    return cell["name"].startswith(PHYSICAL_PREFIXES) or cell["class"] in ("CORE SPACER", "CORE WELLTAP") \
        or cell["class"].startswith("ENDCAP")


def is_clocked(cell):
    return any(pin["use"] == "CLOCK" for pin in cell["pins"].values())


# DEF

class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.core = None
        self.components = {}
        self.nets = {}
        self.stripes = []


def parse_component(words, layout):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{layout.path}: unparsed component {' '.join(words)}")
    name, master = plain(words[1]), words[2]
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                x = int(words[index + 2]) / layout.dbu
                y = int(words[index + 3]) / layout.dbu
            except (IndexError, ValueError):
                raise InputError(f"{layout.path}: unparsed placement of {name}")
            status, orient = word, words[index + 5]
    layout.components[name] = (master, status, x, y, orient)


def parse_net(words, layout):
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{layout.path}: unparsed net {' '.join(words[:6])}")
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise InputError(f"{layout.path}: unparsed connection on net {words[1]}")
        pins.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    layout.nets[plain(words[1])] = pins


WIRE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)\s*(.*)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def parse_special_wire(line, net, layout):
    found = WIRE.match(line)
    if not found:
        raise InputError(f"{layout.path}: unparsed special wire {line.strip()}")
    layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
    points = POINT.findall(rest)
    if width == 0 or len(points) != 2:
        return
    (x0, y0), (x1, y1) = points
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    scale = layout.dbu
    layout.stripes.append((net, layer, width / scale, int(x0) / scale, int(y0) / scale,
                           int(x1) / scale, int(y1) / scale))


def read_def(path, library, nets=False, specials=False):
    if not os.path.isfile(path):
        raise InputError(f"no DEF file {path}")
    layout = Layout(path)
    rows = []
    seen = set()
    section = None
    statement = []
    expected = {}
    special_net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                key = words[0]
                if key == "UNITS":
                    layout.dbu = int(words[3])
                elif key == "ROW":
                    rows.append(words)
                elif key in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    seen.add(key)
                    expected[key] = int(words[1])
                    section = key
                    if (key == "NETS" and not nets) or (key == "SPECIALNETS" and not specials):
                        section = "skip " + key
                continue
            if key_ends(words, section):
                section = None
                continue
            if section.startswith("skip"):
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                elif words[0] in ("NEW", "+") and (words[0] == "NEW" or words[1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
                    parse_special_wire(line, special_net, layout)
                continue
            statement.extend(words)
            if words[-1] == ";":
                if section == "COMPONENTS":
                    parse_component(statement, layout)
                else:
                    parse_net(statement, layout)
                statement = []

    if layout.dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for key in ["COMPONENTS"] + (["NETS"] if nets else []) + (["SPECIALNETS"] if specials else []):
        if key not in seen:
            raise InputError(f"{path}: no {key} section")
    if len(layout.components) != expected["COMPONENTS"]:
        raise InputError(f"{path}: {len(layout.components)} components read, the section says {expected['COMPONENTS']}")
    if nets and len(layout.nets) != expected["NETS"]:
        raise InputError(f"{path}: {len(layout.nets)} nets read, the section says {expected['NETS']}")
    if specials and not layout.stripes:
        raise InputError(f"{path}: no power stripes in SPECIALNETS")
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    layout.core = core_of(rows, layout, library)
    return layout


def key_ends(words, section):
    return words[0] == "END" and len(words) > 1 and section.split()[-1] == words[1]


def core_of(rows, layout, library):
    boxes = []
    for words in rows:
        site = library.sites.get(words[2])
        if site is None:
            raise InputError(f"{layout.path}: no LEF site {words[2]}")
        x, y = int(words[3]) / layout.dbu, int(words[4]) / layout.dbu
        count_x, step_x = int(words[7]), int(words[11]) / layout.dbu
        boxes.append((x, y, x + max(count_x * step_x, site[0]), y + site[1]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(library, master, x, y, orient):
    cell = cell_of(library, master)
    width, height = cell["width"], cell["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Regions
# The west column, the hub's two pin channels and its band under the line
# buffers, and each lane's pin channel and band, cut as the spare plan cuts
# its cluster areas

def regions_of(layout, library):
    buffers, srams = [], []
    for master, status, x, y, orient in layout.components.values():
        if master in (LINE_BUFFER, LANE_SRAM):
            if x is None:
                raise InputError(f"{layout.path}: an unplaced {master}")
            box = footprint(library, master, x, y, orient)
            (buffers if master == LINE_BUFFER else srams).append(box)
    if len(buffers) != 3 or len(srams) != 6:
        raise InputError(f"{layout.path}: expected 3 line buffers and 6 lane SRAMs, "
                         f"found {len(buffers)} and {len(srams)}")
    buffers.sort()
    srams.sort()
    x0, y0, x1, y1 = layout.core
    b0, b1, b2 = buffers
    lanes = [srams[0:2], srams[2:4], srams[4:6]]
    hub_x1 = lanes[1][0][0]

    regions = [
        ("west", x0, y0, lanes[0][0][0], y1),
        ("hub_channel_0", b0[2], b0[1], b1[0], y1),
        ("hub_channel_1", b2[2], b2[1], hub_x1, y1),
        ("hub_band", b0[0], y0, hub_x1, b0[1]),
    ]
    for lane, (low, high) in enumerate(lanes):
        regions.append((f"lane{lane}_channel", low[2], low[1], high[0], y1))
        regions.append((f"lane{lane}_band", low[0], y0, high[2], low[1]))
    for name, rx0, ry0, rx1, ry1 in regions:
        if rx1 <= rx0 or ry1 <= ry0:
            raise InputError(f"{layout.path}: region {name} is empty ({rx0:.3f} {ry0:.3f} {rx1:.3f} {ry1:.3f})")
    return regions


def region_at(regions, x, y):
    for name, x0, y0, x1, y1 in regions:
        if x0 <= x < x1 and y0 <= y < y1:
            return name
    return None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def region_areas(regions):
    return {region[0]: area(region[1:]) for region in regions}


def cell_areas(layout, library, regions, strict=True):
    """Logic cell area and count per region, and every logic cell's region."""
    totals = {region[0]: 0.0 for region in regions}
    counts = {region[0]: 0 for region in regions}
    where = {}
    outside = 0
    unplaced = []
    macro_area = 0.0
    for name, (master, status, x, y, orient) in layout.components.items():
        cell = cell_of(library, master)
        if is_macro(cell):
            macro_area += cell["width"] * cell["height"]
            continue
        if is_physical(cell):
            continue
        if x is None:
            unplaced.append(name)
            continue
        box = footprint(library, master, x, y, orient)
        region = region_at(regions, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        where[name] = region
        if region is None:
            outside += 1
            continue
        totals[region] += area(box)
        counts[region] += 1
    if strict and unplaced:
        raise InputError(f"{layout.path}: {len(unplaced)} logic cells unplaced, such as {unplaced[0]}")
    return {"area": totals, "count": counts, "where": where, "outside": outside,
            "unplaced": unplaced, "macro_area": macro_area}


# Moving group

def moving_group(layout, library):
    """u_host.u_regs.* and the combinational fan-in of the read data registers' D pins."""
    pins_of = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net

    def direction(inst, pin):
        master = layout.components[inst][0]
        entry = cell_of(library, master)["pins"].get(pin)
        if entry is None or entry["direction"] is None:
            raise InputError(f"{layout.path}: no LEF direction for pin {pin} of {master}")
        return entry["direction"]

    registers = {name for name in layout.components if name.startswith(MOVING_PREFIX)}
    read_data = sorted(name for name in registers if name.startswith(READ_DATA_PREFIX))
    if not read_data:
        raise InputError(f"{layout.path}: no {READ_DATA_PREFIX}*] registers")

    cone = set()
    pending = []
    for name in read_data:
        net = pins_of.get(name, {}).get("D")
        if net is None:
            raise InputError(f"{layout.path}: register {name} has no net on its D pin")
        pending.append(net)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or direction(inst, pin) != "OUTPUT":
                continue
            cell = cell_of(library, layout.components[inst][0])
            if is_macro(cell) or is_clocked(cell) or inst in cone:
                continue
            cone.add(inst)
            for input_pin, input_net in pins_of[inst].items():
                if direction(inst, input_pin) == "INPUT":
                    pending.append(input_net)

    members = registers | cone
    internal, boundary = set(), set()
    for net, pins in layout.nets.items():
        inside = [inst in members for inst, pin in pins]
        if any(inside):
            (internal if all(inside) else boundary).add(net)
    return {"members": members, "registers": registers, "cone": cone - registers,
            "internal": internal, "boundary": boundary}


# Routing demand and capacity

def along_and_across(layer, box):
    """The box's span along the layer's direction and its centre across it."""
    x0, y0, x1, y1 = box
    if layer["direction"] == "HORIZONTAL":
        return (x0, x1), (y0 + y1) / 2
    return (y0, y1), (x0 + x1) / 2


def clipped(span, low, high):
    return max(0.0, min(span[1], high) - max(span[0], low))


def region_spans(layer, region):
    name, x0, y0, x1, y1 = region
    if layer["direction"] == "HORIZONTAL":
        return (x0, x1), (y0, y1)
    return (y0, y1), (x0, x1)


def read_guides(path, dbu, library, regions, group):
    """Guide length per region and layer, in um, for every net and for the group's nets."""
    if not os.path.isfile(path):
        raise InputError(f"no route guide file {path}")
    layers = {name: library.layers[name] for name in ROUTING_LAYERS}
    spans = {name: [(region[0],) + region_spans(layer, region) for region in regions]
             for name, layer in layers.items()}
    demand = {region[0]: dict.fromkeys(ROUTING_LAYERS, 0.0) for region in regions}
    internal = {region[0]: dict.fromkeys(ROUTING_LAYERS, 0.0) for region in regions}
    boundary = {region[0]: dict.fromkeys(ROUTING_LAYERS, 0.0) for region in regions}
    net = None
    open_guide = False
    nets = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or open_guide:
                    raise InputError(f"{path}:{number}: unexpected (")
                open_guide = True
            elif words == [")"]:
                if not open_guide:
                    raise InputError(f"{path}:{number}: unexpected )")
                open_guide = False
                net = None
            elif not open_guide:
                if len(words) != 1:
                    raise InputError(f"{path}:{number}: unparsed net name line")
                net = plain(words[0])
                nets += 1
                extra = internal if net in group["internal"] else boundary if net in group["boundary"] else None
            else:
                if len(words) != 5:
                    raise InputError(f"{path}:{number}: unparsed guide line")
                layer = layers.get(words[4])
                if layer is None:
                    continue
                box = tuple(int(word) / dbu for word in words[:4])
                along, across = along_and_across(layer, box)
                for name, (a0, a1), (c0, c1) in spans[words[4]]:
                    if c0 <= across < c1:
                        length = clipped(along, a0, a1)
                        if length:
                            demand[name][words[4]] += length
                            if extra is not None:
                                extra[name][words[4]] += length
    if open_guide or nets == 0:
        raise InputError(f"{path}: no complete guides")
    return demand, internal, boundary, nets


def blocked_tracks(layer, width):
    return math.ceil((width + layer["spacing"]) / layer["pitch"] - 1e-6)


def capacities(layout, library, regions):
    """Track length per region and layer, in um, less the power grid's stripes."""
    stripes = {}
    for stripe in layout.stripes:
        stripes.setdefault(stripe[1], []).append(stripe)
    result = {}
    for region in regions:
        result[region[0]] = {}
        for name in ROUTING_LAYERS:
            layer = library.layers[name]
            (a0, a1), (c0, c1) = region_spans(layer, region)
            raw = (c1 - c0) / layer["pitch"] * (a1 - a0)
            blocked = 0.0
            for net, stripe_layer, width, x0, y0, x1, y1 in stripes.get(name, ()):
                horizontal = y0 == y1
                if horizontal != (layer["direction"] == "HORIZONTAL"):
                    continue
                along, across = along_and_across(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if c0 <= across < c1:
                    blocked += clipped(along, a0, a1) * blocked_tracks(layer, width)
            result[region[0]][name] = raw - blocked
    return result


def loads(demand, capacity):
    per_layer = {name: demand[name] / capacity[name] for name in ROUTING_LAYERS}
    total = sum(demand.values()) / sum(capacity.values())
    worst = max(ROUTING_LAYERS, key=lambda name: per_layer[name])
    return per_layer, total, worst


def m8_straps(layout):
    straps = {}
    for net, layer, width, x0, y0, x1, y1 in layout.stripes:
        if layer == "M8" and width > 0:
            straps.setdefault(net, []).append((y0 + y1) / 2)
    return {net: sorted(ys) for net, ys in straps.items()}


# Drop map and power

def read_drop(signoff, regions):
    drops = {}
    logs = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(signoff, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(path):
            raise InputError(f"no drop map {path}")
        worst = {region[0]: 0.0 for region in regions}
        total = {region[0]: 0.0 for region in regions}
        count = {region[0]: 0 for region in regions}
        everywhere = [0.0, 0.0, 0]
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != VOLTAGE_HEADER:
                raise InputError(f"{path}: header {header}, expected {VOLTAGE_HEADER}")
            for row in reader:
                if len(row) != 6:
                    raise InputError(f"{path}: unparsed line {row}")
                volts = float(row[5])
                drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
                everywhere[0] = max(everywhere[0], drop)
                everywhere[1] += drop
                everywhere[2] += 1
                region = region_at(regions, float(row[3]), float(row[4]))
                if region is None:
                    continue
                worst[region] = max(worst[region], drop)
                total[region] += drop
                count[region] += 1
        if everywhere[2] == 0:
            raise InputError(f"{path}: no points")
        drops[net] = {"worst": worst, "mean": {name: total[name] / count[name] if count[name] else None
                                                for name in total},
                      "count": count, "all_worst": everywhere[0], "all_mean": everywhere[1] / everywhere[2],
                      "points": everywhere[2]}
        logs[net] = read_drop_log(os.path.join(signoff, "ir", f"{net}.log"))
        theirs = logs[net]["worst"]
        if abs(everywhere[0] - theirs) > max(0.006 * theirs, 2e-6):
            raise InputError(f"{net}: the map's worst drop {everywhere[0] * 1e3:.3f} mV differs from the log's "
                             f"{theirs * 1e3:.3f} mV")
    return drops, logs


def read_drop_log(path):
    if not os.path.isfile(path):
        raise InputError(f"no drop log {path}")
    text = open(path).read()
    found = {}
    for key, label in (("worst", "Worstcase IR drop"), ("average", "Average IR drop"),
                       ("percent", "Percentage drop"), ("power", "Total power")):
        match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no line '{label}'")
        found[key] = float(match.group(1))
    return found


def read_power(signoff, layout, library, regions, members):
    path = os.path.join(signoff, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"no power table {path}")
    watts = {region[0]: 0.0 for region in regions}
    group = {region[0]: 0.0 for region in regions}
    macros = 0.0
    total = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_HEADER:
            raise InputError(f"{path}: header {header}, expected {POWER_HEADER}")
        for row in reader:
            if len(row) != 6:
                raise InputError(f"{path}: unparsed line {row}")
            name, power = row[0], float(row[5])
            component = layout.components.get(name)
            if component is None:
                raise InputError(f"{path}: {name} is not in {layout.path}")
            total += power
            master, status, x, y, orient = component
            if is_macro(cell_of(library, master)):
                macros += power
                continue
            box = footprint(library, master, x, y, orient)
            region = region_at(regions, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if region is None:
                continue
            watts[region] += power
            if name in members:
                group[region] += power
    return {"region": watts, "group": group, "macros": macros, "total": total}


# Tables

class Table:
    def __init__(self, title, headers, rows, notes=()):
        self.title, self.headers, self.rows, self.notes = title, headers, rows, list(notes)

    def widths(self):
        return [max(len(str(row[index])) for row in [self.headers] + self.rows)
                for index in range(len(self.headers))]

    def text(self):
        if not self.rows:
            return "\n".join([self.title, ""] + self.notes) + "\n"
        widths = self.widths()

        def line(cells):
            parts = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths))]
            return "  ".join(parts).rstrip()

        out = [self.title, "", line(self.headers), line(["-" * width for width in widths])]
        out += [line(row) for row in self.rows]
        if self.notes:
            out.append("")
            out += self.notes
        return "\n".join(out) + "\n"

    def rst(self):
        out = [self.title, "-" * len(self.title), ""]
        if self.rows:
            widths = self.widths()
            rule = "  ".join("=" * width for width in widths)

            def line(cells):
                return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

            out += [rule, line(self.headers), rule] + [line(row) for row in self.rows] + [rule, ""]
        out += [note + "\n" for note in self.notes]
        return "\n".join(out) + "\n"


def pct(value):
    return f"{100 * value:.1f}"


def worst_text(per_layer, worst):
    return f"{worst} {100 * per_layer[worst]:.0f}"


# Table command

def measure_base(args, library):
    layout = read_def(args.base_def, library, nets=True, specials=True)
    regions = regions_of(layout, library)
    base = {"layout": layout, "regions": regions, "names": [region[0] for region in regions],
            "areas": region_areas(regions), "cells": cell_areas(layout, library, regions),
            "group": moving_group(layout, library), "capacity": capacities(layout, library, regions)}
    names = base["names"]
    base["demand"], base["internal"], base["boundary"], base["guide_nets"] = read_guides(
        args.guides, layout.dbu, library, regions, base["group"])
    base["loads"] = {name: loads(base["demand"][name], base["capacity"][name]) for name in names}
    base["density"] = {name: base["cells"]["area"][name] / base["areas"][name] for name in names}

    member_area = dict.fromkeys(names, 0.0)
    member_count = dict.fromkeys(names, 0)
    for member in base["group"]["members"]:
        region = base["cells"]["where"].get(member)
        if region is not None:
            master, status, x, y, orient = layout.components[member]
            member_area[region] += area(footprint(library, master, x, y, orient))
            member_count[region] += 1
    base["member_area"], base["member_count"] = member_area, member_count
    base["group_area"] = sum(member_area.values())
    base["group_route"] = {layer: sum(base["internal"][name][layer] for name in names) for layer in ROUTING_LAYERS}
    return base


def summed(per_region, names):
    return {layer: sum(per_region[name][layer] for name in names) for layer in ROUTING_LAYERS}


def base_table(args, base):
    names, areas, cells = base["names"], base["areas"], base["cells"]
    rows = []
    for name in names:
        per_layer, total, worst = base["loads"][name]
        rows.append([name, f"{areas[name]:.1f}", f"{cells['area'][name]:.1f}", pct(base["density"][name])]
                    + [pct(per_layer[layer]) for layer in ROUTING_LAYERS] + [pct(total)])
    per_layer, total, worst = loads(summed(base["demand"], names), summed(base["capacity"], names))
    placeable = sum(areas.values())
    core_cells = sum(cells["area"].values())
    rows.append(["core", f"{placeable:.1f}", f"{core_cells:.1f}", pct(core_cells / placeable)]
                + [pct(per_layer[layer]) for layer in ROUTING_LAYERS] + [pct(total)])
    x0, y0, x1, y1 = base["layout"].core
    return Table(
        f"Base regions, routing load per layer ({os.path.basename(args.base_def)}, "
        f"{base['guide_nets']} guided nets)",
        ["region", "area um2", "cells um2", "dens %"] + [f"{layer} %" for layer in ROUTING_LAYERS] + ["M2-M7 %"],
        rows,
        [f"Core {x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um. The core row sums the regions, which tile "
         "the core outside the macros.",
         f"Cell area counts {sum(cells['count'].values())} logic cells by their centre, spare cells "
         f"included, fill, decap and tap cells left out. {cells['outside']} cells have their centre "
         "outside every region.",
         "Demand is the guides' length along each layer's direction, one track per guide, clipped to the "
         "region by the guide's centre across it. Capacity is the region's tracks at the LEF pitch times "
         "their length, less the tracks under the power stripes (width plus one spacing, rounded up to "
         "whole tracks). The grid's via stacks are not taken off."])


def group_table(base):
    names, internal, boundary = base["names"], base["internal"], base["boundary"]
    group, route = base["group"], base["group_route"]
    rows = [[name, base["member_count"][name], f"{base['member_area'][name]:.1f}",
             f"{sum(internal[name].values()):.0f}", f"{sum(boundary[name].values()):.0f}"]
            for name in names if base["member_count"][name] or sum(internal[name].values())]
    rows.append(["all", sum(base["member_count"].values()), f"{base['group_area']:.1f}",
                 f"{sum(route.values()):.0f}", f"{sum(summed(boundary, names).values()):.0f}"])
    return Table(
        "Moving group on the base (host registers and the read multiplexer)",
        ["region", "cells", "cells um2", "own route um", "shared route um"],
        rows,
        [f"The group holds {len(group['registers'])} u_host.u_regs cells and {len(group['cone'])} cells of "
         "the combinational fan-in of the ack_rdata registers' D pins, traced through the nets with the "
         "LEF pin directions and stopped at clocked cells and macros.",
         f"Own route is the guides of the {len(group['internal'])} nets whose pins are all on the group, "
         "per layer " + ", ".join(f"{layer} {route[layer]:.0f}" for layer in ROUTING_LAYERS)
         + " um, and it moves with the group. "
         f"Shared route is the guides of the {len(group['boundary'])} nets that also reach other cells, "
         "and it stays where it is in the estimate."])


def measure_slot(args, library, base):
    layout = read_def(args.slot_def, library, specials=True)
    regions = regions_of(layout, library)
    if [region[0] for region in regions] != base["names"]:
        raise InputError(f"{args.slot_def}: its regions do not match the base's by name")
    slot = {"layout": layout, "areas": region_areas(regions), "capacity": capacities(layout, library, regions),
            "cells": {}, "demand": {}}
    for name in base["names"]:
        cells = base["cells"]["area"][name] - base["member_area"][name]
        demand = {layer: base["demand"][name][layer] - base["internal"][name][layer] for layer in ROUTING_LAYERS}
        if name == args.move_to:
            cells += base["group_area"]
            demand = {layer: demand[layer] + base["group_route"][layer] for layer in ROUTING_LAYERS}
        slot["cells"][name], slot["demand"][name] = cells, demand
    return slot


def slot_table(args, base, slot):
    names = base["names"]
    top_density = max(base["density"].values())
    top_load = max(base["loads"][name][1] for name in names)
    top_layer = max(base["loads"][name][0][base["loads"][name][2]] for name in names)
    rows = []
    flagged = []
    for name in names:
        density = slot["cells"][name] / slot["areas"][name]
        per_layer, total, worst = loads(slot["demand"][name], slot["capacity"][name])
        base_per_layer, base_total, base_worst = base["loads"][name]
        own_route = sum(base["internal"][name].values())
        if name == args.move_to:
            moves = f"in {base['group_area']:.0f} um2, {sum(base['group_route'].values()) / 1e3:.1f} mm"
        elif base["member_area"][name] or own_route:
            moves = f"out {base['member_area'][name]:.0f} um2, {own_route / 1e3:.1f} mm"
        else:
            moves = ""
        flags = []
        if density > top_density:
            flags.append("density")
        if total > top_load:
            flags.append("load")
        if per_layer[worst] > top_layer:
            flags.append(worst)
        if flags:
            flagged.append(name)
        rows.append([name, f"{base['areas'][name]:.0f}", f"{base['cells']['area'][name]:.0f}",
                     pct(base["density"][name]), pct(base_total), worst_text(base_per_layer, base_worst),
                     f"{slot['areas'][name]:.0f}", pct(density), pct(total), worst_text(per_layer, worst),
                     moves, " ".join(flags)])

    base_placeable, slot_placeable = sum(base["areas"].values()), sum(slot["areas"].values())
    cells = sum(base["cells"]["area"].values())
    base_per_layer, base_total, base_worst = loads(summed(base["demand"], names), summed(base["capacity"], names))
    per_layer, total, worst = loads(summed(slot["demand"], names), summed(slot["capacity"], names))
    rows.append(["core", f"{base_placeable:.0f}", f"{cells:.0f}", pct(cells / base_placeable), pct(base_total),
                 worst_text(base_per_layer, base_worst), f"{slot_placeable:.0f}", pct(cells / slot_placeable),
                 pct(total), worst_text(per_layer, worst), "", ""])
    x0, y0, x1, y1 = slot["layout"].core
    return Table(
        "Base and slot, each region keeping its cell area and route demand, the moving group "
        f"taken to {args.move_to}",
        ["region", "base um2", "cells um2", "base dens %", "base load %", "base worst %", "slot um2",
         "slot dens %", "slot load %", "slot worst %", "moves", "flag"],
        rows,
        [f"Slot core {x0:.2f}..{x1:.2f} x {y0:.2f}..{y1:.2f} um ({os.path.basename(args.slot_def)}). "
         "Load is over M2 to M7, and worst is the most loaded layer. Moves gives the group's cell area "
         "and own route that leave or enter the region.",
         f"A slot region is flagged where its density exceeds the base's highest ({pct(top_density)}%), "
         f"its load the base's highest ({pct(top_load)}%), or its worst layer the base's highest "
         f"single layer ({pct(top_layer)}%). Flagged: {', '.join(flagged) if flagged else 'none'}."])


def drop_table(args, library, base, slot):
    final = read_def(args.base_final, library, specials=True)
    if regions_of(final, library) != base["regions"]:
        raise InputError(f"{args.base_final}: its macros differ from {args.base_def}'s")
    names, areas = base["names"], base["areas"]
    drops, logs = read_drop(args.signoff, base["regions"])
    power = read_power(args.signoff, final, library, base["regions"], base["group"]["members"])
    group_power = sum(power["group"].values())

    def percent(volts):
        return f"{100 * volts / SUPPLY_VOLTS:.2f}"

    rows = []
    over = []
    estimates = []
    for name in names:
        base_density = power["region"][name] / areas[name]
        worst = max(drops["VDD"]["worst"][name], drops["VSS"]["worst"][name])
        counts = [drops[net]["count"][name] for net in ("VDD", "VSS")]
        means = [drops[net]["mean"][name] or 0.0 for net in ("VDD", "VSS")]
        mean = sum(m * c for m, c in zip(means, counts)) / sum(counts) if sum(counts) else 0.0
        row = [name, f"{power['region'][name] * 1e3:.3f}", f"{base_density * 1e6:.3f}",
               percent(drops["VDD"]["worst"][name]), percent(drops["VSS"]["worst"][name]), percent(mean)]
        if slot:
            slot_power = power["region"][name] - power["group"][name] + (group_power if name == args.move_to else 0.0)
            slot_density = slot_power / slot["areas"][name]
            if base_density == 0:
                raise InputError(f"no power in base region {name}, so its drop cannot be scaled")
            ratio = slot_density / base_density
            estimate = worst * ratio
            estimates.append(estimate)
            if 100 * estimate / SUPPLY_VOLTS > DROP_BUDGET_PCT:
                over.append(name)
            row += [f"{slot_density * 1e6:.3f}", f"{ratio:.2f}", percent(estimate),
                    "over" if name in over else ""]
        rows.append(row)

    region_power = sum(power["region"].values())
    base_density = region_power / sum(areas.values())
    everywhere = (drops["VDD"]["all_mean"] + drops["VSS"]["all_mean"]) / 2
    row = ["core", f"{region_power * 1e3:.3f}", f"{base_density * 1e6:.3f}", percent(drops["VDD"]["all_worst"]),
           percent(drops["VSS"]["all_worst"]), percent(everywhere)]
    headers = ["region", "base mW", "base uW/um2", "VDD worst %", "VSS worst %", "mean %"]
    notes = [
        f"Drop is a share of {SUPPLY_VOLTS:.2f} V, read at the cells' supply pins of the base's sign-off map "
        f"({drops['VDD']['points']} points a net). The map's worst, VDD {percent(drops['VDD']['all_worst'])}% and "
        f"VSS {percent(drops['VSS']['all_worst'])}%, equals its logs' ({logs['VDD']['percent']:.2f}% and "
        f"{logs['VSS']['percent']:.2f}%). The mean at the pins, {percent(drops['VDD']['all_mean'])}% and "
        f"{percent(drops['VSS']['all_mean'])}%, is above the logs' average ({percent(logs['VDD']['average'])}% "
        f"and {percent(logs['VSS']['average'])}%), which also counts the grid's upper nodes.",
        f"Power is the instance table's total per cell, placed by its centre: {power['total'] * 1e3:.2f} mW in "
        f"all, {power['macros'] * 1e3:.2f} mW of it in the macros, which lie in no region, and "
        f"{group_power * 1e3:.3f} mW in the moving group. The drop logs give {logs['VDD']['power'] * 1e3:.1f} mW "
        "as their total power, which the estimate does not use."]
    if slot:
        slot_density = region_power / sum(slot["areas"].values())
        row += [f"{slot_density * 1e6:.3f}", f"{slot_density / base_density:.2f}", percent(max(estimates)), ""]
        headers += ["slot uW/um2", "ratio", "slot worst %", f"> {DROP_BUDGET_PCT:.1f}%"]
        notes += [
            "The slot's worst drop is the base's worst of VDD and VSS in the region times the ratio of the "
            "slot's current density to the base's, with the same power per cell and the group's power moved "
            f"to {args.move_to} (the core row gives the highest region). This is a first-order scaling: the "
            "grid's pitch is the same, so the drop scales with the current that each strap collects. It "
            "ignores the shorter distance to the M8 straps, any change in the number of M8 straps, and the "
            "macros' current.",
            f"Regions over the {DROP_BUDGET_PCT:.1f}% budget: {', '.join(over) if over else 'none'}."]
    rows.append(row)
    return Table("Supply drop per region, base and slot estimate", headers, rows, notes), final


def strap_table(layouts):
    notes = []
    for label, layout in layouts:
        straps = m8_straps(layout)
        count = sum(len(ys) for ys in straps.values())
        notes.append(f"{label}: {count} straps, " + ", ".join(
            f"{net} at y " + " ".join(f"{y:.2f}" for y in ys) for net, ys in sorted(straps.items()))
            + f" um, core top {layout.core[3]:.2f} um")
    return Table("M8 straps", [], [], notes)


def table_command(args):
    library = read_library(args.lef)
    base = measure_base(args, library)
    tables = [base_table(args, base), group_table(base)]
    slot = None
    if args.slot_def:
        slot = measure_slot(args, library, base)
        tables.append(slot_table(args, base, slot))
    if args.signoff:
        if not args.base_final:
            raise InputError("the drop estimate needs --base-final")
        table, final = drop_table(args, library, base, slot)
        tables.append(table)
        layouts = [(os.path.basename(args.base_final) + " (base)", final)]
        if slot:
            layouts.append((os.path.basename(args.slot_def) + " (slot)", slot["layout"]))
        tables.append(strap_table(layouts))

    sys.stdout.write("\n".join(table.text() for table in tables))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("Regions of the compact derivative\n=================================\n\n")
            handle.write("\n".join(table.rst() for table in tables))
    return 0


def check_command(args):
    failures = []
    try:
        library = read_library(args.lef)
        base = read_def(args.base_def, library)
        derivative = read_def(args.deriv_def, library)
        base_regions = regions_of(base, library)
        regions = regions_of(derivative, library)
        base_cells = cell_areas(base, library, base_regions)
        cells = cell_areas(derivative, library, regions, strict=False)
    except InputError as error:
        print(f"REGION CHECK FAIL: cannot run: {error}")
        return 1

    base_areas = region_areas(base_regions)
    areas = region_areas(regions)
    names = [region[0] for region in regions]
    base_density = {name: base_cells["area"][name] / base_areas[name] for name in base_areas}
    top = max(base_density.values())
    top_name = max(base_density, key=base_density.get)
    rows = []
    for name in names:
        density = cells["area"][name] / areas[name]
        rows.append([name, f"{base_areas.get(name, 0):.0f}", pct(base_density.get(name, 0)),
                     f"{areas[name]:.0f}", f"{cells['area'][name]:.0f}", pct(density),
                     "over" if density > top else ""])
        if density > top:
            failures.append(f"{name} density {pct(density)}% above the base's highest, "
                            f"{pct(top)}% in {top_name}")
    x0, y0, x1, y1 = derivative.core
    core_area = (x1 - x0) * (y1 - y0)
    standard = sum(cells["area"].values())
    utilization = (standard + cells["macro_area"]) / core_area
    print(Table(f"Region densities, base {os.path.basename(args.base_def)} against "
                f"{os.path.basename(args.deriv_def)}",
                ["region", "base um2", "base dens %", "um2", "cells um2", "dens %", ""], rows).text())
    print(f"core {core_area:.0f} um2: logic cells {standard:.0f} um2, macros {cells['macro_area']:.0f} um2, "
          f"utilization {pct(utilization)}% (limit {args.max_utilization:g}%)")
    if cells["unplaced"]:
        failures.append(f"{len(cells['unplaced'])} logic cells unplaced, such as {cells['unplaced'][0]}")
    if cells["outside"]:
        failures.append(f"{cells['outside']} logic cells with their centre in no region")
    if 100 * utilization > args.max_utilization:
        failures.append(f"core utilization {pct(utilization)}% above {args.max_utilization:g}%")
    for failure in failures:
        print(f"REGION CHECK FAIL: {failure}")
    if failures:
        return 1
    print(f"REGION CHECK PASS: every region at or below {pct(top)}%, utilization {pct(utilization)}%")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="region table of the base, the slot and the drop estimate")
    table.add_argument("--lef", nargs="+", required=True)
    table.add_argument("--base-def", required=True, help="the base's globally routed DEF")
    table.add_argument("--guides", required=True, help="the base's route guides")
    table.add_argument("--slot-def", help="the derivative's floorplan DEF")
    table.add_argument("--signoff", help="folder with the base's sign-off ir/ and power/")
    table.add_argument("--base-final", help="the base's final DEF, which the sign-off read")
    table.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    table.add_argument("--move-to", default="west", help="the slot region that takes the moving group, west by default")

    check = commands.add_parser("check", help="region densities and utilization of a derivative DEF")
    check.add_argument("--lef", nargs="+", required=True)
    check.add_argument("--base-def", required=True, help="the base's routed DEF")
    check.add_argument("--def", dest="deriv_def", required=True, help="the derivative's DEF")
    check.add_argument("--max-utilization", type=float, default=75.0, help="percent, 75 by default")

    args = parser.parse_args()
    if args.command == "check":
        return check_command(args)
    try:
        return table_command(args)
    except InputError as error:
        print(f"region_table: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
