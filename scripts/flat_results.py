#!/usr/bin/env python3
"""Judges the flat timing sessions: slack in every mode and corner, or clock insertion and skew at every corner."""

import argparse
import os
import re
import sys

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
SLACK = re.compile(r'^flat (\w+) (\w+) setup (\S+) ps hold (\S+) ps$', re.M)
CLOCK = re.compile(r'^flat clock (\w+) (\w+) sinks (\d+) insertion (\S+) ps skew (\S+) ps latest (\S+) earliest (\S+)$', re.M)
FAILED = re.compile(r'^FLAT FAIL: (.*)$', re.M)
PARASITICS = re.compile(r'^parasitics: (.*?);', re.M)


def read_logs(paths):
    text = {}
    for path in paths:
        if not os.path.isfile(path):
            text[path] = ''
            continue
        with open(path) as stream:
            text[path] = stream.read()
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('what', choices=('slack', 'clocks'))
    parser.add_argument('--modes', nargs='+', default=['func'])
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--logs', nargs='+', required=True)
    arguments = parser.parse_args()

    logs = read_logs(arguments.logs)
    failures = []
    for path, text in logs.items():
        for message in FAILED.findall(text):
            failures.append('%s: %s' % (os.path.basename(path), message))
        if not text:
            failures.append('%s is missing or empty' % path)
    kinds = sorted({kind for text in logs.values() for kind in PARASITICS.findall(text)})
    print('parasitics: %s' % ('; '.join(kinds) or 'unknown'))

    if arguments.what == 'slack':
        found = {(mode, corner): (float(setup), float(hold))
                 for text in logs.values() for mode, corner, setup, hold in SLACK.findall(text)}
        print('%-6s %-6s %10s %10s' % ('mode', 'corner', 'setup ps', 'hold ps'))
        for mode in arguments.modes:
            for corner in arguments.corners:
                if (mode, corner) not in found:
                    failures.append('no slack for %s at %s' % (mode, corner))
                    continue
                setup, hold = found[(mode, corner)]
                print('%-6s %-6s %10.1f %10.1f' % (mode, corner, setup, hold))
                if setup < 0 or hold < 0:
                    failures.append('%s at %s: setup %.1f ps, hold %.1f ps' % (mode, corner, setup, hold))
    else:
        print('%-6s %-6s %7s %13s %9s' % ('clock', 'corner', 'sinks', 'insertion ps', 'skew ps'))
        for corner in arguments.corners:
            rows = [row for text in logs.values() for row in CLOCK.findall(text) if row[1] == corner]
            if not any(row[0] == 'clk' for row in rows):
                failures.append('no clock figures for clk at %s' % corner)
            for clock, _, sinks, insertion, skew, latest, earliest in rows:
                insertion, skew = float(insertion), float(skew)
                print('%-6s %-6s %7s %13.1f %9.1f' % (clock, corner, sinks, insertion, skew))
                if insertion >= INSERTION_LIMIT_PS:
                    failures.append('%s at %s: insertion %.1f ps at %s, limit %.0f' % (
                        clock, corner, insertion, latest, INSERTION_LIMIT_PS))
                if skew >= SKEW_LIMIT_PS:
                    failures.append('%s at %s: skew %.1f ps from %s to %s, limit %.0f' % (
                        clock, corner, skew, earliest, latest, SKEW_LIMIT_PS))

    for message in failures:
        print('FAIL: %s' % message)
    print('flat %s: %s' % (arguments.what, 'FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
