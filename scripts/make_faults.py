#!/usr/bin/env python3
"""Writes a bad copy of a good check input: netlist, RTL, DEF, flat timing log, timing model, power runs or sign-off
report."""

import argparse
import fnmatch
import glob
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_ratios
import scan_chains

REPEATER = scan_chains.REPEATER


class FaultError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise FaultError('input missing: %s' % path)
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, 'w') as stream:
        stream.write(text)


# netlist edits

def statement_span(text, instance):
    match = re.search(r'^\s*\w+\s+' + re.escape(instance) + r'\s*\(', text, re.M)
    if not match:
        raise FaultError('no instance %s in the netlist' % instance)
    end = text.index(');', match.end())
    return match.start(), end + 2


def connection(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(r'\.%s\(\s*([^()]*?)\s*\)' % pin, text[start:end])
    if not match:
        raise FaultError('%s has no pin %s' % (instance, pin))
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = statement_span(text, instance)
    body, count = re.subn(r'\.%s\(\s*[^()]*?\s*\)' % pin, '.%s(%s)' % (pin, net), text[start:end], count=1)
    if not count:
        raise FaultError('%s has no pin %s' % (instance, pin))
    return text[:start] + body + text[end:]


def chain_flops(paths, top, chain, count):
    modules = scan_chains.parse(paths)
    if top not in modules:
        raise FaultError('no module %s in %s' % (top, ' '.join(paths)))
    levels = {name: scan_chains.Level(module, modules) for name, module in modules.items()}
    level = levels[top]
    net = 'scan_in[%d]' % chain
    flops = []
    while len(flops) < count:
        stops = level.next_stops(net)
        if len(stops) != 1 or stops[0][0] == 'port':
            raise FaultError('chain %d of %s has %d flops of its own, not %d' % (chain, top, len(flops), count))
        kind, target, _ = stops[0]
        if kind == 'flop':
            flops.append(target)
            net = level.outputs[(target, scan_chains.SCAN_OUTPUT)]
        else:
            instance, master, pin = target
            exit_port = scan_chains.trace(levels, master, pin, {})[-1]
            net = level.outputs[(instance, exit_port)]
    return flops


def scan_fault(arguments):
    text = read(arguments.netlist)
    flops = chain_flops([arguments.netlist] + arguments.partition, arguments.top, arguments.chain, arguments.position + 2)
    flop = flops[arguments.position]
    if arguments.kind == 'cut':
        text = reconnect(text, flop, 'SI', "1'b0")
        what = 'scan input of %s tied low' % flop
    elif arguments.kind == 'skip':
        following = flops[arguments.position + 1]
        text = reconnect(text, following, 'SI', connection(text, flop, 'SI'))
        text = reconnect(text, flop, 'SI', "1'b0")
        what = '%s taken out of its chain, %s fed from its scan input' % (flop, following)
    else:
        text = reconnect(text, flop, 'SE', "1'b0")
        what = 'scan enable of %s tied low' % flop
    write(arguments.out, text)
    return '%s, flop %d of chain %d: %s' % (arguments.top, arguments.position, arguments.chain, what)


def reset_fault(arguments):
    text = read(arguments.netlist)
    modules = scan_chains.parse([arguments.netlist])
    module = modules[arguments.top]
    level = scan_chains.Level(module, modules)
    instances = {name: (master, connections) for master, name, connections in module.instances}
    drivers = {net: name for (name, pin), net in level.outputs.items()}

    def named(prefix):
        found = [name for name in instances if name.lstrip('\\').startswith(prefix + '$')]
        if len(found) != 1:
            raise FaultError('%d registers named %s' % (len(found), prefix))
        return found[0]

    register = named(arguments.register)
    reset_register = named(arguments.reset_register)

    # a sync reset is an AND gate in front of D, one input of which comes from the reset register through repeaters
    def from_reset(net):
        for _ in range(64):
            driver = drivers.get(level.find(net))
            if driver == reset_register:
                return True
            if driver is None or not REPEATER.match(instances[driver][0]):
                return False
            net = instances[driver][1]['A'][0]
        return False

    gate = drivers.get(level.find(instances[register][1]['D'][0]))
    if gate is None or not instances[gate][0].startswith('AND2'):
        raise FaultError('D of %s is not driven by an AND gate' % register)
    inputs = [pin for pin in ('A', 'B') if not from_reset(instances[gate][1][pin][0])]
    if len(inputs) != 1:
        raise FaultError('no single reset input on %s in front of %s' % (gate, register))
    data = connection(text, gate, inputs[0])
    write(arguments.out, reconnect(text, register, 'D', data))
    return '%s: reset gate %s bypassed, D taken from %s' % (register, gate, data)


def rtl_reset_fault(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for path in glob.glob(os.path.join(arguments.rtl, '*.v')):
        shutil.copy(path, arguments.out)
    target = os.path.join(arguments.out, arguments.file)
    lines = read(target).splitlines(keepends=True)
    constant = re.compile(r"^\s*%s\s*<=\s*\d+'[bdh][0-9a-fA-F_]+\s*;\s*$" % re.escape(arguments.register))
    matches = [index for index, line in enumerate(lines) if constant.match(line)]
    if len(matches) != 1:
        raise FaultError('%d constant assignments to %s in %s' % (len(matches), arguments.register, arguments.file))
    removed = lines.pop(matches[0]).strip()
    write(target, ''.join(lines))
    return '%s: "%s" removed from the reset branch' % (arguments.file, removed)


# report and log edits

def drop_line(arguments):
    lines = read(arguments.input).splitlines(keepends=True)
    pattern = re.compile(arguments.pattern)
    kept = [line for line in lines if not pattern.search(line)]
    if len(kept) == len(lines):
        raise FaultError('no line matches "%s" in %s' % (arguments.pattern, arguments.input))
    write(arguments.out, ''.join(kept))
    return '%d line(s) matching "%s" removed from %s' % (len(lines) - len(kept), arguments.pattern,
                                                         os.path.basename(arguments.input))


def flat_log(arguments):
    text = read(arguments.log)
    field, value = arguments.set.split('=')
    if field in ('setup', 'hold'):
        line = re.compile(r'^(flat \w+ %s .*\b%s )(\S+)( ps.*)$' % (arguments.corner, field), re.M)
    else:
        line = re.compile(r'^(flat clock \w+ %s .*\b%s )(\S+)( ps.*)$' % (arguments.corner, field), re.M)
    match = line.search(text)
    if not match:
        raise FaultError('no %s figure at %s in %s' % (field, arguments.corner, arguments.log))
    write(arguments.out, text[:match.start(2)] + value + text[match.end(2):])
    return '%s at %s set from %s to %s ps in %s' % (field, arguments.corner, match.group(2), value,
                                                      os.path.basename(arguments.log))


def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise FaultError('unbalanced group at character %d' % start)


def liberty_arc(arguments):
    text = read(arguments.lib)
    number = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')
    pieces = []
    done = 0
    pins = 0
    groups = 0
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        if match.start() < done or not fnmatch.fnmatch(match.group(1), arguments.pins):
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        changed = []
        position = 0
        before = groups
        for timing in re.finditer(r'\btiming\(\)\s*\{', body):
            if timing.start() < position:
                continue
            timing_end = group_end(body, timing.start())
            group = body[timing.start():timing_end]
            if re.search(r'timing_type : %s;' % re.escape(arguments.timing_type), group):
                group = re.sub(r'values\(([^)]*)\)', lambda values: 'values(%s)' % number.sub(
                    lambda value: '%g' % (float(value.group(0)) + arguments.add), values.group(1)), group)
                groups += 1
            changed.append(body[position:timing.start()] + group)
            position = timing_end
        changed.append(body[position:])
        pieces.append(text[done:match.start()] + ''.join(changed))
        done = end
        pins += groups > before
    if not groups:
        raise FaultError('no %s arc on pins %s in %s' % (arguments.timing_type, arguments.pins, arguments.lib))
    pieces.append(text[done:])
    write(arguments.out, ''.join(pieces))
    return '%s arcs of %d pins matching %s moved by %+.1f ps in %s (%d timing groups)' % (
        arguments.timing_type, pins, arguments.pins, arguments.add, os.path.basename(arguments.lib), groups)


def copy_power_runs(source, out):
    os.makedirs(out, exist_ok=True)
    for test, _, _ in power_ratios.MEASUREMENTS:
        for suffix in power_ratios.SUFFIXES:
            path = os.path.join(source, test + suffix)
            if not os.path.isfile(path):
                raise FaultError('input missing: %s' % path)
            shutil.copy(path, out)


def power_copy(arguments):
    copy_power_runs(arguments.dir, arguments.out)
    return 'good copy of the power runs'


def power_share(arguments):
    """Raises one measurement's standard-cell power to a share of full load, in its groups and on one of its cells."""
    copy_power_runs(arguments.dir, arguments.out)
    per_macro = power_ratios.macro_milliwatts(arguments.limits)
    full_run = power_ratios.read_run(arguments.out, 'workload')
    full = full_run['cells'] + sum(per_macro[master] * count for master, (count, _, _) in full_run['enabled'].items())
    run = power_ratios.read_run(arguments.out, arguments.test)
    added = arguments.share * full - run['cells']
    if added <= 0:
        raise FaultError('%s is already at %.1f%% of full load' % (arguments.test, 100 * run['cells'] / full))

    path = os.path.join(arguments.out, arguments.test + '.json')
    groups = json.loads(read(path))
    for key in groups:
        if key.lower() in ('total', 'combinational'):
            groups[key]['total'] = float(groups[key]['total']) + added / 1e3
    write(path, json.dumps(groups, indent=2) + '\n')

    path = os.path.join(arguments.out, arguments.test + '.instances.json')
    instances = json.loads(read(path))
    macros = set(name for name, _ in power_ratios.MACRO_CELL.findall(read(os.path.join(arguments.out, arguments.test + '.log'))))
    cell = next((instance for instance in instances if '/' not in instance['name'] and instance['name'] not in macros), None)
    if cell is None:
        raise FaultError('no cell of the top in %s' % path)
    cell['total'] = float(cell['total']) + added / 1e3
    write(path, json.dumps(instances, indent=1) + '\n')
    return '%s standard cells raised from %.1f%% to %.0f%% of full load, %.3f mW added on %s' % (
        arguments.test, 100 * run['cells'] / full, 100 * arguments.share, added, cell['name'])


def power_field(arguments):
    copy_power_runs(arguments.dir, arguments.out)
    path = os.path.join(arguments.out, arguments.test + '.json')
    groups = json.loads(read(path))
    keys = [key for key in groups if key.lower() == arguments.group]
    if not keys:
        raise FaultError('no group %s in %s' % (arguments.group, path))
    del groups[keys[0]]
    write(path, json.dumps(groups, indent=2) + '\n')
    return 'group %s removed from %s.json' % (keys[0], arguments.test)


def power_missing(arguments):
    copy_power_runs(arguments.dir, arguments.out)
    os.remove(os.path.join(arguments.out, arguments.file))
    return '%s removed from the power runs' % arguments.file


def power_macros(arguments):
    copy_power_runs(arguments.dir, arguments.out)
    path = os.path.join(arguments.out, arguments.test + '.window')
    lines = read(path).splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith('MACRO %s ' % arguments.master)]
    if len(kept) == len(lines):
        raise FaultError('no %s counts in %s' % (arguments.master, path))
    write(path, ''.join(kept))
    return 'enable counts of the %d %s macros removed from %s.window' % (
        len(lines) - len(kept), arguments.master, arguments.test)


def ir_drop(arguments):
    report = json.loads(read(arguments.report))
    items = report.get('checks', {}).get('ir', {}).get('items', [])
    drops = [item for item in items if re.match(r'^drop/', item.get('name', ''))]
    if arguments.rail:
        drops = [item for item in drops if item['name'] == 'drop/' + arguments.rail]
    if not drops:
        raise FaultError('no ir drop item in %s' % arguments.report)
    item = drops[0]
    before = item.get('text', '')
    if not re.match(r'^\s*[-+0-9.eE]+ %', before):
        raise FaultError('no drop in "%s: %s"' % (item['name'], before))
    item['text'] = re.sub(r'^\s*[-+0-9.eE]+', '%.3f' % arguments.percent, before, count=1)
    write(arguments.out, json.dumps(report, indent=2) + '\n')
    return '%s raised from %s to %.3f %%' % (item['name'], before.split('%')[0].strip(), arguments.percent)


def ir_remove(arguments):
    report = json.loads(read(arguments.report))
    if 'ir' not in report.get('checks', {}):
        raise FaultError('no ir check in %s' % arguments.report)
    del report['checks']['ir']
    write(arguments.out, json.dumps(report, indent=2) + '\n')
    return 'ir check removed from %s' % os.path.basename(arguments.report)


def channel(arguments):
    text = read(arguments.def_file)
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    width = None
    for line in read(arguments.lef).splitlines():
        match = re.match(r'\s*SIZE ([\d.]+) BY ([\d.]+)', line)
        if match:
            width = float(match.group(1))
            break
    if width is None:
        raise FaultError('no SIZE in %s' % arguments.lef)

    def origin(name):
        pattern = re.compile(r'(^\s*-\s+%s\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))' % name, re.M)
        match = pattern.search(text)
        if not match:
            raise FaultError('%s is not placed in %s' % (name, arguments.def_file))
        return pattern, int(match.group(2))

    _, west = origin('u_part0')
    _, east = origin('u_part1')
    before = (east - west) / units - width
    shift = round((arguments.width - before) * units)
    for name in ('u_part1', 'u_part3'):
        pattern, x = origin(name)
        text = pattern.sub(lambda match: match.group(1) + str(int(match.group(2)) + shift) + match.group(3), text, count=1)
    write(arguments.out, text)
    return 'u_part1 and u_part3 moved east %.3f um, vertical channel %.3f um to %.3f um' % (
        shift / units, before, before + shift / units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('scan', help='one scan flop cut out, bypassed or held out of shift')
    command.add_argument('kind', choices=('cut', 'skip', 'enable'))
    command.add_argument('--netlist', required=True)
    command.add_argument('--top', required=True)
    command.add_argument('--partition', nargs='*', default=[], help="the partition's netlist, for a fault at the top")
    command.add_argument('--chain', type=int, default=0)
    command.add_argument('--position', type=int, default=100)
    command.add_argument('--out', required=True)
    command.set_defaults(action=scan_fault)

    command = commands.add_parser('reset', help="one register's synchronous reset bypassed in a netlist")
    command.add_argument('--netlist', required=True)
    command.add_argument('--top', required=True)
    command.add_argument('--register', required=True)
    command.add_argument('--reset-register', default='rst_n_q')
    command.add_argument('--out', required=True)
    command.set_defaults(action=reset_fault)

    command = commands.add_parser('rtl-reset', help="one register's reset value removed from a copy of the RTL")
    command.add_argument('--rtl', required=True)
    command.add_argument('--file', required=True)
    command.add_argument('--register', required=True)
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=rtl_reset_fault)

    command = commands.add_parser('drop-line', help='lines of a log or report removed')
    command.add_argument('--input', required=True)
    command.add_argument('--pattern', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(action=drop_line)

    command = commands.add_parser('flat-log', help='one figure of a flat timing log changed')
    command.add_argument('--log', required=True)
    command.add_argument('--corner', required=True)
    command.add_argument('--set', required=True, help='setup, hold, insertion or skew, =VALUE in ps')
    command.add_argument('--out', required=True)
    command.set_defaults(action=flat_log)

    command = commands.add_parser('liberty-arc', help="one kind of arc of some pins moved in a copy of a timing model")
    command.add_argument('--lib', required=True)
    command.add_argument('--pins', required=True, help='pattern of pin names')
    command.add_argument('--timing-type', required=True, help='such as hold_rising, setup_rising or rising_edge')
    command.add_argument('--add', type=float, required=True, help='ps, added to every value of those arcs')
    command.add_argument('--out', required=True)
    command.set_defaults(action=liberty_arc)

    command = commands.add_parser('power-copy', help='the power runs copied unchanged')
    command.add_argument('--dir', required=True)
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=power_copy)

    command = commands.add_parser('power-share', help="one measurement's standard-cell power set to a share of full load")
    command.add_argument('--dir', required=True)
    command.add_argument('--limits', nargs='+', required=True)
    command.add_argument('--test', default='idle')
    command.add_argument('--share', type=float, default=0.20)
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=power_share)

    command = commands.add_parser('power-field', help='one group removed from a power report')
    command.add_argument('--dir', required=True)
    command.add_argument('--test', default='workload')
    command.add_argument('--group', default='macro')
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=power_field)

    command = commands.add_parser('power-missing', help='one file of the power runs removed')
    command.add_argument('--dir', required=True)
    command.add_argument('--file', required=True)
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=power_missing)

    command = commands.add_parser('power-macros', help="one master's enable counts removed from a window file")
    command.add_argument('--dir', required=True)
    command.add_argument('--test', default='workload')
    command.add_argument('--master', required=True)
    command.add_argument('--out', required=True, help='folder')
    command.set_defaults(action=power_macros)

    command = commands.add_parser('ir-drop', help="one rail's static drop set in a sign-off report")
    command.add_argument('--report', required=True)
    command.add_argument('--rail')
    command.add_argument('--percent', type=float, default=2.5)
    command.add_argument('--out', required=True)
    command.set_defaults(action=ir_drop)

    command = commands.add_parser('ir-remove', help='the ir check removed from a sign-off report')
    command.add_argument('--report', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(action=ir_remove)

    command = commands.add_parser('channel', help="the top's vertical channel widened in a copy of its DEF")
    command.add_argument('--def', dest='def_file', required=True)
    command.add_argument('--lef', required=True, help="the partition's LEF")
    command.add_argument('--width', type=float, default=12.5)
    command.add_argument('--out', required=True)
    command.set_defaults(action=channel)

    arguments = parser.parse_args()
    try:
        print(arguments.action(arguments))
    except (FaultError, scan_chains.NetlistError, power_ratios.Missing, OSError, ValueError, KeyError) as error:
        print('FAULT NOT MADE: %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
