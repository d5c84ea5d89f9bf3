#!/usr/bin/env python3
"""Count the cells, area, registers and clock gates of a flat netlist by unit."""
import argparse
import collections
import gzip
import os
import re
import sys

UNIT = re.compile(r'^(g_lane\[\d+\]\.u_lane|u_[a-z_]+)[./]')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as text:
            for line in text:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--title', required=True)
    parser.add_argument('--source', required=True, help='what made the netlist, for the table header')
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    if not areas:
        sys.exit('UNIT CELLS FAIL: no cell area read from the libraries')

    totals = collections.defaultdict(lambda: [0, 0.0, 0, 0])
    unknown = set()
    macros = 0
    in_module = False
    for line in open(args.netlist):
        if line.startswith('module '):
            in_module = True
            continue
        if not in_module:
            continue
        found = INSTANCE.match(line)
        if not found or found.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        master, name = found.group(1), found.group(2).lstrip('\\')
        if master.startswith('fake'):
            macros += 1
            continue
        if master not in areas:
            unknown.add(master)
            continue
        unit_match = UNIT.match(name)
        unit = unit_match.group(1) if unit_match else 'top'
        if unit.startswith('g_lane'):
            unit = 'lanes'
        elif unit.startswith(('u_icg_', 'u_reset_')):
            unit = 'unit gates, reset synchronizers'
        row = totals[unit]
        row[0] += 1
        row[1] += areas[master]
        row[2] += master.startswith(('DFF', 'SDF'))
        row[3] += master.startswith('ICG')
    if unknown:
        sys.exit('UNIT CELLS FAIL: masters without a Liberty area: ' + ', '.join(sorted(unknown)))
    if not totals:
        sys.exit('UNIT CELLS FAIL: no cell instance read from ' + args.netlist)

    order = sorted(totals, key=lambda unit: (unit == 'top', -totals[unit][0]))
    lines = [args.title, '-' * len(args.title), '',
             'Written by scripts/unit_cells.py from %s.' % args.source, '',
             '.. list-table::', '   :header-rows: 1', '',
             '   * - unit', '     - cells', '     - area (um2)', '     - registers', '     - clock gates']
    total = [0, 0.0, 0, 0]
    for unit in order:
        row = totals[unit]
        lines += ['   * - %s' % unit, '     - {:,}'.format(row[0]), '     - {:,.0f}'.format(row[1]),
                  '     - {:,}'.format(row[2]), '     - {:,}'.format(row[3])]
        total = [a + b for a, b in zip(total, row)]
    lines += ['   * - total', '     - {:,}'.format(total[0]), '     - {:,.0f}'.format(total[1]),
              '     - {:,}'.format(total[2]), '     - {:,}'.format(total[3]), '']
    lines += ['Memories (not counted above): %d.' % macros, '']
    with open(args.out, 'w') as out:
        out.write('\n'.join(lines))
    print('UNIT CELLS: %d cells, %.0f um2, %d registers, %d clock gates in %d units' %
          (total[0], total[1], total[2], total[3], len(totals)))


if __name__ == '__main__':
    main()
