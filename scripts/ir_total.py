#!/usr/bin/env python3
"""Adds the two levels' static drop per rail from their sign-off reports and scales it to 1.25 times full load."""

import argparse
import json
import os
import re
import sys

LOAD_SCALE = 1.25
DROP_LIMIT_PCT = 3.0
ITEM = re.compile(r'^drop/(\S+)$')
SHARE = re.compile(r'^\s*([-+0-9.eE]+) %')


class Missing(Exception):
    pass


def rail_drops(path):
    """{rail: drop in % of the supply} from the ir check of one sign-off report."""
    if not os.path.isfile(path):
        raise Missing('%s is missing' % path)
    with open(path) as stream:
        report = json.load(stream)
    check = report.get('checks', {}).get('ir')
    if not check:
        raise Missing('%s has no ir check' % path)
    drops = {}
    for item in check.get('items', []):
        rail = ITEM.match(item.get('name', ''))
        if not rail:
            continue
        share = SHARE.match(item.get('text', ''))
        if not share:
            raise Missing('%s: no drop in "%s: %s"' % (path, item['name'], item.get('text', '')))
        drops[rail.group(1)] = float(share.group(1))
    if not drops:
        first = (check.get('items') or [{}])[0]
        raise Missing('%s: the ir check gives no drop per rail (%s: %s)' % (
            path, first.get('name', check.get('status')), first.get('text', 'no items')[:200]))
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--part', required=True, help="the partition's sign-off report.json")
    parser.add_argument('--top', required=True, help="the top's sign-off report.json")
    arguments = parser.parse_args()

    try:
        part = rail_drops(arguments.part)
        top = rail_drops(arguments.top)
    except (Missing, ValueError) as error:
        print('FAIL: %s' % error)
        print('ir total: FAIL')
        return 1

    failures = 0
    print('%-6s %10s %10s %12s %14s' % ('rail', 'part %', 'top %', 'sum %', 'x%.2f %%' % LOAD_SCALE))
    for rail in sorted(set(part) | set(top)):
        if rail not in part or rail not in top:
            print('FAIL: %s is analysed at one level only' % rail)
            failures += 1
            continue
        total = part[rail] + top[rail]
        scaled = LOAD_SCALE * total
        print('%-6s %10.3f %10.3f %12.3f %14.3f' % (rail, part[rail], top[rail], total, scaled))
        if scaled >= DROP_LIMIT_PCT:
            print('FAIL: %s drops %.3f%% at %.2f times full load, limit %.1f%%' % (rail, scaled, LOAD_SCALE, DROP_LIMIT_PCT))
            failures += 1
    print('ir total: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
