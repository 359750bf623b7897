#!/usr/bin/env python3
"""Put the routes of the changed nets into the joined layout's DEF, which keeps every other wire."""

import argparse
import re
import sys


def read_nets(path):
    """Returns the lines before NETS, the entries of NETS by name in order, and the lines after."""
    lines = open(path).read().split('\n')
    start = next(index for index, line in enumerate(lines) if line.startswith('NETS '))
    end = next(index for index, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith('- ') and current is None:
            name = line.split()[1]
            current = [line]
        else:
            if current is None:
                raise SystemExit(f'{path}: unexpected line in NETS: {line}')
            current.append(line)
        if line.rstrip().endswith(';'):
            entries[name] = current
            order.append(name)
            current = None
    if current is not None:
        raise SystemExit(f'{path}: unfinished net entry {name}')
    return lines[:start + 1], entries, order, lines[end:]


def def_name(name):
    # The database's names carry their escapes already; a plain bracket gets one
    return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--joined', required=True, help='DEF with the changed nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF of the routing session')
    parser.add_argument('--nets', required=True, help='list of the changed nets')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    head, entries, order, tail = read_nets(arguments.joined)
    _, routed, _, _ = read_nets(arguments.routed)
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    for name in changed:
        key = def_name(name)
        if key not in entries:
            raise SystemExit(f'net {name} is not in {arguments.joined}')
        if key not in routed:
            raise SystemExit(f'net {name} is not among the routed nets of {arguments.routed}')
        old = entries[key]
        if any('+ ROUTED' in line for line in old):
            raise SystemExit(f'net {name} still has wires in {arguments.joined}')
        new = routed[key]
        if ' '.join(new).split('+')[0].split() != ' '.join(old).split('+')[0].split():
            raise SystemExit(f'net {name} has other pins in the two files')
        entries[key] = new
    with open(arguments.out, 'w') as out:
        out.write('\n'.join(head) + '\n')
        for name in order:
            out.write('\n'.join(entries[name]) + '\n')
        out.write('\n'.join(tail))
    print(f'{len(changed)} routed nets put into {arguments.out}')


if __name__ == '__main__':
    sys.exit(main())
