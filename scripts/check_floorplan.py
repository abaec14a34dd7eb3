#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import os
import re
import sys

# sides of the partition's ports, and the macros' places and orientations, as the plan gives them
PORT_SIDES = [
    ('north', r'beat_.*|desc_.*|rel_mask.*|bist_.*'),
    ('south', r'rd_.*|tile_done|tile_error.*'),
    ('east', r'clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*'),
]
MACRO_EDGES = {'fakeregfile_128x64': 'north', 'fakeram7_64x256': 'south'}
TOP_LAYER = 'M6'
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']
PLACED_UTILIZATION_LIMIT = 0.70
UTILIZATION_TOLERANCE = 0.01
# rows narrower than this beside a macro get no taps
MIN_CHANNEL = 14.0
# a pin's origin lies within this of its edge
EDGE = 0.5


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r'\s*set\s+(\w+)\s+(.*?)\s*$', line)
        if match:
            settings[match.group(1)] = match.group(2).strip('{}')
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'SIZE' and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def statements(text, section):
    body = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [item.strip() for item in re.split(r';\s*\n', body.group(1)) if item.strip().startswith('-')]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / units for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for item in statements(text, 'COMPONENTS'):
        words = item.split()
        placed = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', item)
        if placed:
            components[words[1]] = (words[2], int(placed.group(2)) / units, int(placed.group(3)) / units,
                                    placed.group(4), placed.group(1))
        else:
            components[words[1]] = (words[2], None, None, None, None)
    pins = {}
    for item in statements(text, 'PINS'):
        name = item.split()[1]
        layer = re.search(r'\+ LAYER (\S+)', item)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', item)
        use = re.search(r'\+ USE (\w+)', item)
        layers = re.findall(r'\+ LAYER (\S+)', item)
        pins[name] = (layers, int(placed.group(1)) / units if placed else None,
                      int(placed.group(2)) / units if placed else None, use.group(1) if use else 'SIGNAL')
    nets = {}
    for item in statements(text, 'NETS'):
        name = item.split()[1]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', item)
    special_layers = set(re.findall(r'(?:ROUTED|NEW) (M\d|Pad)\b', text[text.find('SPECIALNETS'):]))
    return die, rows, components, pins, nets, special_layers


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        print('%s  %-22s %s' % ('pass' if ok else 'FAIL', name, detail))
        if not ok:
            self.failures += 1


