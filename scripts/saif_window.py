#!/usr/bin/env python3
"""Writes the activity of a time window as the difference of two SAIF files dumped from time zero."""

import argparse
import re
import sys

NET = re.compile(r'^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$')
DURATION = re.compile(r'^\s*\(DURATION (\d+)\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)\s*$')


def walk(path):
    """(line, duration, net path and counts) for each line of a SAIF file."""
    scopes = []
    with open(path) as stream:
        for line in stream:
            duration = DURATION.match(line)
            instance = INSTANCE.match(line)
            net = NET.match(line)
            if duration:
                yield line, int(duration.group(1)), None
            elif instance:
                scopes.append(instance.group(1))
                yield line, None, None
            elif net:
                yield line, None, ('/'.join([scope for scope in scopes if scope] + [net.group(2)]),
                                  [int(value) for value in net.groups()[2:]], net)
            else:
                stripped = line.strip()
                if stripped == '(NET':
                    scopes.append(None)
                elif stripped == ')' and scopes:
                    scopes.pop()
                yield line, None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--start', required=True, help='SAIF from time zero to the window start')
    parser.add_argument('--end', required=True, help='SAIF from time zero to the window end')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    before = {}
    start_duration = None
    for _, duration, net in walk(arguments.start):
        if duration is not None:
            start_duration = duration
        if net:
            before[net[0]] = net[1]

    nets = 0
    end_duration = None
    with open(arguments.out, 'w') as out:
        for line, duration, net in walk(arguments.end):
            if duration is not None:
                end_duration = duration
                if start_duration is None or duration <= start_duration:
                    print('saif window: FAIL, durations %s and %s' % (start_duration, duration))
                    return 1
                line = line.replace(str(duration), str(duration - start_duration))
            elif net:
                name, counts, match = net
                earlier = before.get(name, [0] * 6)
                difference = [now - then for now, then in zip(counts, earlier)]
                if min(difference) < 0:
                    print('saif window: FAIL, %s counts down between the files' % name)
                    return 1
                line = '%s(%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))\n' % (
                    (match.group(1), match.group(2)) + tuple(difference))
                nets += 1
            out.write(line)
    if end_duration is None or not nets:
        print('saif window: FAIL, %s holds no duration or no nets' % arguments.end)
        return 1
    print('saif window: %d nets over %d time units' % (nets, end_duration - start_duration))
    return 0


if __name__ == '__main__':
    sys.exit(main())
