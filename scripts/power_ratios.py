#!/usr/bin/env python3
"""Idle and quarter-load standard-cell power as shares of full-load power, from three flat power reports."""

import argparse
import json
import os
import re
import sys
import tomllib

LIMITS = {'idle': 0.15, 'quarter_load': 0.40}
ANNOTATED_SHARE = 0.95
MACROS = re.compile(r'^power macros (\S+) (\d+)$', re.M)
ANNOTATED = re.compile(r'^Annotated (\d+) pin activities', re.M)
UNANNOTATED = re.compile(r'^unannotated\s+(\d+)$', re.M)


class Missing(Exception):
    pass


def macro_milliwatts(paths):
    figures = {}
    for path in paths:
        with open(path, 'rb') as stream:
            figures.update(tomllib.load(stream).get('power', {}).get('macro_mw', {}))
    return figures


def read_run(log, report):
    for path in (log, report):
        if not os.path.isfile(path):
            raise Missing('%s is missing' % path)
    text = open(log).read()
    failed = re.search(r'^(?:FLAT|POWER) FAIL: (.*)$', text, re.M)
    if failed:
        raise Missing('%s: %s' % (log, failed.group(1)))
    annotated = ANNOTATED.search(text)
    unannotated = UNANNOTATED.search(text)
    if not annotated or not unannotated:
        raise Missing('%s: no activity annotation' % log)
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    with open(report) as stream:
        groups = json.load(stream)
    return groups, annotated / max(annotated + unannotated, 1), dict((name, int(count)) for name, count in MACROS.findall(text))


def group_total(groups, name):
    """Total power in watts of one group of report_power's JSON."""
    for key, value in groups.items():
        if key.lower() == name:
            return float(value['total'] if isinstance(value, dict) else value)
    raise Missing('no group %s in the power report' % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--dir', required=True, help='folder of the runs: TEST.log and TEST.json for each')
    parser.add_argument('--limits', nargs='+', required=True, help='limits files with the macros full-load power')
    arguments = parser.parse_args()

    failures = []
    cells = {}
    try:
        per_macro = macro_milliwatts(arguments.limits)
        counts = {}
        for test in ('workload', 'quarter_load', 'idle'):
            groups, annotated, counts = read_run(os.path.join(arguments.dir, test + '.log'),
                                                 os.path.join(arguments.dir, test + '.json'))
            if annotated < ANNOTATED_SHARE:
                failures.append('%s: activity on %.1f%% of the pins, at least %.0f%% needed' % (
                    test, 100 * annotated, 100 * ANNOTATED_SHARE))
            # standard cells are everything but the macros and pads
            cells[test] = 1e3 * (group_total(groups, 'total') - group_total(groups, 'macro') - group_total(groups, 'pad'))
            print('%-13s %9.3f mW of standard cells, activity on %.1f%% of the pins' % (test, cells[test], 100 * annotated))
        unknown = sorted(set(counts) - set(per_macro))
        if unknown or not counts:
            raise Missing('no full-load power for macros %s' % ', '.join(unknown or ['at all']))
        macros = sum(per_macro[name] * count for name, count in counts.items())
    except (Missing, ValueError, KeyError, OSError) as error:
        print('FAIL: %s' % error)
        print('power ratios: FAIL')
        return 1

    full = cells['workload'] + macros
    print('full load     %9.3f mW: standard cells %.3f, macros %.3f (%s)' % (
        full, cells['workload'], macros, ', '.join('%d x %s' % (count, name) for name, count in sorted(counts.items()))))
    for test, limit in LIMITS.items():
        share = cells[test] / full
        print('%-13s %8.1f%% of full load, at most %.0f%% (%.1f%% of the standard cells alone)' % (
            test, 100 * share, 100 * limit, 100 * cells[test] / cells['workload']))
        if share > limit:
            failures.append('%s at %.1f%% of full load, limit %.0f%%' % (test, 100 * share, 100 * limit))
    for message in failures:
        print('FAIL: %s' % message)
    print('power ratios: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
