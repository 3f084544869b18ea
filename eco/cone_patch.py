#!/usr/bin/env python3
"""Fan-in cones of the changed registers, taken from a synthesized netlist.

Writes a Tcl file that the ECO script sources: the new cells with their
connections, the boundary nets of the cones by what drives them, and the
changed and new registers.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|fakeram)')


def lef_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                outputs[macro].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Ports and instances of a flat structural netlist."""
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit(f'cone_patch: no module in {path}')
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('cone_patch: the netlist holds assign statements, which this script does not follow')
    instances = {}
    cell = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for master, name, pins in cell.findall(body):
        if master in ('input', 'output', 'wire', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            if net == '':
                continue
            if re.match(r"^\d+'[bh]", net):
                sys.exit(f'cone_patch: constant {net} on {unescape(name)}.{pin}: tie cells are expected')
            connections[pin] = unescape(net)
        instances[unescape(name)] = (master, connections)
    return ports, instances


def register_source(instance):
    """A register's RTL name, without synthesis's cell suffix."""
    return re.sub(r'\$_[A-Z_]+_$', '', instance)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('new_netlist')
    parser.add_argument('old_netlist')
    parser.add_argument('registers', help='file of the changed registers by RTL name, * matching any text')
    parser.add_argument('output')
    parser.add_argument('--lef', nargs='+', required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    ports, instances = read_netlist(args.new_netlist)
    _, old_instances = read_netlist(args.old_netlist)

    def is_register(name):
        return SEQUENTIAL.match(instances[name][0]) is not None

    old_registers = {n for n, (m, _) in old_instances.items() if SEQUENTIAL.match(m) and not m.startswith(('ICG', 'fakeram'))}
    registers = {n for n in instances if is_register(n) and not instances[n][0].startswith(('ICG', 'fakeram'))}
    missing = sorted(old_registers - registers)
    if missing:
        sys.exit(f'cone_patch: {len(missing)} registers of the old netlist are gone, {missing[:5]} first')
    new_registers = sorted(registers - old_registers)

    patterns = [line.split('#')[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]
    changed = []
    for pattern in patterns:
        expression = re.compile(re.escape(pattern).replace(r'\*', '.*') + '$')
        matched = [n for n in sorted(registers - set(new_registers)) if expression.match(register_source(n))]
        if not matched:
            sys.exit(f'cone_patch: no register matches {pattern}')
        changed += matched

    # Drivers
    driver = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            sys.exit(f'cone_patch: no LEF for {master}')
        for pin, net in connections.items():
            if pin in outputs[master]:
                if net in driver:
                    sys.exit(f'cone_patch: net {net} has two drivers')
                driver[net] = (name, pin)

    # Cones
    # A cone runs back from a register's data pin to register and macro
    # outputs and input ports. Clock and scan pins are not followed.
    cone = set()
    boundary = {}
    stack = []
    for name in changed + new_registers:
        stack.append(instances[name][1]['D'])
    while stack:
        net = stack.pop()
        if net in boundary or net in ('',):
            continue
        if net in ports and ports[net] == 'input':
            boundary[net] = ('port', net)
            continue
        if net not in driver:
            sys.exit(f'cone_patch: net {net} has no driver')
        name, pin = driver[net]
        master = instances[name][0]
        if SEQUENTIAL.match(master):
            kind = 'new_register' if name in new_registers else ('macro' if master.startswith('fakeram') else 'register')
            if master.startswith('ICG'):
                sys.exit(f'cone_patch: a cone reaches the clock gate {name}')
            boundary[net] = (kind, name, pin)
            continue
        boundary[net] = ('cell',)
        if name in cone:
            continue
        cone.add(name)
        for input_pin, input_net in instances[name][1].items():
            if input_pin not in outputs[master]:
                stack.append(input_net)

    with open(args.output, 'w') as out:
        out.write(f'# Generated by eco/cone_patch.py from {args.new_netlist}; do not edit\n')
        out.write(f'set eco_changed_registers {{{" ".join(tcl_word(n) for n in changed)}}}\n')
        out.write('set eco_new_registers {\n')
        for name in new_registers:
            master, connections = instances[name]
            pins = ' '.join(f'{p} {tcl_word(n)}' for p, n in sorted(connections.items()))
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_data_nets {\n')
        for name in changed + new_registers:
            out.write(f'  {tcl_word(name)} {tcl_word(instances[name][1]["D"])}\n')
        out.write('}\n')
        out.write('set eco_cells {\n')
        for name in sorted(cone):
            master, connections = instances[name]
            pins = ' '.join(f'{p} {tcl_word(n)}' for p, n in sorted(connections.items()))
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_boundary {\n')
        for net, kind in sorted(boundary.items()):
            if kind[0] == 'cell':
                continue
            out.write(f'  {tcl_word(net)} {{{" ".join(tcl_word(k) for k in kind)}}}\n')
        out.write('}\n')
    internal = sum(1 for k in boundary.values() if k[0] == 'cell')
    print(f'cone_patch: {len(changed)} changed and {len(new_registers)} new registers, '
          f'{len(cone)} cells, {internal} internal nets, {len(boundary) - internal} boundary nets')


if __name__ == '__main__':
    main()
