#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import copy
import json
import fnmatch
import gzip
import random
import re
import sys
import time
from collections import Counter, defaultdict


class PatchError(Exception):
    pass


def say(text):
    print(f"function_patch: {text}", flush=True)


# Liberty

GROUP_START = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?\s*$')
KEPT_ATTRIBUTES = {
    'direction', 'function', 'next_state', 'clocked_on', 'clock', 'bus_type',
    'bit_from', 'bit_to', 'state_function', 'clock_gate_enable_pin',
    'clock_gating_integrated_cell', 'clear', 'preset',
}


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.flop = None
        self.latch = False
        self.statetable = False
        self.memory = False
        self.gating = None
        self.kind = None
        self.bits = {}


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(paths):
    cells = {}
    for path in paths:
        # Bus types belong to their file, since two views may give one name
        # different widths
        types = {}
        first = len(cells)
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        stack = []
        cell = None
        local_types = {}
        for line in text.splitlines():
            if '{' not in line and '}' not in line and ':' not in line:
                continue
            stripped = line.strip()
            if '{' in stripped:
                match = GROUP_START.match(stripped)
                if not match:
                    raise PatchError(f"{path}: can't read the group line '{stripped}'")
                kind, name = match.group(1), match.group(2).replace('"', '').strip()
                stack.append([kind, name, {}])
                if kind == 'cell':
                    cell = LibertyCell(name)
                    local_types = {}
                elif cell is not None and kind in ('ff', 'ff_bank'):
                    cell.flop = stack[-1][2]
                    cell.flop['state'] = [part.strip() for part in name.split(',')]
                elif cell is not None and kind in ('latch', 'latch_bank'):
                    cell.latch = True
                elif cell is not None and kind == 'statetable':
                    cell.statetable = True
                elif cell is not None and kind == 'memory':
                    cell.memory = True
                rest = stripped[match.end():]
                if '}' in rest:
                    closes = rest.count('}')
                else:
                    continue
            else:
                match = ATTRIBUTE.match(stripped)
                if match and stack and match.group(1) in KEPT_ATTRIBUTES:
                    stack[-1][2][match.group(1)] = unquote(match.group(2))
                closes = stripped.count('}')
            for _ in range(closes):
                if not stack:
                    raise PatchError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                if kind == 'type':
                    target = local_types if cell is not None else types
                    target[name] = attributes
                elif cell is None:
                    continue
                elif kind == 'pin' and len(stack) >= 1 and stack[-1][0] == 'cell':
                    cell.pins[name] = attributes
                elif kind == 'bus' and stack and stack[-1][0] == 'cell':
                    cell.buses[name] = attributes
                elif kind == 'cell':
                    if 'clock_gating_integrated_cell' in attributes:
                        cell.gating = attributes['clock_gating_integrated_cell']
                    cell.local_types = local_types
                    cells[cell.name] = cell
                    cell = None
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
        for cell in list(cells.values())[first:]:
            classify(cell, types)
    return cells


def classify(cell, types):
    for bus, attributes in cell.buses.items():
        type_name = attributes.get('bus_type')
        bus_type = cell.local_types.get(type_name) or types.get(type_name)
        if bus_type is None:
            raise PatchError(f"{cell.name}: bus {bus} has an unknown type {type_name}")
        first, last = int(bus_type['bit_from']), int(bus_type['bit_to'])
        step = -1 if first > last else 1
        indices = list(range(first, last + step, step))
        cell.bits[bus] = indices
        for index in indices:
            cell.pins.setdefault(f"{bus}[{index}]", dict(attributes))
    signal = {name: pin for name, pin in cell.pins.items() if pin.get('direction') in ('input', 'output', 'inout')}
    outputs = [name for name, pin in signal.items() if pin['direction'] != 'input']
    if not signal:
        cell.kind = 'physical'
    elif cell.flop is not None:
        cell.kind = 'flop'
    elif cell.statetable and cell.gating:
        cell.kind = 'gate'
    elif cell.memory or cell.latch or cell.statetable:
        cell.kind = 'macro'
    elif all('function' in signal[name] for name in outputs):
        cell.kind = 'tie' if all(pin['direction'] == 'output' for pin in signal.values()) else 'logic'
    else:
        cell.kind = 'macro'


