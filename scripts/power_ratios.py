#!/usr/bin/env python3
"""Full-load, idle and quarter-load power by level from three flat power runs, and the two ratios against full load."""

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib

# (test, what it measures, the share of full load it may reach)
MEASUREMENTS = (('workload', 'full load', None), ('idle', 'idle', 0.15), ('quarter_load', 'quarter load', 0.40))
ANNOTATED_SHARE = 0.95
CONSISTENCY = 1e-3
SUFFIXES = ('.log', '.json', '.instances.json', '.window', '.seconds')
ANNOTATED = re.compile(r'^Annotated (\d+) pin activities', re.M)
UNANNOTATED = re.compile(r'^unannotated\s+(\d+)$', re.M)
CORNER = re.compile(r'^power corner (\S+)$', re.M)
MACRO_CELL = re.compile(r'^power macro (\S+) (\S+)$', re.M)
MACRO_USE = re.compile(r'^MACRO (\S+) (\d+) (.+)$', re.M)
WINDOW = re.compile(r'^WINDOW ns (\d+) (\d+) cycles (\d+)$', re.M)
ENGINE = re.compile(r'^WINDOW engine commands (\d+) tiles (\d+) tile_beats (\d+) tile_waiting_cycles (\d+)$', re.M)
SLICE = re.compile(r'^WINDOW slice (\d) requests (\d+) request_cycles (\d+) beats (\d+) beat_cycles (\d+)$', re.M)
TIMES = re.compile(r'^(activity|power) (\d+)$', re.M)


class Missing(Exception):
    pass


def macro_milliwatts(paths):
    figures = {}
    for path in paths:
        with open(path, 'rb') as stream:
            figures.update(tomllib.load(stream).get('power', {}).get('macro_mw', {}))
    return figures


def power_corner(path):
    """Sign-off's power corner: [power] corner of the configuration, else the kit's typical one."""
    with open(path, 'rb') as stream:
        return tomllib.load(stream).get('power', {}).get('corner', 'TT')


def group_total(groups, name):
    """Total power in watts of one group of report_power's JSON."""
    for key, value in groups.items():
        if key.lower() == name:
            return float(value['total'] if isinstance(value, dict) else value)
    raise Missing('no group %s in the power report' % name)


def plain(name):
    return name.replace('\\', '')


def read_text(path):
    if not os.path.isfile(path):
        raise Missing('%s is missing' % path)
    return open(path).read()


def read_run(folder, test):
    """Everything one measurement gives, in mW, or Missing."""
    base = os.path.join(folder, test)
    log = read_text(base + '.log')
    failed = re.search(r'^(?:FLAT|POWER) FAIL: (.*)$', log, re.M)
    if failed:
        raise Missing('%s.log: %s' % (base, failed.group(1)))
    annotated = ANNOTATED.search(log)
    unannotated = UNANNOTATED.search(log)
    corner = CORNER.search(log)
    if not annotated or not unannotated or not corner:
        raise Missing('%s.log: no activity annotation or no corner' % base)
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    macro_cells = dict((plain(name), master) for name, master in MACRO_CELL.findall(log))
    if not macro_cells:
        raise Missing('%s.log names no macro' % base)

    groups = json.loads(read_text(base + '.json'))
    cells = 1e3 * (group_total(groups, 'total') - group_total(groups, 'macro') - group_total(groups, 'pad'))
    instances = json.loads(read_text(base + '.instances.json'))
    levels = {}
    for instance in instances:
        name = plain(instance['name'])
        if name in macro_cells:
            continue
        level = name.split('/')[0] if '/' in name else 'top'
        levels[level] = levels.get(level, 0.0) + 1e3 * float(instance['total'])
    if abs(sum(levels.values()) - cells) > CONSISTENCY * cells:
        raise Missing('%s: the cells add up to %.3f mW by instance and %.3f mW by group' % (
            base, sum(levels.values()), cells))

    window = read_text(base + '.window')
    span = WINDOW.search(window)
    engine = ENGINE.search(window)
    slices = sorted((int(k), [int(value) for value in rest]) for k, *rest in SLICE.findall(window))
    uses = MACRO_USE.findall(window)
    if not span or not engine or [k for k, _ in slices] != [0, 1, 2, 3]:
        raise Missing('%s.window has no window, engine or slice counts' % base)
    enabled = {}
    for master in sorted(set(macro_cells.values())):
        edges = [int(count) for name, count, _ in uses if name == master]
        expected = sum(1 for value in macro_cells.values() if value == master)
        if len(edges) != expected:
            raise Missing('%s.window counts %d of the %d %s macros' % (base, len(edges), expected, master))
        enabled[master] = (sum(1 for count in edges if count > 0), expected, sum(edges))

    times = dict((kind, int(seconds)) for kind, seconds in TIMES.findall(read_text(base + '.seconds')))
    if set(times) != {'activity', 'power'}:
        raise Missing('%s.seconds has no wall times' % base)

    return {'annotated': annotated / max(annotated + unannotated, 1), 'corner': corner.group(1), 'cells': cells,
            'levels': levels, 'window': [int(value) for value in span.groups()],
            'engine': [int(value) for value in engine.groups()], 'slices': [values for _, values in slices],
            'enabled': enabled, 'times': times}


