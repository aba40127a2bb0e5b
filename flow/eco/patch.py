#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

CELL = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)')
SIZE = re.compile(r'_\d+$')


FUNCTIONS = {}


def liberty_pins(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        pieces = re.split(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        for cell, body in zip(pieces[1::2], pieces[2::2]):
            directions = {}
            parts = re.split(r'\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', body)
            for pin, pin_body in zip(parts[1::2], parts[2::2]):
                found = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                if found:
                    directions[pin] = found.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    FUNCTIONS[(cell, pin)] = function.group(1)
            pins[cell] = directions
    return pins


class Netlist:
    def __init__(self, path, pins):
        text = open(path).read()
        module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule', text, re.S)
        body = module.group(2)
        self.inputs, self.outputs = set(), set()
        for kind, rng, names in re.findall(r'^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);', body, re.M):
            for name in names.split(','):
                name = name.strip()
                if rng:
                    high, low = map(int, rng[1:-1].split(':'))
                    bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        self.assigns = {}
        for left, right in re.findall(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
            self.assigns[left.strip().lstrip('\\').strip()] = right.strip().lstrip('\\').strip()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, conns in CELL.findall(body):
            if master in ('input', 'output', 'wire', 'assign', 'module'):
                continue
            directions = pins.get(master)
            if directions is None:
                raise SystemExit(f'cones: no Liberty view for {master}')
            connections = {}
            for pin, net in PIN.findall(conns):
                net = net.strip()
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{} ').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f'{pin}[{index}]'] = bit
                        directions.setdefault(f'{pin}[{index}]', directions.get(pin))
                else:
                    connections[pin] = net
            name = name.lstrip('\\')
            connections = {pin: net.lstrip('\\').strip() for pin, net in connections.items()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if directions.get(pin) == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.assigns and seen < 100:
            net = self.assigns[net]
            seen += 1
        return net

    def is_flop(self, name):
        master = self.cells[name][0]
        return 'dfr' in master or 'dll' in master or master.startswith('sg13g2_sdf')

    def is_gate(self, name):
        return self.cells[name][0] == CLOCK_GATE


def compile_function(text):
    """a Liberty output function as Python over integers, one bit a pattern"""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)), key=len, reverse=True)
    code = re.sub(r'[A-Za-z_]\w*', lambda m: f'v[{m.group(0)!r}]', expression)
    if expression.strip() in ('0', '1'):
        code = '0' if expression.strip() == '0' else 'mask'
    return eval(f'lambda v, mask: ({code}) & mask'), names


# Chunks alternate between even bits and bits that are mostly 0 or mostly 1, so
# that comparisons with all-zero, all-one and near values, which even bits
# almost never meet in a 12-bit count, come true often.
BIASES = (0, 1, 0, -1, 0, 3, 0, -3, 0, 6, 0, -6, 0, 2, 0, -2)


def biased(generator, chunk, width):
    bias = BIASES[chunk % len(BIASES)]
    value = generator.getrandbits(width)
    for _ in range(abs(bias)):
        other = generator.getrandbits(width)
        value = value & other if bias > 0 else value | other
    return value


class Simulation:
    """random patterns through a netlist, in chunks, leaving a signature of each net"""

    def __init__(self, netlist, constants):
        self.netlist = netlist
        self.constants = constants
        self.order = []
        self.compiled = {}
        seen = set()
        for net in list(netlist.driver):
            self.visit(net, seen)
        self.signature = defaultdict(int)
        self.ones = defaultdict(bool)
        self.zeros = defaultdict(bool)

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return True
        name, pin = driver
        master = self.netlist.cells[name][0]
        return (self.netlist.is_flop(name) or self.netlist.is_gate(name) or master.startswith('RM_')
                or (master, pin) not in FUNCTIONS)

    def visit(self, net, seen):
        stack = [(net, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                self.order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_leaf(net):
                continue
            stack.append((net, True))
            name, pin = self.netlist.driver[net]
            for input_pin, input_net in self.netlist.cells[name][1].items():
                if PINS_OF[self.netlist.cells[name][0]].get(input_pin) == 'input' and input_net:
                    stack.append((self.netlist.resolve(input_net), False))

    def leaf_value(self, net, chunk, width):
        netlist = self.netlist
        if net in self.constants:
            return self.constants[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return (1 << width) - 1
        driver = netlist.driver.get(net)
        if driver is None:
            key = ('port', net)
        else:
            name, pin = driver
            if netlist.is_flop(name) and pin == 'Q_N':
                return ~self.leaf_value(netlist.resolve(netlist.cells[name][1].get('Q', '')), chunk, width) & ((1 << width) - 1) \
                    if netlist.cells[name][1].get('Q') else biased(random.Random(f'{name}/QN/{chunk}'), chunk, width)
            key = ('pin', name, 'Q' if netlist.is_flop(name) else pin)
        return biased(random.Random(f'{key}/{chunk}'), chunk, width)

    def run(self, chunk, width):
        netlist = self.netlist
        mask = (1 << width) - 1
        values = {}

        def value(net):
            net = netlist.resolve(net)
            if net not in values:
                values[net] = self.leaf_value(net, chunk, width)
            return values[net]

        for net in self.order:
            name, pin = netlist.driver[net]
            master, connections = netlist.cells[name]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(FUNCTIONS[key])
            function, names = self.compiled[key]
            values[net] = function({n: value(connections[n]) for n in names}, mask)
        for net, bits in values.items():
            self.signature[net] = hash((self.signature[net], bits))
            if bits != 0:
                self.zeros[net] = True
            if bits != mask:
                self.ones[net] = True
        return values

    def constant(self, net):
        return not (self.zeros[net] and self.ones[net])


CLOCK_GATE = 'sg13g2_slgcp_1'
PINS_OF = {}
FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')


def flop_key(name):
    """the register bit a flop stands for: its name without the escape and the cell-type suffix"""
    return FLOP_SUFFIX.sub('', name.lstrip('\\'))


def tcl(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True, help='netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the start database')
    parser.add_argument('--changed', required=True, help='changed and added registers of the RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--chunks', type=int, default=32)
    parser.add_argument('--exact', help='registers whose cones are copied without reuse')
    parser.add_argument('--width', type=int, default=8192)
    args = parser.parse_args()
    pins = liberty_pins(args.lib)
    new = Netlist(args.new, pins)
    routed = Netlist(args.routed, pins)
    register_bits = json.load(open(args.changed))['bits']
    PINS_OF.update(pins)

    # Random patterns through both netlists give each net a signature. A net of
    # the patched netlist whose signature a net of the start database has is
    # taken from there and not copied, unless an added flop is in its fan-in,
    # since a difference under a rare count would then pass unseen. The
    # equivalence proof of the finished netlist checks every such choice.
    constants = {'scan_en': 0}
    routed_simulation = Simulation(routed, constants)
    new_simulation = Simulation(new, constants)
    for chunk in range(args.chunks):
        routed_simulation.run(chunk, args.width)
        new_simulation.run(chunk, args.width)
    routed_by_signature = {}
    for net, signature in routed_simulation.signature.items():
        driver = routed.driver.get(net)
        if driver is None or routed_simulation.constant(net) or routed.is_gate(driver[0]):
            continue
        routed_by_signature.setdefault(signature, net)
    absent = {name for name in new.cells if new.is_flop(name) and name not in routed.cells}
    depends = {}

    def leaf_depends(net):
        driver = new.driver.get(net)
        return driver is not None and driver[0] in absent

    for net in new_simulation.order:
        name, pin = new.driver[net]
        depends[net] = any(depends[n] if n in depends else leaf_depends(n)
                           for n in (new.resolve(x) for p, x in new.cells[name][1].items()
                                     if pins[new.cells[name][0]].get(p) == 'input' and x))
    for net in new.driver:
        if net not in depends:
            depends[net] = leaf_depends(net)

    # Registers whose proof failed with reused nets (the list in eco/) have their
    # cones copied whole.
    exact_nets = set()
    exact = set(line.split('#')[0].strip() for line in open(args.exact)) - {''} if args.exact else set()
    stack = []
    for name in new.cells:
        if new.is_flop(name) and flop_key(name) in exact:
            stack.append(new.cells[name][1]['D'])
            clock = new.driver.get(new.resolve(new.cells[name][1]['CLK']))
            if clock and new.is_gate(clock[0]):
                stack.append(new.cells[clock[0]][1]['GATE'])
    while stack:
        net = new.resolve(stack.pop())
        if net in exact_nets:
            continue
        exact_nets.add(net)
        driver = new.driver.get(net)
        if driver is None or new_simulation.is_leaf(net):
            continue
        name, pin = driver
        stack.extend(n for p, n in new.cells[name][1].items() if pins[new.cells[name][0]].get(p) == 'input' and n)

    def reusable(net):
        if depends.get(net, True) or new_simulation.constant(net) or net in exact_nets:
            return None
        return routed_by_signature.get(new_simulation.signature[net])

    # flops of the patched netlist that stand for changed or added register bits
    changed, added = [], []
    for name in new.cells:
        if not new.is_flop(name):
            continue
        kind = register_bits.get(flop_key(name))
        if kind is None:
            continue
        if name in routed.cells:
            changed.append(name)
        else:
            added.append(name)
    missing = [name for name in changed if not routed.is_flop(name)]
    if missing:
        raise SystemExit(f'patch: not flops in the start database: {missing[:5]}')
    known = {flop_key(name) for name in changed + added}
    unmatched = sorted(set(k for k, v in register_bits.items()) - known)

    def gate_of(netlist, flop):
        net = netlist.resolve(netlist.cells[flop][1]['CLK'])
        driver = netlist.driver.get(net)
        return driver[0] if driver and netlist.is_gate(driver[0]) else None

    def gate_flops(netlist):
        flops = defaultdict(set)
        for name in netlist.cells:
            if netlist.is_flop(name):
                gate = gate_of(netlist, name)
                if gate:
                    flops[gate].add(name)
        return flops

    new_gate_flops = gate_flops(new)
    routed_gate_flops = gate_flops(routed)
    routed_by_set = {frozenset(flops): gate for gate, flops in routed_gate_flops.items()}

    # The cones, down to flops, macros and ports. A flop that the start database
    # lacks (synthesis had swept a register bit that nothing read) is added, with
    # its own cone, until every leaf exists.
    copied = {}
    leaves = {}
    seen = set()
    sinks = []
    enables = set()
    reused = 0
    pending = list(changed + added)
    while pending:
        flops = pending
        pending = []
        stack = []
        for name in flops:
            stack.append(new.cells[name][1]['D'])
            sinks.append((name, 'D', new.cells[name][1]['D']))
            gate = gate_of(new, name)
            if gate:
                enable = new.resolve(new.cells[gate][1]['GATE'])
                if enable not in enables:
                    enables.add(enable)
                    stack.append(enable)
        while stack:
            net = new.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                raise SystemExit(f'patch: a constant {net} in a cone; tie cells are expected')
            if net in new.inputs:
                leaves[net] = ('port', net)
                continue
            match = reusable(net)
            if match:
                leaves[net] = ('net', match)
                reused += 1
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f'patch: net {net} has no driver in the patched netlist')
            name, pin = driver
            master, connections = new.cells[name]
            if new.is_flop(name) or new.is_gate(name) or master.startswith('RM_'):
                leaves[net] = ('pin', name, pin)
                if new.is_flop(name) and name not in routed.cells and name not in added:
                    added.append(name)
                    pending.append(name)
                continue
            copied[name] = master
            for input_pin, input_net in connections.items():
                if pins[master].get(input_pin) == 'input' and input_net:
                    stack.append(input_net)

    # A changed flop keeps the gate that it has in the start database where every
    # flop of that gate shares one patched enable, which then drives the gate.
    # Other changed flops and added flops get gates of their own, one enable a
    # gate and at most four flops: a gate over five placed flops came 1 ps over
    # the clock slew limit.
    def enable_of(flop):
        gate = gate_of(new, flop)
        return new.resolve(new.cells[gate][1]['GATE']) if gate else None

    kept_gates = {}
    moved = []
    for flop in changed:
        gate = gate_of(routed, flop)
        if gate is not None and gate not in kept_gates:
            wanted = {enable_of(other) for other in routed_gate_flops[gate] if other in new.cells}
            if len(wanted) == 1 and None not in wanted:
                kept_gates[gate] = wanted.pop()
        if gate is None or gate not in kept_gates:
            moved.append(flop)
    for gate, enable in sorted(kept_gates.items()):
        sinks.append((gate, 'GATE', enable))

    by_enable = defaultdict(list)
    for flop in added + moved:
        enable = enable_of(flop)
        if enable:
            by_enable[enable].append(flop)
    added_gates = {}
    for enable, flops in sorted(by_enable.items()):
        flops = sorted(flops)
        for start in range(0, len(flops), 4):
            gate = f'eco_gate_{len(added_gates)}'
            added_gates[gate] = flops[start:start + 4]
            sinks.append((gate, 'GATE', enable))
    gate_of_added = {flop: gate for gate, flops in added_gates.items() for flop in flops}
    reused_gates = {}

    ungated = [name for name in added if gate_of(new, name) is None]

    # leaves must exist in the start database, unless they are added flops
    for net, leaf in leaves.items():
        if leaf[0] == 'pin' and leaf[1] not in routed.cells and leaf[1] not in added:
            raise SystemExit(f'patch: leaf {leaf} is neither in the start database nor added')

    # names in the database: every copied cell and net is new
    cell_name = {name: f'eco_cell_{index}' for index, name in enumerate(sorted(copied))}
    net_name = {}

    def database_net(net):
        net = new.resolve(net)
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == 'port':
                return ['port', leaf[1]]
            if leaf[0] == 'net':
                return ['net', leaf[1]]
            name, pin = leaf[1], leaf[2]
            if name in added:
                return ['new', net_name.setdefault(net, f'eco_net_{len(net_name)}')]
            return ['pin', name, pin]
        return ['new', net_name.setdefault(net, f'eco_net_{len(net_name)}')]

    connections = []
    for name in sorted(copied):
        master, pins_of = new.cells[name]
        for pin, net in sorted(pins_of.items()):
            if net:
                connections.append([cell_name[name], pin] + database_net(net))
    sink_rows = []
    for name, pin, net in sinks:
        sink_rows.append([name, pin] + database_net(net))

    # added flops, with the net of their output and their gate
    flop_rows = []
    for name in sorted(added):
        master, pins_of = new.cells[name]
        flop_rows.append([name, master, database_net(pins_of['Q'])[1], gate_of_added.get(name, '')])
    gate_rows = [[gate, ' '.join(flops)] for gate, flops in added_gates.items()]

    # changed flops that leave their gate: to a new gate, or to the clock ahead of the old one
    move_rows = []
    for flop in sorted(moved):
        old_gate = gate_of(routed, flop) or ''
        move_rows.append([flop, gate_of_added.get(flop, ''), old_gate])

    with open(args.out, 'w') as out:
        out.write('# written by flow/eco/patch.py from the patched netlist and the start database\n')
        out.write(f'set patch_cells {tcl(" ".join(tcl(cell_name[n] + " " + copied[n]) for n in sorted(copied)))}\n')
        out.write(f'set patch_nets {tcl(" ".join(sorted(set(net_name.values()))))}\n')
        out.write('set patch_pins {\n' + ''.join('    ' + tcl(' '.join(tcl(x) for x in row)) + '\n' for row in connections) + '}\n')
        out.write('set patch_sinks {\n' + ''.join('    ' + tcl(' '.join(tcl(x) for x in row)) + '\n' for row in sink_rows) + '}\n')
        out.write('set patch_flops {\n' + ''.join('    ' + tcl(' '.join(tcl(x) for x in row)) + '\n' for row in flop_rows) + '}\n')
        out.write('set patch_moves {\n' + ''.join('    ' + tcl(' '.join(tcl(x) for x in row)) + '\n' for row in move_rows) + '}\n')
        out.write('set patch_gates {\n' + ''.join('    ' + tcl(' '.join(tcl(x) for x in row)) + '\n' for row in gate_rows) + '}\n')
    # The sweep to come, predicted: cells of the start database that nothing reads
    # once the replaced pins read the copies.
    replaced = {(name, pin) for name, pin, net in sinks}
    live = set()
    stack = [net for net, leaf in leaves.items() if leaf[0] == 'net']
    stack += [leaf[1] for leaf in leaves.values() if leaf[0] == 'net']
    for name, (master, connections) in routed.cells.items():
        if pins[master] and (routed.is_flop(name) or routed.is_gate(name) or master.startswith('RM_')):
            for pin, net in connections.items():
                if pins[master].get(pin) == 'input' and net and (name, pin) not in replaced:
                    stack.append(net)
    stack += list(routed.outputs)
    while stack:
        net = routed.resolve(stack.pop())
        if net in live:
            continue
        live.add(net)
        driver = routed.driver.get(net)
        if driver and not (routed.is_flop(driver[0]) or routed.is_gate(driver[0])):
            master, connections = routed.cells[driver[0]]
            stack.extend(n for p, n in connections.items() if pins[master].get(p) == 'input' and n)
    dead = [name for name, (master, connections) in routed.cells.items()
            if not (routed.is_flop(name) or routed.is_gate(name) or master.startswith('RM_'))
            and any(pins[master].get(p) == 'output' for p in connections)
            and not any(routed.resolve(n) in live for p, n in connections.items() if pins[master].get(p) == 'output' and n)]
    print(f'patch: estimate {len(copied) + len(added) + len(added_gates)} cells added by the patch, {len(dead)} swept')
    print(f'patch: {len(changed)} changed flops, {len(added)} added flops ({len(ungated)} without a gate), '
          f'{len(kept_gates)} gates with a new enable, {len(added_gates)} gates added, {len(moved)} flops moved to another clock, {len(copied)} cells copied, '
          f'{len(net_name)} nets, {reused} nets taken from the start database, {len(unmatched)} register bits without a flop')
    if unmatched:
        print('patch: register bits without a flop (constant or merged):', ' '.join(unmatched[:12]))


if __name__ == '__main__':
    main()
