#!/usr/bin/env python3
"""Endpoint slack histogram and failing path classes, from a table of scripts/endpoint_slack.tcl.

A path class is the pair of register groups at its ends: the start register's and the end register's names
with the bit index and the synthesis suffix taken off (pb_match.range_count[4]$_DFF_PP0_/Q gives
pb_match.range_count), an SRAM pin named by its SRAM's wrapper and pin. Usage:
    slack_classes.py TABLE [--below NS] [--bin NS]
Writes the histogram, then each class with an endpoint below the given slack (0 by default): endpoints,
worst slack, and the most cells on its worst path.
"""
import argparse
import collections
import re
import sys


def register_group(pin):
    """The register or SRAM pin that a path end stands for, without bit index or cell suffix."""
    name = re.sub(r'\$_[A-Z0-9_]+_/[A-Z_]+$', '', pin)
    name = re.sub(r'\[\d+\]', '', name)
    name = re.sub(r'\.macro/', '/', name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('table')
    parser.add_argument('--below', type=float, default=0.0)
    parser.add_argument('--bin', type=float, default=0.05)
    arguments = parser.parse_args()
    rows = []
    with open(arguments.table) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['endpoint', 'startpoint', 'slack_ns', 'cells']:
            sys.exit(f'slack_classes: {arguments.table} has header {header}, expected endpoint_slack.tcl\'s')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4:
                sys.exit(f'slack_classes: line {number} has {len(fields)} fields')
            rows.append((fields[0], fields[1], float(fields[2]), int(fields[3])))
    if not rows:
        sys.exit('slack_classes: no endpoint in the table')
    step = arguments.bin
    counts = collections.Counter()
    for _, _, slack, _ in rows:
        counts[int((slack // step))] += 1
    print(f'endpoints: {len(rows)}, worst slack {min(r[2] for r in rows):+.3f} ns, '
          f'below {arguments.below:+.3f} ns: {sum(1 for r in rows if r[2] < arguments.below)}')
    print('histogram (slack from, to, endpoints):')
    low = min(counts)
    for index in range(low, int(0.5 // step) + 1):
        print(f'  {index * step:+.2f} {(index + 1) * step:+.2f} {counts.get(index, 0)}')
    print(f'  {0.5:+.2f} up      {sum(n for k, n in counts.items() if k > int(0.5 // step))}')
    classes = collections.defaultdict(list)
    for endpoint, startpoint, slack, cells in rows:
        if slack < arguments.below:
            classes[(register_group(startpoint), register_group(endpoint))].append((slack, cells))
    print(f'classes below {arguments.below:+.3f} ns (start -> end: endpoints, worst slack, most cells):')
    for (start, end), members in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        print(f'  {start} -> {end}: {len(members)}, {min(members)[0]:+.3f}, {max(m[1] for m in members)}')


if __name__ == '__main__':
    main()