# Boolean functions of Liberty, as Python expressions over big integers

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[()!'*&+|^])")


def function_expression(text, variable):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"can't read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == '!':
            return f"(M ^ {primary()})"
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise PatchError(f"unbalanced parentheses in '{text}'")
            result = f"({inner})"
        elif token == '0':
            result = "0"
        elif token == '1':
            result = "M"
        elif token is not None and re.match(r'[A-Za-z_]', token):
            result = variable(token)
        else:
            raise PatchError(f"can't read the function '{text}'")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if peek() is not None:
        raise PatchError(f"can't read the function '{text}'")
    return expression


def evaluate(text, values):
    expression = function_expression(text, lambda name: f"V[{name!r}]")
    return eval(expression, {'M': 1, 'V': values})


def flop_model(cell, scan_enable):
    flop = cell.flop
    if 'clear' in flop or 'preset' in flop:
        raise PatchError(f"{cell.name}: flops with clear or preset are not handled")
    state, state_inverse = (flop['state'] + [None, None])[:2]
    next_state = flop.get('next_state')
    if not next_state or 'D' not in cell.pins:
        raise PatchError(f"{cell.name}: no next_state over a D pin")
    names = set(re.findall(r'[A-Za-z_]\w*', next_state))
    others = sorted(names - {'D', scan_enable})
    polarity = None
    for bits in range(1 << len(others)):
        values = {name: (bits >> position) & 1 for position, name in enumerate(others)}
        values[scan_enable] = 0
        low = evaluate(next_state, dict(values, D=0))
        high = evaluate(next_state, dict(values, D=1))
        this = 'true' if (low, high) == (0, 1) else 'inverse' if (low, high) == (1, 0) else None
        if this is None or (polarity is not None and this != polarity):
            raise PatchError(f"{cell.name}: next_state '{next_state}' is not D with {scan_enable} low")
        polarity = this
    return state, state_inverse, polarity


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def odb_name(token):
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = VERILOG_TOKEN.findall(text)
        self.tokens = tokens
        self.position = 0
        self.expect('module')
        self.module = odb_name(self.take())
        if self.peek() == '(':
            self.take()
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    self.port_order.append(odb_name(token))
            self.take()
        self.expect(';')
        assigns = 0
        while True:
            token = self.take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(token)
            elif token == 'assign':
                left = self.expression()
                self.expect('=')
                right = self.expression()
                self.expect(';')
                if len(left) != len(right):
                    raise PatchError(f"{self.path}: an assign of unequal widths")
                for target, source in zip(left, right):
                    assigns += 1
                    self.instances[f"<assign {assigns}>"] = ('<assign>', {'A': source, 'Y': target})
            else:
                self.instance(token)
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise PatchError(f"{self.path}: expected '{token}', found '{found}' at token {self.position}")

    def declaration(self, kind):
        bounds = None
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            self.expect(':')
            low = int(self.take())
            self.expect(']')
            bounds = (high, low)
        while True:
            name = odb_name(self.take())
            if bounds:
                self.vectors[name] = bounds
            if kind != 'wire':
                for bit in self.bits_of(name):
                    self.ports[bit] = kind
            token = self.take()
            if token == ';':
                break
            if token != ',':
                raise PatchError(f"{self.path}: can't read the declaration of {name}")

    def bits_of(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                if self.peek() == '}':
                    self.take()
                    return bits
                part = self.expression()
                if self.peek() == '{':
                    raise PatchError(f"{self.path}: replication is not handled")
                bits.extend(part)
                if self.peek() == ',':
                    self.take()
        if "'" in token:
            width, _, digits = token.partition("'")
            base = digits[0].lower() if digits[0] not in 'sS' else digits[1].lower()
            digits = digits.lstrip('sS')[1:].replace('_', '')
            if re.search(r'[xXzZ]', digits):
                raise PatchError(f"{self.path}: the constant {token} has X or Z bits")
            value = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
            return ['<1>' if (value >> bit) & 1 else '<0>' for bit in range(int(width) - 1, -1, -1)]
        if token in ('(', ')', ',', ';', '.'):
            raise PatchError(f"{self.path}: can't read an expression at '{token}' (token {self.position})")
        name = odb_name(token)
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take()
                low = int(self.take())
            self.expect(']')
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(name)

    def instance(self, master):
        if self.peek() == '#':
            raise PatchError(f"{self.path}: parameters on {master} are not handled")
        name = odb_name(self.take())
        self.expect('(')
        pins = {}
        while self.peek() != ')':
            self.expect('.')
            pin = self.take()
            self.expect('(')
            bits = [] if self.peek() == ')' else self.expression()
            self.expect(')')
            pins[pin] = bits
            if self.peek() == ',':
                self.take()
        self.take()
        self.expect(';')
        self.instances[name] = (master, pins)

    def bind(self, cells):
        bound = {}
        for name, (master, pins) in self.instances.items():
            if master == '<assign>':
                bound[name] = (master, pins)
                continue
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    raise PatchError(f"{self.path}: {name} is of {master}, which no Liberty file holds")
                continue
            flat = {}
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in cell.bits:
                    indices = cell.bits[pin]
                    if len(indices) != len(bits):
                        raise PatchError(f"{self.path}: {name}/{pin} has {len(bits)} bits, the cell {len(indices)}")
                    for index, bit in zip(indices, bits):
                        flat[f"{pin}[{index}]"] = bit
                elif pin in cell.pins:
                    if len(bits) != 1:
                        raise PatchError(f"{self.path}: {name}/{pin} takes {len(bits)} bits")
                    flat[pin] = bits[0]
                else:
                    raise PatchError(f"{self.path}: {master} has no pin {pin}")
            bound[name] = (master, flat)
        self.instances = bound


# Simulation

class Model:
    def __init__(self, netlist, cells, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.scan_enable = scan_enable
        self.index()

    def direction(self, master, pin):
        if master == '<assign>':
            return 'output' if pin == 'Y' else 'input'
        return self.cells[master].pins[pin]['direction']

    def kind(self, master):
        return 'logic' if master == '<assign>' else self.cells[master].kind

    def index(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)
            elif direction == 'output':
                self.loads[port].append(('<port>', port))
            else:
                raise PatchError(f"{netlist.path}: inout port {port} is not handled")
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == 'input':
                    self.loads[net].append((name, pin))
                else:
                    if net in self.driver:
                        raise PatchError(f"{netlist.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)

    # Key the sources of the cut netlist alike in both netlists
    def cut_points(self):
        sources = {}
        for port, direction in self.netlist.ports.items():
            if direction == 'input':
                sources[port] = ('port', port)
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind(master)
            if kind == 'flop':
                for pin, net in pins.items():
                    if self.direction(master, pin) != 'input':
                        sources[net] = ('register', name)
            elif kind in ('gate', 'macro'):
                for pin, net in pins.items():
                    if self.direction(master, pin) != 'input':
                        sources[net] = (kind, name, pin)
        return sources

    # List the pins whose functions must agree
    def compare_points(self):
        points = {}
        for port, direction in self.netlist.ports.items():
            if direction == 'output':
                points[('port', port)] = port
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind(master)
            if kind == 'flop':
                if 'D' not in pins:
                    raise PatchError(f"{self.netlist.path}: register {name} has no D connection")
                points[('register', name)] = pins['D']
            elif kind == 'gate':
                cell = self.cells[master]
                for pin, net in pins.items():
                    if cell.pins[pin].get('clock_gate_enable_pin') == 'true':
                        points[('gate', name, pin)] = net
            elif kind == 'macro':
                cell = self.cells[master]
                for pin, net in pins.items():
                    if cell.pins[pin]['direction'] == 'input' and cell.pins[pin].get('clock') != 'true':
                        points[('macro', name, pin)] = net
        return points

    def simulate(self, values, mask):
        netlist = self.netlist
        signature = {'<0>': 0, '<1>': mask}
        sources = self.cut_points()
        flops = {}
        for net, key in sources.items():
            if key[0] == 'register':
                continue
            signature[net] = values[key]
        for name, (master, pins) in netlist.instances.items():
            if self.kind(master) != 'flop':
                continue
            cell = self.cells[master]
            if master not in flops:
                flops[master] = flop_model(cell, self.scan_enable)
            state, state_inverse, polarity = flops[master]
            # Hold the value of D in the cut point, whichever polarity the cell stores
            held = values.get(('register', name), 0)
            stored = held if polarity == 'true' else mask ^ held
            states = {state: stored}
            if state_inverse:
                states[state_inverse] = mask ^ stored
            for pin, net in pins.items():
                if self.direction(master, pin) == 'input':
                    continue
                function = cell.pins[pin].get('function')
                if function is None:
                    raise PatchError(f"{master}: output {pin} has no function")
                expression = function_expression(function, lambda token: f"S[{token!r}]")
                signature[net] = eval(expression, {'M': mask, 'S': states})

        # Order the logic
        logic = [name for name, (master, _) in netlist.instances.items() if self.kind(master) in ('logic', 'tie')]
        waiting = {}
        users = defaultdict(list)
        for name in logic:
            master, pins = netlist.instances[name]
            count = 0
            for pin, net in pins.items():
                if self.direction(master, pin) != 'input':
                    continue
                driver = self.driver.get(net)
                if driver and driver[0] != '<port>' and self.kind(netlist.instances[driver[0]][0]) in ('logic', 'tie'):
                    count += 1
                    users[driver[0]].append(name)
            waiting[name] = count
        ready = [name for name in logic if waiting[name] == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            raise PatchError(f"{netlist.path}: {len(logic) - len(order)} cells lie on combinational loops")

        # Compile the logic into one function
        floating = set()
        slots = {}
        lines = ["def run(V, M):"]

        def slot(net):
            if net not in slots:
                slots[net] = len(slots)
            return slots[net]

        expressions = {}
        for name in order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if self.direction(master, pin) == 'input':
                    continue
                if master == '<assign>':
                    function = 'A'
                else:
                    function = self.cells[master].pins[pin].get('function')
                if function is None:
                    raise PatchError(f"{master}: output {pin} has no function")
                key = (master, pin)
                if key not in expressions:
                    expressions[key] = function
                inputs = {}
                for input_pin, input_net in pins.items():
                    if self.direction(master, input_pin) == 'input':
                        inputs[input_pin] = input_net

                def variable(token, inputs=inputs, master=master):
                    if token not in inputs:
                        raise PatchError(f"{master}: the function reads {token}, which is not connected")
                    net = inputs[token]
                    if net not in self.driver and net not in signature:
                        floating.add(net)
                    return f"V[{slot(net)}]"

                lines.append(f"    V[{slot(net)}] = {function_expression(function, variable)}")
        lines.append("    return V")
        vector = [0] * (len(slots) + 1)
        for net, number in slots.items():
            if net in signature:
                vector[number] = signature[net]
        namespace = {}
        exec(compile("\n".join(lines), f"<{netlist.path}>", 'exec'), namespace)
        vector = namespace['run'](vector, mask)
        for net, number in slots.items():
            if net not in signature:
                signature[net] = vector[number]
        for net in floating:
            signature.setdefault(net, 0)
        return signature, floating


# Draw one word per cut point
# Each segment of the word has its own density of ones, so that conditions
# over many bits (all low, or one high among many low) are met often.
def random_values(keys, patterns, seed):
    generator = random.Random(seed)
    densities = [(1, 0), (2, 'and'), (2, 'or'), (4, 'and'), (4, 'or'), (6, 'and'), (6, 'or'), (1, 0)]
    length = patterns // len(densities)
    mask = (1 << (length * len(densities))) - 1
    values = {}
    for key in sorted(keys, key=repr):
        word = 0
        for ways, operation in densities:
            part = generator.getrandbits(length)
            for _ in range(ways - 1):
                other = generator.getrandbits(length)
                part = part & other if operation == 'and' else part | other
            word = (word << length) | part
        values[key] = word
    return values, mask


# Find a register instance by its RTL name
def find_register(netlist, name, model):
    pattern = re.escape(name.replace('[', '\\[').replace(']', '\\]'))
    matches = [inst for inst, (master, _) in netlist.instances.items()
               if master != '<assign>' and model.kind(master) == 'flop' and re.fullmatch(pattern + r'(\$\S*)?', inst)]
    if len(matches) != 1:
        raise PatchError(f"register {name}: {len(matches)} instances match in {netlist.path}")
    return matches[0]


# Expand the registers of directed cases, a vector as NAME[N:0] = value
def expand_cases(cases):
    expanded_cases = []
    for case in cases:
        expanded = {}
        for name, value in case.items():
            match = re.fullmatch(r'(.*)\[(\d+):0\]', name)
            if match:
                for bit in range(int(match.group(2)) + 1):
                    expanded[f"{match.group(1)}[{bit}]"] = (int(value, 0) >> bit) & 1
            else:
                expanded[name] = int(value, 0)
        expanded_cases.append(expanded)
    return expanded_cases


# Hold the registers of each directed case in a slice of the patterns
# Random values seldom meet a full address decode, so each case gets a
# slice of its own, and the rest of the patterns stay random.
def hold_cases(values, mask, cases, netlist, model):
    slice_width = mask.bit_length() // (2 * max(1, len(cases)))
    for number, case in enumerate(cases):
        part = ((1 << slice_width) - 1) << (number * slice_width)
        for register, value in case.items():
            key = ('register', find_register(netlist, register, model))
            if key not in values:
                raise PatchError(f"case register {register} is no source of the comparison")
            values[key] = (values[key] | part) if value else (values[key] & ~part)


def compare(start, new, start_model, new_model, patterns, seed, keep, cases=()):
    start_sources = start_model.cut_points()
    new_sources = new_model.cut_points()
    keys = set(start_sources.values()) | set(new_sources.values())
    values, mask = random_values(keys, patterns, seed)
    hold_cases(values, mask, cases, start, start_model)
    start_signature, start_floating = start_model.simulate(values, mask)
    new_signature, new_floating = new_model.simulate(values, mask)
    for label, floating in (('start', start_floating), ('new', new_floating)):
        if floating:
            say(f"{label}: {len(floating)} undriven nets held low")
    start_points = start_model.compare_points()
    new_points = new_model.compare_points()
    changed = []
    for key in sorted(set(start_points) & set(new_points), key=repr):
        if key[0] == 'port' and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in keep):
            continue
        if start_signature.get(start_points[key], 0) != new_signature.get(new_points[key], 0):
            changed.append(key)
    unmatched = {
        'start': sorted(set(start_points) - set(new_points), key=repr),
        'new': sorted(set(new_points) - set(start_points), key=repr),
    }
    return {
        'values': values, 'mask': mask,
        'start_signature': start_signature, 'new_signature': new_signature,
        'start_points': start_points, 'new_points': new_points,
        'start_sources': start_sources, 'new_sources': new_sources,
        'changed': changed, 'unmatched': unmatched,
    }


def point_name(key):
    if key[0] in ('port', 'register'):
        return f"{key[0]} {key[1]}"
    return f"{key[0]} {key[1]}/{key[2]}"


def cone_sources(model, net, sources):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in sources:
            found.add(sources[net])
            continue
        driver = model.driver.get(net)
        if driver is None or driver[0] == '<port>':
            continue
        master, pins = model.netlist.instances[driver[0]]
        for pin, input_net in pins.items():
            if model.direction(master, pin) == 'input':
                stack.append(input_net)
    return found


# Patch

class Patch:
    def __init__(self, start_model, new_model, result, cells, inverter, buffer, fanout, prefix):
        self.start = start_model
        self.new = new_model
        self.result = result
        self.cells = cells
        self.inverter = inverter
        self.buffer = buffer
        self.fanout = fanout
        self.buffered = 0
        self.prefix = prefix
        self.added = {}
        self.nets = []
        self.mapped = {}
        self.copies = {}
        self.reused = set()
        self.inverted = 0
        self.reconnect = []
        self.removed = []
        self.classify_start()

    def classify_start(self):
        start = self.start
        netlist = start.netlist

        # Mark the clock nets
        clock = set()
        stack = []
        for name, (master, pins) in netlist.instances.items():
            if master == '<assign>':
                continue
            cell = self.cells[master]
            for pin, net in pins.items():
                if cell.pins[pin].get('clock') == 'true' and cell.pins[pin]['direction'] == 'input':
                    stack.append(net)
        while stack:
            net = stack.pop()
            if net in clock:
                continue
            clock.add(net)
            driver = start.driver.get(net)
            if driver is None or driver[0] == '<port>':
                continue
            master, pins = netlist.instances[driver[0]]
            kind = start.kind(master)
            for pin, input_net in pins.items():
                if start.direction(master, pin) != 'input':
                    continue
                if kind == 'logic' or (kind == 'gate' and self.cells[master].pins[pin].get('clock') == 'true'):
                    stack.append(input_net)
        self.clock_nets = clock
        self.clock_cells = {start.driver[net][0] for net in clock
                            if net in start.driver and start.driver[net][0] != '<port>'}

        # Find the nets that a reuse may take
        # Scan-enable trees and nets that only feed scan inputs are left out, so
        # that the patch never loads the scan paths.
        scan_pins = {start.scan_enable, 'SI'}
        by_signature = defaultdict(list)
        signature = self.result['start_signature']
        for net, driver in start.driver.items():
            pins = [pin for instance, pin in start.loads.get(net, []) if instance != '<port>']
            if net in clock or not start.loads.get(net):
                continue
            if start.scan_enable in pins or (pins and all(pin in scan_pins for pin in pins)):
                continue
            if driver[0] != '<port>' and start.kind(netlist.instances[driver[0]][0]) == 'tie':
                continue
            by_signature[signature[net]].append(net)
        self.candidates = by_signature

    def pick(self, nets):
        return min(nets, key=lambda net: (len(self.start.loads.get(net, [])), net))

    def new_net(self):
        name = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def new_instance(self, master, pins):
        name = f"{self.prefix}{len(self.added) + 1}"
        self.added[name] = (master, pins)
        return name

    # Find or build the start net of a new net's function
    def map(self, root):
        new = self.new
        signature = self.result['new_signature']
        mask = self.result['mask']
        sources = self.result['new_sources']
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.mapped:
                continue
            value = signature.get(net, 0)
            if not expanded:
                if value in self.candidates:
                    target = self.pick(self.candidates[value])
                    self.mapped[net] = target
                    self.reused.add(target)
                    continue
                if net in sources:
                    self.mapped[net] = self.cut_point(net, sources[net])
                    continue
                if self.inverter and (mask ^ value) in self.candidates:
                    target = self.pick(self.candidates[mask ^ value])
                    output = self.new_net()
                    self.new_instance(self.inverter, {'A': target, 'Y': output})
                    self.reused.add(target)
                    self.inverted += 1
                    self.mapped[net] = output
                    continue
            driver = new.driver.get(net)
            if driver is None:
                raise PatchError(f"new netlist: {net} has no driver")
            instance = driver[0]
            master, pins = new.netlist.instances[instance]
            inputs = [input_net for pin, input_net in pins.items() if new.direction(master, pin) == 'input']
            if not expanded:
                stack.append((net, True))
                for input_net in inputs:
                    if input_net not in self.mapped:
                        stack.append((input_net, False))
                continue
            self.copy(instance)
            self.mapped[net] = self.copies[instance][1][driver[1]]
        return self.mapped[root]

    def cut_point(self, net, key):
        start = self.start
        if key[0] == 'port':
            if key[1] not in start.netlist.ports:
                raise PatchError(f"the new netlist's port {key[1]} is missing from the start")
            return key[1]
        if key[0] == 'register':
            entry = start.netlist.instances.get(key[1])
            new_master, new_pins = self.new.netlist.instances[key[1]]
            pin = next(pin for pin, pin_net in new_pins.items() if pin_net == net)
            if entry is None:
                raise PatchError(f"the changed cone reaches register {key[1]}, which the start lacks")
            master, pins = entry
            new_function = self.cells[new_master].pins[pin].get('function')
            for start_pin, start_net in pins.items():
                if start.direction(master, start_pin) != 'input' and \
                        self.cells[master].pins[start_pin].get('function') == new_function:
                    return start_net
            raise PatchError(f"register {key[1]} has no output of the function {new_function} in the start")
        entry = start.netlist.instances.get(key[1])
        if entry is None or key[2] not in entry[1]:
            raise PatchError(f"the changed cone reaches {point_name(key)}, which the start lacks")
        return entry[1][key[2]]

    def copy(self, instance):
        if instance in self.copies:
            return
        new = self.new
        master, pins = new.netlist.instances[instance]
        if master == '<assign>':
            raise PatchError(f"the changed cone passes an assign ({pins['Y']})")
        copied = {}
        outputs = {}
        for pin, net in pins.items():
            if new.direction(master, pin) == 'input':
                copied[pin] = self.mapped[net]
            else:
                outputs[pin] = self.new_net()
                copied[pin] = outputs[pin]
        name = self.new_instance(master, copied)
        self.copies[instance] = (name, outputs)

    def build(self, changed):
        new_points = self.result['new_points']
        start_points = self.result['start_points']
        for key in changed:
            if key[0] == 'port':
                continue
            target = self.map(new_points[key])
            pin = 'D' if key[0] == 'register' else key[2]
            self.reconnect.append((key[1], pin, start_points[key], target))

        # Leave unread outputs of the copies open
        used = {net for master, pins in self.added.values()
                for pin, net in pins.items() if self.start.direction(master, pin) == 'input'}
        used |= {target for _, _, _, target in self.reconnect}
        for master, pins in self.added.values():
            for pin in [pin for pin, net in pins.items()
                        if self.start.direction(master, pin) != 'input' and net not in used]:
                del pins[pin]
        self.nets = [net for net in self.nets if net in used]
        self.buffer_loads()
        self.sweep()

    # Buffer the reused nets that would gain many loads
    # The new loads of such a net hang on one added buffer, which keeps the
    # slew of the old paths through it as it was.
    def buffer_loads(self):
        if self.fanout <= 0:
            return
        gained = defaultdict(list)
        for name, (master, pins) in self.added.items():
            for pin, net in pins.items():
                if self.start.direction(master, pin) == 'input' and not net.startswith(self.prefix):
                    gained[net].append((name, pin))
        for index, (_, _, _, target) in enumerate(self.reconnect):
            if not target.startswith(self.prefix):
                gained[target].append((None, index))
        cell = self.cells[self.buffer]
        source = next(pin for pin, attributes in cell.pins.items() if attributes.get('direction') == 'input')
        drain = next(pin for pin, attributes in cell.pins.items() if attributes.get('direction') == 'output')
        for net, users in sorted(gained.items()):
            if len(users) <= self.fanout:
                continue
            output = self.new_net()
            self.new_instance(self.buffer, {source: net, drain: output})
            self.buffered += 1
            for name, pin in users:
                if name is None:
                    instance, changed_pin, old, _ = self.reconnect[pin]
                    self.reconnect[pin] = (instance, changed_pin, old, output)
                else:
                    self.added[name][1][pin] = output

    def sweep(self):
        start = self.start
        netlist = start.netlist
        loads = {net: len(entries) for net, entries in start.loads.items()}
        for _, _, old, target in self.reconnect:
            loads[old] = loads.get(old, 0) - 1
        for master, pins in self.added.values():
            for pin, net in pins.items():
                if self.start.direction(master, pin) == 'input' and not net.startswith(self.prefix):
                    loads[net] = loads.get(net, 0) + 1
        for _, _, _, target in self.reconnect:
            if not target.startswith(self.prefix):
                loads[target] = loads.get(target, 0) + 1
        removed = set()
        work = [old for _, _, old, _ in self.reconnect]
        while work:
            net = work.pop()
            driver = start.driver.get(net)
            if driver is None or driver[0] == '<port>' or driver[0] in removed:
                continue
            instance = driver[0]
            master, pins = netlist.instances[instance]
            if master == '<assign>' or start.kind(master) not in ('logic', 'tie') or instance in self.clock_cells:
                continue
            outputs = [output for pin, output in pins.items() if start.direction(master, pin) != 'input']
            if any(loads.get(output, 0) > 0 for output in outputs):
                continue
            removed.add(instance)
            self.removed.append(instance)
            for pin, input_net in pins.items():
                if start.direction(master, pin) == 'input':
                    loads[input_net] -= 1
                    if loads[input_net] == 0:
                        work.append(input_net)

    def apply(self, netlist):
        for name in self.removed:
            del netlist.instances[name]
        for instance, pin, _, target in self.reconnect:
            netlist.instances[instance][1][pin] = target
        for name, (master, pins) in self.added.items():
            netlist.instances[name] = (master, dict(pins))


def tcl_word(text):
    if re.fullmatch(r'[\w.\-:]+', text):
        return text
    if '{' in text or '}' in text or text.endswith('\\'):
        raise PatchError(f"can't quote {text} for Tcl")
    return '{' + text + '}'


def write_patch(path, patch, design):
    with open(path, 'w') as handle:
        handle.write(f"# Function patch of {design}\n\n")
        handle.write("# New nets\n")
        for net in patch.nets:
            handle.write(f"patch_net {tcl_word(net)}\n")
        handle.write("\n# New cells\n")
        for name, (master, pins) in patch.added.items():
            connections = ' '.join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in pins.items())
            handle.write(f"patch_cell {tcl_word(name)} {master} {{{connections}}}\n")
        handle.write("\n# Changed pins\n")
        for instance, pin, old, target in patch.reconnect:
            handle.write(f"patch_connect {tcl_word(instance)} {pin} {tcl_word(old)} {tcl_word(target)}\n")
        handle.write("\n# Cells left without loads\n")
        for name in patch.removed:
            handle.write(f"patch_remove {tcl_word(name)}\n")


def main():
    parser = argparse.ArgumentParser(description="Patch a netlist towards the functions of another")
    parser.add_argument('--start', required=True, help="netlist to patch")
    parser.add_argument('--new', required=True, help="netlist of the new function")
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--patch', help="Tcl patch to write")
    parser.add_argument('--report', help="report to write")
    parser.add_argument('--check', action='store_true', help="compare only, and fail on any difference")
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--keep', action='append', default=[],
                        help="output ports left as in the start (glob, such as scan_out*)")
    parser.add_argument('--scan-enable', default='SE', help="scan enable pin of the flops")
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_L')
    parser.add_argument('--buffer', default='BUFx2_ASAP7_75t_L')
    parser.add_argument('--fanout', type=int, default=0,
                        help="new loads that a reused net takes before they get a buffer (0 adds none)")
    parser.add_argument('--prefix', default='eco_c_')
    parser.add_argument('--cases', help="JSON file whose 'cases' hold registers at given values in slices of the patterns")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.patch:
        parser.error("give --patch, or --check")

    begin = time.time()
    try:
        status = run(arguments)
    except PatchError as error:
        say(f"FAIL {error}")
        return 1
    say(f"done in {time.time() - begin:.1f} s")
    return status


def run(arguments):
    begin = time.time()
    cells = read_liberty(arguments.liberty)
    say(f"read {len(cells)} cells from {len(arguments.liberty)} Liberty files in {time.time() - begin:.1f} s")

    begin = time.time()
    start = Netlist(arguments.start)
    new = Netlist(arguments.new)
    for netlist in (start, new):
        netlist.bind(cells)
    say(f"read {arguments.start} ({len(start.instances)} cells) and {arguments.new} "
        f"({len(new.instances)} cells) in {time.time() - begin:.1f} s")
    if set(start.ports.items()) != set(new.ports.items()):
        missing = sorted(set(new.ports.items()) ^ set(start.ports.items()))
        raise PatchError(f"the ports differ: {missing[:8]}")
    start_model = Model(start, cells, arguments.scan_enable)
    new_model = Model(new, cells, arguments.scan_enable)
    registers = {label: sum(1 for master, _ in model.netlist.instances.values() if model.kind(master) == 'flop')
                 for label, model in (('start', start_model), ('new', new_model))}
    say(f"registers: {registers['start']} in the start, {registers['new']} in the new netlist")

    # Compare the functions
    begin = time.time()
    cases = []
    if arguments.cases:
        with open(arguments.cases) as handle:
            cases = expand_cases(json.load(handle).get('cases', []))
    result = compare(start, new, start_model, new_model, arguments.patterns, arguments.seed, arguments.keep, cases)
    say(f"simulated {arguments.patterns} patterns on both netlists in {time.time() - begin:.1f} s")
    for side in ('start', 'new'):
        for key in result['unmatched'][side]:
            say(f"only in the {side} netlist: {point_name(key)}")
    unmatched_sources = {key for key in result['new_sources'].values() if key[0] == 'register'} - \
        {key for key in result['start_sources'].values() if key[0] == 'register'}
    through_unmatched = []
    for key in result['changed']:
        cone = cone_sources(new_model, result['new_points'][key], result['new_sources'])
        hidden = sorted(cone & unmatched_sources)
        note = f" (its cone reads {', '.join(name for _, name in hidden)})" if hidden else ""
        if hidden:
            through_unmatched.append(key)
        say(f"changed: {point_name(key)}{note}")
    say(f"{len(result['changed'])} compare points differ")

    if arguments.check:
        write_check_report(arguments, result)
        if result['changed']:
            say("FAIL the netlists differ")
            return 1
        say("PASS every compare point matches")
        return 0

    if through_unmatched:
        raise PatchError(f"{len(through_unmatched)} changed points read a register that the start lacks")
    ports = [key for key in result['changed'] if key[0] == 'port']

    # Build the patch
    for role, master, function in (('inverter', arguments.inverter, '!'), ('buffer', arguments.buffer, '')):
        cell = cells.get(master)
        outputs = [] if cell is None else [pin for pin in cell.pins.values() if pin.get('direction') == 'output']
        inputs = [] if cell is None else [name for name, pin in cell.pins.items() if pin.get('direction') == 'input']
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0].get('function', '').replace(' ', '') != function + inputs[0]:
            raise PatchError(f"{master} is not a usable {role} in the Liberty files")
    begin = time.time()
    patch = Patch(start_model, new_model, result, cells, arguments.inverter, arguments.buffer,
                  arguments.fanout, arguments.prefix)
    patch.build(result['changed'])
    say(f"patch: {len(patch.added)} cells and {len(patch.nets)} nets added ({patch.buffered} buffers), "
        f"{len(patch.reconnect)} pins reconnected, {len(patch.removed)} cells removed, {len(patch.reused)} nets reused "
        f"({time.time() - begin:.1f} s)")

    # Check the patched netlist with other patterns
    begin = time.time()
    patched = copy.copy(start)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    patched.path = f"{start.path} patched"
    patch.apply(patched)
    check = compare(patched, new, Model(patched, cells, arguments.scan_enable), new_model,
                    arguments.patterns, arguments.seed + 1, arguments.keep)
    for key in check['changed']:
        say(f"still differs: {point_name(key)}")
    say(f"check of the patched netlist with seed {arguments.seed + 1}: "
        f"{len(check['changed'])} compare points differ ({time.time() - begin:.1f} s)")
    if check['changed']:
        differing_ports = [point_name(key) for key in check['changed'] if key[0] == 'port']
        if differing_ports:
            raise PatchError(f"port mismatch after the patch: {', '.join(differing_ports)}")
        raise PatchError("the patched netlist still differs")
    if ports:
        say(f"{len(ports)} changed ports follow from the changed registers")

    write_patch(arguments.patch, patch, start.module)
    say(f"wrote {arguments.patch}")
    if arguments.report:
        write_patch_report(arguments, result, patch)
        say(f"wrote {arguments.report}")
    return 0


def write_check_report(arguments, result):
    if not arguments.report:
        return
    with open(arguments.report, 'w') as handle:
        handle.write(f"Comparison of {arguments.start} with {arguments.new}\n\n")
        handle.write(f"Patterns: {arguments.patterns}, seed {arguments.seed}\n")
        handle.write(f"Compare points differing: {len(result['changed'])}\n")
        for key in result['changed']:
            handle.write(f"  {point_name(key)}\n")
        for side in ('start', 'new'):
            for key in result['unmatched'][side]:
                handle.write(f"Only in the {side} netlist: {point_name(key)}\n")


def write_patch_report(arguments, result, patch):
    added = Counter(master for master, _ in patch.added.values())
    removed = Counter(patch.start.netlist.instances[name][0] for name in patch.removed)
    with open(arguments.report, 'w') as handle:
        handle.write(f"Function patch of {patch.start.netlist.module}\n\n")
        handle.write(f"Start: {arguments.start}\nNew: {arguments.new}\n")
        handle.write(f"Patterns: {arguments.patterns}, seed {arguments.seed}\n\n")
        handle.write(f"Changed compare points: {len(result['changed'])}\n")
        for key in result['changed']:
            handle.write(f"  {point_name(key)}\n")
        for side in ('start', 'new'):
            for key in result['unmatched'][side]:
                handle.write(f"Only in the {side} netlist (a cut point, not patched): {point_name(key)}\n")
        handle.write(f"\nCells added: {len(patch.added)} ({patch.inverted} inverters for inverted matches, "
                     f"{patch.buffered} buffers for reused nets that gained many loads)\n")
        for master, count in sorted(added.items()):
            handle.write(f"  {master:28s} {count}\n")
        handle.write(f"Cells removed: {len(patch.removed)}\n")
        for master, count in sorted(removed.items()):
            handle.write(f"  {master:28s} {count}\n")
        handle.write(f"Nets reused: {len(patch.reused)}\n")
        handle.write(f"Nets created: {len(patch.nets)}\n")
        handle.write(f"Pins reconnected: {len(patch.reconnect)}\n")
        for instance, pin, old, target in patch.reconnect:
            handle.write(f"  {instance}/{pin}: {old} -> {target}\n")


if __name__ == '__main__':
    sys.exit(main())