def verdicts(reports):
    """Layout and verdict of each level's sign-off run."""
    lines = []
    for path in reports:
        report = json.loads(read_text(path))
        layouts = [(name, digest) for name, digest in report.get('inputs', {}).items() if name.endswith('6_final.def')]
        lines.append('%s, sign-off %s on 6_final.def %s' % (report.get('name', '?'), report.get('verdict', '?'),
                                                            layouts[0][1][:12] if layouts else 'unknown'))
    return lines


def table(runs, macro_power, full, ratios, verdict, arguments):
    levels = ['top'] + sorted(level for level in runs['workload']['levels'] if level != 'top')
    lines = ['.. generated by make check-power from scripts/power_ratios.py; do not edit', '',
             'Power measurements', '==================', '']
    source = 'run %s, ' % arguments.run if arguments.run else ''
    lines += textwrap.wrap(
        'Measured by ``make check-power`` at commit %s on the final netlists of both levels (%s%s), with '
        "sign-off's extracted parasitics and at its power corner, %s.  The clock runs at 1.125 GHz, and each "
        'window below is the one that its bench test prints.  Macros are counted at the figures of the '
        'specification, for each macro whose enable was high at one of its clock edges inside the window.' % (
            arguments.commit, source, '; '.join(verdicts(arguments.reports)), runs['workload']['corner']), 100) + ['']

    lines += ['Workloads', '---------', '']
    rows = [('measurement', 'bench test', 'seed', 'window (ns)', 'cycles', 'engine', 'slice ports')]
    for test, label, _ in MEASUREMENTS:
        run = runs[test]
        commands, tiles, beats, waiting = run['engine']
        engine = '%d commands, %d tiles, %d tile beats' % (commands, tiles, beats)
        if waiting:
            engine += ', %d cycles held' % waiting
        requests = '/'.join(str(values[0]) for values in run['slices'])
        busy = '/'.join('%.0f%%' % (100.0 * values[3] / run['window'][2]) for values in run['slices'])
        ports = '%s requests, response valid %s of cycles' % (requests, busy)
        rows.append((label, 'test=%s' % test, str(arguments.seed), '%d to %d' % tuple(run['window'][:2]),
                     str(run['window'][2]), engine, ports))
    lines += grid(rows)

    lines += ['Power', '-----', '', 'Standard-cell power by level and macro power, in mW.', '']
    header = ('measurement',) + tuple("top's cells" if level == 'top' else level for level in levels) + (
        'standard cells', 'macros enabled', 'macros', 'total', 'share of full load', 'limit')
    rows = [header]
    for test, label, limit in MEASUREMENTS:
        run = runs[test]
        enabled = ', '.join('%d of %d %s' % (count, expected, master.replace('fakeregfile_', '').replace('fakeram7_', ''))
                            for master, (count, expected, _) in sorted(run['enabled'].items()))
        share = '%.1f%%' % (100 * ratios[test]) if test in ratios else 'reference'
        rows.append((label,) + tuple('%.3f' % run['levels'].get(level, 0.0) for level in levels) + (
            '%.3f' % run['cells'], enabled, '%.1f' % macro_power[test], '%.3f' % (run['cells'] + macro_power[test]),
            share, '%.0f%%' % (100 * limit) if limit else ''))
    lines += grid(rows)
    lines += textwrap.wrap(
        'The shares are standard-cell power over full-load power, standard cells and macros, as the '
        'specification defines them (full load %.3f mW).  Taken over the same total, with each '
        "measurement's enabled macros added, idle is %.1f%% and quarter load %.1f%% of full load.  The check "
        'printed power ratios: %s.' % (
            full, 100 * (runs['idle']['cells'] + macro_power['idle']) / full,
            100 * (runs['quarter_load']['cells'] + macro_power['quarter_load']) / full, verdict), 100) + ['']

    lines += ['Wall time', '---------', '', 'Seconds of each step, on the machine that made the table.', '']
    rows = [('measurement', 'bench runs and activity', 'power analysis')]
    for test, label, _ in MEASUREMENTS:
        rows.append((label, str(runs[test]['times']['activity']), str(runs[test]['times']['power'])))
    lines += grid(rows)
    if arguments.build_seconds is not None:
        lines += ['The netlist bench with its activity dump took %d s to build.' % arguments.build_seconds, '']
    return '\n'.join(lines)


