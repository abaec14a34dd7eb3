#!/usr/bin/env python3
"""Holds both levels to the SLVT share, the partition's starting utilization and the top's channel widths."""

import argparse
import os
import re
import sys

SLVT_SHARE_LIMIT = 0.28
STARTING_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
CHANNEL_LIMIT = 12.0
CELL = re.compile(r'\w+_ASAP7_75t_(R|L|SL|SRAM)$')
PHYSICAL_ONLY = re.compile(r'(TAPCELL|FILLER|DECAP)')


class Missing(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Missing('%s is missing' % path)
    with open(path) as stream:
        return stream.read()


def lef_areas(lef_dir):
    areas = {}
    for name in ('R', 'L', 'SL'):
        macro = None
        for line in read_text(os.path.join(lef_dir, 'asap7sc7p5t_28_%s_1x_220121a.lef' % name)).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif words and words[0] == 'SIZE' and macro:
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    return areas


def def_masters(path):
    text = read_text(path)
    body = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M)
    if not body:
        raise Missing('%s has no COMPONENTS section' % path)
    return re.findall(r'^\s*-\s+\S+\s+(\S+)', body.group(1), re.M)


def slvt_share(path):
    cells = [master for master in def_masters(path) if CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    if not cells:
        raise Missing('%s holds no standard cells' % path)
    slvt = sum(1 for master in cells if master.endswith('_SL'))
    return slvt, len(cells)


def synthesized_cell_area(path, areas):
    masters = re.findall(r'^\s*(\w+_ASAP7_75t_\w+)\s', read_text(path), re.M)
    unknown = sorted({master for master in masters if master not in areas})
    if not masters or unknown:
        raise Missing('%s: %s' % (path, 'no cells' if not masters else 'no LEF size for ' + ', '.join(unknown[:3])))
    return sum(areas[master] for master in masters), len(masters)


def figure(pattern, path, what):
    match = re.search(pattern, read_text(path), re.M)
    if not match:
        raise Missing('no %s line in %s' % (what, path))
    return [float(value) for value in match.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--part-def', required=True, help="the partition's latest DEF")
    parser.add_argument('--top-def', required=True, help="the top's latest DEF")
    parser.add_argument('--part-synth', required=True, help="the partition's synthesized netlist")
    parser.add_argument('--part-floorplan-report', required=True,
                        help="output of check_floorplan.py given the partition's floorplan DEF")
    parser.add_argument('--top-floorplan-report', required=True, help='output of check_floorplan_top.py')
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7'), 'lef')
    failures = 0

    def result(ok, name, text):
        nonlocal failures
        print('%s  %-22s %s' % ('pass' if ok else 'FAIL', name, text))
        failures += 0 if ok else 1

    for level, path in (('wfp_part', arguments.part_def), ('wfp_top', arguments.top_def)):
        try:
            slvt, total = slvt_share(path)
            result(slvt <= SLVT_SHARE_LIMIT * total, 'slvt share %s' % level,
                   '%.1f%% (%d of %d cells in %s), at most %.0f%%' % (
                       100.0 * slvt / total, slvt, total, os.path.basename(path), 100 * SLVT_SHARE_LIMIT))
        except Missing as error:
            result(False, 'slvt share %s' % level, str(error))

    # macro and core areas are those that the floorplan check reads from the floorplan DEF
    try:
        cells, count = synthesized_cell_area(arguments.part_synth, lef_areas(lef_dir))
        macros, core = figure(r'starting utilization .*?macros ([\d.]+) um2, core ([\d.]+) um2',
                              arguments.part_floorplan_report, 'starting utilization')
        start = (cells + macros) / core
        result(abs(start - STARTING_UTILIZATION) <= UTILIZATION_TOLERANCE, 'starting utilization',
               '%.2f%% (%d synthesized cells %.1f um2, macros %.1f um2, core %.1f um2), %.0f%% within %.1f points' % (
                   100 * start, count, cells, macros, core, 100 * STARTING_UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    except Missing as error:
        result(False, 'starting utilization', str(error))

    try:
        vertical, horizontal = figure(r'^partitions: .*channels ([\d.]+) um \(vertical\) and ([\d.]+) um \(horizontal\)',
                                      arguments.top_floorplan_report, 'channel')
        result(max(vertical, horizontal) <= CHANNEL_LIMIT, 'channel widths',
               '%.3f um vertical, %.3f um horizontal, at most %.0f um' % (vertical, horizontal, CHANNEL_LIMIT))
    except Missing as error:
        result(False, 'channel widths', str(error))

    print('floorplan figures: %s' % ('FAIL, %d missed' % failures if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
