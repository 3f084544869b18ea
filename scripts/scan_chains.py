#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist, from each scan_out port
back through its SI links to scan_in, and write their lengths and parity."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"sync\.u_first$")

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+)\s*=\s*(\S+)$")


def read_directions(lef_files):
    outputs = {}
    for name in lef_files:
        macro = pin = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs[macro] = set()
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1].split("[")[0]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return outputs


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.alias = {}
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in (
                    "module", "endmodule", "input", "output", "inout", "wire"):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.alias[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master not in outputs:
                raise SystemExit(f"scan: no LEF view of {master} ({name})")
            pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master] and not net.startswith("{"):
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Follows a net back through buffers and inverters. Returns the
        driving cell and pin (or None and the port name) and the inversions."""
        inversions = 0
        seen = set()
        while True:
            while net in self.alias:
                net = self.alias[net]
            if net in seen:
                return None, net, inversions
            seen.add(net)
            if net not in self.driver:
                return None, net, inversions
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if BUFFER.match(master) or INVERTER.match(master):
                if INVERTER.match(master):
                    inversions += 1
                net = pins["A"]
                continue
            if AND_GATE.match(master):
                # A chain's end is gated by scan_mode, which is 1 in shift,
                # so the chain goes on through the gate's other input.
                gated = [other for other in ("A", "B") if self.source(pins.get(other, ""))[1] == "scan_mode"]
                if len(gated) == 1:
                    net = pins["B" if gated[0] == "A" else "A"]
                    continue
            return name, pin, inversions

    def clock_root(self, name, memo):
        net = self.cells[name][1].get("CLK")
        path = []
        while net is not None and net not in memo:
            path.append(net)
            cell, pin, _ = self.source(net)
            if cell is None:
                root = pin
                break
            master, pins = self.cells[cell]
            if CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins["CLK"]
                continue
            root = f"{cell}/{pin}"
            break
        else:
            root = memo.get(net, "unconnected")
        for item in path:
            memo[item] = root
        return root


def trace(netlist, index):
    """Returns the flops of one chain from scan_in to scan_out, the total
    inversions along it and a fault message (None when the chain is whole)."""
    flops = []
    inversions = 0
    cell, pin, inverted = netlist.source(f"scan_out[{index}]")
    inversions += inverted
    member = set()
    while True:
        if cell is None:
            if pin == f"scan_in[{index}]":
                flops.reverse()
                return flops, inversions, None
            return flops[::-1], inversions, f"reaches {pin or 'nothing'} instead of scan_in[{index}]"
        master = netlist.cells[cell][0]
        if not SCAN_FLOP.match(master) or pin != "QN":
            return flops[::-1], inversions, f"reaches {cell}/{pin} ({master}), not a scan flop"
        if cell in member:
            return flops[::-1], inversions, f"loops back to {cell}"
        member.add(cell)
        flops.append(cell)
        inversions += 1
        cell, pin, inverted = netlist.source(netlist.cells[cell][1].get("SI", ""))
        inversions += inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", help="chain table for the shift bench")
    parser.add_argument("--member", nargs="+", default=[], metavar="FLOP",
                        help="flops whose place in a whole chain is printed; one in none is a fault")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.lef))
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    faults = []
    rows = []
    owner = {}
    places = {}
    clock_memo = {}

    for index in range(args.chains):
        flops, inversions, fault = trace(netlist, index)
        if fault:
            faults.append(f"chain {index} broken {len(flops)} flops before scan_out[{index}]: {fault}")
            continue
        clocks = sorted({netlist.clock_root(name, clock_memo) for name in flops})
        if not flops:
            faults.append(f"chain {index} holds no flop")
            continue
        if len(clocks) != 1:
            faults.append(f"chain {index} mixes clocks: {', '.join(clocks)}")
        if clocks[0] not in ("clk", "hclk"):
            faults.append(f"chain {index} is clocked from {clocks[0]}, not a clock port")
        if FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        for position, name in enumerate(flops):
            if name in owner:
                faults.append(f"{name} is in chains {owner[name]} and {index}")
            owner[name] = index
            places[name] = (index, position + 1, len(flops))
        rows.append((index, len(flops), inversions % 2, clocks[0], flops[0], flops[-1]))

    missing = scan_flops - set(owner)
    if missing and not faults:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")

    print(f"{'chain':>5} {'length':>6} {'invert':>6} {'clock':>5}  first, last")
    for index, length, invert, clock, first, last in rows:
        print(f"{index:5} {length:6} {invert:6} {clock:>5}  {first}, {last}")
    print(f"{len(owner)} of {len(scan_flops)} scan flops in {len(rows)} whole chains")
    for name in args.member:
        if name in places:
            index, position, length = places[name]
            print(f"{name}: chain {index}, flop {position} of {length} from scan_in[{index}]")
        else:
            faults.append(f"{name} is in no whole chain")

    if faults:
        for fault in faults:
            print(f"SCAN CHAIN FAULT: {fault}")
        return 1
    if args.out:
        with open(args.out, "w") as table:
            for index, length, invert, clock, _, _ in rows:
                table.write(f"{index} {length} {invert} {1 if clock == 'hclk' else 0}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