def grid(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = ' '.join('=' * width for width in widths)
    out = [rule, ' '.join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    out += [' '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return out + [rule, '']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True, help='folder of the runs, each TEST with the files of SUFFIXES')
    parser.add_argument('--limits', nargs='+', required=True, help='limits files with the macros full-load power')
    parser.add_argument('--config', required=True, help="the top's sign-off configuration, for its power corner")
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--table', help='the generated table to write')
    parser.add_argument('--commit', default='unknown')
    parser.add_argument('--run', default='')
    parser.add_argument('--reports', nargs='*', default=[], help="each level's sign-off report.json")
    parser.add_argument('--build-seconds', type=int)
    arguments = parser.parse_args()

    failures = []
    runs = {}
    try:
        per_macro = macro_milliwatts(arguments.limits)
        corner = power_corner(arguments.config)
        for test, _, _ in MEASUREMENTS:
            runs[test] = read_run(arguments.dir, test)
        masters = set(master for run in runs.values() for master in run['enabled'])
        if masters - set(per_macro):
            raise Missing('no full-load power for macros %s' % ', '.join(sorted(masters - set(per_macro))))
    except (Missing, ValueError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        print('FAIL: %s' % error)
        print('power ratios: FAIL')
        return 1

    macro_power = {}
    for test, label, _ in MEASUREMENTS:
        run = runs[test]
        macro_power[test] = sum(per_macro[master] * count for master, (count, _, _) in run['enabled'].items())
        if run['corner'] != corner:
            failures.append('%s measured at %s, sign-off reads power at %s' % (test, run['corner'], corner))
        if run['annotated'] < ANNOTATED_SHARE:
            failures.append('%s: activity on %.1f%% of the pins, at least %.0f%% needed' % (
                test, 100 * run['annotated'], 100 * ANNOTATED_SHARE))
        print('%-13s %9.3f mW of standard cells (%s), macros %.1f mW (%s), activity on %.1f%% of the pins' % (
            label, run['cells'], ', '.join('%s %.3f' % (level, power) for level, power in sorted(run['levels'].items())),
            macro_power[test], ', '.join('%d of %d %s' % (count, expected, master)
                                         for master, (count, expected, _) in sorted(run['enabled'].items())),
            100 * run['annotated']))

    # each workload is what it claims to be
    if min(values[0] for values in runs['workload']['slices']) == 0:
        failures.append('full load leaves a slice port without requests')
    if runs['idle']['engine'][0] or any(values[0] for values in runs['idle']['slices']):
        failures.append('idle window holds commands or requests')
    if runs['quarter_load']['engine'][1] == 0:
        failures.append('quarter-load window delivers no tile')

    full = runs['workload']['cells'] + macro_power['workload']
    ratios = {}
    print('full load     %9.3f mW: standard cells %.3f, macros %.1f' % (full, runs['workload']['cells'],
                                                                        macro_power['workload']))
    for test, label, limit in MEASUREMENTS:
        if limit is None:
            continue
        ratios[test] = runs[test]['cells'] / full
        print('%-13s %8.1f%% of full load, at most %.0f%%' % (label, 100 * ratios[test], 100 * limit))
        if ratios[test] > limit:
            failures.append('%s at %.1f%% of full load, limit %.0f%%' % (label, 100 * ratios[test], 100 * limit))

    if arguments.table:
        try:
            text = table(runs, macro_power, full, ratios, 'FAIL' if failures else 'PASS', arguments)
        except (Missing, ValueError, KeyError, OSError) as error:
            print('FAIL: %s' % error)
            print('power ratios: FAIL')
            return 1
        with open(arguments.table, 'w') as out:
            out.write(text)
        print('wrote %s' % arguments.table)
    for message in failures:
        print('FAIL: %s' % message)
    print('power ratios: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
