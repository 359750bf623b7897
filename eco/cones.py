#!/usr/bin/env python3
"""Fan-in cones of the changed and new registers, taken from the patched netlist."""

import argparse
import re
import sys

CELL = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM'}
SUPPLIES = {'VPWR', 'VGND', 'VPB', 'VNB'}
RESET_PINS = {'RESET_B', 'SET_B'}


def plain(name):
    return name.strip().lstrip('\\')


def base_name(instance):
    return instance.split('$')[0]


def is_register(master):
    return re.search(r'__(s?df|s?edf)\w*_\d+$', master) is not None


def is_macro(master):
    return master.startswith('sky130_sram')


def is_buffer(master):
    return re.search(r'__(buf|clkbuf)_\d+$', master) is not None


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.inputs = set()
        for match in re.finditer(r'^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);', text, re.M):
            width, names = match.groups()
            for name in names.split(','):
                name = plain(name)
                if width:
                    high, low = map(int, re.findall(r'\d+', width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f'{name}[{bit}]')
                else:
                    self.inputs.add(name)
        for master, name, body in CELL.findall(text):
            pins = {pin: plain(net) for pin, net in PIN.findall(body + ' ')}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS or (is_macro(master) and pin.startswith('dout')):
                    self.driver[net] = (name, pin)
        if not self.cells:
            sys.exit(f'cones: no cells read from {path}')

    def registers(self):
        return {base_name(name): name for name, (master, pins) in self.cells.items() if is_register(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--changed', required=True, help='patterns of existing registers whose function changes')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    base_registers = base.registers()
    patched_registers = patched.registers()

    patterns = [line.split('#')[0].strip() for line in open(args.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    matchers = {pattern: re.compile(re.escape(pattern).replace(r'\*', '.*') + '$') for pattern in patterns}
    new = sorted(name for name in patched_registers if name not in base_registers)
    changed = sorted(name for name in patched_registers if name in base_registers
                     and any(matcher.match(name) for matcher in matchers.values()))
    for pattern in patterns:
        if not any(matchers[pattern].match(name) for name in changed):
            sys.exit(f'cones: pattern {pattern} matches no register of both netlists')
    missing = sorted(name for name in base_registers if name not in patched_registers)
    if missing:
        sys.exit(f'cones: registers gone from the patched netlist: {missing[:5]}')

    # A cone input is named by what drives it, so that the ECO finds the same signal in the routed
    # database: an existing register (q:NAME), a new register (new:NAME), an input port (port:NAME), a
    # macro pin (macro:INSTANCE/PIN), a clock port (clock:NAME) or an existing register on the same
    # reset net (reset:NAME). Nets inside the cones are n:NUMBER.
    numbers = {}
    gates = []
    seen = set()

    def reference(net):
        if net in patched.driver:
            cell, pin = patched.driver[net]
            master, _ = patched.cells[cell]
            if is_register(master):
                register = base_name(cell)
                if pin != 'Q':
                    sys.exit(f'cones: {cell} is read on {pin}')
                return ('new:' if register in new else 'q:') + register
            if is_macro(master):
                return f'macro:{cell}/{pin}'
            if cell not in seen:
                seen.add(cell)
                pending.append(cell)
            return 'n:' + numbers.setdefault(net, str(len(numbers)))
        if net in patched.inputs:
            return 'port:' + net
        sys.exit(f'cones: net {net} has no driver')

    # A new register takes its reset from the tree of an existing register on the same reset net.
    reset_users = {}
    for register, cell in patched_registers.items():
        master, pins = patched.cells[cell]
        for pin in RESET_PINS & set(pins):
            if register in base_registers:
                reset_users.setdefault(pins[pin], []).append(register)

    def reset_source(net):
        if net not in reset_users:
            sys.exit(f'cones: reset net {net} reaches no existing register')
        return 'reset:' + sorted(reset_users[net])[0]

    pending = []
    lines = []
    for register in new:
        cell = patched_registers[register]
        master, pins = patched.cells[cell]
        fields = []
        for pin, net in sorted(pins.items()):
            if pin in SUPPLIES or pin in ('Q', 'Q_N'):
                continue
            if pin == 'CLK':
                if net not in patched.inputs:
                    sys.exit(f'cones: {cell} is clocked by {net}, not a clock port')
                fields.append(f'CLK=clock:{net}')
            elif pin in RESET_PINS:
                fields.append(f'{pin}={reset_source(net)}')
            else:
                fields.append(f'{pin}={reference(net)}')
        lines.append(f'register {cell} {master} ' + ' '.join(fields))
    # Existing registers that share an enable or select with a new one, found through the readers of
    # the nets within three gates of its data pin; the ECO starts the new register beside them.
    readers = {}
    for cell, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and pin not in SUPPLIES:
                readers.setdefault(net, []).append(cell)
    data_of = {}
    for register, cell in patched_registers.items():
        if register in base_registers:
            data_of[patched.cells[cell][1].get('D')] = register
    for register in new:
        cell = patched_registers[register]
        nets = {patched.cells[cell][1]['D']}
        frontier = set(nets)
        for _ in range(3):
            found = set()
            for net in frontier:
                if net in patched.driver:
                    gate, _pin = patched.driver[net]
                    master, pins = patched.cells[gate]
                    if not is_register(master) and not is_macro(master):
                        found.update(v for k, v in pins.items() if k not in OUTPUTS and k not in SUPPLIES)
            frontier = found - nets
            nets |= found
        siblings = set()
        for net in nets:
            for reader in readers.get(net, []):
                master, pins = patched.cells[reader]
                for pin, out in pins.items():
                    if pin in OUTPUTS and out in data_of:
                        siblings.add(data_of[out])
        if siblings:
            lines.append(f'near {cell} ' + ' '.join(sorted(siblings)))

    for register in changed:
        cell = patched_registers[register]
        master, pins = patched.cells[cell]
        lines.append(f'retarget {base_registers[register]} D {reference(pins["D"])}')

    while pending:
        cell = pending.pop()
        master, pins = patched.cells[cell]
        fields = []
        for pin, net in sorted(pins.items()):
            if pin in SUPPLIES:
                continue
            if pin in OUTPUTS:
                fields.append(f'{pin}=n:' + numbers.setdefault(net, str(len(numbers))))
            else:
                fields.append(f'{pin}={reference(net)}')
        gates.append(f'gate {cell} {master} ' + ' '.join(fields))

    with open(args.out, 'w') as out:
        out.write('# generated by eco/cones.py from the patched netlist; do not edit\n')
        for line in lines + sorted(gates):
            out.write(line + '\n')
    print(f'cones: {len(new)} new registers, {len(changed)} changed registers, {len(gates)} gates, '
          f'{len(numbers)} nets')


if __name__ == '__main__':
    main()
