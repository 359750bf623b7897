#!/usr/bin/env python3
"""Find the nets of release 2.0's routed netlist that carry the signals the release 2.1 patch taps."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 32768


# Liberty
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'^\s*cell \("?([\w]+)"?\)\s*\{', text, re.M):
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r'[{}]').search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = text[start:position]
        sequential = bool(re.search(r'^\s*(ff|latch|statetable) \(', body, re.M))
        outputs = {}
        inputs = set()
        for pin in re.finditer(r'^\s*pin \("?(\w+)"?\)\s*\{', body, re.M):
            depth = 1
            position = pin.end()
            while depth:
                brace = re.compile(r'[{}]').search(body, position)
                depth += 1 if brace.group() == '{' else -1
                position = brace.end()
            pin_body = body[pin.end():position]
            direction = re.search(r'direction : "?(\w+)"?', pin_body).group(1)
            function = re.search(r'^\s*function : "([^"]*)"', pin_body, re.M)
            if direction == 'output':
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction == 'input':
                inputs.add(pin.group(1))
        cells[match.group(1)] = {'sequential': sequential, 'outputs': outputs, 'inputs': inputs}
    return cells


def compile_function(function):
    expression = function.replace('!', '~').replace('+', '|').replace('*', '&')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    expression = re.sub(r'\b1\b', '(-1)', expression)
    return compile(expression, function, 'eval')


# Netlist
def read_netlist(path, cells):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r'^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;', text, re.M):
        width = match.group(2)
        name = match.group(3)
        if width:
            high, low = (int(value) for value in re.findall(r'\d+', width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add((match.group(1), f'{name}[{bit}]'))
        else:
            ports.add((match.group(1), name))
    assigns = []
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M):
        assigns.append((match.group(1).lstrip('\\'), match.group(2).lstrip('\\')))
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master not in cells:
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        instances[name.lstrip('\\')] = (master, pins)
    return ports, assigns, instances


def register_name(instance):
    return instance.split('$')[0]


class Simulation:
    """Random values on every register output, macro output and input port; the rest evaluated."""

    def __init__(self, cells, ports, assigns, instances, seed, fixed, shared=None):
        self.values = {'1\'b0': 0, '1\'b1': (1 << WIDTH) - 1}
        self.leaf_keys = {}
        randomness = random.Random(seed)
        self.mask = (1 << WIDTH) - 1
        self.leaves = dict(shared or {})

        def leaf(key):
            if key not in self.leaves:
                if key in fixed:
                    self.leaves[key] = self.mask if fixed[key] else 0
                else:
                    self.leaves[key] = randomness.getrandbits(WIDTH)
            return self.leaves[key]

        drivers = {}
        for direction, name in sorted(ports):
            if direction == 'input':
                self.values[name] = leaf(name)
        for name, (master, pins) in sorted(instances.items()):
            cell = cells[master]
            for pin, function in cell['outputs'].items():
                net = pins.get(pin)
                if not net:
                    continue
                if cell['sequential'] or function is None:
                    key = register_name(name) if pin in ('Q', 'IQ') else f'{register_name(name)}/{pin}'
                    if pin == 'Q_N':
                        self.values[net] = self.mask ^ leaf(register_name(name))
                    else:
                        self.values[net] = leaf(key)
                else:
                    drivers[net] = (name, pin)
        self.instances = instances
        self.cells = cells
        self.drivers = drivers
        self.functions = {}
        for source, target in assigns:
            drivers.setdefault(source, ('=', target))
        sys.setrecursionlimit(100000)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == '=':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.instances[name]
            missing = [pins[p] for p in self.cells[master]['inputs'] if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.cells[master]['outputs'][pin])
            inputs = {p: self.values.get(pins.get(p), 0) for p in self.cells[master]['inputs']}
            self.values[current] = eval(self.functions[key], {'MASK': self.mask}, {'v': inputs}) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='routed netlist of release 2.0')
    parser.add_argument('--reference', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--targets', required=True, help='JSON file of the signals to find')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    targets = json.load(open(arguments.targets))
    fixed = targets['fixed']
    base = Simulation(cells, *read_netlist(arguments.netlist, cells), arguments.seed, fixed)
    reference = Simulation(cells, *read_netlist(arguments.reference, cells), arguments.seed + 1, fixed,
                           shared=base.leaves)
    mask = base.mask

    def leaf(key):
        negate = key.startswith('!')
        key = key.lstrip('!')
        if key not in base.leaves:
            raise SystemExit(f'no register, macro output or input port named {key}')
        return base.leaves[key] ^ (mask if negate else 0)

    def evaluate(expression):
        kind = expression[0]
        if kind == 'leaf':
            return leaf(expression[1])
        if kind == 'and':
            result = mask
            for term in expression[1:]:
                result &= evaluate(term)
            return result
        if kind == 'or':
            result = 0
            for term in expression[1:]:
                result |= evaluate(term)
            return result
        if kind == 'not':
            return mask ^ evaluate(expression[1])
        if kind == 'equal':
            bits, value = expression[1], expression[2]
            result = mask
            for index, key in enumerate(bits):
                result &= leaf(key) if (value >> index) & 1 else mask ^ leaf(key)
            return result
        if kind == 'reference_pin':
            instance, pin = expression[1], expression[2]
            name = next(n for n in reference.instances if register_name(n) == instance)
            return reference.value(reference.instances[name][1][pin])
        if kind == 'base_pin':
            instance, pin = expression[1], expression[2]
            name = next(n for n in base.instances if register_name(n) == instance)
            return base.value(base.instances[name][1][pin])
        raise SystemExit(f'unknown expression {expression}')

    # Every net of the base netlist that a searched cone holds
    results = {}
    for name, target in targets['signals'].items():
        care = evaluate(target['care']) if 'care' in target else mask
        wanted = evaluate(target['function']) & care
        if wanted == 0 or wanted == care:
            raise SystemExit(f'{name}: the random vectors leave the function constant')
        cone = set()
        frontier = []
        for instance, pin in target['cone']:
            found = [n for n in base.instances if register_name(n) == instance]
            if not found:
                raise SystemExit(f'{name}: no instance {instance}')
            frontier.append((base.instances[found[0]][1][pin], 0))
        while frontier:
            net, depth = frontier.pop()
            if net in cone or depth > target['depth']:
                continue
            cone.add(net)
            driver = base.drivers.get(net)
            if driver and driver[0] != '=':
                master, pins = base.instances[driver[0]]
                for pin in cells[master]['inputs']:
                    if pin in pins:
                        frontier.append((pins[pin], depth + 1))
        matches = []
        for net in sorted(cone):
            value = base.value(net)
            if value & care == wanted:
                matches.append({'net': net, 'inverted': False})
            elif (mask ^ value) & care == wanted:
                matches.append({'net': net, 'inverted': True})
        print(f'{name}: {len(matches)} nets of {len(cone)} in the cone match, ones in {bin(wanted).count("1")} of {bin(care).count("1")} vectors')
        for match in matches:
            print(f'  {match["net"]}{" (inverted)" if match["inverted"] else ""}')
        if not matches:
            raise SystemExit(f"{name}: no net matches")
        results[name] = matches
    with open(arguments.out, 'w') as listing:
        for name, matches in results.items():
            for match in matches:
                listing.write(f'{name} {match["net"]} {"inverted" if match["inverted"] else "positive"}\n')


if __name__ == '__main__':
    main()