def core_box(rows):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def utilization(components, sizes, core):
    cells = macros = 0.0
    for master, *_ in components.values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master in MACRO_EDGES:
            macros += width * height
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (cells + macros) / core_area, cells, macros, core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='placed', required=True, help='placed DEF')
    parser.add_argument('--floorplan', help='DEF of the floorplan stage, for the starting utilization')
    parser.add_argument('--settings', required=True, help="the block's flow settings")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef_dir = os.path.join(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'), 'lef')
    lefs = [os.path.join(lef_dir, name) for name in ('asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef')]
    lefs += [os.path.join(lef_dir, macro + '.lef') for macro in MACRO_EDGES]
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, nets, special_layers = read_def(arguments.placed)
    check = Check()

    # utilization
    core = core_box(rows)
    if arguments.floorplan:
        _, _, first_components, *_ = read_def(arguments.floorplan)
        start, cells, macros, area = utilization(
            {name: value for name, value in first_components.items() if not value[0].startswith('TAPCELL')},
            sizes, core)
        target = float(settings['starting_utilization'])
        check.result(abs(start - target) <= UTILIZATION_TOLERANCE, 'starting utilization',
                     '%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%'
                     % (100 * start, cells, macros, area, 100 * target))
    placed, cells, macros, area = utilization(components, sizes, core)
    check.result(placed <= PLACED_UTILIZATION_LIMIT, 'placed utilization',
                 '%.1f%% with taps, at most %.0f%%' % (100 * placed, 100 * PLACED_UTILIZATION_LIMIT))

    unplaced = [name for name, value in components.items() if value[1] is None]
    check.result(not unplaced, 'all placed', '%d unplaced instances' % len(unplaced))

    # macros: edge, orientation with the pins facing a channel, and no sliver of rows beside them
    halo = float(settings['macro_halo'])
    boxes = []
    for name, (master, x, y, orient, status) in sorted(components.items()):
        if master not in MACRO_EDGES:
            continue
        width, height = sizes[master]
        boxes.append((name, master, orient, status, (x, y, x + width, y + height)))
    for name, master, orient, status, box in boxes:
        edge = MACRO_EDGES[master]
        on_edge = box[3] >= core[3] - halo if edge == 'north' else box[1] <= core[1] + halo
        check.result(on_edge and status == 'FIXED', 'macro edge', '%s %s on the %s edge' % (master, name, edge))
        # the pins are on the left edge of the unflipped macro, so FN puts them on the east side
        pins_east = orient == 'FN'
        west_gap = box[0] - max([core[0]] + [other[2] for *_, other in boxes
                                             if other[2] <= box[0] and other[1] < box[3] and box[1] < other[3]])
        east_gap = min([core[2]] + [other[0] for *_, other in boxes
                                    if other[0] >= box[2] and other[1] < box[3] and box[1] < other[3]]) - box[2]
        pin_gap, back_gap = (east_gap, west_gap) if pins_east else (west_gap, east_gap)
        ok = orient in ('N', 'FN') and pin_gap >= MIN_CHANNEL and (back_gap < halo + 0.5 or back_gap >= MIN_CHANNEL)
        check.result(ok, 'macro orientation', '%s %s, pins face %s across %.1f um, %.1f um behind' % (
            name, orient, 'east' if pins_east else 'west', pin_gap, back_gap))
    intruders = []
    for name, (master, x, y, orient, status) in components.items():
        if master in MACRO_EDGES or x is None or master.startswith('TAPCELL'):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        for macro_name, *_, box in boxes:
            if x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 and \
               y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3:
                intruders.append((name, macro_name))
    check.result(not intruders, 'keep-outs', '%d cells within %.1f um of a macro%s' % (
        len(intruders), halo, (', first ' + ' in '.join(intruders[0])) if intruders else ''))

    # pins: side by name, and layers
    wrong_side = []
    for name, (layers, x, y, use) in pins.items():
        if use in ('POWER', 'GROUND'):
            continue
        base = name.split('[')[0]
        wanted = [side for side, pattern in PORT_SIDES if re.fullmatch(pattern, base)]
        if x is None:
            wrong_side.append(name + ' unplaced')
            continue
        sides = {'west': x <= die[0] + EDGE, 'east': x >= die[2] - EDGE, 'south': y <= die[1] + EDGE,
                 'north': y >= die[3] - EDGE}
        actual = [side for side, on in sides.items() if on]
        if not wanted or wanted[0] not in actual:
            wrong_side.append('%s on %s' % (name, actual[0] if actual else 'no edge'))
    check.result(not wrong_side, 'pin sides', '%d pins misplaced%s' % (
        len(wrong_side), (', first ' + wrong_side[0]) if wrong_side else ''))
    top_index = LAYER_ORDER.index(TOP_LAYER)
    high_pins = [name for name, (layers, *_rest) in pins.items() if any(LAYER_ORDER.index(l) > top_index for l in layers)]
    supply_pins = [name for name, (layers, x, y, use) in pins.items() if use in ('POWER', 'GROUND')]
    supply_layers = {l for name in supply_pins for l in pins[name][0]}
    check.result(not high_pins, 'pin layers', 'no pin above %s' % TOP_LAYER)
    check.result(supply_layers == {TOP_LAYER}, 'supply pins', 'on %s' % ', '.join(sorted(supply_layers)) if supply_layers else 'none')

    # routing layers: the flow's settings and the grid
    signal_top = settings.get('signal_layers', '').split('-')[-1]
    clock_top = settings.get('clock_layers', '').split('-')[-1]
    layers_ok = signal_top in LAYER_ORDER and clock_top in LAYER_ORDER and \
        LAYER_ORDER.index(signal_top) <= top_index and LAYER_ORDER.index(clock_top) <= top_index
    check.result(layers_ok, 'routing layers', 'signals %s, clocks %s' % (settings.get('signal_layers'), settings.get('clock_layers')))
    grid_ok = special_layers and max(LAYER_ORDER.index(l) for l in special_layers) <= top_index
    check.result(bool(grid_ok), 'grid layers', ', '.join(sorted(special_layers)))

    # scan chains, traced from each scan_in through SI and QN to its scan_out
    chain_count = int(settings['scan_chains'])
    first_stages = settings.get('first_stage_patterns', '').split()
    # repair may put buffers or inverter pairs, clock inverters among them, between a QN and the next SI, so chains are
    # traced through them
    qn_net = {}
    si_loads = {}
    port_of = {}
    repeater_out = {}
    repeater_loads = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == 'PIN':
                port_of.setdefault(net, []).append(pin)
                continue
            master = components.get(instance, ('',))[0]
            if re.match(r'(BUF|INV|HB|CKINV|CKBUF)', master):
                if pin == 'Y':
                    repeater_out[instance] = net
                elif pin == 'A':
                    repeater_loads.setdefault(net, []).append(instance)
            elif pin == 'QN':
                qn_net[instance] = net
            elif pin == 'SI':
                si_loads.setdefault(net, []).append(instance)

    def reached(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        inputs, ports, queue = [], [], [net]
        while queue:
            current = queue.pop()
            inputs += si_loads.get(current, [])
            ports += port_of.get(current, [])
            queue += [repeater_out[r] for r in repeater_loads.get(current, []) if r in repeater_out]
        return inputs, ports

    scan_flops = {name for name, value in components.items() if value[0].startswith('SDFH')}
    seen = set()
    lengths = []
    chain_faults = []
    for chain in range(chain_count):
        start = [net for net, names in port_of.items() if 'scan_in[%d]' % chain in names]
        net = start[0] if start else None
        length = 0
        last = None
        ports = []
        while net is not None:
            following, ports = reached(net)
            if not following:
                break
            if len(following) > 1:
                chain_faults.append('chain %d forks at %s' % (chain, net))
                break
            last = following[0]
            if last in seen:
                chain_faults.append('chain %d loops at %s' % (chain, last))
                break
            seen.add(last)
            length += 1
            net = qn_net.get(last)
        if 'scan_out[%d]' % chain not in ports:
            chain_faults.append('chain %d does not reach scan_out[%d]' % (chain, chain))
        if last and any(re.fullmatch(pattern.replace('*', '.*'), last) for pattern in first_stages):
            chain_faults.append('chain %d ends on a first synchronizer stage %s' % (chain, last))
        lengths.append(length)
    missing = scan_flops - seen
    balanced = lengths and max(lengths) - min(lengths) <= max(1, sum(lengths) // 100)
    check.result(not chain_faults and not missing and len(lengths) == chain_count and balanced, 'scan chains',
                 '%d chains of %s flops, %d scan flops left out%s' % (
                     len(lengths), ', '.join(str(length) for length in lengths), len(missing),
                     (', ' + chain_faults[0]) if chain_faults else ''))

    print('%s: %d of the checks failed' % (arguments.placed, check.failures) if check.failures
          else '%s: floorplan and scan targets met' % arguments.placed)
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
