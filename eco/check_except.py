#!/usr/bin/env python3
"""Holds the frozen check's exceptions to the cells that the ECO removed, or prints them with --print."""

import argparse
import sys
import tomllib


def removed_cells(report):
    names = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 2 and fields[0] == 'removed':
            names.append(fields[1])
    if not names:
        sys.exit(f'check_except: no removed cells in {report}')
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True)
    parser.add_argument('--report', required=True, help='the ECO stage cell list')
    parser.add_argument('--print', action='store_true', help='print the except array for the configuration')
    args = parser.parse_args()

    removed = removed_cells(args.report)
    if args.print:
        print('except = [')
        for start in range(0, len(removed), 8):
            print('  ' + ', '.join(f'"{name}"' for name in removed[start:start + 8]) + ',')
        print(']')
        return

    listed = tomllib.load(open(args.config, 'rb')).get('frozen', {}).get('except', [])
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    if missing or extra:
        print(f'check_except: FAIL, {len(missing)} removed cells not listed {missing[:5]}, '
              f'{len(extra)} listed cells not removed {extra[:5]}')
        sys.exit(1)
    print(f'check_except: PASS, {len(removed)} removed cells listed')


if __name__ == '__main__':
    main()
