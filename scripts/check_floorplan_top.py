#!/usr/bin/env python3
"""Holds the placed top and its flow settings to the floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys

CHANNEL_LIMIT = 12.0
STRIP_UTILIZATION_LIMIT = 0.70
SIGNAL_TOP_LAYER = 'M7'
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
PARTITION_PLACES = {
    'u_part0': ('west', 'north', 'N'),
    'u_part1': ('east', 'north', 'FN'),
    'u_part2': ('west', 'south', 'N'),
    'u_part3': ('east', 'south', 'FN'),
}
PORT_SIDES = [
    ('north', r'slc\d_.*'),
    ('south', r'clk|cmd_.*|tile_.*'),
    ('west', r'apb_.*|pclk|presetn|rst_n|scan_.*|test_mode'),
]
# cells allowed in the channels: the clock trunk and repeaters
CHANNEL_CELLS = r'(BUF|INV|HB|CKINV|TAPCELL)'
# latches where a chain passes between clk and pclk and before scan_out
LOCKUP_LATCH = re.compile(r'(DLL|DHL)x1_ASAP7_75t_\w+$')
# fill and decap of a routed layout, counted nowhere
FILL_CELLS = r'(DECAP|FILLER)'
# a pin's origin lies within this of its edge, and clk within this of the vertical channel's centre line
EDGE = 0.5
CLOCK_OFFSET = 1.0


def fail(failures, message):
    failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif words and words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def section(text, name):
    body = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (name, name), text, re.S | re.M)
    if not body:
        return []
    return [item.strip() for item in re.split(r';\s*\n', body.group(1)) if item.strip().startswith('-')]


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / units for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    components = {}
    for item in section(text, 'COMPONENTS'):
        words = item.split()
        placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', item)
        if placed:
            components[unescape(words[1])] = (words[2], int(placed.group(2)) / units, int(placed.group(3)) / units,
                                              placed.group(4))
    pins = {}
    for item in section(text, 'PINS'):
        name = unescape(item.split()[1])
        layer = re.search(r'\+ LAYER (\w+)', item)
        placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', item)
        if placed and '+ SPECIAL' not in item:
            pins[name] = (layer.group(1) if layer else None, int(placed.group(2)) / units, int(placed.group(3)) / units)
    nets = {}
    for item in section(text, 'NETS'):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', item)]
    regions = {}
    for item in section(text, 'REGIONS'):
        words = item.split()
        box = [int(value) / units for value in re.findall(r'-?\d+', ' '.join(words[2:]))[:4]]
        regions[words[1]] = box
    return die, components, pins, nets, regions


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def check_partitions(components, sizes, failures):
    places = {}
    for name, (column, row, orientation) in PARTITION_PLACES.items():
        if name not in components:
            fail(failures, 'partition %s is not placed' % name)
            continue
        master, x, y, orient = components[name]
        width, height = sizes[master]
        places[name] = (x, y, x + width, y + height)
        if orient != orientation:
            fail(failures, '%s is in %s, not %s' % (name, orient, orientation))
    if len(places) != 4:
        return None
    west, east = places['u_part0'], places['u_part1']
    south = places['u_part2']
    vertical = east[0] - west[2]
    horizontal = west[1] - south[3]
    for label, gap in (('vertical', vertical), ('horizontal', horizontal)):
        if not 0 < gap <= CHANNEL_LIMIT:
            fail(failures, '%s channel is %.3f um, not within (0, %.1f]' % (label, gap, CHANNEL_LIMIT))
    if abs(places['u_part2'][0] - west[0]) > 1e-3 or abs(places['u_part3'][0] - east[0]) > 1e-3:
        fail(failures, 'partition columns are not aligned')
    if abs(places['u_part1'][1] - west[1]) > 1e-3 or abs(places['u_part3'][1] - south[1]) > 1e-3:
        fail(failures, 'partition rows are not aligned')
    print('partitions: 2 x 2, channels %.3f um (vertical) and %.3f um (horizontal)' % (vertical, horizontal))
    return places


def check_pins(pins, die, vertical_centre, settings, failures):
    edges = {'north': lambda x, y: abs(y - die[3]) <= EDGE, 'south': lambda x, y: abs(y - die[1]) <= EDGE,
             'west': lambda x, y: abs(x - die[0]) <= EDGE}
    layers = {'north': settings['pin_layer_vertical'], 'south': settings['pin_layer_vertical'],
              'west': settings['pin_layer_horizontal']}
    counts = {}
    for name, (layer, x, y) in pins.items():
        side = next((side for side, pattern in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if side is None:
            fail(failures, 'port %s has no side in the plan' % name)
            continue
        if not edges[side](x, y):
            fail(failures, 'port %s is not on the %s edge' % (name, side))
        if layer != layers[side]:
            fail(failures, 'port %s is on %s, not %s' % (name, layer, layers[side]))
        counts[side] = counts.get(side, 0) + 1
    if 'clk' in pins and abs(pins['clk'][1] - vertical_centre) > CLOCK_OFFSET:
        fail(failures, 'clk is %.2f um from the vertical channel' % abs(pins['clk'][1] - vertical_centre))
    print('pins: %s' % ', '.join('%s %d' % (side, counts.get(side, 0)) for side, _ in PORT_SIDES))


def check_cells(components, sizes, blocks, channels, regions, settings, failures):
    halo = float(settings['block_halo'])
    units = {}
    for strip, names in re.findall(r'(north|south|west)\s+\{([^}]*)\}', settings['strip_units_text']):
        for unit in names.split():
            units[unit] = strip
    area = {strip: 0.0 for strip in regions}
    in_channel = 0
    for name, (master, x, y, _) in components.items():
        if master not in sizes or master == 'wfp_part' or master.startswith('fakeram') or re.match(FILL_CELLS, master):
            continue
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        for block in blocks:
            grown = (block[0] - halo + EDGE / 10, block[1] - halo + EDGE / 10, block[2] + halo - EDGE / 10,
                     block[3] + halo - EDGE / 10)
            if inside(centre[0], centre[1], grown):
                fail(failures, 'cell %s lies within a block or its halo' % name)
        if any(inside(centre[0], centre[1], channel) for channel in channels):
            in_channel += 1
            if not re.match(CHANNEL_CELLS, master):
                fail(failures, 'cell %s (%s) in a channel is not a buffer or inverter' % (name, master))
            continue
        strip = next((strip for strip, box in regions.items() if inside(centre[0], centre[1], box)), None)
        if strip is None:
            fail(failures, 'cell %s lies outside the strips and channels' % name)
            continue
        area[strip] += width * height
        unit = units.get(name.split('.')[0])
        if unit and unit != strip and '.' in name:
            fail(failures, 'cell %s of a %s unit lies in the %s strip' % (name, unit, strip))
    for strip, box in regions.items():
        utilization = area[strip] / ((box[2] - box[0]) * (box[3] - box[1]))
        print('strip %s: %.1f%% of its area in cells' % (strip, 100 * utilization))
        if utilization > STRIP_UTILIZATION_LIMIT:
            fail(failures, '%s strip is %.1f%% full, over %.0f%%' % (strip, 100 * utilization,
                                                                      100 * STRIP_UTILIZATION_LIMIT))
    print('channels: %d repeaters and clock cells' % in_channel)


def driver(net, outputs):
    for inst, pin in net:
        if inst == 'PIN':
            continue
        if pin in outputs:
            return inst, pin
    return None


def through_buffers(net, nets, net_of, components):
    """The first driver behind a net that is not a buffer or inverter, or a port."""
    while net is not None:
        pins = nets[net]
        for inst, pin in pins:
            if inst == 'PIN' and not pin.startswith('scan_out'):
                return inst, pin
        source = driver(pins, ('Y', 'QN') + tuple('scan_out[%d]' % index for index in range(4)))
        if source is None:
            return None
        inst, pin = source
        if pin != 'Y' or not re.match(r'(BUF|INV|HB|CKINV|CKBUF)', components[inst][0]):
            return source
        net = net_of.get((inst, 'A'))
    return None


def check_chains(components, nets, settings, failures):
    segments = int(settings['scan_segments'])
    first_stages = [pattern.replace('*', '.*') for pattern in settings['first_stage_patterns'].split()]
    net_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = name
    lengths = []
    for chain in range(segments):
        port = 'scan_out[%d]' % chain
        net = net_of.get(('PIN', port))
        count = 0
        last = None
        latch = None
        expected = 'u_part%d' % (1 if chain < 4 else 3)
        while True:
            if net is None:
                fail(failures, 'chain %d is broken behind %s' % (chain, last or port))
                break
            source = driver(nets[net], ('Y', 'QN', 'Q', 'scan_out[%d]' % (chain % 4)))
            if source is None:
                fail(failures, 'chain %d has no driver on net %s' % (chain, net))
                break
            inst, pin = source
            master = components[inst][0]
            if master == 'wfp_part':
                if inst != expected:
                    fail(failures, 'chain %d starts at %s, not %s' % (chain, inst, expected))
                break
            if pin == 'QN':
                # a lock-up latch takes the flop's output straight, as the port does
                if (last is None or latch) and any(re.fullmatch(pattern, inst) for pattern in first_stages):
                    fail(failures, 'chain %d has the synchronizer stage %s before %s' % (chain, inst, latch or port))
                count += 1
                last = inst
                latch = None
                net = net_of.get((inst, 'SI'))
            elif pin == 'Q' and LOCKUP_LATCH.match(master):
                latch = inst
                net = net_of.get((inst, 'D'))
            elif pin == 'Q':
                fail(failures, 'chain %d passes %s, which is no lock-up latch' % (chain, inst))
                break
            else:
                net = net_of.get((inst, 'A'))
        lengths.append(count)
        first = 'u_part%d' % (0 if chain < 4 else 2)
        source = through_buffers(net_of.get((expected, 'scan_in[%d]' % (chain % 4))), nets, net_of, components)
        if source != (first, 'scan_out[%d]' % (chain % 4)):
            fail(failures, 'chain %d does not run from %s into %s' % (chain, first, expected))
        source = through_buffers(net_of.get((first, 'scan_in[%d]' % (chain % 4))), nets, net_of, components)
        if source != ('PIN', 'scan_in[%d]' % chain):
            fail(failures, 'chain %d does not start at scan_in[%d]' % (chain, chain))
    if lengths and max(lengths) - min(lengths) > 1:
        fail(failures, 'top segments are not balanced: %s' % lengths)
    print('chains: %d top segments of %s flops' % (segments, ', '.join(str(length) for length in lengths)))


def check_settings(settings, failures):
    low, high = settings['signal_layers'].split('-')
    if LAYER_ORDER.index(high) > LAYER_ORDER.index(SIGNAL_TOP_LAYER):
        fail(failures, 'signal layers %s reach above %s' % (settings['signal_layers'], SIGNAL_TOP_LAYER))
    clock_high = settings['clock_layers'].split('-')[1]
    if LAYER_ORDER.index(clock_high) > LAYER_ORDER.index(SIGNAL_TOP_LAYER):
        fail(failures, 'clock layers %s reach above %s' % (settings['clock_layers'], SIGNAL_TOP_LAYER))
    widths = [settings['vertical_channel_width'], settings['horizontal_channel_width']]
    for width in widths:
        if float(width) > CHANNEL_LIMIT:
            fail(failures, 'channel width %s um is over %.0f um' % (width, CHANNEL_LIMIT))
    print('settings: signals %s, clock %s, channels %s um (vertical) and %s um (horizontal)' % (
        settings['signal_layers'], settings['clock_layers'], widths[0], widths[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='placed top DEF')
    parser.add_argument('--settings', required=True, help='the top flow settings (setup.tcl)')
    parser.add_argument('--lef', nargs='+', required=True, help='cell, macro and partition LEFs')
    args = parser.parse_args()

    failures = []
    settings = read_settings(args.settings)
    settings['strip_units_text'] = re.search(r'set strip_units \{(.*?)\n\}', open(args.settings).read(), re.S).group(1)
    check_settings(settings, failures)
    sizes = read_lef_sizes(args.lef)
    die, components, pins, nets, regions = read_def(args.def_path)
    for strip in ('north', 'south', 'west'):
        if strip not in regions:
            fail(failures, 'no %s strip' % strip)
    places = check_partitions(components, sizes, failures)
    if places and not failures:
        blocks = list(places.values())
        for name, (master, x, y, orient) in components.items():
            if master.startswith('fakeram7_256x32'):
                width, height = sizes[master]
                blocks.append((x, y, x + width, y + height))
                if orient != 'N' or not inside(x, y, regions['west']):
                    fail(failures, 'pointer macro %s is not in R0 in the west strip' % name)
        west, east, south = places['u_part0'], places['u_part1'], places['u_part2']
        # channel rows run on through the halo bands at both ends, up to the strips and the die's east side
        halo = float(settings['block_halo'])
        channels = [(west[2], south[1] - halo, east[0], west[3] + halo), (regions['west'][2], south[3], die[2], west[1])]
        check_pins(pins, die, (west[2] + east[0]) / 2, settings, failures)
        check_cells(components, sizes, blocks, channels, regions, settings, failures)
        check_chains(components, nets, settings, failures)
    for message in failures[:40]:
        print('FAIL: %s' % message)
    if len(failures) > 40:
        print('FAIL: %d more' % (len(failures) - 40))
    print('floorplan check of %s: %s' % (os.path.basename(args.def_path), 'FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
