#!/usr/bin/env python3
"""Judges the top's timing model against flat timing, port by port: setup, hold and clock to output."""

import argparse
import os
import re
import sys

# Against flat timing on the same parasitics as the model (the views' own extraction of both levels) the model
# differs only by its tables and by merging a port's paths into one check an edge. On the layouts of runs top-b and
# s8 that was 9.2 ps at most (apb_psel's setup at SS, on the safe side); a driving cell counted into the clock, the
# commonest fault of a written view, moves every arc by about 25 ps.
SAME_PARASITICS_PS = 10.0

# Flat timing on sign-off's extraction reads the same paths through other parasitics. On the same layouts it put the
# port figures up to 23 ps from the model at SS and 19 ps at FF, and scan_en's setup, whose buffer tree crosses the
# die, 52 ps (4.7%) away, since the two extractions part further the more wire a path has. The bar is 30 ps or 5% of
# the figure, whichever is larger; a fast view with the slow corner's clock to output is 290 ps off, a view without
# the clock insertion 300 ps and more.
SIGNOFF_PARASITICS_PS = 30.0
SIGNOFF_PARASITICS_SHARE = 0.05

HEADER = re.compile(r'^ports: (\w+) (\w+)$', re.M)
INPUT = re.compile(r'^port (\w+) (\w+) (\S+) input setup (\S+) hold (\S+)$')
OUTPUT = re.compile(r'^port (\w+) (\w+) (\S+) output late (\S+) early (\S+)$')
FAILED = re.compile(r'^(?:PORTS|FLAT) FAIL: (.*)$', re.M)
FIGURES = {'input': ('setup', 'hold'), 'output': ('late', 'early')}
LABELS = {'setup': 'setup', 'hold': 'hold', 'late': 'clock to output, late', 'early': 'clock to output, early'}
KINDS = ('model', 'flat', 'views')


class Session:
    def __init__(self, path):
        self.path = path
        self.kind = self.corner = None
        self.ports = {}
        self.failures = []
        if not os.path.isfile(path):
            self.failures.append('%s is missing' % path)
            return
        with open(path) as stream:
            text = stream.read()
        for message in FAILED.findall(text):
            self.failures.append('%s: %s' % (os.path.basename(path), message))
        headers = HEADER.findall(text)
        if len(headers) != 1:
            self.failures.append('%s has %d session headers, not one' % (path, len(headers)))
            return
        self.kind, self.corner = headers[0]
        if not re.search(r'^ports: done$', text, re.M):
            self.failures.append('%s ended before its last port' % path)
        for line in text.splitlines():
            if not line.startswith('port '):
                continue
            match = INPUT.match(line) or OUTPUT.match(line)
            if not match:
                self.failures.append('%s: unread line "%s"' % (os.path.basename(path), line))
                continue
            group, clock, name, first, second = match.groups()
            direction = 'input' if match.re is INPUT else 'output'
            values = []
            for value in (first, second):
                try:
                    values.append(None if value == 'none' else float(value))
                except ValueError:
                    self.failures.append('%s: unread figure in "%s"' % (os.path.basename(path), line))
                    values.append(None)
            self.ports[name] = (group, clock, direction, dict(zip(FIGURES[direction], values)))


def worst(figure, values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values) if figure == 'early' else max(values)


def text(value):
    return '%9s' % ('none' if value is None else '%.1f' % value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--logs', nargs='+', required=True)
    arguments = parser.parse_args()

    failures = []
    sessions = {}
    for path in arguments.logs:
        session = Session(path)
        failures.extend(session.failures)
        if session.kind is None:
            continue
        key = (session.kind, session.corner)
        if key in sessions:
            failures.append('two %s sessions at %s: %s and %s' % (key + (sessions[key].path, path)))
        sessions[key] = session

    print('%-6s %-13s %-23s %9s %9s %9s %10s %10s' % (
        'corner', 'group', 'figure', 'model', 'flat', 'views', 'off flat', 'off views'))
    for corner in arguments.corners:
        missing = [kind for kind in KINDS if (kind, corner) not in sessions]
        if missing:
            failures.append('no %s session at %s' % (' or '.join(missing), corner))
            continue
        model, flat, views = (sessions[(kind, corner)] for kind in KINDS)
        for reference in (flat, views):
            for name in sorted(set(model.ports) ^ set(reference.ports)):
                failures.append('%s at %s: port %s is in one session only (%s, %s)' % (
                    reference.kind, corner, name, model.kind if name in model.ports else reference.kind, corner))

        # one row a group and figure: worst of each session, and the largest difference at any one port
        rows = {}
        for name in sorted(model.ports):
            group, clock, direction, figures = model.ports[name]
            for figure, value in figures.items():
                row = rows.setdefault((group, figure), {'model': [], 'flat': [], 'views': [], 'flat_off': 0.0,
                                                        'views_off': 0.0})
                row['model'].append(value)
                for reference, bar_ps, share in ((flat, SIGNOFF_PARASITICS_PS, SIGNOFF_PARASITICS_SHARE),
                                                 (views, SAME_PARASITICS_PS, 0.0)):
                    if name not in reference.ports:
                        continue
                    other = reference.ports[name][3][figure]
                    row[reference.kind].append(other)
                    if (value is None) != (other is None):
                        failures.append('%s at %s: %s of %s is %s in the model and %s in flat timing' % (
                            reference.kind, corner, LABELS[figure], name, 'none' if value is None else '%.1f ps' % value,
                            'none' if other is None else '%.1f ps' % other))
                        continue
                    if value is None:
                        continue
                    off = value - other
                    if abs(off) > abs(row[reference.kind + '_off']):
                        row[reference.kind + '_off'] = off
                    bar = max(bar_ps, share * abs(other))
                    if abs(off) > bar:
                        failures.append('%s at %s: %s of %s is %.1f ps in the model and %.1f ps in flat timing, '
                                        '%.1f ps apart, bar %.1f ps' % (reference.kind, corner, LABELS[figure], name,
                                                                        value, other, abs(off), bar))
        order = {figure: index for index, figure in enumerate(FIGURES['input'] + FIGURES['output'])}
        for (group, figure), row in sorted(rows.items(), key=lambda item: (item[0][0], order[item[0][1]])):
            if worst(figure, row['model']) is None:
                failures.append('model at %s: no port of group %s has a %s figure' % (corner, group, LABELS[figure]))
            print('%-6s %-13s %-23s %s %s %s %10.1f %10.1f' % (
                corner, group, LABELS[figure], text(worst(figure, row['model'])), text(worst(figure, row['flat'])),
                text(worst(figure, row['views'])), row['flat_off'], row['views_off']))
        if not rows:
            failures.append('model at %s: no port figures' % corner)

    shown = failures[:40]
    for message in shown:
        print('FAIL: %s' % message)
    if len(failures) > len(shown):
        print('FAIL: %d more' % (len(failures) - len(shown)))
    print('timing model: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
