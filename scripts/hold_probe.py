#!/usr/bin/env python3
"""Compares the timers of a hold probe: the capture clock of one output port, and its clock path arc by arc."""

import argparse
import re
import sys

ROW = re.compile(r'^\s*((?:-?\d+\.\d+\s+){2,4})([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
PIN = re.compile(r'^probe pin (\S+) (\S+) (\S+) early (\S+) (\S+) late (\S+) (\S+)$', re.M)
REFERENCE = re.compile(r'^probe reference (\S+) early (\S+) late (\S+)$', re.M)
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack')


class Missing(Exception):
    pass


def path_block(text, endpoint):
    """The report_checks block that ends at this endpoint, or None where the timer found no path."""
    for block in re.split(r'^Startpoint: ', text, flags=re.M)[1:]:
        if re.search(r'^Endpoint: %s\s' % re.escape(endpoint), block, re.M):
            return block
    return None


def capture_rows(block):
    """(pin, time) of each row of the capture clock path, and the slack."""
    rows = []
    slack = None
    section = 0
    for line in block.splitlines():
        if 'data arrival time' in line:
            section = 1
        elif 'data required time' in line:
            section = 2
        match = ROW.match(line)
        if match and section == 1:
            rows.append((match.group(3), float(match.group(1).split()[-1])))
        slack_match = SLACK.match(line)
        if slack_match:
            slack = float(slack_match.group(1))
    return rows, slack


def read_timer(path, port):
    text = open(path).read()
    pins = [(name, cell, direction, float(early), float(late)) for name, cell, direction, early, _, late, _ in
            PIN.findall(text)]
    reference = REFERENCE.search(text)
    if not pins or not reference:
        raise Missing('%s has no clock path of the reference register' % path)
    result = {'pins': pins, 'reference': reference.group(1), 'early': float(reference.group(2)),
              'late': float(reference.group(3)), 'capture': None, 'slack': None}
    block = path_block(text, port)
    if block:
        rows, result['slack'] = capture_rows(block)
        clock_rows = [time for name, time in rows if name == result['reference']]
        if clock_rows:
            result['capture'] = clock_rows[-1]
    return result


def which(figure, timer):
    if figure is None:
        return 'no path to the port'
    for name in ('early', 'late'):
        if abs(figure - timer[name]) < 0.05:
            return 'its %s arrival' % name
    return 'neither arrival'


def figure(value):
    return '%.2f' % value if value is not None else '-'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--port', required=True)
    parser.add_argument('--logs', nargs='+', required=True, help='TIMER=LOG for each session')
    arguments = parser.parse_args()

    timers = {}
    try:
        for entry in arguments.logs:
            name, path = entry.split('=', 1)
            timers[name] = read_timer(path, arguments.port)
    except (Missing, OSError, ValueError) as error:
        print('hold probe: FAIL, %s' % error)
        return 1
    names = list(timers)
    first = timers[names[0]]
    for name in names[1:]:
        if [pin[0] for pin in timers[name]['pins']] != [pin[0] for pin in first['pins']]:
            print('hold probe: FAIL, %s and %s trace different clock paths' % (names[0], name))
            return 1

    print('capture clock of %s at %s (ps)' % (arguments.port, first['reference']))
    print('%-10s %9s %9s %9s %9s  %s' % ('timer', 'capture', 'slack', 'early', 'late', 'capture taken as'))
    for name, timer in timers.items():
        print('%-10s %9s %9s %9.2f %9.2f  %s' % (name, figure(timer['capture']), figure(timer['slack']),
                                                 timer['early'], timer['late'], which(timer['capture'], timer)))

    # each arc's delay, early and late, in every timer
    print()
    print('arc by arc, delay in ps, early / late')
    print('%-48s %-22s' % ('arc', 'cell') + ''.join(' %17s' % name for name in names))
    widest = {'early': 0.0, 'late': 0.0}
    for index in range(1, len(first['pins'])):
        start, end = first['pins'][index - 1][0], first['pins'][index][0]
        kind = 'cell' if first['pins'][index][2] == 'output' else 'wire'
        cells = ' '.join(sorted({first['pins'][index - 1][1], first['pins'][index][1]})) if kind == 'cell' else 'wire'
        delays = []
        for name in names:
            pins = timers[name]['pins']
            delays.append((pins[index][3] - pins[index - 1][3], pins[index][4] - pins[index - 1][4]))
        for position, key in enumerate(('early', 'late')):
            values = [delay[position] for delay in delays]
            widest[key] = max(widest[key], max(values) - min(values))
        label = '%s -> %s' % (start.split('/')[-1] if kind == 'wire' else start, end.split('/')[-1])
        print('%-48s %-22s' % (label[-48:], cells[:22]) + ''.join(' %8.2f/%8.2f' % delay for delay in delays))
    print()
    print('widest spread between timers on one arc: early %.2f ps, late %.2f ps' % (widest['early'], widest['late']))
    print('hold probe: %s' % '; '.join('%s takes %s' % (name, which(timer['capture'], timer))
                                       for name, timer in timers.items()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
