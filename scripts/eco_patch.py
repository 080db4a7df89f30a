#!/usr/bin/env python3
# Metal-only ECO patch

import argparse
import collections
import hashlib
import math
import re
import sys
import time

import numpy


# Read the cell library
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in open(path):
            text = line.strip()
            head = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if head:
                cell = {'pins': {}, 'kind': 'comb'}
                cells[head.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                head = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if head and depth == cell_depth + 1:
                    pin = {'direction': None, 'function': None, 'bus': head.group(1) == 'bus'}
                    cell['pins'][head.group(2)] = pin
                    pin_depth = depth
                elif re.match(r'(ff|ff_bank)\s*\(', text) and depth == cell_depth + 1:
                    cell['kind'] = 'ff'
                elif re.match(r'latch\s*\(', text) and depth == cell_depth + 1:
                    cell['kind'] = 'latch'
                elif text.startswith('clock_gating_integrated_cell'):
                    cell['kind'] = 'icg'
                elif pin is not None and depth == pin_depth + 1:
                    value = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                    if value:
                        pin[value.group(1)] = value.group(2).strip()
            depth += text.count('{') - text.count('}')
            if cell is not None and depth <= cell_depth:
                cell = None
            if pin is not None and depth <= pin_depth:
                pin = None
    for cell in cells.values():
        outputs = [name for name, pin in cell['pins'].items() if pin['direction'] == 'output']
        if cell['kind'] == 'comb' and (not outputs or any(cell['pins'][name]['function'] is None for name in outputs)):
            cell['kind'] = 'macro' if outputs else 'phys'
    return cells


# Turn a Liberty function into Python
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_not():
        if peek() == '!':
            take()
            return '(M ^ ' + parse_not() + ')'
        term = parse_atom()
        while peek() == "'":
            take()
            term = '(M ^ ' + term + ')'
        return term

    def parse_atom():
        token = take()
        if token == '(':
            term = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function ' + text)
            return term
        if token == '0':
            return '0'
        if token == '1':
            return 'M'
        if token not in inputs:
            raise ValueError('unknown pin %s in %s' % (token, text))
        return 'v[%d]' % inputs.index(token)

    body = parse_or()
    if position[0] != len(tokens):
        raise ValueError('unparsed function ' + text)
    return eval('lambda v, M: ' + body), body


# Read a flat netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.ports = {}
        source = open(path).read()
        source = re.sub(r'/\*.*?\*/', ' ', source, flags=re.S)
        source = re.sub(r'//[^\n]*', ' ', source)
        tokens = TOKEN.findall(source)
        index = 0
        self.widths = {}
        while index < len(tokens):
            token = tokens[index]
            if token == 'module':
                self.module = net_name(tokens[index + 1])
                while tokens[index] != ';':
                    index += 1
            elif token in ('input', 'output', 'wire', 'inout'):
                end = tokens.index(';', index)
                words = tokens[index + 1:end]
                low = high = None
                if words and words[0] == '[':
                    high, low = int(words[1]), int(words[3])
                    words = words[5:]
                for word in words:
                    if word == ',':
                        continue
                    name = net_name(word)
                    if token != 'wire':
                        if low is None:
                            self.ports[name] = token
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports['%s[%d]' % (name, bit)] = token
                    if low is not None:
                        self.widths[name] = (high, low)
                index = end
            elif token == 'endmodule':
                pass
            elif token == 'assign':
                raise ValueError('assign statements are not read: ' + ' '.join(tokens[index:index + 6]))
            elif token in library or (index + 2 < len(tokens) and tokens[index + 2] == '('):
                master = token
                name = net_name(tokens[index + 1])
                end = index + 3
                pins = {}
                while tokens[end] != ';':
                    if tokens[end] == '.':
                        pin = tokens[end + 1]
                        close, nets = self.read_connection(tokens, end + 3)
                        pins[pin] = nets
                        end = close
                    end += 1
                self.cells[name] = (master, pins)
                index = end
            index += 1
        self.link()

    # Read the nets of one connection, most significant first
    def read_connection(self, tokens, index):
        nets = []
        depth = 0
        while True:
            token = tokens[index]
            if token == '(':
                depth += 1
            elif token == ')':
                if depth == 0:
                    return index, nets
                depth -= 1
            elif token in ('{', '}', ','):
                pass
            elif token == '[':
                bits = [int(tokens[index + 1])]
                if tokens[index + 2] == ':':
                    bits = [int(tokens[index + 1]), int(tokens[index + 3])]
                    index += 2
                base = nets.pop()
                if len(bits) == 1:
                    nets.append('%s[%d]' % (base, bits[0]))
                else:
                    step = -1 if bits[0] > bits[1] else 1
                    nets.extend('%s[%d]' % (base, bit) for bit in range(bits[0], bits[1] + step, step))
                index += 2
            elif re.match(r"\d+'", token):
                value = token.split("'")[1][1:].replace('_', '')
                base = {'b': 2, 'h': 16, 'd': 10}[token.split("'")[1][0].lower()]
                width = int(token.split("'")[0])
                number = int(value, base)
                nets.extend("1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width)))
            else:
                name = net_name(token)
                if name in self.widths and (index + 1 >= len(tokens) or tokens[index + 1] != '['):
                    high, low = self.widths[name]
                    step = -1 if high > low else 1
                    nets.extend('%s[%d]' % (name, bit) for bit in range(high, low + step, step))
                else:
                    nets.append(name)
            index += 1

    # Bind pins to nets, bus pins bit by bit
    def link(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for name, (master, pins) in self.cells.items():
            cell = self.library.get(master)
            if cell is None:
                raise ValueError('cell %s of %s is not in the library' % (master, name))
            for pin, nets in pins.items():
                if len(nets) == 1 and not cell['pins'].get(pin, {}).get('bus'):
                    bits = [(pin, nets[0])]
                else:
                    bits = [('%s[%d]' % (pin, len(nets) - 1 - k), net) for k, net in enumerate(nets)]
                for pin_bit, net in bits:
                    direction = cell['pins'].get(pin, {}).get('direction')
                    if direction is None:
                        raise ValueError('pin %s of %s has no direction' % (pin, master))
                    self.pin_net[(name, pin_bit)] = net
                    if direction == 'output':
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)
            else:
                self.loads[port].append(('', port))

    def kind(self, name):
        return self.library[self.cells[name][0]]['kind']

    def master(self, name):
        return self.cells[name][0]


# Draw the random patterns
# Each source takes the same value in both netlists. A bus takes, pattern by
# pattern, random bits, a small number, a block and register address, 0, all
# ones or one bit set, so that address decodes and wide compares are met. Single bits lean towards
# 0 or 1 in some blocks of patterns.
class Patterns:
    def __init__(self, blocks, seed):
        self.blocks = blocks
        self.width = blocks * 4096
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.buses = {}

    def generator(self, text):
        digest = hashlib.sha256(('%d/%s' % (self.seed, text)).encode()).digest()
        return numpy.random.default_rng(int.from_bytes(digest[:8], 'little'))

    def pack(self, bits):
        return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')

    def bus(self, base):
        if base not in self.buses:
            generator = self.generator('bus ' + base)
            count = self.width
            random = generator.integers(0, 1 << 62, count, dtype=numpy.uint64) ^ \
                (generator.integers(0, 4, count, dtype=numpy.uint64) << numpy.uint64(62))
            small = generator.integers(0, 64, count, dtype=numpy.uint64)
            fields = (generator.integers(0, 8, count, dtype=numpy.uint64) << numpy.uint64(8)) | \
                generator.integers(0, 64, count, dtype=numpy.uint64)
            single = numpy.left_shift(numpy.uint64(1), generator.integers(0, 64, count, dtype=numpy.uint64))
            everything = numpy.full(count, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
            mode = generator.random(count)
            values = numpy.where(mode < 0.30, random,
                     numpy.where(mode < 0.50, small,
                     numpy.where(mode < 0.65, fields,
                     numpy.where(mode < 0.75, numpy.uint64(0),
                     numpy.where(mode < 0.85, everything,
                     numpy.where(mode < 0.93, single, ~small))))))
            self.buses[base] = values
        return self.buses[base]

    def value(self, name):
        if name == "1'b0":
            return 0
        if name == "1'b1":
            return self.mask
        match = re.match(r'(.*)\[(\d+)\](.*)$', name)
        if match and int(match.group(2)) < 64:
            values = self.bus(match.group(1) + '[]' + match.group(3))
            return self.pack(((values >> numpy.uint64(int(match.group(2)))) & numpy.uint64(1)).astype(bool))
        generator = self.generator(name)
        levels = numpy.array([0.5, 0.5, 0.1, 0.9, 0.02, 0.98])
        chances = numpy.repeat(levels[generator.integers(0, len(levels), self.blocks)], 4096)
        return self.pack(generator.random(self.width) < chances)


# Simulate a netlist's logic between registers
class Logic:
    def __init__(self, netlist, patterns, held):
        self.netlist = netlist
        self.patterns = patterns
        self.functions = {}
        library = netlist.library
        for master in set(master for master, _ in netlist.cells.values()):
            cell = library[master]
            if cell['kind'] != 'comb':
                continue
            inputs = sorted(name for name, pin in cell['pins'].items() if pin['direction'] == 'input')
            outputs = {name: compile_function(pin['function'], inputs)
                       for name, pin in cell['pins'].items() if pin['direction'] == 'output'}
            self.functions[master] = (inputs, outputs)
        self.value = {}
        for net, (cell, pin) in netlist.driver.items():
            if cell == '':
                self.value[net] = held[pin] if pin in held else patterns.value(pin)
                continue
            kind = netlist.kind(cell)
            if kind == 'comb':
                continue
            function = library[netlist.master(cell)]['pins'][re.sub(r'\[\d+\]$', '', pin)]['function']
            if kind in ('ff', 'latch') and function in ('IQ', 'IQN'):
                self.value[net] = patterns.value(cell + '/IQ')
                if function == 'IQN':
                    self.value[net] ^= patterns.mask
            elif kind == 'icg':
                self.value[net] = patterns.value(cell + '/GCLK')
            else:
                self.value[net] = patterns.value(cell + '/' + pin)
        for constant in ("1'b0", "1'b1"):
            self.value[constant] = patterns.value(constant)
        self.order = self.sort()
        for cell in self.order:
            self.evaluate(cell, self.value)

    # Order the logic cells from sources to sinks
    def sort(self):
        netlist = self.netlist
        pending = {}
        users = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in self.functions:
                continue
            inputs = [netlist.pin_net[(name, pin)] for pin in self.functions[master][0]]
            count = 0
            for net in inputs:
                driver = netlist.driver.get(net)
                if driver is None and net not in self.value:
                    raise ValueError('net %s into %s has no driver' % (net, name))
                if driver and driver[0] and netlist.kind(driver[0]) == 'comb':
                    count += 1
                    users[driver[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError('the logic has a loop')
        return order

    def evaluate(self, cell, value, net_of=None):
        netlist = self.netlist
        master = netlist.cells[cell][0]
        inputs, outputs = self.functions[master]
        pin_net = net_of or netlist.pin_net
        vector = [value[pin_net[(cell, pin)]] for pin in inputs]
        for pin, (function, _) in outputs.items():
            net = netlist.pin_net.get((cell, pin))
            if net is not None:
                value[net] = function(vector, self.patterns.mask)


# Trace a register's clock back through buffers to its gates
def clock_gates(netlist, cell):
    gates = []
    net = netlist.pin_net[(cell, 'CLK')]
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == '':
            break
        name, pin = driver
        kind = netlist.kind(name)
        if kind == 'icg':
            gates.append(name)
            net = netlist.pin_net[(name, 'CLK')]
        elif kind == 'comb':
            net = netlist.pin_net[(name, 'A')]
        else:
            break
    return gates


# Nets that carry a clock, from the clock ports and the gates' outputs
def clock_nets(netlist, roots):
    nets = set()
    pending = [port for port in roots if port in netlist.driver]
    pending += [netlist.pin_net[(cell, 'GCLK')] for cell in netlist.cells
                if netlist.kind(cell) == 'icg' and (cell, 'GCLK') in netlist.pin_net]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for cell, pin in netlist.loads.get(net, []):
            if cell and netlist.kind(cell) == 'comb':
                master = netlist.library[netlist.master(cell)]
                if len([p for p in master['pins'].values() if p['direction'] == 'input']) == 1:
                    for out, info in master['pins'].items():
                        if info['direction'] == 'output' and (cell, out) in netlist.pin_net:
                            pending.append(netlist.pin_net[(cell, out)])
    return nets


# Values at the sinks: the next state of every register, gates taken as
# enables, and every input of a latch, a macro and an output port
class Design:
    def __init__(self, netlist, logic, clocks, skip):
        self.netlist = netlist
        self.logic = logic
        self.value = logic.value
        self.mask = logic.patterns.mask
        self.clock = clock_nets(netlist, clocks)
        self.gates = {}
        self.sink_pins = collections.defaultdict(set)
        keys = []
        for name in netlist.cells:
            kind = netlist.kind(name)
            if kind == 'ff':
                key = 'reg ' + name
                self.gates[key] = clock_gates(netlist, name)
                self.sink_pins[(name, 'D')].add(key)
                for gate in self.gates[key]:
                    self.sink_pins[(gate, 'GATE')].add(key)
                keys.append(key)
            elif kind in ('latch', 'macro'):
                pins = netlist.library[netlist.master(name)]['pins']
                for (cell, pin), net in ():
                    pass
        for (cell, pin), net in netlist.pin_net.items():
            if cell and netlist.kind(cell) in ('latch', 'macro') and net not in self.clock \
                    and netlist.library[netlist.master(cell)]['pins'][re.sub(r'\[\d+\]$', '', pin)]['direction'] == 'input':
                key = 'pin %s/%s' % (cell, pin)
                self.sink_pins[(cell, pin)].add(key)
                keys.append(key)
        for port, direction in netlist.ports.items():
            if direction == 'output':
                key = 'port ' + port
                self.sink_pins[('', port)].add(key)
                keys.append(key)
        keys = [key for key in keys if not any(re.fullmatch(pattern, key) for pattern in skip)]
        self.readers = collections.defaultdict(set)
        for (cell, pin), sink_keys in self.sink_pins.items():
            net = netlist.pin_net[(cell, pin)] if cell else pin
            self.readers[net] |= sink_keys
        self.sink = {key: self.sink_value(key, self.value.get, {}) for key in keys}
        self.rank = {cell: index for index, cell in enumerate(logic.order)}
        self.users = collections.defaultdict(list)
        for net, loads in netlist.loads.items():
            for cell, pin in loads:
                if cell and netlist.master(cell) in logic.functions:
                    self.users[net].append((cell, pin))

    def sink_value(self, key, value, overrides):
        netlist = self.netlist
        kind, name = key.split(' ', 1)
        pick = lambda cell, pin: overrides[(cell, pin)] if (cell, pin) in overrides else value(netlist.pin_net[(cell, pin)])
        if kind == 'reg':
            enable = self.mask
            for gate in self.gates[key]:
                enable &= pick(gate, 'GATE')
            state = self.value[netlist.pin_net[(name, 'Q')]]
            return (pick(name, 'D') & enable) | (state & ~enable & self.mask)
        if kind == 'pin':
            cell, pin = name.split('/', 1)
            return pick(cell, pin)
        return overrides[('', name)] if ('', name) in overrides else value(name)

    # Nets in the logic cone of some nets
    def cone(self, nets):
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver and driver[0] and self.netlist.master(driver[0]) in self.logic.functions:
                for pin in self.logic.functions[self.netlist.master(driver[0])][0]:
                    pending.append(self.netlist.pin_net[(driver[0], pin)])
        return seen

    def sink_nets(self, key):
        return [self.netlist.pin_net[pin] if pin[0] else pin[1]
                for pin, keys in self.sink_pins_of(key)]

    def sink_pins_of(self, key):
        kind, name = key.split(' ', 1)
        if kind == 'reg':
            return [((name, 'D'), None)] + [((gate, 'GATE'), None) for gate in self.gates[key]]
        if kind == 'pin':
            return [(tuple(name.split('/', 1)), None)]
        return [(('', name), None)]

    # Sinks behind some load pins
    def reach(self, pins):
        key = frozenset(pins)
        cache = self.__dict__.setdefault('reach_cache', {})
        if key not in cache:
            netlist = self.netlist
            keys = set()
            cells = set()
            pending = []
            for pin in pins:
                keys |= self.sink_pins.get(pin, set())
                if pin[0] and netlist.master(pin[0]) in self.logic.functions and pin[0] not in cells:
                    cells.add(pin[0])
                    pending.append(pin[0])
            while pending:
                cell = pending.pop()
                for out in self.logic.functions[netlist.master(cell)][1]:
                    net = netlist.pin_net.get((cell, out))
                    if net is None:
                        continue
                    keys |= self.readers.get(net, set())
                    for user, _ in self.users.get(net, []):
                        if user not in cells:
                            cells.add(user)
                            pending.append(user)
            cache[key] = keys
        return cache[key]

    # Sink values with some load pins driven by other values
    def resimulate(self, overrides, within=None):
        netlist = self.netlist
        overlay = {}
        cells = set(cell for cell, _ in overrides if cell and netlist.master(cell) in self.logic.functions)
        pending = list(cells)
        while pending:
            cell = pending.pop()
            for pin in self.logic.functions[netlist.master(cell)][1]:
                net = netlist.pin_net.get((cell, pin))
                if net is None:
                    continue
                overlay[net] = None
                if within is not None and net not in within:
                    continue
                for user, _ in self.users.get(net, []):
                    if user not in cells:
                        cells.add(user)
                        pending.append(user)
        for cell in sorted(cells, key=self.rank.get):
            inputs, outputs = self.logic.functions[netlist.master(cell)]
            vector = []
            for pin in inputs:
                if (cell, pin) in overrides:
                    vector.append(overrides[(cell, pin)])
                else:
                    net = netlist.pin_net[(cell, pin)]
                    vector.append(overlay[net] if overlay.get(net) is not None else self.value[net])
            for pin, (function, _) in outputs.items():
                net = netlist.pin_net.get((cell, pin))
                if net is not None:
                    overlay[net] = function(vector, self.mask)
        keys = set()
        for net in overlay:
            keys |= self.readers.get(net, set())
        for pin in overrides:
            keys |= self.sink_pins.get(pin, set())
        if within is not None:
            keys = set(key for key in keys if all(net in within for net in self.sink_nets(key)))
        value = lambda net: overlay[net] if overlay.get(net) is not None else self.value[net]
        return {key: self.sink_value(key, value, overrides) for key in keys if key in self.sink}


# Signatures of the frozen design's nets, either polarity
def signature_index(design):
    index = {}
    for net, value in design.value.items():
        driver = design.netlist.driver.get(net)
        if net.startswith('spare_') or net.startswith("1'b") or net in design.clock:
            continue
        index.setdefault(value, (net, False))
        index.setdefault(value ^ design.mask, (net, True))
    return index


# Two-input functions tried on a frozen net and a new signal
# Each is kept where the signal, or its complement, covers every pattern at
# which the sink must change.
JOINS = {
    'or': (lambda a, b, m: a | b, False),
    'and': (lambda a, b, m: a & b, True),
    'or_not': (lambda a, b, m: a | (b ^ m), True),
    'and_not': (lambda a, b, m: a & (b ^ m), False),
    'xor': (lambda a, b, m: a ^ b, False),
}


# Cells of the patched netlist needed to build a net from frozen nets
def build_cells(patched, index, net, built):
    cells = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen or current in built or patched.value[current] in index:
            continue
        seen.add(current)
        driver = patched.netlist.driver.get(current)
        if not driver or not driver[0] or patched.netlist.master(driver[0]) not in patched.logic.functions:
            return None
        cells.append(driver[0])
        for pin in patched.logic.functions[patched.netlist.master(driver[0])][0]:
            pending.append(patched.netlist.pin_net[(driver[0], pin)])
    return cells


# Find the frozen nets to change, each with its new function
def rectify(frozen, patched, log, max_cells=6):
    mask = frozen.mask
    index = signature_index(frozen)
    changed = sorted(key for key in frozen.sink if key in patched.sink and frozen.sink[key] != patched.sink[key])
    log('%d sinks differ' % len(changed))
    if not changed:
        raise SystemExit('no sink differs, so the patterns never meet the change')
    missing = sorted(set(frozen.sink) ^ set(patched.sink))
    if missing:
        raise SystemExit('sinks in one netlist only: %s' % ', '.join(missing[:10]))
    cone = patched.cone(net for key in changed for net in patched.sink_nets(key))
    new = sorted(net for net in cone if patched.value[net] not in index)
    boundary = set()
    for net in new:
        driver = patched.netlist.driver.get(net)
        if driver and driver[0]:
            for pin in patched.logic.functions[patched.netlist.master(driver[0])][0]:
                other = patched.netlist.pin_net[(driver[0], pin)]
                if patched.value[other] in index:
                    boundary.add(other)
    log('%d new nets in the patched cone, %d old nets at its edge' % (len(new), len(boundary)))
    built = set()
    cost = {}
    for net in new:
        cells = build_cells(patched, index, net, built)
        if cells is not None and len(cells) <= max_cells:
            cost[net] = len(cells)
    signals = [('new', net) for net in new if net in cost] + [('old', net) for net in sorted(boundary)]
    fixes = []
    current = dict(frozen.sink)
    overrides_all = {}
    while True:
        remaining = [key for key in changed if current[key] != patched.sink[key]]
        if not remaining:
            break
        target = remaining[0]
        difference = current[target] ^ patched.sink[target]
        target_cone = frozen.cone(frozen.sink_nets(target))
        base = lambda key: re.sub(r'\[\d+\]\$.*$|\[\d+\]$', '', key)
        group = [key for key in remaining if base(key) == base(target)]
        usable = []
        for kind, signal in signals:
            value = patched.value[signal]
            for join, (function, inverted) in JOINS.items():
                cover = value ^ mask if inverted else value
                if cover & difference == difference:
                    usable.append((kind, signal, join, function))
        best = None
        # Try the nets nearest the sinks first, and a few more once one mends
        # the whole register, since a nearer change reaches fewer other sinks
        depth = {}
        layer = list(frozen.sink_nets(target))
        level = 0
        while layer:
            following = []
            for net in layer:
                if net in depth:
                    continue
                depth[net] = level
                driver = frozen.netlist.driver.get(net)
                if driver and driver[0] and frozen.netlist.master(driver[0]) in frozen.logic.functions:
                    following += [frozen.netlist.pin_net[(driver[0], pin)]
                                  for pin in frozen.logic.functions[frozen.netlist.master(driver[0])][0]]
            layer = following
            level += 1
        extra = None
        for net in sorted(target_cone, key=lambda net: (depth.get(net, level), net)):
            if best is not None and best[0][0] >= len(group):
                extra = 40 if extra is None else extra - 1
                if extra <= 0:
                    break
            if net.startswith('spare_') or net in frozen.clock or net.startswith("1'b"):
                continue
            old = frozen.value[net]
            loads = [pin for pin in frozen.netlist.loads.get(net, []) if pin[0]]
            local = []
            for cell, pin in loads:
                outputs = frozen.logic.functions.get(frozen.netlist.master(cell), ((), {}))[1]
                if (cell, pin) in frozen.sink_pins or any(frozen.netlist.pin_net.get((cell, out)) in target_cone for out in outputs):
                    local.append((cell, pin))
            options = [('net', net_new, patched.value[net_new], cost[net_new] + 1)
                       for net_new in new if net_new in cost and net_new not in built]
            options += [('net', net_new, patched.value[net_new], 0) for net_new in new if net_new in built]
            options += [('join', (join, kind, signal), function(old, patched.value[signal], mask),
                         1 + (cost.get(signal, 0) if kind == 'new' and signal not in built else 0))
                        for kind, signal, join, function in usable]
            options.sort(key=lambda option: option[3])
            for option in options:
                value = option[2]
                if (old ^ value) & difference != difference:
                    continue
                if best is not None and best[0][0] >= len(group) and best[0][1] == 0 and -best[0][2] <= option[3]:
                    continue
                for chosen in (loads, local):
                    if not chosen:
                        continue
                    overrides = dict(overrides_all)
                    for pin in chosen:
                        overrides[pin] = value
                    trial = frozen.resimulate(overrides, target_cone)
                    if trial.get(target) != patched.sink[target]:
                        continue
                    after = frozen.resimulate(overrides)
                    fixed = [key for key, result in after.items() if result == patched.sink[key] and current[key] != patched.sink[key]]
                    broken = [key for key, result in after.items() if result != patched.sink[key] and current[key] == patched.sink[key]]
                    if target not in fixed or broken:
                        continue
                    # Fewer other sinks behind the moved loads keep the change off their paths
                    collateral = len(frozen.reach(chosen) - set(fixed))
                    score = (len(fixed), -collateral, -option[3], -len(chosen))
                    if best is None or score > best[0]:
                        best = (score, net, option, list(chosen), after)
                    break
        if best is None:
            raise SystemExit('no single change of a frozen net mends %s' % target)
        score, net, option, chosen, after = best
        for pin in chosen:
            overrides_all[pin] = option[2]
        for key, result in after.items():
            current[key] = result
        if option[0] == 'net':
            built.add(option[1])
        elif option[1][1] == 'new':
            built.add(option[1][2])
        fixes.append((net, option, chosen))
        log('change %s by %s on %d of its loads: %d sinks mended, %d other sinks behind them, %d cells' % (
            net, option[1] if option[0] == 'net' else '%s with %s %s' % option[1], len(chosen), score[0], -score[1], option[3]))
    return fixes, changed


# Spare kinds, their input pins and functions on truth tables
SPARE_KINDS = {
    'sg13g2_inv_1': (('A',), lambda v, m: m ^ v[0]),
    'sg13g2_inv_2': (('A',), lambda v, m: m ^ v[0]),
    'sg13g2_inv_4': (('A',), lambda v, m: m ^ v[0]),
    'sg13g2_buf_2': (('A',), lambda v, m: v[0]),
    'sg13g2_nand2_1': (('A', 'B'), lambda v, m: m ^ (v[0] & v[1])),
    'sg13g2_nor2_1': (('A', 'B'), lambda v, m: m ^ (v[0] | v[1])),
    'sg13g2_nor2_2': (('A', 'B'), lambda v, m: m ^ (v[0] | v[1])),
    'sg13g2_and2_1': (('A', 'B'), lambda v, m: v[0] & v[1]),
    'sg13g2_a21oi_1': (('A1', 'A2', 'B1'), lambda v, m: m ^ ((v[0] & v[1]) | v[2])),
    'sg13g2_o21ai_1': (('A1', 'A2', 'B1'), lambda v, m: m ^ ((v[0] | v[1]) & v[2])),
    'sg13g2_mux2_1': (('A0', 'A1', 'S'), lambda v, m: (v[0] & (m ^ v[2])) | (v[1] & v[2])),
}
# Smaller drive first, and the kinds that a group holds most of
KIND_ORDER = ['sg13g2_nand2_1', 'sg13g2_inv_1', 'sg13g2_nor2_1', 'sg13g2_inv_2', 'sg13g2_nor2_2',
              'sg13g2_a21oi_1', 'sg13g2_o21ai_1', 'sg13g2_mux2_1', 'sg13g2_and2_1', 'sg13g2_inv_4', 'sg13g2_buf_2']


def variable(index, count):
    table = 0
    for row in range(1 << count):
        if (row >> index) & 1:
            table |= 1 << row
    return table


# Cheapest spare cells for a function of a few signals
# Sources are (reference, truth table) pairs, the tie-low included. A second
# cell may take the first one's output.
def map_function(table, count, sources, kinds=KIND_ORDER):
    import itertools
    mask = (1 << (1 << count)) - 1
    found = []
    singles = []
    for kind in kinds:
        pins, function = SPARE_KINDS[kind]
        for choice in itertools.product(range(len(sources)), repeat=len(pins)):
            result = function([sources[i][1] for i in choice], mask)
            if result == table:
                found.append([(kind, [sources[i][0] for i in choice])])
                break
            singles.append((result, kind, choice))
    seen = {}
    for result, kind, choice in singles:
        seen.setdefault((result, kind), choice)
    pairs = set()
    for (first, kind_first), choice_first in seen.items():
        extended = sources + [(('cell', 0), first)]
        for kind in kinds:
            if (kind_first, kind) in pairs:
                continue
            pins, function = SPARE_KINDS[kind]
            for choice in itertools.product(range(len(extended)), repeat=len(pins)):
                if len(extended) - 1 not in choice:
                    continue
                if function([extended[i][1] for i in choice], mask) == table:
                    found.append([(kind_first, [sources[i][0] for i in choice_first]),
                                  (kind, [extended[i][0] for i in choice])])
                    pairs.add((kind_first, kind))
                    break
    return found


# Read cell places from a DEF
def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Spares:
    def __init__(self, places):
        self.free = collections.defaultdict(list)
        self.places = places
        for name, (master, x, y) in places.items():
            match = re.fullmatch(r'spare_(\d+)_(\d+)', name)
            if match and master in SPARE_KINDS:
                self.free[master].append((name, (x, y)))
        self.used = {}

    def nearest(self, kind, point):
        if not self.free[kind]:
            return None
        return min(self.free[kind], key=lambda item: (distance(item[1], point), item[0]))

    def take(self, kind, name):
        self.free[kind] = [item for item in self.free[kind] if item[0] != name]

    def group_ties(self, name):
        group = name.split('_')[1]
        return group


# Turn the changes into spare cells
class Plan:
    def __init__(self, frozen, patched, index, places, prefix, log):
        self.frozen = frozen
        self.patched = patched
        self.index = index
        self.places = places
        self.spares = Spares(places)
        self.prefix = prefix
        self.log = log
        self.gates = []
        self.built = {}
        self.count = 0
        self.direct = []
        self.extra_moves = []
        self.fix_nets = []
        self.cells = []
        self.inverters = {}

    def new_net(self, hint):
        self.count += 1
        return '%s%s%d' % (self.prefix, hint, self.count)

    def place_of_net(self, net):
        driver = self.frozen.netlist.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]][1:]
        for gate in self.gates:
            if gate['output'] == net and gate.get('place'):
                return gate['place']
        return None

    # Sources for one input: a frozen net, its complement where one exists, or a new net
    def sources_of(self, reference, variable_table, mask):
        kind, net = reference
        result = [(reference, variable_table)]
        if kind == 'frozen':
            complement = self.index.get(self.frozen.value[net] ^ self.frozen.mask)
            if complement and complement[0] != net and not complement[1]:
                result.append((('frozen', complement[0]), mask ^ variable_table))
        else:
            result.append((('invert', net), mask ^ variable_table))
        return result

    # Signal of a patched net, built from frozen nets
    def signal(self, net):
        value = self.patched.value[net]
        if value in self.index:
            frozen_net, inverted = self.index[value]
            if not inverted:
                return ('frozen', frozen_net)
            return ('invert', ('frozen', frozen_net))
        if net in self.built:
            return ('new', self.built[net])
        cell = self.patched.netlist.driver[net][0]
        master = self.patched.netlist.master(cell)
        inputs, outputs = self.patched.logic.functions[master]
        references = [self.signal(self.patched.netlist.pin_net[(cell, pin)]) for pin in inputs]
        count = len(inputs)
        tables = [variable(i, count) for i in range(count)]
        mask = (1 << (1 << count)) - 1
        pin = [p for p in outputs if self.patched.netlist.pin_net.get((cell, p)) == net][0]
        table = outputs[pin][0](tables, mask)
        output = self.new_net('n')
        self.add_gate(output, references, table, count, [], 'patched %s (%s)' % (cell, master))
        self.built[net] = output
        return ('new', output)

    def add_gate(self, output, references, table, count, loads, why):
        mask = (1 << (1 << count)) - 1
        sources = [(('tie', None), 0)]
        for i, reference in enumerate(references):
            if reference[0] == 'invert':
                inner = reference[1]
                for item in self.sources_of(inner, mask ^ variable(i, count), mask):
                    sources.append(item)
            else:
                sources += self.sources_of(reference, variable(i, count), mask)
        options = map_function(table, count, sources)
        if not options:
            raise SystemExit('no spare cells make %s' % why)
        self.gates.append({'output': output, 'options': options, 'loads': loads, 'why': why})

    # Gates for the changes that rectify found
    def add_fixes(self, fixes):
        merged = collections.OrderedDict()
        for net, option, chosen in fixes:
            key = (net, option[0], option[1])
            merged.setdefault(key, (net, option, []))[2].extend(pin for pin in chosen if pin not in merged.get(key, (0, 0, []))[2])
        self.fix_nets = []
        for net, option, chosen in merged.values():
            if option[0] == 'net':
                reference = self.signal(option[1])
                self.direct.append((reference, chosen, net))
                continue
            join, kind, signal = option[1]
            reference = self.signal(signal)
            tables = [variable(0, 2), variable(1, 2)]
            table = JOINS[join][0](tables[0], tables[1], 15)
            output = self.new_net('clear')
            self.add_gate(output, [('frozen', net), reference], table, 2, chosen,
                          '%s of %s with %s' % (join, net, signal))
            self.fix_nets.append((net, output, chosen))

    # Pick each gate's cells and the nearest free spares
    def realize(self):
        pending = list(self.gates)
        fixes_first = sorted(pending, key=lambda gate: 0 if gate['loads'] else 1)
        for gate in fixes_first:
            self.realize_gate(gate)

    def point_of(self, reference):
        kind, net = reference
        if kind == 'frozen':
            return self.place_of_net(net)
        if kind in ('new', 'invert'):
            for cell in self.cells:
                if cell['output'] == net:
                    return cell['place']
        return None

    def realize_gate(self, gate):
        points = [self.places[cell][1:] for cell, pin in gate['loads'] if cell in self.places]
        points += [cell['place'] for cell in self.cells
                   if any(reference == ('new', gate['output']) for _, reference in cell['inputs'])]
        best = None
        for option in gate['options']:
            inputs = [reference for cell in option for reference in cell[1] if reference[0] not in ('tie', 'cell')]
            point = centre(points + [self.point_of(reference) for reference in inputs]) or centre(points)
            if point is None:
                point = gate.get('point')
            if point is None:
                continue
            taken = []
            cost = 0.0
            for kind, _ in option:
                spare = None
                for candidate in sorted(self.spares.free[kind], key=lambda item: (distance(item[1], point), item[0])):
                    if candidate[0] not in taken:
                        spare = candidate
                        break
                if spare is None:
                    cost = None
                    break
                taken.append(spare[0])
                cost += 40.0 + distance(spare[1], point)
            if cost is None:
                continue
            cost += sum(40.0 for reference in inputs if reference[0] == 'invert' and reference[1] not in self.inverters)
            if best is None or cost < best[0]:
                best = (cost, option, taken, point)
        if best is None:
            raise SystemExit('no free spares for %s' % gate['why'])
        cost, option, taken, point = best
        inner = None
        for index, ((kind, references), name) in enumerate(zip(option, taken)):
            self.spares.take(kind, name)
            output = gate['output'] if index == len(option) - 1 else self.new_net('part')
            connections = []
            for pin, reference in zip(SPARE_KINDS[kind][0], references):
                if reference[0] == 'cell':
                    connections.append((pin, ('new', inner)))
                elif reference[0] == 'invert':
                    connections.append((pin, ('new', self.inverter(reference[1], point))))
                else:
                    connections.append((pin, reference))
            self.cells.append({'name': name, 'kind': kind, 'inputs': connections, 'output': output,
                               'place': self.places[name][1:], 'why': gate['why']})
            inner = output
        gate['cells'] = taken

    def inverter(self, net, point):
        if net not in self.inverters:
            output = self.new_net('inv')
            self.inverters[net] = output
            gate = {'output': output, 'options': [[(kind, [('new', net)])] for kind in
                                                  ('sg13g2_inv_1', 'sg13g2_inv_2', 'sg13g2_inv_4')],
                    'loads': [], 'why': 'complement of %s' % net, 'point': point}
            self.gates.append(gate)
            self.realize_gate(gate)
        return self.inverters[net]

    # Loads of every net that the patch drives or loads
    def net_loads(self):
        loads = collections.defaultdict(list)
        for cell in self.cells:
            for pin, reference in cell['inputs']:
                if reference[0] in ('frozen', 'new'):
                    loads[reference].append((cell['name'], pin, cell['place']))
        for net, output, chosen in self.fix_nets:
            for cell, pin in chosen:
                loads[('new', output)].append((cell, pin, self.places.get(cell, (None, None, None))[1:]))
        for reference, chosen, net in self.direct:
            for cell, pin in chosen:
                loads[reference].append((cell, pin, self.places.get(cell, (None, None, None))[1:]))
        return loads

    # Keep every net within the library's fanout limit
    # A net with too many loads drives buffers, each beside a cluster of them.
    def limit_fanout(self, limit):
        self.buffers = []
        for reference, loads in list(self.net_loads().items()):
            if reference[0] == 'frozen':
                kept = len([pin for pin in self.frozen.netlist.loads.get(reference[1], [])
                            if not self.moved_from(reference[1], pin)])
            else:
                kept = 0
            if kept + len(loads) <= limit:
                continue
            room = limit - kept
            if room < 1:
                raise SystemExit('net %s has no room for a buffer' % reference[1])
            spread_x = max(load[2][0] for load in loads) - min(load[2][0] for load in loads)
            spread_y = max(load[2][1] for load in loads) - min(load[2][1] for load in loads)
            axis = 0 if spread_x >= spread_y else 1
            ordered = sorted(loads, key=lambda load: (load[2][axis], load[0], load[1]))
            clusters = int(math.ceil(len(ordered) / float(limit)))
            if clusters > room:
                raise SystemExit('net %s needs %d buffers and has room for %d' % (reference[1], clusters, room))
            size = int(math.ceil(len(ordered) / float(clusters)))
            for start in range(0, len(ordered), size):
                chunk = ordered[start:start + size]
                point = centre([load[2] for load in chunk])
                output = self.new_net('fan')
                gate = {'output': output, 'options': [[('sg13g2_buf_2', [reference])],
                                                      [('sg13g2_inv_1', [reference]), ('sg13g2_inv_2', [('cell', 0)])],
                                                      [('sg13g2_inv_1', [reference]), ('sg13g2_inv_4', [('cell', 0)])]],
                        'loads': [], 'why': 'buffer of %s' % reference[1], 'point': point}
                self.realize_buffer(gate, point)
                for load in chunk:
                    self.rewire(load[0], load[1], reference, ('new', output))

    def moved_from(self, net, pin):
        return any(pin in chosen for fixed, _, chosen in self.fix_nets if fixed == net) or \
            any(pin in chosen for _, chosen, fixed in self.direct if fixed == net)

    def realize_buffer(self, gate, point):
        best = None
        for option in gate['options']:
            taken = []
            cost = 0.0
            for kind, _ in option:
                candidates = [item for item in sorted(self.spares.free[kind], key=lambda item: (distance(item[1], point), item[0]))
                              if item[0] not in taken]
                if not candidates:
                    cost = None
                    break
                taken.append(candidates[0][0])
                cost += 40.0 + distance(candidates[0][1], point)
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, option, taken)
        if best is None:
            raise SystemExit('no free spares for %s' % gate['why'])
        _, option, taken = best
        inner = None
        for index, ((kind, references), name) in enumerate(zip(option, taken)):
            self.spares.take(kind, name)
            output = gate['output'] if index == len(option) - 1 else self.new_net('part')
            connections = [(pin, ('new', inner) if reference[0] == 'cell' else reference)
                           for pin, reference in zip(SPARE_KINDS[kind][0], references)]
            self.cells.append({'name': name, 'kind': kind, 'inputs': connections, 'output': output,
                               'place': self.places[name][1:], 'why': gate['why']})
            inner = output
        self.gates.append(gate)

    def rewire(self, cell_name, pin, old, new):
        for cell in self.cells:
            if cell['name'] == cell_name:
                cell['inputs'] = [(p, new if (p == pin and reference == old) else reference) for p, reference in cell['inputs']]
                return
        for index, (net, output, chosen) in enumerate(self.fix_nets):
            if ('new', output) == old and (cell_name, pin) in chosen:
                self.extra_moves.append((cell_name, pin, new[1]))
                chosen.remove((cell_name, pin))
                return
        for index, (reference, chosen, net) in enumerate(self.direct):
            if reference == old and (cell_name, pin) in chosen:
                self.extra_moves.append((cell_name, pin, new[1]))
                chosen.remove((cell_name, pin))
                return
        raise SystemExit('cannot move %s/%s' % (cell_name, pin))

    # Write the patch for the layout stage
    def write(self, path, title):
        output_pin = lambda kind: 'X' if kind in ('sg13g2_buf_2', 'sg13g2_and2_1', 'sg13g2_mux2_1') else 'Y'
        lines = ['# %s' % title, '# Generated by scripts/eco_patch.py; do not edit', '']
        nets = []
        for cell in self.cells:
            nets.append(cell['output'])
        lines.append('# New nets')
        lines += ['eco_net %s' % net for net in sorted(set(nets))]
        lines.append('')
        lines.append('# Spare cells taken')
        for cell in self.cells:
            lines.append('# %s %s: %s' % (cell['name'], cell['kind'], cell['why']))
            for pin, reference in cell['inputs']:
                if reference[0] != 'tie':
                    lines.append('eco_pin %s %s %s' % (tcl_word(cell['name']), pin, tcl_word(reference[1])))
            lines.append('eco_pin %s %s %s' % (tcl_word(cell['name']), output_pin(cell['kind']), tcl_word(cell['output'])))
        lines.append('')
        lines.append('# Loads moved to the changed nets')
        for net, output, chosen in self.fix_nets:
            for cell, pin in chosen:
                lines.append('eco_pin %s %s %s' % (tcl_word(cell), pin, tcl_word(output)))
        for reference, chosen, net in self.direct:
            for cell, pin in chosen:
                lines.append('eco_pin %s %s %s' % (tcl_word(cell), pin, tcl_word(reference[1])))
        for cell, pin, net in self.extra_moves:
            lines.append('eco_pin %s %s %s' % (tcl_word(cell), pin, tcl_word(net)))
        open(path, 'w').write('\n'.join(lines) + '\n')


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_./$]+', text):
        return text
    return '{%s}' % text


# Check the patch on the frozen netlist with other patterns
def check_patch(plan, frozen, patched):
    mask = frozen.mask
    values = {}

    def value_of(reference):
        kind, net = reference
        if kind == 'tie':
            return 0
        if kind == 'frozen':
            return frozen.value[net]
        return values.get(net)

    pending = list(plan.cells)
    while pending:
        progress = False
        for cell in list(pending):
            inputs = [value_of(reference) for _, reference in cell['inputs']]
            if any(value is None for value in inputs):
                continue
            values[cell['output']] = SPARE_KINDS[cell['kind']][1](inputs, mask)
            pending.remove(cell)
            progress = True
        if not progress:
            raise SystemExit('the patch has a loop or an undriven input')
    overrides = {}
    for net, output, chosen in plan.fix_nets:
        for pin in chosen:
            overrides[pin] = values[output]
    for reference, chosen, net in plan.direct:
        for pin in chosen:
            overrides[pin] = value_of(reference)
    for cell, pin, net in plan.extra_moves:
        overrides[(cell, pin)] = values[net]
    after = frozen.resimulate(overrides)
    wrong = [key for key in frozen.sink if after.get(key, frozen.sink[key]) != patched.sink[key]]
    return wrong


def main():
    parser = argparse.ArgumentParser(description='Map a change of the RTL onto spare gates')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file, once each')
    parser.add_argument('--frozen', required=True, help='final netlist of the frozen layout')
    parser.add_argument('--def', dest='def_file', required=True, help='final DEF of the frozen layout')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--clock', action='append', default=[], help='clock port')
    parser.add_argument('--hold', action='append', default=[], help='PORT=VALUE held in function mode')
    parser.add_argument('--skip', action='append', default=[], help='sinks not compared (regular expression)')
    parser.add_argument('--prefix', default='eco_', help='prefix of new nets')
    parser.add_argument('--blocks', type=int, default=16, help='blocks of 4,096 random patterns')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--fanout', type=int, default=8)
    parser.add_argument('--patch', required=True, help='patch to write')
    parser.add_argument('--report', required=True, help='report to write')
    args = parser.parse_args()
    started = time.time()
    report = []

    def log(text):
        line = '%7.1f s  %s' % (time.time() - started, text)
        print(line, flush=True)
        report.append(text)

    library = read_liberty(args.lib)
    frozen_netlist = Netlist(args.frozen, library)
    patched_netlist = Netlist(args.patched, library)
    log('read %d cells of the frozen netlist and %d of the patched one' % (len(frozen_netlist.cells), len(patched_netlist.cells)))
    def simulate(seed):
        patterns = Patterns(args.blocks, seed)
        held = {}
        for item in args.hold:
            port, value = item.split('=')
            held[port] = 0 if value == '0' else patterns.mask
        frozen = Design(frozen_netlist, Logic(frozen_netlist, patterns, held), args.clock, args.skip)
        patched = Design(patched_netlist, Logic(patched_netlist, patterns, held), args.clock, args.skip)
        return frozen, patched

    frozen, patched = simulate(args.seed)
    log('simulated %d patterns, %d sinks compared' % (frozen.mask.bit_length(), len(frozen.sink)))
    fixes, changed = rectify(frozen, patched, log)
    index = signature_index(frozen)
    places = read_places(args.def_file)
    plan = Plan(frozen, patched, index, places, args.prefix, log)
    plan.add_fixes(fixes)
    plan.realize()
    plan.limit_fanout(args.fanout)
    wrong = check_patch(plan, frozen, patched)
    if wrong:
        raise SystemExit('the patch leaves %d sinks wrong, first %s' % (len(wrong), wrong[0]))
    frozen_check, patched_check = simulate(args.seed + 1)
    plan.frozen = frozen_check
    wrong = check_patch(plan, frozen_check, patched_check)
    if wrong:
        raise SystemExit('the patch leaves %d sinks wrong on new patterns, first %s' % (len(wrong), wrong[0]))
    log('the patch makes every sink equal on two sets of patterns')
    plan.write(args.patch, 'Metal-only patch of %s' % frozen_netlist.module)
    write_report(args.report, plan, fixes, changed, frozen, report)
    log('wrote %s with %d spare cells' % (args.patch, len(plan.cells)))


# Register inputs and gate enables behind a load pin
def reached_pins(design, pin):
    netlist = design.netlist
    found = set()
    if pin in design.sink_pins:
        found.add(pin)
    cells = set()
    pending = [pin[0]] if netlist.master(pin[0]) in design.logic.functions else []
    while pending:
        cell = pending.pop()
        if cell in cells:
            continue
        cells.add(cell)
        for out in design.logic.functions[netlist.master(cell)][1]:
            net = netlist.pin_net.get((cell, out))
            for load in netlist.loads.get(net, []):
                if load in design.sink_pins:
                    found.add(load)
                if load[0] and netlist.master(load[0]) in design.logic.functions:
                    pending.append(load[0])
    return found


# Record what the patch reaches and which spares it takes
def write_report(path, plan, fixes, changed, frozen, lines):
    out = ['Metal-only patch', '']
    out += lines
    out += ['', 'Changed nets']
    groups = collections.defaultdict(set)
    for key in changed:
        groups[re.sub(r'\[\d+\]\$.*$|\[\d+\]$', '', key)].add(key)
    out.append('%d sinks in %d registers differ' % (len(changed), len(groups)))
    both = 0
    for net, output, chosen in plan.fix_nets:
        kinds = []
        enables = states = 0
        for cell, pin in chosen:
            kind = frozen.netlist.kind(cell)
            reached = reached_pins(frozen, (cell, pin))
            enable = any(frozen.netlist.kind(c) == 'icg' for c, p in reached)
            state = any(frozen.netlist.kind(c) == 'ff' and p == 'D' for c, p in reached)
            enables += enable
            states += state
            kinds.append('%s/%s (%s%s)' % (cell, pin, frozen.netlist.master(cell),
                                           {(True, True): ', enable and next state', (True, False): ', enable',
                                            (False, True): ', next state', (False, False): ''}[(enable, state)]))
        both += enables > 0 and states > 0
        out.append('net %s -> %s, %d loads moved, %d towards a gate enable, %d towards next state: %s' % (
            net, output, len(chosen), enables, states, ', '.join(kinds)))
    out.append('%d of %d changed nets reach both a gate enable and next-state logic' % (both, len(plan.fix_nets)))
    for reference, chosen, net in plan.direct:
        out.append('net %s -> %s on %d loads: %s' % (net, reference[1], len(chosen),
                                                      ', '.join('%s/%s' % pin for pin in chosen)))
    out += ['', 'Spare cells used']
    kinds = collections.Counter(cell['kind'] for cell in plan.cells)
    for kind, count in sorted(kinds.items()):
        out.append('%-18s %d' % (kind, count))
    out.append('total              %d' % len(plan.cells))
    out += ['', 'cell                kind              group  distance to loads (um)  purpose']
    loads = plan.net_loads()
    for cell in plan.cells:
        targets = [load[2] for load in loads.get(('new', cell['output']), []) if load[2]]
        for net, output, chosen in plan.fix_nets:
            if output == cell['output']:
                targets += [plan.places[c][1:] for c, p in chosen if c in plan.places]
        reach = max((distance(cell['place'], target) for target in targets), default=0.0)
        inputs = ' '.join('%s=%s' % (pin, reference[1]) for pin, reference in cell['inputs'] if reference[0] != 'tie')
        out.append('%-19s %-17s %-6s %8.1f                %s; %s -> %s' % (
            cell['name'], cell['kind'], cell['name'].split('_')[1], reach, cell['why'], inputs, cell['output']))
    left = collections.Counter({kind: len(items) for kind, items in plan.spares.free.items()})
    out += ['', 'Spare cells left: %d' % sum(left.values())]
    for kind, count in sorted(left.items()):
        out.append('%-18s %d' % (kind, count))
    open(path, 'w').write('\n'.join(out) + '\n')


if __name__ == '__main__':
    main()
