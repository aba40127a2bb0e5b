#!/usr/bin/env python3
import argparse
import json
import re
import sys

sys.setrecursionlimit(200000)

REGISTERS = ('$adff', '$adffe', '$dff', '$dffe', '$sdff', '$sdffe', '$aldff', '$dffsr')


class Design:
    """word-level netlist of the RTL, with a signature for the fan-in of every bit"""

    def __init__(self, path, top):
        module = json.load(open(path))['modules'][top]
        self.cells = module['cells']
        # a bit's name: the deepest of its names, which is the register's own in its module
        self.names = {}
        self.aliases = {}
        for name, net in module['netnames'].items():
            if name.startswith('$'):
                continue
            for index, bit in enumerate(net['bits']):
                if not isinstance(bit, int):
                    continue
                self.aliases.setdefault(bit, []).append((name, index))
                known = self.names.get(bit)
                if known is None or (name.count('.'), len(name)) > (known[0].count('.'), len(known[0])):
                    self.names[bit] = (name, index)
        self.ports = {}
        for name, port in module['ports'].items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.ports[bit] = (name, index)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get('port_directions', {}).items():
                if direction == 'output':
                    for index, bit in enumerate(cell['connections'][port]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        self.memo = {}
        self.table = {}
        self.bits_of = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def bit(self, bit):
        if not isinstance(bit, int):
            return self.intern(('const', bit))
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.ports:
            value = self.intern(('port',) + self.ports[bit])
        elif bit not in self.driver:
            value = self.intern(('open', self.names.get(bit)))
        else:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell['type'] in REGISTERS or not cell['type'].startswith('$'):
                value = self.intern(('state', self.names.get(bit, (name, port, index))))
            else:
                self.memo[bit] = -1
                inputs = tuple((pin, tuple(self.bit(b) for b in bits))
                               for pin, bits in sorted(cell['connections'].items())
                               if cell['port_directions'][pin] == 'input')
                parameters = tuple(sorted(cell.get('parameters', {}).items()))
                value = self.intern(('cell', cell['type'], parameters, port, index, inputs))
        self.memo[bit] = value
        return value

    def register_name(self, name):
        """the register's name and the index of its first bit, since a register
        written bit by bit becomes one cell a bit"""
        cell = self.cells[name]
        if cell['type'] in REGISTERS:
            bits = cell['connections']['Q']
            register, index = self.names.get(bits[0], (name, 0))
            return f'{register}@{index}'
        return name

    def registers(self):
        """each register's name and the signature of its inputs"""
        result = {}
        for name, cell in self.cells.items():
            if cell['type'] not in REGISTERS:
                continue
            inputs = tuple((pin, tuple(self.bit(b) for b in bits))
                           for pin, bits in sorted(cell['connections'].items())
                           if cell['port_directions'][pin] == 'input')
            parameters = tuple(sorted(cell.get('parameters', {}).items()))
            result[self.register_name(name)] = (parameters, inputs, len(cell['connections']['Q']))
            self.bits_of[self.register_name(name)] = cell['connections']['Q']
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    old = Design(args.old, args.top)
    new = Design(args.new, args.top)
    new.table = old.table
    old_registers = old.registers()
    new_registers = new.registers()
    changed = sorted(name for name in new_registers
                     if name in old_registers and new_registers[name] != old_registers[name])
    added = sorted(name for name in new_registers if name not in old_registers)
    removed = sorted(name for name in old_registers if name not in new_registers)
    bits = lambda names: sum(new_registers[name][2] for name in names)
    print(f'changed: {len(changed)} registers ({bits(changed)} bits) changed, '
          f'{len(added)} added ({bits(added)} bits), {len(removed)} removed')
    # every name of every bit, since synthesis names a flop after any one of them
    flops = {}
    for kind, names in (('changed', changed), ('added', added)):
        for name in names:
            for bit in new.bits_of[name]:
                for alias, index in new.aliases.get(bit, []):
                    flops.setdefault(f'{alias}[{index}]', kind)
                    flops.setdefault(alias if len(new.bits_of[name]) == 1 else f'{alias}[{index}]', kind)
    with open(args.out, 'w') as out:
        json.dump({'changed': changed, 'added': added, 'removed': removed, 'bits': flops}, out, indent=1)


if __name__ == '__main__':
    main()
