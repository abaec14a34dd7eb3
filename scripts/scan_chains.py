#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys

REPEATER = re.compile(r'(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$')
INVERTER = re.compile(r'(INV|CKINV)\w*_ASAP7_75t_\w+$')
LATCH = re.compile(r'(DHL|DLL)\w*_ASAP7_75t_\w+$')
SCAN_INPUT = 'SI'
SCAN_OUTPUT = 'QN'
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.;=\[\]:]|\d+")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    return [token.rstrip() for token in TOKEN.findall(text)]


def expression(items, widths):
    """Bits of a connection, most significant first."""
    if not items:
        return []
    if items[0] == '{':
        bits = []
        for part in ' '.join(items[1:-1]).split(' , '):
            bits += expression(part.split(), widths)
        return bits
    if len(items) == 1 and items[0] in widths and widths[items[0]][0] != widths[items[0]][1]:
        high, low = widths[items[0]]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (items[0], index) for index in range(high, low + step, step)]
    if len(items) == 4 and items[1] == '[' and items[3] == ']':
        return ['%s[%s]' % (items[0], items[2])]
    return [''.join(items)]


def split_statements(words):
    statement = []
    for word in words:
        if word == ';':
            yield statement
            statement = []
        else:
            statement.append(word)


def parse(paths):
    modules = {}
    words = []
    for path in paths:
        with open(path) as stream:
            words += tokens(stream.read())
    module = None
    for statement in split_statements(words):
        if not statement:
            continue
        if statement[0] == 'endmodule':
            statement = statement[1:]
            module = None
            if not statement:
                continue
        if statement[0] == 'module':
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        keyword = statement[0]
        if keyword in ('input', 'output', 'inout', 'wire'):
            rest = statement[1:]
            width = (0, 0)
            if rest and rest[0] == '[':
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (word for word in rest if word != ','):
                module.widths[name] = width
                if keyword != 'wire':
                    module.ports[name] = keyword
        elif keyword == 'assign':
            equals = statement.index('=')
            left = expression(statement[1:equals], module.widths)
            right = expression(statement[equals + 1:], module.widths)
            module.aliases += list(zip(left, right))
        elif len(statement) > 2 and statement[2] == '(':
            connections = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == '.':
                    pin = body[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(body):
                        if body[end] == '(':
                            depth += 1
                        elif body[end] == ')':
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = expression(body[start:end], module.widths)
                    index = end + 1
                else:
                    index += 1
            module.instances.append((statement[0], statement[1], connections))
    return modules


class Level:
    """Loads of every net of one module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.outputs = {}
        for master, name, connections in module.instances:
            for pin, bits in connections.items():
                if master in modules:
                    child = modules[master]
                    high, low = child.widths.get(pin, (0, 0))
                    if len(bits) > 1 or high != low:
                        step = -1 if high >= low else 1
                        names = ['%s[%d]' % (pin, index) for index in range(high, low + step, step)]
                    else:
                        names = [pin]
                    direction = child.ports.get(pin)
                else:
                    names = [pin]
                    direction = 'output' if pin in ('Y', 'QN', 'Q', 'GCLK') else 'input'
                for bit, port in zip(bits, names):
                    net = self.find(bit)
                    if direction == 'input':
                        self.loads.setdefault(net, []).append((master, name, port))
                    else:
                        self.outputs[(name, port)] = net
        self.scan_flops = {name for master, name, connections in module.instances
                           if master not in modules and SCAN_INPUT in connections}
        self.port_nets = {}
        for port, direction in module.ports.items():
            if direction != 'output':
                continue
            for bit in expression([port], module.widths):
                self.port_nets.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def next_stops(self, net):
        """Scan inputs, lock-up latches, partition scan inputs and output ports that a net reaches through repeaters,
        with parity."""
        stops = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_nets.get(current, []):
                if port.startswith('scan_out'):
                    stops.append(('port', port, parity))
            for master, name, pin in self.loads.get(current, []):
                if master in self.modules and pin.startswith('scan_in'):
                    stops.append(('block', (name, master, pin), parity))
                elif pin == SCAN_INPUT:
                    stops.append(('flop', name, parity))
                elif LATCH.match(master) and pin == 'D':
                    stops.append(('latch', (name, master), parity))
                elif REPEATER.match(master) and pin == 'A' and (name, 'Y') in self.outputs:
                    inverting = 1 if INVERTER.match(master) else 0
                    queue.append((self.outputs[(name, 'Y')], parity ^ inverting))
        return stops


def trace(levels, module_name, start_port, visited):
    """Flops, parity, partition segments, lock-up latches and the scan_out port of the chain that starts at
    start_port."""
    level = levels[module_name]
    chained = visited.setdefault(module_name, set())
    net = start_port
    flops = 0
    own = 0
    parity = 0
    segments = []
    latches = []
    seen = set()
    last_flop = start_port
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = '%s in %s' % (net, module_name)
            if not stops:
                raise NetlistError('chain from %s stops at %s' % (start_port, where))
            raise NetlistError('chain from %s forks at %s into %d loads' % (start_port, where, len(stops)))
        kind, target, step_parity = stops[0]
        parity ^= step_parity
        if kind == 'port':
            return flops, parity, segments, own, latches, target
        if kind == 'latch':
            name, master = target
            if name in seen:
                raise NetlistError('chain from %s loops at %s' % (start_port, name))
            seen.add(name)
            latches.append((name, master, last_flop))
            net = level.outputs.get((name, 'Q'))
            if net is None:
                raise NetlistError('lock-up latch %s has no Q' % name)
            continue
        if kind == 'flop':
            if target in seen:
                raise NetlistError('chain from %s loops at %s' % (start_port, target))
            seen.add(target)
            chained.add(target)
            flops += 1
            own += 1
            last_flop = target
            # the scan flop holds the complement of what it takes in
            parity ^= 1
            net = level.outputs.get((target, SCAN_OUTPUT))
            if net is None:
                raise NetlistError('scan flop %s has no %s' % (target, SCAN_OUTPUT))
            continue
        instance, master, pin = target
        inner_flops, inner_parity, inner_segments, _, inner_latches, exit_port = trace(levels, master, pin, visited)
        flops += inner_flops
        parity ^= inner_parity
        segments.append((instance, pin, exit_port, inner_flops))
        latches += [('%s.%s' % (instance, name), kind, '%s.%s' % (instance, after)) for name, kind, after in inner_latches]
        last_flop = instance
        net = level.outputs.get((instance, exit_port))
        if net is None:
            raise NetlistError('%s of %s drives nothing' % (exit_port, instance))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--plusargs', help='file for the simulation: one +length and +invert per chain')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError('no module %s in %s' % (arguments.top, ' '.join(arguments.netlists)))
        levels = {name: Level(module, modules) for name, module in modules.items()}
        top = modules[arguments.top]
        inputs = expression(['scan_in'], top.widths)
        if 'scan_in' not in top.ports or not inputs:
            raise NetlistError('%s has no scan_in port' % arguments.top)
        chains = []
        visited = {}
        for port in reversed(inputs):
            chains.append((port,) + trace(levels, arguments.top, port, visited))
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print('scan chains: FAIL, %s' % error)
        return 1

    failed = False
    plusargs = ['+chains=%d' % len(chains)]
    exits = set()
    for index, (port, flops, parity, segments, own, latches, exit_port) in enumerate(chains):
        path = ', '.join('%s %s to %s (%d)' % (instance, pin, exit, count) for instance, pin, exit, count in segments)
        print('chain %d: %s to %s, %d flops%s, own segment %d, %s' % (
            index, port, exit_port, flops, (' through ' + path) if path else '', own,
            'inverting' if parity else 'not inverting'))
        for name, master, after in latches:
            print('chain %d: lock-up latch %s (%s) after %s' % (index, name, master, after))
        if exit_port != 'scan_out[%d]' % int(port[8:-1]) or exit_port in exits or flops == 0:
            print('chain %d: FAIL, ends at %s' % (index, exit_port))
            failed = True
        exits.add(exit_port)
        plusargs += ['+length%d=%d' % (index, flops), '+invert%d=%d' % (index, parity)]
    # a flop that has left its chain still shifts, so it is found here or nowhere
    for name in sorted(visited):
        unchained = sorted(levels[name].scan_flops - visited[name])
        if unchained:
            print('scan chains: FAIL, %d scan flops of %s on no chain, %s among them' % (len(unchained), name, unchained[0]))
            failed = True
    if arguments.plusargs:
        with open(arguments.plusargs, 'w') as stream:
            stream.write('\n'.join(plusargs) + '\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
