#!/usr/bin/env python3
"""Draw a global route's congestion report as a PNG map over the die, with the blocks outlined."""

import argparse
import re
import struct
import sys
import zlib


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r'^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die:
        sys.exit(f'congestion map: no DIEAREA in {path}')
    die = [int(value) / units for value in die.groups()]
    blocks = []
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for master, x, y, orient in re.findall(r'- \S+ (\S+).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        blocks.append((int(x) / units, int(y) / units, width, height))
    return die, blocks


def read_report(path):
    entries = []
    text = open(path).read()
    pattern = r'comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)'
    for capacity, usage, over, x1, y1, x2, y2 in re.findall(pattern, text):
        entries.append((int(over), float(x1), float(y1), float(x2), float(y2)))
    if text.count('violation type:') != len(entries):
        sys.exit(f'congestion map: {text.count("violation type:")} entries in {path}, {len(entries)} read')
    return entries


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the blocks and macros to outline')
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=2.0, help='pixels per um')
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, read_sizes(args.lef))
    entries = read_report(args.report)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 32] * width * height)

    def paint(x1, y1, x2, y2, colour, outline=False):
        left, right = int((x1 - die[0]) * scale), int((x2 - die[0]) * scale)
        top, bottom = int((die[3] - y2) * scale), int((die[3] - y1) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                if outline and left < column < right and top < row < bottom:
                    continue
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for x, y, block_width, block_height in blocks:
        paint(x, y, x + block_width, y + block_height, (70, 70, 86))
        paint(x, y, x + block_width, y + block_height, (150, 150, 170), outline=True)

    # one track over is yellow, five or more red
    for over, x1, y1, x2, y2 in entries:
        share = min(over, 5) / 5.0
        paint(x1, y1, x2, y2, (255, int(230 - 200 * share), 0))

    write_png(args.out, width, height, pixels)
    print(f'congestion map: {len(entries)} gcell edges over capacity, {sum(e[0] for e in entries)} tracks, {args.out}')


if __name__ == '__main__':
    main()
