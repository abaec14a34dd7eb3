#!/usr/bin/env python3
"""Count the routed signal wires of a DEF that cross vertical cut lines, by horizontal layer, within a band of y.

Usage: route_cut.py DEF X1,X2,... Y_LOW,Y_HIGH
"""

import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+(M\d+)\s+(.*)')
LAYERS = ('M2', 'M4', 'M6', 'M8')


def fail(message):
    sys.exit(f'route cut: {message}')


def main():
    if len(sys.argv) != 4:
        fail('usage: route_cut.py DEF X1,X2,... Y_LOW,Y_HIGH')
    path = sys.argv[1]
    try:
        cuts = [float(value) for value in sys.argv[2].split(',')]
        low, high = (float(value) for value in sys.argv[3].split(','))
    except ValueError:
        fail('cut lines and band are numbers in microns')
    counts = {(cut, layer): 0 for cut in cuts for layer in LAYERS}
    units = None
    in_nets = False
    segments = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = float(text.split()[3])
            elif text.startswith('NETS '):
                in_nets = True
            elif text.startswith('END NETS'):
                break
            elif in_nets:
                match = SEGMENT.search(text)
                if not match:
                    continue
                if units is None:
                    fail(f'{path}: wires before the UNITS line')
                layer = match.group(1)
                points = POINT.findall(match.group(2))
                xs, ys = [], []
                for x, y in points:
                    xs.append(xs[-1] if x == '*' else float(x) / units)
                    ys.append(ys[-1] if y == '*' else float(y) / units)
                for index in range(len(xs) - 1):
                    segments += 1
                    if ys[index] != ys[index + 1] or not low <= ys[index] <= high or layer not in LAYERS:
                        continue
                    left, right = sorted((xs[index], xs[index + 1]))
                    for cut in cuts:
                        if left < cut < right:
                            counts[(cut, layer)] += 1
    if not in_nets or not segments:
        fail(f'{path}: no routed wires found')
    for cut in cuts:
        by_layer = ', '.join(f'{layer} {counts[(cut, layer)]}' for layer in LAYERS)
        print(f'x = {cut:.1f} um, y {low:.1f} to {high:.1f} um: {by_layer}, '
              f'total {sum(counts[(cut, layer)] for layer in LAYERS)}')


if __name__ == '__main__':
    main()
