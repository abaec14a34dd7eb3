#!/usr/bin/env python3
"""Sort the over-full gcell edges of a global route's congestion report by place: the junction at partition 0's
north-west corner, the columns whose edge meets a strap that the rails reach (M3), and the rest. Also gives the share
of all gcell boundaries across the die that meet a strap, against which the columns' share is read.

Usage: congestion_causes.py LABEL=REPORT [LABEL=REPORT ...]; each REPORT has REPORT.layout beside it (route_probe.tcl).
"""

import bisect
import re
import sys

ENTRY = re.compile(r'violation type: (Horizontal|Vertical) congestion\n'
                   r'\tsrcs: [^\n]*\n'
                   r'\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n'
                   r'\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+\n')
# a boundary this close to a strap's centre meets the stack of vias under the strap
NEAR = 0.1


def fail(message):
    sys.exit(f'congestion causes: {message}')


def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    straps = re.search(r'^rail_straps ([\d. ]+)$', text, re.M)
    part = re.search(r'^partition0 ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$', text, re.M)
    die = re.search(r'^die ([\d.]+)$', text, re.M)
    if not straps or not part or not die:
        fail(f'{path} lacks the strap, partition or die line')
    # the centres of the vertical M3 straps, VDD and VSS, as the database has them
    centres = sorted(float(value) for value in straps.group(1).split())
    return centres, [float(value) for value in part.groups()], float(die.group(1))


def strap_distance(x, centres):
    index = bisect.bisect_left(centres, x)
    return min(abs(x - centres[near]) for near in (index - 1, index) if 0 <= near < len(centres))


def summarize(label, path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    entries = ENTRY.findall(text)
    if len(entries) != text.count('violation type:'):
        fail(f'{path}: {text.count("violation type:")} entries, {len(entries)} parsed')
    centres, (part_x1, _, _, part_y2), die_width = read_layout(path + '.layout')
    corner = strap = other = 0
    columns = set()
    gcell = None
    for direction, _, _, over, x1, y1, x2, y2 in entries:
        x1, y1, x2, y2, over = float(x1), float(y1), float(x2), float(y2), int(over)
        gcell = x2 - x1
        if part_x1 - 3 <= x1 <= part_x1 + 3 and part_y2 - 1 <= y1 <= part_y2 + 18:
            corner += over
        elif direction == 'Horizontal' and strap_distance(x2, centres) < NEAR:
            strap += over
            columns.add(round(x2, 2))
        else:
            other += over
    total = corner + strap + other
    print(f'{label}: {total} tracks over on {len(entries)} edges; corner {corner}, strap columns {strap} '
          f'({len(columns)} columns), other {other}')
    return gcell, centres, die_width


def main():
    if len(sys.argv) < 2:
        fail('no report given')
    gcell = None
    for argument in sys.argv[1:]:
        if '=' not in argument:
            fail(f'{argument} is not LABEL=REPORT')
        label, path = argument.split('=', 1)
        size, centres, die_width = summarize(label, path)
        gcell = gcell or size
    if gcell:
        boundaries = [gcell * index for index in range(1, int(die_width / gcell) + 1)]
        near = sum(1 for x in boundaries if strap_distance(x, centres) < NEAR)
        print(f'gcell {gcell:.2f} um: {100 * near / len(boundaries):.0f}% of boundaries lie within {NEAR} um of a '
              f'strap centre')


if __name__ == '__main__':
    main()
