#!/usr/bin/env python3
# Functional netlist patch

import argparse
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

# Liberty reader

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\s*\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def lib_tokens(text):
    for token in LIB_TOKEN.findall(text):
        if token.startswith('/*') or token.startswith('//') or token.startswith('\\'):
            continue
        yield token


class Group:
    __slots__ = ('kind', 'args', 'attrs', 'groups')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1].replace('\\\n', '').strip()
    return token


def parse_liberty(path):
    tokens = list(lib_tokens(open(path, errors='replace').read()))
    root = Group('root', [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        if token == ';':
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ';'
        if following == ':':
            # Take one value, because the semicolon is optional
            value = tokens[position + 2] if position + 2 < count else ''
            stack[-1].attrs[name] = unquote(value)
            position += 3
            continue
        if following == '(':
            end = position + 2
            args = ['']
            depth = 1
            while end < count:
                if tokens[end] == '(':
                    depth += 1
                elif tokens[end] == ')':
                    depth -= 1
                    if not depth:
                        break
                if tokens[end] == ',' and depth == 1:
                    args.append('')
                else:
                    args[-1] += unquote(tokens[end])
                end += 1
            args = [arg for arg in args if arg]
            end += 1
            if end < count and tokens[end] == '{':
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end
            continue
        position += 1
    return root


# Boolean functions of Liberty compiled to Python on bit vectors

FUNC_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'&*|+^()])")


class FunctionParser:
    def __init__(self, text):
        self.tokens = [match for match in FUNC_TOKEN.findall(text)]
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        code = self.parse_or()
        if self.peek() is not None:
            raise ValueError('trailing tokens in function')
        return code

    def parse_or(self):
        code = self.parse_and()
        while self.peek() in ('|', '+'):
            self.take()
            code = '(%s|%s)' % (code, self.parse_and())
        return code

    def parse_and(self):
        code = self.parse_xor()
        while True:
            token = self.peek()
            if token in ('&', '*'):
                self.take()
            elif token is None or token in ('|', '+', ')', '^', "'"):
                return code
            code = '(%s&%s)' % (code, self.parse_xor())

    def parse_xor(self):
        code = self.parse_unary()
        while self.peek() == '^':
            self.take()
            code = '(%s^%s)' % (code, self.parse_unary())
        return code

    def parse_unary(self):
        token = self.take()
        if token == '!':
            code = '(%s^M)' % self.parse_unary()
        elif token == '(':
            code = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced function')
        elif token == '0':
            code = '0'
        elif token == '1':
            code = 'M'
        elif token is None:
            raise ValueError('short function')
        else:
            if token not in self.names:
                self.names.append(token)
            code = 'v%d' % self.names.index(token)
        while self.peek() == "'":
            self.take()
            code = '(%s^M)' % code
        return code


def function_names(text):
    parser = FunctionParser(text)
    parser.parse()
    return parser.names


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = 'macro'
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.endpoint_pins = []
        self.reset_pins = set()
        self.state_outputs = {}
        self.scan_pins = set()
        self.identity = None


def expand_bus(group, types):
    name = group.args[0]
    kind = types.get(group.attrs.get('bus_type'))
    if not kind:
        return [name]
    first, last = kind
    step = -1 if first > last else 1
    return ['%s[%d]' % (name, bit) for bit in range(first, last + step, step)]


def load_cell(group, types):
    cell = CellType(group.args[0])
    pins = {}
    order = []
    for child in group.groups:
        if child.kind == 'pin':
            for name in child.args:
                pins[name] = child.attrs
                order.append(name)
        elif child.kind == 'bus':
            bits = expand_bus(child, types)
            cell.buses[child.args[0]] = bits
            for bit in bits:
                pins[bit] = child.attrs
                order.append(bit)
    for name in order:
        direction = pins[name].get('direction', '').strip('"')
        if direction == 'input':
            cell.inputs.append(name)
        elif direction == 'output':
            cell.outputs.append(name)
    flops = group.find('ff') + group.find('latch')
    if group.attrs.get('clock_gating_integrated_cell'):
        cell.kind = 'gate'
        for name in cell.inputs:
            attrs = pins[name]
            if attrs.get('clock_gate_clock_pin', '').strip('"') == 'true':
                cell.clock_pins.add(name)
            elif attrs.get('clock_gate_enable_pin', '').strip('"') == 'true' or \
                    attrs.get('clock_gate_test_pin', '').strip('"') == 'true':
                cell.endpoint_pins.append(name)
        return cell
    if flops:
        cell.kind = 'reg'
        state = flops[0]
        names = {}
        for index, var in enumerate(state.args):
            names[var] = index
        used = set()
        if state.kind == 'ff':
            cell.clock_pins.update(function_names(state.attrs.get('clocked_on', '')))
            for name in function_names(state.attrs.get('next_state', '0')):
                role = pins.get(name, {}).get('nextstate_type', '').strip('"')
                if role == 'scan_in':
                    cell.scan_pins.add(name)
                elif role != 'scan_enable':
                    used.add(name)
        else:
            cell.clock_pins.update(function_names(state.attrs.get('enable', '')))
            used.update(function_names(state.attrs.get('data_in', '0')))
        for attr in ('clear', 'preset'):
            if attr in state.attrs:
                names_in = function_names(state.attrs[attr])
                used.update(names_in)
                cell.reset_pins.update(names_in)
        cell.endpoint_pins = [name for name in cell.inputs if name in used]
        for name in cell.outputs:
            function = pins[name].get('function', '').strip()
            if function in names:
                cell.state_outputs[name] = names[function]
        return cell
    outputs_with_function = [name for name in cell.outputs if pins[name].get('function')]
    if not cell.outputs:
        cell.kind = 'phys'
        return cell
    if len(outputs_with_function) != len(cell.outputs) or group.find('statetable') or group.find('memory'):
        cell.kind = 'macro'
        for name in cell.inputs:
            if pins[name].get('clock', '').strip('"') == 'true':
                cell.clock_pins.add(name)
        cell.endpoint_pins = [name for name in cell.inputs if name not in cell.clock_pins]
        return cell
    cell.kind = 'comb'
    for name in cell.outputs:
        parser = FunctionParser(pins[name]['function'])
        code = parser.parse()
        for var in parser.names:
            if var not in cell.inputs:
                raise ValueError('%s: function of %s names unknown pin %s' % (cell.name, name, var))
        arguments = ', '.join('v%d' % index for index in range(len(parser.names)))
        function = eval('lambda M%s: %s' % (', ' + arguments if arguments else '', code))
        cell.functions[name] = (function, parser.names, code)
    if not cell.inputs and all(cell.functions[name][2] in ('0', 'M') for name in cell.outputs):
        cell.kind = 'tie'
    if len(cell.inputs) == 1 and len(cell.outputs) == 1:
        code = cell.functions[cell.outputs[0]][2]
        if code == 'v0':
            cell.identity = 'buffer'
        elif code == '(v0^M)':
            cell.identity = 'inverter'
    return cell


def load_libraries(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.groups:
            types = {}
            for kind in library.find('type'):
                try:
                    types[kind.args[0]] = (int(kind.attrs['bit_from']), int(kind.attrs['bit_to']))
                except (KeyError, ValueError):
                    pass
            for group in library.find('cell'):
                if group.args and group.args[0] not in cells:
                    cells[group.args[0]] = load_cell(group, types)
    return cells


# Structural Verilog reader

STATEMENT = re.compile(r'((?:\\\S*\s|[^;\\])*);', re.S)
EXPR_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}:,]")
CONNECTION = re.compile(r'\.\s*([A-Za-z_][\w$]*|\\\S+)\s*\(([^()]*)\)')
COMMENTS = re.compile(r'/\*.*?\*/|//[^\n]*|\(\*.*?\*\)', re.S)


def odb_name(identifier):
    if identifier.startswith('\\'):
        text = identifier[1:]
        return text.replace('\\', '\\\\').replace('/', '\\/').replace('[', '\\[').replace(']', '\\]')
    return identifier


def const_bits(token):
    width, _, rest = token.partition("'")
    rest = rest.lstrip('sS')
    base = rest[0].lower()
    digits = rest[1:].replace('_', '').lower()
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join('x' * 4 if digit in 'xz' else format(int(digit, 16), '04b') for digit in digits)
    elif base == 'o':
        bits = ''.join(format(int(digit, 8), '03b') for digit in digits)
    else:
        bits = format(int(digits), 'b')
    width = int(width) if width else max(len(bits), 1)
    bits = bits.rjust(width, '0')[-width:]
    return ["1'b1" if bit == '1' else "1'b0" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.port_order = []
        self.port_dir = {}
        self.port_bits = {}
        self.ranges = {}
        self.instances = {}
        self.instance_order = []
        self.aliases = []
        self.read(path)

    def declare(self, words):
        kind = words[0]
        rest = ' '.join(words[1:])
        rest = re.sub(r'\b(wire|reg|logic|signed)\b', ' ', rest)
        match = re.match(r'\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$', rest, re.S)
        span = None
        if match:
            span = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for identifier in re.findall(r'\\\S+|[A-Za-z_][\w$]*', rest):
            name = odb_name(identifier)
            if span:
                self.ranges[name] = span
            elif name not in self.ranges:
                self.ranges[name] = None
            if kind in ('input', 'output', 'inout'):
                self.port_dir[name] = kind
                if name not in self.port_order:
                    self.port_order.append(name)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        first, last = span
        step = -1 if first > last else 1
        return ['%s[%d]' % (name, bit) for bit in range(first, last + step, step)]

    def expression(self, text):
        tokens = EXPR_TOKEN.findall(text)
        self.tokens = tokens
        self.cursor = 0
        bits = self.parse_concat_item() if tokens else []
        return bits

    def parse_concat_item(self):
        tokens = self.tokens
        token = tokens[self.cursor]
        if token == '{':
            self.cursor += 1
            if tokens[self.cursor].isdigit() and self.cursor + 1 < len(tokens) and tokens[self.cursor + 1] == '{':
                count = int(tokens[self.cursor])
                self.cursor += 1
                inner = self.parse_concat_item()
                self.cursor += 1
                return inner * count
            bits = []
            while tokens[self.cursor] != '}':
                if tokens[self.cursor] == ',':
                    self.cursor += 1
                    continue
                bits.extend(self.parse_concat_item())
            self.cursor += 1
            return bits
        if "'" in token:
            self.cursor += 1
            return const_bits(token)
        if token.isdigit():
            self.cursor += 1
            return const_bits("32'd" + token)
        name = odb_name(token)
        self.cursor += 1
        if self.cursor < len(tokens) and tokens[self.cursor] == '[':
            first = int(tokens[self.cursor + 1])
            if tokens[self.cursor + 2] == ':':
                last = int(tokens[self.cursor + 3])
                self.cursor += 5
                step = -1 if first > last else 1
                return ['%s[%d]' % (name, bit) for bit in range(first, last + step, step)]
            self.cursor += 3
            return ['%s[%d]' % (name, first)]
        return self.bits_of(name)

    def read(self, path):
        text = COMMENTS.sub(' ', open(path).read())
        for match in STATEMENT.finditer(text):
            statement = match.group(1).strip()
            if not statement:
                continue
            if statement.startswith('endmodule'):
                statement = statement[len('endmodule'):].strip()
                if not statement:
                    continue
            head = statement.split(None, 1)[0]
            if head == 'module':
                if self.name is not None:
                    raise SystemExit('%s: more than one module; a flat netlist is expected' % path)
                self.name = statement.split(None, 2)[1].split('(')[0]
                continue
            if head in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'):
                self.declare(statement.split())
                continue
            if head == 'assign':
                left, right = statement[len('assign'):].split('=', 1)
                left_bits = self.expression(left)
                right_bits = self.expression(right)
                if len(left_bits) != len(right_bits):
                    raise SystemExit('%s: assign width mismatch: %s' % (path, statement[:120]))
                self.aliases.extend(zip(left_bits, right_bits))
                continue
            match_instance = re.match(r'(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', statement, re.S)
            if not match_instance:
                raise SystemExit('%s: cannot read statement: %s' % (path, statement[:120]))
            master = match_instance.group(1)
            name = odb_name(match_instance.group(3).strip())
            connections = {}
            for pin, expression in CONNECTION.findall(match_instance.group(4)):
                bits = self.expression(expression)
                connections[pin] = bits
            self.instances[name] = (master, connections)
            self.instance_order.append(name)
        for name in self.port_order:
            self.port_bits[name] = self.bits_of(name)


# Connectivity graph of one netlist

class Design:
    def __init__(self, netlist, cells, hold, tag):
        self.netlist = netlist
        self.cells = cells
        self.tag = tag
        unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells})
        if unknown:
            raise SystemExit('%s: masters without Liberty: %s' % (netlist.path, ' '.join(unknown[:20])))

        # Merge the nets of assigns
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a == b:
                continue
            if a.startswith("1'b"):
                a, b = b, a
            parent[a] = b
        self.find = find

        # Collect ports
        self.inputs = {}
        self.outputs = {}
        self.port_net = {}
        for name in netlist.port_order:
            for bit in netlist.port_bits[name]:
                net = find(bit)
                self.port_net[bit] = net
                if netlist.port_dir[name] == 'input':
                    self.inputs[bit] = net
                elif netlist.port_dir[name] == 'output':
                    self.outputs[bit] = net

        # Map every instance pin to a bit-level net
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for name in netlist.instance_order:
            master, connections = netlist.instances[name]
            cell = cells[master]
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if len(names) != len(bits):
                        raise SystemExit('%s: %s.%s connects %d bits to a %d-bit bus' % (netlist.path, name, pin, len(bits), len(names)))
                    for pin_bit, bit in zip(names, bits):
                        pins[pin_bit] = find(bit)
                else:
                    if len(bits) != 1:
                        raise SystemExit('%s: %s.%s connects %d bits' % (netlist.path, name, pin, len(bits)))
                    pins[pin] = find(bits[0])
            self.pins[name] = pins
            outputs = set(cell.outputs)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit('%s: net %s has two drivers' % (netlist.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, net in self.inputs.items():
            if bit not in hold:
                self.driver.setdefault(net, ('port', bit))
        for bit, net in self.outputs.items():
            self.loads.setdefault(net, []).append(('port', bit))
        self.hold = {self.inputs[bit]: value for bit, value in hold.items() if bit in self.inputs}
        self.alias = {}

    def master(self, name):
        return self.netlist.instances[name][0]

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def kind(self, name):
        return self.cell(name).kind

    def endpoints(self):
        points = {}
        for name, pins in self.pins.items():
            cell = self.cell(name)
            if cell.kind not in ('reg', 'gate', 'macro'):
                continue
            for pin in cell.endpoint_pins:
                if pin in pins:
                    points['%s/%s' % (name, pin)] = (name, pin, pins[pin])
        for bit, net in self.outputs.items():
            points[bit] = ('port', bit, net)
        return points

    def registers(self):
        return {name for name in self.pins if self.kind(name) == 'reg'}


# Random leaf values and simulation

class Patterns:
    def __init__(self, width, seed, examples=()):
        self.width = width
        self.seed = seed
        self.examples = list(examples)
        self.copies = 32
        self.total = width + len(self.examples) * self.copies
        self.mask = (1 << self.total) - 1


# Random words, some biased towards 0 or 1, then each counterexample of the formal check with its
# free inputs drawn at random 32 times, to reach the other endpoints behind the same rare condition
def leaf_value(key, patterns):
    width = patterns.width
    digest = hashlib.blake2b(('%s|%s' % (patterns.seed, key)).encode(), digest_size=8).digest()
    generator = random.Random(int.from_bytes(digest, 'little'))
    chunk = width // 8
    value = 0
    for index in range(8):
        bits = generator.getrandbits(chunk)
        if index == 3:
            bits &= generator.getrandbits(chunk)
        elif index == 4:
            bits |= generator.getrandbits(chunk)
        elif index == 5:
            for _ in range(3):
                bits &= generator.getrandbits(chunk)
        elif index == 6:
            for _ in range(3):
                bits |= generator.getrandbits(chunk)
        elif index == 7:
            choice = generator.randrange(5)
            if choice == 1:
                bits &= generator.getrandbits(chunk)
            elif choice == 2:
                bits |= generator.getrandbits(chunk)
            elif choice == 3:
                for _ in range(4):
                    bits &= generator.getrandbits(chunk)
            elif choice == 4:
                for _ in range(4):
                    bits |= generator.getrandbits(chunk)
        value |= bits << (index * chunk)
    position = 0
    for example in patterns.examples:
        bit = example.get(key)
        for _ in range(patterns.copies):
            free = (value >> (position % width)) & 1
            value |= (free if bit is None else bit) << (width + position)
            position += 1
    return value


def leaf_key(design, name, pin):
    cell = design.cell(name)
    if cell.kind == 'reg' and pin in cell.state_outputs:
        return 'reg:' + design.alias.get(name, name), cell.state_outputs[pin] == 1
    return 'out:%s/%s' % (name, pin), False


def simulate(design, patterns):
    mask = patterns.mask
    values = {}
    values["1'b0"] = 0
    values["1'b1"] = mask
    values["1'bx"] = 0
    for net, value in design.hold.items():
        values[net] = mask if value else 0
    for bit, net in design.inputs.items():
        if net not in values:
            values[net] = leaf_value('port:' + bit, patterns)
    combinational = []
    for name, pins in design.pins.items():
        cell = design.cell(name)
        if cell.kind == 'comb' or cell.kind == 'tie':
            combinational.append(name)
            continue
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            key, invert = leaf_key(design, name, pin)
            value = leaf_value(key, patterns)
            values[net] = value ^ mask if invert else value

    # Order the gates by their inputs
    waiting = {}
    users = {}
    ready = []
    for name in combinational:
        pins = design.pins[name]
        cell = design.cell(name)
        count = 0
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is not None and net not in values and net in design.driver and design.driver[net][0] != 'port':
                count += 1
                users.setdefault(net, []).append(name)
        waiting[name] = count
        if not count:
            ready.append(name)
    undriven = set()
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        pins = design.pins[name]
        cell = design.cell(name)
        for output in cell.outputs:
            net = pins.get(output)
            if net is None:
                continue
            function, names, _ = cell.functions[output]
            arguments = []
            for pin in names:
                input_net = pins.get(pin)
                if input_net is None:
                    arguments.append(0)
                    continue
                value = values.get(input_net)
                if value is None:
                    value = leaf_value('undriven:%s:%s' % (design.tag, input_net), patterns)
                    values[input_net] = value
                    undriven.add(input_net)
                arguments.append(value)
            values[net] = function(mask, *arguments)
            for user in users.get(net, ()):
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
    if done != len(combinational):
        stuck = [name for name in combinational if waiting[name]]
        raise SystemExit('%s: combinational loop through %d gates, for example %s' % (design.netlist.path, len(stuck), ' '.join(stuck[:5])))
    for net, loads in design.loads.items():
        if net not in values:
            values[net] = leaf_value('undriven:%s:%s' % (design.tag, net), patterns)
            undriven.add(net)
    design.undriven = {net for net in undriven if net not in design.driver}
    return values


# Registers that synthesis kept under another name

def cone_value(design, net, patterns, cache):
    if net in cache:
        return cache[net]
    mask = patterns.mask
    if net.startswith("1'b"):
        value = mask if net == "1'b1" else 0
    elif net in design.hold:
        value = mask if design.hold[net] else 0
    else:
        source = design.driver.get(net)
        if source is None:
            value = leaf_value('undriven:%s:%s' % (design.tag, net), patterns)
        elif source[0] == 'port':
            value = leaf_value('port:' + source[1], patterns)
        else:
            name, pin = source
            cell = design.cell(name)
            if cell.kind in ('comb', 'tie'):
                function, names, _ = cell.functions[pin]
                pins = design.pins[name]
                arguments = [cone_value(design, pins[input_pin], patterns, cache) if input_pin in pins else 0
                             for input_pin in names]
                value = function(mask, *arguments)
            else:
                key, invert = leaf_key(design, name, pin)
                value = leaf_value(key, patterns)
                if invert:
                    value ^= mask
    cache[net] = value
    return value


def clock_root(design, name):
    cell = design.cell(name)
    pins = design.pins[name]
    roots = []
    for pin in sorted(cell.clock_pins):
        net = pins.get(pin)
        for _ in range(1000):
            source = design.driver.get(net)
            if not source or source[0] == 'port':
                break
            source_cell = design.cell(source[0])
            if source_cell.kind != 'comb' or source_cell.identity != 'buffer':
                break
            net = design.pins[source[0]][source_cell.inputs[0]]
        source = design.driver.get(net)
        if source is None:
            roots.append('net:' + net)
        elif source[0] == 'port':
            roots.append('port:' + source[1])
        else:
            roots.append('out:%s/%s' % source)
    return tuple(roots)


def pair_registers(old, new, seed):
    pairs = {}
    patterns = Patterns(1024, seed)
    old_cache = {}
    while True:
        old_only = [name for name in sorted(old.registers()) if name not in new.pins and name not in pairs.values()]
        new_only = [name for name in sorted(new.registers()) if name not in old.pins and name not in pairs]
        found = False
        old_roots = {name: clock_root(old, name) for name in old_only}
        for name in new_only:
            cell = new.cell(name)
            points = sorted(pin for pin in cell.endpoint_pins if pin in new.pins[name])
            root = clock_root(new, name)
            for other in old_only:
                if other in pairs.values() or old_roots[other] != root:
                    continue
                other_cell = old.cell(other)
                if points != sorted(pin for pin in other_cell.endpoint_pins if pin in old.pins[other]):
                    continue
                new.alias = dict(pairs)
                new.alias[name] = other
                cache = {}
                if all(cone_value(new, new.pins[name][pin], patterns, cache) ==
                       cone_value(old, old.pins[other][pin], patterns, old_cache) for pin in points):
                    pairs[name] = other
                    found = True
                    break
        new.alias = {}
        if not found:
            return pairs


def rename_registers(netlist, pairs):
    for name, other in pairs.items():
        netlist.instances[other] = netlist.instances.pop(name)
    netlist.instance_order = [pairs.get(name, name) for name in netlist.instance_order]


# Formal check of compared nets with ABC

class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.nodes = {}
        self.tables = {}
        self.done = set()

    def node(self, tag, net):
        key = (tag, net)
        if key not in self.nodes:
            self.nodes[key] = 'w%d' % len(self.nodes)
        return self.nodes[key]

    def leaf(self, key):
        if key not in self.inputs:
            self.inputs[key] = 'i%d' % len(self.inputs)
        return self.inputs[key]

    def table(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.tables:
            function, names, _ = cell.functions[pin]
            size = 1 << len(names)
            words = []
            for index in range(len(names)):
                word = 0
                for row in range(size):
                    if (row >> index) & 1:
                        word |= 1 << row
                words.append(word)
            table = function((1 << size) - 1, *words)
            rows = [''.join(str((row >> index) & 1) for index in range(len(names)))
                    for row in range(size) if (table >> row) & 1]
            self.tables[key] = (names, rows)
        return self.tables[key]

    def constant(self, out, value):
        self.lines.append('.names %s' % out)
        if value:
            self.lines.append('1')

    def copy(self, source, out, invert=False):
        self.lines.append('.names %s %s' % (source, out))
        self.lines.append('0 1' if invert else '1 1')

    def emit(self, design, tag, nets):
        stack = list(nets)
        while stack:
            net = stack.pop()
            if (tag, net) in self.done:
                continue
            self.done.add((tag, net))
            out = self.node(tag, net)
            if net.startswith("1'b"):
                self.constant(out, net == "1'b1")
                continue
            if net in design.hold:
                self.constant(out, design.hold[net])
                continue
            source = design.driver.get(net)
            if source is None:
                self.copy(self.leaf('undriven:%s:%s' % (design.tag, net)), out)
                continue
            if source[0] == 'port':
                self.copy(self.leaf('port:' + source[1]), out)
                continue
            name, pin = source
            cell = design.cell(name)
            if cell.kind in ('comb', 'tie'):
                names, rows = self.table(cell, pin)
                pins = design.pins[name]
                inputs = []
                for input_pin in names:
                    if input_pin in pins:
                        inputs.append(self.node(tag, pins[input_pin]))
                        stack.append(pins[input_pin])
                    else:
                        inputs.append(self.node('const', 0))
                        if ('const', 0) not in self.done:
                            self.done.add(('const', 0))
                            self.constant(self.node('const', 0), False)
                self.lines.append('.names %s %s' % (' '.join(inputs), out))
                self.lines.extend('%s 1' % row if row else '1' for row in rows)
            else:
                key, invert = leaf_key(design, name, pin)
                self.copy(self.leaf(key), out, invert)

    def write(self, path, outputs):
        def wrapped(head, names):
            chunks = [' '.join(names[index:index + 40]) for index in range(0, len(names), 40)] or ['']
            return head + ' ' + ' \\\n  '.join(chunks)
        with open(path, 'w') as handle:
            handle.write('.model miter\n')
            handle.write(wrapped('.inputs', list(self.inputs.values())) + '\n')
            handle.write(wrapped('.outputs', outputs) + '\n')
            handle.write('\n'.join(self.lines) + '\n.end\n')


def formal_check(old, new, checks, args, label):
    # Compare every pair, and return one counterexample at a time
    if not checks:
        return 'proven', None, None
    miter = Miter()
    miter.emit(old, 'old', [old_net for _, old_net, _ in checks])
    miter.emit(new, 'new', [new_net for _, _, new_net in checks])
    outputs = []
    for index, (_, old_net, new_net) in enumerate(checks):
        name = 'p%d' % index
        outputs.append(name)
        miter.lines.append('.names %s %s %s' % (miter.node('old', old_net), miter.node('new', new_net), name))
        miter.lines.extend(['10 1', '01 1'])
    os.makedirs(args.work, exist_ok=True)
    blif = os.path.join(args.work, '%s.blif' % label)
    example_path = os.path.join(args.work, '%s.cex' % label)
    miter.write(blif, outputs)
    if os.path.exists(example_path):
        os.remove(example_path)
    script = 'read_blif %s; strash; iprove -C %d; write_cex -n -m %s' % (blif, args.conflicts, example_path)
    try:
        result = subprocess.run([args.abc, '-c', script], capture_output=True, text=True, timeout=args.formal_timeout)
    except subprocess.TimeoutExpired:
        return 'undecided', None, 'timeout after %d s' % args.formal_timeout
    except OSError as error:
        return 'undecided', None, str(error)
    text = result.stdout + result.stderr
    if 'UNSATISFIABLE' in text or 'Networks are equivalent' in text:
        return 'proven', None, None
    if 'SATISFIABLE' not in text or not os.path.exists(example_path):
        return 'undecided', None, text.strip().splitlines()[-1] if text.strip() else 'no answer from ABC'
    names = {value: key for key, value in miter.inputs.items()}
    example = {}
    failing = None
    for line in open(example_path):
        line = line.strip()
        if line.startswith('# FALSIFYING OUTPUTS:'):
            failing = line.split(':', 1)[1].split()
            continue
        match = re.match(r'(\S+)@0=([01])$', line)
        if match and match.group(1) in names:
            example[names[match.group(1)]] = int(match.group(2))
    labels = [checks[int(name[1:])][0] for name in failing or [] if name[1:].isdigit()]
    return 'counterexample', example, labels


# Cones and helpers

def fanin_cells(design, nets, stop):
    seen = set()
    stack = list(nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        source = design.driver.get(net)
        if not source or source[0] == 'port':
            continue
        name = source[0]
        if name in seen or not stop(name):
            continue
        seen.add(name)
        cell = design.cell(name)
        pins = design.pins[name]
        for pin in cell.inputs:
            if pin in pins:
                stack.append(pins[pin])
    return seen


def clock_tree(design):
    starts = []
    for name, pins in design.pins.items():
        for pin in design.cell(name).clock_pins:
            if pin in pins:
                starts.append(pins[pin])
    return fanin_cells(design, starts, lambda name: design.kind(name) == 'comb')


def common_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return size


def is_constant(design, net):
    if net.startswith("1'b"):
        return net == "1'b1"
    source = design.driver.get(net)
    if source and source[0] != 'port' and design.kind(source[0]) == 'tie':
        cell = design.cell(source[0])
        return cell.functions[source[1]][2] == 'M'
    return None


class Patch:
    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.prefix = args.prefix
        self.taken_nets = set(old.driver) | set(old.loads) | set(old.netlist.ranges)
        self.taken_cells = set(old.pins)
        self.net_counter = 0
        self.cell_counter = 0
        self.added_nets = []
        self.added_cells = []
        self.connections = []
        self.disconnections = []
        self.port_connections = []
        self.removed_cells = []
        self.memo = {}
        self.output_nets = {}
        self.reused = {}
        self.clock_choices = []
        self.reset_choices = []
        self.scan_repairs = []
        tie_high = [cell for cell in old.cells.values() if cell.kind == 'tie' and cell.functions[cell.outputs[0]][2] == 'M']
        tie_low = [cell for cell in old.cells.values() if cell.kind == 'tie' and cell.functions[cell.outputs[0]][2] == '0']
        self.tie = {True: self.pick_master(tie_high, 'sg13g2_tiehi'), False: self.pick_master(tie_low, 'sg13g2_tielo')}
        inverters = [cell for cell in old.cells.values() if cell.identity == 'inverter']
        self.inverter = self.pick_master(inverters, 'sg13g2_inv_1')

    @staticmethod
    def pick_master(cells, preferred):
        names = [cell.name for cell in cells]
        if preferred in names:
            return preferred
        return sorted(names)[0] if names else None

    def new_net(self):
        while True:
            name = '%snet_%d' % (self.prefix, self.net_counter)
            self.net_counter += 1
            if name not in self.taken_nets:
                self.taken_nets.add(name)
                self.added_nets.append(name)
                return name

    def new_cell(self, master, name=None):
        if name is None:
            while True:
                name = '%scell_%d' % (self.prefix, self.cell_counter)
                self.cell_counter += 1
                if name not in self.taken_cells:
                    break
        elif name in self.taken_cells:
            raise SystemExit('cell name %s already in the old netlist' % name)
        self.taken_cells.add(name)
        self.added_cells.append((name, master))
        return name

    def tie_net(self, value):
        net = self.new_net()
        cell = self.new_cell(self.tie[value])
        master = self.old.cells[self.tie[value]]
        self.connections.append((cell, master.outputs[0], net))
        return net

    # Find the old-side net of a net of the new netlist
    def resolve(self, net):
        if net in self.memo:
            return self.memo[net]
        old, new = self.old, self.new
        constant = is_constant(new, net)
        if constant is not None:
            result = ('const', constant)
        elif net in self.new_port_of:
            bit = self.new_port_of[net]
            if bit not in old.port_net:
                raise SystemExit('port %s is missing from the old netlist' % bit)
            result = ('net', old.port_net[bit])
        else:
            source = new.driver.get(net)
            if source is None:
                raise SystemExit('net %s of the new netlist has no driver' % net)
            name, pin = source
            kind = new.kind(name)
            if kind in ('reg', 'gate', 'macro'):
                result = ('net', self.sequential_output(name, pin, net))
            else:
                result = self.combinational(net, name)
        self.memo[net] = result
        return result

    def sequential_output(self, name, pin, net):
        old, new = self.old, self.new
        if name not in old.pins:
            self.create_sequential(name)
            return self.memo[net][1]
        pins = dict(old.pins[name])
        pins.update(self.output_nets.get(name, {}))
        if pin in pins:
            return pins[pin]
        cell = old.cell(name)
        new_cell = new.cell(name)
        if new_cell.kind == 'reg' and pin in new_cell.state_outputs:
            polarity = new_cell.state_outputs[pin]
            for other, state in cell.state_outputs.items():
                if other in pins and state == polarity:
                    return pins[other]
            for other, state in cell.state_outputs.items():
                if other in pins and state != polarity:
                    inverted = self.new_net()
                    inverter = self.new_cell(self.inverter)
                    master = old.cells[self.inverter]
                    self.connections.append((inverter, master.inputs[0], pins[other]))
                    self.connections.append((inverter, master.outputs[0], inverted))
                    return inverted
            for other, state in cell.state_outputs.items():
                if state == polarity:
                    pin = other
                    break
        if pin not in cell.outputs:
            raise SystemExit('%s has no output %s in the old netlist' % (name, pin))
        created = self.new_net()
        self.connections.append((name, pin, created))
        self.output_nets.setdefault(name, {})[pin] = created
        return created

    def combinational(self, net, name):
        signature = self.signature_new[net]
        if self.strong(signature):
            found = self.index.get(signature)
            if found is not None:
                self.reused[net] = found[1]
                return ('net', found[1])
        cell = self.new.cell(name)
        pins = self.new.pins[name]
        copy = self.new_cell(cell.name)
        for pin in cell.outputs:
            if pin in pins:
                created = self.new_net()
                self.connections.append((copy, pin, created))
                self.memo[pins[pin]] = ('net', created)
        for pin in cell.inputs:
            if pin in pins:
                self.connect(copy, pin, self.resolve(pins[pin]))
        return self.memo[net]

    def strong(self, signature):
        count = bin(signature).count('1')
        return self.threshold <= count <= self.width - self.threshold

    def connect(self, name, pin, result):
        kind, value = result
        net = self.tie_net(value) if kind == 'const' else value
        self.connections.append((name, pin, net))
        return net

    # Create the registers, clock gates and macros that only the new netlist has
    def create_sequential(self, name):
        new = self.new
        cell = new.cell(name)
        self.new_sequential.append(name)
        self.new_cell(cell.name, name)
        pins = new.pins[name]
        for pin in cell.outputs:
            if pin in pins:
                created = self.new_net()
                self.connections.append((name, pin, created))
                self.memo[pins[pin]] = ('net', created)
        reference = self.reference_register(name)
        self.references[name] = reference
        for pin in sorted(cell.clock_pins):
            if pin in pins:
                self.connect(name, pin, ('net', self.clock_net(name, pin, pins[pin], reference)))

    def related_registers(self, name):
        new = self.new
        pins = new.pins[name]
        cell = new.cell(name)
        related = set()
        starts = [pins[pin] for pin in cell.endpoint_pins if pin in pins]
        visited = set()
        while starts:
            net = starts.pop()
            if net in visited:
                continue
            visited.add(net)
            source = new.driver.get(net)
            if not source or source[0] == 'port':
                continue
            kind = new.kind(source[0])
            if kind == 'reg':
                related.add(source[0])
            elif kind == 'comb':
                source_pins = new.pins[source[0]]
                starts.extend(source_pins[pin] for pin in new.cell(source[0]).inputs if pin in source_pins)
        starts = [pins[pin] for pin in cell.outputs if pin in pins]
        visited = set()
        while starts:
            net = starts.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in new.loads.get(net, ()):
                if load == 'port':
                    continue
                kind = new.kind(load)
                if kind == 'reg':
                    related.add(load)
                elif kind == 'comb':
                    load_pins = new.pins[load]
                    starts.extend(load_pins[out] for out in new.cell(load).outputs if out in load_pins)
        return related

    def reference_register(self, name):
        new = self.new
        cell = new.cell(name)
        pins = new.pins[name]
        clocks = {pins[pin] for pin in cell.clock_pins if pin in pins}
        same_clock = [other for other in self.kept_registers
                      if clocks & {new.pins[other][pin] for pin in new.cell(other).clock_pins if pin in new.pins[other]}]
        if not same_clock:
            return None, 'none'
        related = self.related_registers(name)
        choice = [other for other in same_clock if other in related]
        reason = 'related'
        if not choice:
            choice = same_clock
            reason = 'nearest name'
        best = max(choice, key=lambda other: (common_prefix(other, name), other))
        return best, reason

    def clock_net(self, name, pin, net, reference):
        old, new = self.old, self.new
        other, reason = reference
        if other is not None:
            other_cell = old.cell(other)
            for clock in sorted(other_cell.clock_pins):
                if clock in old.pins[other]:
                    chosen = old.pins[other][clock]
                    self.clock_choices.append({'instance': name, 'pin': pin, 'net': chosen, 'register': other, 'reason': reason})
                    return chosen
        source = new.driver.get(net)
        if net in self.new_port_of or (source and source[0] != 'port' and new.kind(source[0]) in ('gate', 'reg', 'macro')):
            kind, chosen = self.resolve(net)
            self.clock_choices.append({'instance': name, 'pin': pin, 'net': chosen, 'register': None, 'reason': 'clock source'})
            return chosen
        raise SystemExit('no clock net found for %s/%s' % (name, pin))

    # Point an old-side endpoint at its new function
    def patch_endpoint(self, key, point):
        old, new = self.old, self.new
        name, pin, net = point
        if name == 'port':
            result = self.resolve(net)
            target = self.tie_net(result[1]) if result[0] == 'const' else result[1]
            if old.port_net.get(pin) != target:
                self.port_connections.append((pin, target))
            return
        if name in self.created:
            cell = new.cell(name)
            result = None
            if pin in cell.reset_pins and not is_constant(new, net):
                other = self.references.get(name, (None, ''))[0]
                if other is not None:
                    for reset in old.cell(other).reset_pins:
                        candidate = old.pins[other].get(reset)
                        if candidate is not None and self.signature_old.get(candidate) == self.signature_new[net]:
                            result = ('net', candidate)
                            self.reset_choices.append({'instance': name, 'pin': pin, 'net': candidate, 'register': other})
                            break
            if result is None:
                result = self.resolve(net)
                if pin in cell.reset_pins:
                    self.reset_choices.append({'instance': name, 'pin': pin,
                                               'net': 'tie' if result[0] == 'const' else result[1], 'register': None})
            self.connect(name, pin, result)
            return
        if name not in old.pins:
            return
        result = self.resolve(net)
        current = old.pins[name].get(pin)
        if result[0] == 'net' and result[1] == current:
            return
        if current is not None:
            self.disconnections.append((name, pin, current))
        self.connect(name, pin, result)

    # Close the scan chain around a removed register
    def scan_source(self, net, removed):
        old = self.old
        walk = net
        for _ in range(10000):
            source = old.driver.get(walk)
            if not source or source[0] == 'port':
                return net
            name, pin = source
            cell = old.cell(name)
            if cell.identity == 'buffer':
                walk = old.pins[name][cell.inputs[0]]
                continue
            if name in removed and cell.scan_pins:
                scan_pin = sorted(cell.scan_pins)[0]
                if scan_pin in old.pins[name]:
                    return self.scan_source(old.pins[name][scan_pin], removed)
            return net
        return net

    def scan_successors(self, name):
        old = self.old
        cell = old.cell(name)
        found = []
        stack = [old.pins[name][pin] for pin in cell.outputs if pin in old.pins[name]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in old.loads.get(net, ()):
                if load == 'port':
                    found.append(('port', pin))
                    continue
                load_cell = old.cell(load)
                if load_cell.identity == 'buffer':
                    out = old.pins[load].get(load_cell.outputs[0])
                    if out is not None:
                        stack.append(out)
                elif pin in load_cell.scan_pins:
                    found.append((load, pin))
        return found

    def remove_register(self, name, removed):
        old = self.old
        cell = old.cell(name)
        scan_pin = next((pin for pin in sorted(cell.scan_pins) if pin in old.pins[name]), None)
        if scan_pin is not None:
            source = self.scan_source(old.pins[name][scan_pin], removed)
            for load, pin in self.scan_successors(name):
                if load == 'port':
                    if pin in self.scan_outputs:
                        self.port_connections.append((pin, source))
                        self.scan_repairs.append({'removed': name, 'successor': pin, 'net': source})
                    continue
                if load in removed:
                    continue
                self.disconnections.append((load, pin, old.pins[load][pin]))
                self.connections.append((load, pin, source))
                self.scan_repairs.append({'removed': name, 'successor': '%s/%s' % (load, pin), 'net': source})
        self.removed_cells.append(name)

    # Sweep the dead gates of the old side
    def sweep(self, protected):
        old = self.old
        removed = set(self.removed_cells)
        added = {name for name, _ in self.added_cells}
        loads = {}
        pin_net = {}
        for net, users in old.loads.items():
            count = 0
            for name, pin in users:
                if name != 'port' and old.kind(name) == 'phys':
                    continue
                count += 1
                if name != 'port':
                    pin_net[(name, pin)] = net
            loads[net] = count
        touched = set()

        def drop(net):
            loads[net] = loads.get(net, 0) - 1
            touched.add(net)

        for name, pin, net in self.disconnections:
            if pin_net.pop((name, pin), None) is not None:
                drop(net)
        for name, pin, net in self.connections:
            if name in added:
                master = old.cells[dict(self.added_cells)[name]]
            else:
                master = old.cell(name)
            if pin in master.outputs or master.kind == 'phys':
                continue
            loads[net] = loads.get(net, 0) + 1
            pin_net[(name, pin)] = net
        for bit, net in self.port_connections:
            old_net = old.port_net.get(bit)
            if old_net is not None:
                drop(old_net)
            loads[net] = loads.get(net, 0) + 1

        def release(name):
            cell = old.cell(name)
            for pin in cell.inputs:
                net = pin_net.pop((name, pin), None)
                if net is not None:
                    drop(net)

        for name in self.removed_cells:
            release(name)
        swept = []
        # Nets in name order, so that the patch lists the swept cells in one order from run to run (the
        # order of a set of strings changes with Python's hash seed)
        while touched:
            net = min(touched)
            touched.remove(net)
            if loads.get(net, 0) > 0:
                continue
            source = old.driver.get(net)
            if not source or source[0] == 'port':
                continue
            name = source[0]
            if name in removed or name in protected:
                continue
            cell = old.cell(name)
            if cell.kind not in ('comb', 'tie'):
                continue
            pins = old.pins[name]
            if any(loads.get(pins[pin], 0) > 0 for pin in cell.outputs if pin in pins):
                continue
            removed.add(name)
            swept.append(name)
            release(name)
        self.removed_cells.extend(swept)
        self.diode_nets = sorted(net for name in self.removed_cells for pin, net in old.pins[name].items()
                                 if pin in old.cell(name).outputs and loads.get(net, 0) <= 0
                                 and any(load != 'port' and old.kind(load) == 'phys' for load, _ in old.loads.get(net, ())))
        return swept


def scan_outputs(old, new, endpoints_old):
    found = set()
    for bit, net in old.outputs.items():
        if bit not in new.outputs or is_constant(new, new.outputs[bit]) is None:
            continue
        walk = net
        for _ in range(1000):
            source = old.driver.get(walk)
            if not source or source[0] == 'port':
                break
            cell = old.cell(source[0])
            if cell.identity == 'buffer':
                walk = old.pins[source[0]][cell.inputs[0]]
                continue
            if cell.kind == 'reg' and cell.scan_pins:
                found.add(bit)
            break
    return found


def tainted_nets(design, leaves):
    marked = set()
    stack = list(leaves)
    while stack:
        net = stack.pop()
        if net in marked:
            continue
        marked.add(net)
        for load, pin in design.loads.get(net, ()):
            if load == 'port':
                continue
            cell = design.cell(load)
            if cell.kind == 'comb':
                pins = design.pins[load]
                stack.extend(pins[out] for out in cell.outputs if out in pins)
    return marked


def compute_patch(old, new, args, patterns):
    start = time.time()
    width = patterns.total
    signature_old = simulate(old, patterns)
    signature_new = simulate(new, patterns)
    print('eco_patch: simulated %d patterns in %.1f s (%d undriven nets in old, %d in new)' %
          (width, time.time() - start, len(old.undriven), len(new.undriven)))

    # Compare endpoints
    endpoints_old = old.endpoints()
    endpoints_new = new.endpoints()
    scan_ports = scan_outputs(old, new, endpoints_old)
    changed = sorted(key for key in endpoints_new if key in endpoints_old and key not in scan_ports
                     and signature_old[endpoints_old[key][2]] != signature_new[endpoints_new[key][2]])
    added = sorted(key for key in endpoints_new if key not in endpoints_old)
    dropped = sorted(key for key in endpoints_old if key not in endpoints_new)

    sequential_old = {name for name in old.pins if old.kind(name) in ('reg', 'gate', 'macro')}
    sequential_new = {name for name in new.pins if new.kind(name) in ('reg', 'gate', 'macro')}
    new_sequential = sorted(sequential_new - sequential_old)
    removed_sequential = sorted(sequential_old - sequential_new)
    unsupported = [name for name in removed_sequential if old.kind(name) != 'reg']
    if unsupported:
        raise SystemExit('clock gates or macros only in the old netlist: %s' % ' '.join(unsupported[:10]))
    removed = set(removed_sequential)

    # Rebuild endpoints that still read a removed register
    removed_leaves = [old.pins[name][pin] for name in removed for pin in old.cell(name).outputs if pin in old.pins[name]]
    tainted = tainted_nets(old, removed_leaves)
    forced = sorted(key for key, point in endpoints_old.items()
                    if point[0] not in removed and point[2] in tainted and key in endpoints_new and key not in changed)
    targets = changed + added + forced
    target_set = set(targets)

    # Find the cells that stay in any case
    protected = clock_tree(old)
    starts = []
    for name in sequential_old - removed:
        cell = old.cell(name)
        for pin in cell.inputs:
            if pin in old.pins[name] and '%s/%s' % (name, pin) not in target_set:
                starts.append(old.pins[name][pin])
    for bit, net in old.outputs.items():
        if bit not in target_set:
            starts.append(net)
    staying = fanin_cells(old, starts, lambda name: old.kind(name) in ('comb', 'tie'))

    # Rank the old nets of each signature
    def rank(net):
        source = old.driver[net]
        if source[0] == 'port':
            return (0, net)
        name = source[0]
        cell = old.cell(name)
        if cell.kind != 'comb':
            return (0, net)
        delay = 'dly' in cell.name
        identity = 1 if cell.identity else 0
        return (1 + (0 if name in staying else 3) + identity + delay, net)

    index = {}
    for net, signature in signature_old.items():
        source = old.driver.get(net)
        if source is None or net in tainted:
            continue
        if source[0] != 'port':
            name = source[0]
            if old.kind(name) not in ('comb', 'reg', 'macro') or name in protected or name in removed:
                continue
        elif net in old.hold:
            continue
        candidate = rank(net)
        best = index.get(signature)
        if best is None or candidate < best:
            index[signature] = candidate

    patch = Patch(old, new, args)
    patch.width = width
    patch.threshold = max(8, width // 512)
    patch.index = index
    patch.signature_old = signature_old
    patch.signature_new = signature_new
    patch.new_port_of = {net: bit for bit, net in new.inputs.items()}
    patch.kept_registers = sorted(name for name in sequential_new & sequential_old if new.kind(name) == 'reg')
    patch.created = set(new_sequential)
    patch.new_sequential = []
    patch.references = {}
    patch.scan_outputs = scan_ports

    # Build the changed cones
    for name in new_sequential:
        if name not in patch.new_sequential:
            patch.create_sequential(name)
    for key in targets:
        patch.patch_endpoint(key, endpoints_new[key])
    for name in removed_sequential:
        patch.remove_register(name, removed)
    swept = patch.sweep(protected | {name for name in old.pins if name in sequential_new})

    # Collect the pairs that the formal check must prove equal
    patch.checks = [(key, endpoints_old[key][2], endpoints_new[key][2]) for key in sorted(endpoints_new)
                    if key in endpoints_old and key not in target_set and key not in scan_ports]
    patch.checks += [('reused net %s' % net, value, net) for net, value in sorted(patch.reused.items())]
    patch.checks += [('reset of %s' % item['instance'], item['net'], new.pins[item['instance']][item['pin']])
                     for item in patch.reset_choices if item['register']]

    cone_registers = set()
    for key in targets:
        name = endpoints_new[key][0]
        if name != 'port':
            cone_registers.add(name)
    patch.summary = {
        'old': old.netlist.path,
        'new': new.netlist.path,
        'top': old.netlist.name,
        'patterns': width,
        'counterexamples': len(patterns.examples),
        'seed': args.seed,
        'endpoints': {'old': len(endpoints_old), 'new': len(endpoints_new)},
        'endpoints_changed': changed,
        'endpoints_new': added,
        'endpoints_removed': dropped,
        'endpoints_reading_removed_registers': forced,
        'scan_outputs_not_compared': sorted(scan_ports),
        'registers_new': [name for name in new_sequential if new.kind(name) == 'reg'],
        'registers_removed': removed_sequential,
        'registers_matched': [{'new': name, 'old': other} for name, other in sorted(new.pairs.items())],
        'other_instances_new': [name for name in new_sequential if new.kind(name) != 'reg'],
        'changed_cones': sorted(cone_registers),
        'cells_added': [{'name': name, 'master': master} for name, master in patch.added_cells],
        'cells_removed': [{'name': name, 'master': old.master(name)} for name in patch.removed_cells],
        'nets_added': patch.added_nets,
        'nets_reused': [{'new': net, 'old': value} for net, value in sorted(patch.reused.items())],
        'clock_connections': patch.clock_choices,
        'reset_connections': patch.reset_choices,
        'scan_repairs': patch.scan_repairs,
        'nets_left_with_only_diodes': patch.diode_nets,
        'undriven_old': sorted(old.undriven),
        'undriven_new': sorted(new.undriven),
    }
    patch.summary['counts'] = {
        'cells_added': len(patch.added_cells),
        'cells_removed': len(patch.removed_cells),
        'cells_swept': len(swept),
        'nets_added': len(patch.added_nets),
        'nets_reused': len(patch.reused),
        'endpoints_changed': len(changed),
        'endpoints_new': len(added),
        'endpoints_removed': len(dropped),
        'endpoints_reading_removed_registers': len(forced),
        'registers_new': len(patch.summary['registers_new']),
        'registers_removed': len(removed_sequential),
        'registers_matched': len(new.pairs),
        'connections': len(patch.connections),
        'disconnections': len(patch.disconnections),
        'port_connections': len(patch.port_connections),
    }
    patch.summary['seconds'] = round(time.time() - start, 1)
    return patch


def tcl_word(text):
    if re.fullmatch(r'[A-Za-z0-9_./:\[\]-]+', text) and '[' not in text:
        return text
    return '{%s}' % text


def write_tcl(patch, path):
    lines = ['# Netlist patch of %s' % patch.old.netlist.name, '']
    lines.append('# Add nets')
    lines += ['eco_add_net %s' % tcl_word(net) for net in patch.added_nets]
    lines += ['', '# Add cells']
    lines += ['eco_add_cell %s %s' % (tcl_word(name), master) for name, master in patch.added_cells]
    lines += ['', '# Disconnect changed pins']
    lines += ['eco_disconnect %s %s' % (tcl_word(name), tcl_word(pin)) for name, pin, _ in patch.disconnections]
    lines += ['', '# Connect pins']
    lines += ['eco_connect %s %s %s' % (tcl_word(name), tcl_word(pin), tcl_word(net)) for name, pin, net in patch.connections]
    lines += ['', '# Connect ports']
    lines += ['eco_connect_port %s %s' % (tcl_word(bit), tcl_word(net)) for bit, net in patch.port_connections]
    lines += ['', '# Remove dead cells']
    lines += ['eco_remove_cell %s' % tcl_word(name) for name in patch.removed_cells]
    lines += ['', 'eco_summary']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def print_summary(summary):
    counts = summary['counts']
    print('eco_patch: %s, %d endpoints changed, %d new, %d removed, %d read removed registers' %
          (summary['top'], counts['endpoints_changed'], counts['endpoints_new'], counts['endpoints_removed'],
           counts['endpoints_reading_removed_registers']))
    print('eco_patch: %d registers new, %d removed, %d matched under another name' %
          (counts['registers_new'], counts['registers_removed'], counts['registers_matched']))
    print('eco_patch: %d cells added, %d removed (%d swept), %d nets added, %d nets reused' %
          (counts['cells_added'], counts['cells_removed'], counts['cells_swept'], counts['nets_added'], counts['nets_reused']))
    if summary['scan_outputs_not_compared']:
        print('eco_patch: scan outputs kept as routed: %s' % ' '.join(summary['scan_outputs_not_compared']))
    for item in summary['clock_connections']:
        print('eco_patch: clock of %s/%s on %s (%s %s)' % (item['instance'], item['pin'], item['net'], item['reason'], item['register'] or ''))
    for item in summary['reset_connections']:
        print('eco_patch: reset of %s/%s on %s%s' % (item['instance'], item['pin'], item['net'],
                                                     ' (as %s)' % item['register'] if item['register'] else ''))
    for item in summary['scan_repairs']:
        print('eco_patch: scan chain around %s: %s now on %s' % (item['removed'], item['successor'], item['net']))
    if summary['nets_left_with_only_diodes']:
        print('eco_patch: %d nets keep only their diodes: %s' % (len(summary['nets_left_with_only_diodes']),
                                                                 ' '.join(summary['nets_left_with_only_diodes'][:10])))
    print('eco_patch: formal check %s after %d rounds' % (summary['formal'], summary['rounds']))
    print('eco_patch: done in %.1f s' % summary['seconds'])


# Check of a patched netlist

def verify(old, new, args):
    start = time.time()
    seed = args.seed + 1
    examples = []
    formal = 'not run'
    formal_failures = set()
    for round_index in range(1, args.rounds + 1):
        patterns = Patterns(args.verify_patterns, seed, examples)
        signature_old = simulate(old, patterns)
        signature_new = simulate(new, patterns)
        endpoints_old = old.endpoints()
        endpoints_new = new.endpoints()
        scan_ports = scan_outputs(old, new, endpoints_old)
        differing = []
        checks = []
        for key in sorted(set(endpoints_old) | set(endpoints_new)):
            if key in scan_ports:
                continue
            if key not in endpoints_old:
                differing.append((key, 'only in new'))
            elif key not in endpoints_new:
                differing.append((key, 'only in patched'))
            elif signature_old[endpoints_old[key][2]] != signature_new[endpoints_new[key][2]]:
                differing.append((key, 'differs'))
            elif key in formal_failures:
                differing.append((key, 'differs in the formal check only'))
            else:
                checks.append((key, endpoints_old[key][2], endpoints_new[key][2]))
        print('eco_patch: verify round %d, %d endpoints simulated with %d patterns, %d differ' %
              (round_index, len(endpoints_new), patterns.total, len(differing)))
        if args.no_formal:
            formal = 'skipped'
            break
        status, example, info = formal_check(old, new, checks, args, 'verify')
        if status == 'proven':
            formal = 'proven'
            print('eco_patch: formal check proves %d endpoints equal' % len(checks))
            break
        if status == 'undecided':
            formal = 'undecided (%s)' % info
            break
        print('eco_patch: formal check found a counterexample for %s' % ' '.join(info[:5]))
        examples.append(example)
        formal_failures.update(info)
    else:
        formal = 'undecided (round limit)'
    registers_old = old.registers()
    registers_new = new.registers()
    for name in sorted(registers_new - registers_old):
        differing.append((name, 'register missing'))
    for name in sorted(registers_old - registers_new):
        differing.append((name, 'extra register'))
    dangling = []
    diode_nets = []
    for net in sorted(old.undriven):
        loads = old.loads.get(net, ())
        if any(name == 'port' or old.kind(name) != 'phys' for name, _ in loads):
            dangling.append(net)
        elif loads:
            diode_nets.append(net)
    print('eco_patch: verify took %.1f s, formal check %s' % (time.time() - start, formal))
    if scan_ports:
        print('eco_patch: scan outputs not compared: %s' % ' '.join(sorted(scan_ports)))
    for net in dangling[:50]:
        print('eco_patch: undriven net with loads: %s' % net)
    if diode_nets:
        print('eco_patch: note, %d undriven nets hold only diodes: %s' % (len(diode_nets), ' '.join(diode_nets[:10])))
    for key, reason in differing[:100]:
        print('eco_patch: MISMATCH %s (%s)' % (key, reason))
    if len(differing) > 100:
        print('eco_patch: ... %d more' % (len(differing) - 100))
    if differing or dangling or formal not in ('proven', 'skipped'):
        print('eco_patch: VERIFY FAIL, %d endpoints differ, %d undriven nets, formal check of the others %s' %
              (len(differing), len(dangling), formal))
        return 1
    print('eco_patch: VERIFY PASS, %d endpoints match%s' %
          (len(endpoints_new), ' (simulation only)' if formal == 'skipped' else ''))
    return 0


def main():
    parser = argparse.ArgumentParser(description='Patch a routed netlist towards a new synthesized netlist.')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top')
    parser.add_argument('--hold', action='append', default=[])
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--tcl')
    parser.add_argument('--report')
    parser.add_argument('--verify', action='store_true')
    parser.add_argument('--patterns', type=int, default=8192)
    parser.add_argument('--verify-patterns', type=int, default=32768)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--abc', default=shutil.which('yosys-abc') or 'yosys-abc')
    parser.add_argument('--work', help='folder for the miter files of the formal check')
    parser.add_argument('--conflicts', type=int, default=20000)
    parser.add_argument('--formal-timeout', type=int, default=900)
    parser.add_argument('--rounds', type=int, default=30)
    parser.add_argument('--no-formal', action='store_true')
    parser.add_argument('--exact-names', action='store_true', help='match registers by name only')
    args = parser.parse_args()
    for value in (args.patterns, args.verify_patterns):
        if value % 64:
            parser.error('pattern counts must be multiples of 64')

    hold = {}
    for item in args.hold:
        port, _, value = item.partition('=')
        if value not in ('0', '1'):
            parser.error('--hold takes PORT=0 or PORT=1')
        hold[port] = value == '1'

    start = time.time()
    cells = load_libraries(args.liberty)
    print('eco_patch: %d Liberty cells read in %.1f s' % (len(cells), time.time() - start))
    netlists = []
    for path in (args.old, args.new):
        netlist = Netlist(path)
        if args.top and netlist.name != args.top:
            raise SystemExit('%s holds module %s, not %s' % (path, netlist.name, args.top))
        netlists.append(netlist)
        print('eco_patch: %s read, %d instances' % (path, len(netlist.instances)))
    old = Design(netlists[0], cells, hold, 'old')
    new = Design(netlists[1], cells, hold, 'new')

    # Match registers that synthesis kept under another name
    pairs = {} if args.exact_names else pair_registers(old, new, args.seed)
    if pairs:
        rename_registers(netlists[1], pairs)
        new = Design(netlists[1], cells, hold, 'new')
        for name, other in sorted(pairs.items()):
            print('eco_patch: register %s of the new netlist is %s of the old one' % (name, other))
    new.pairs = pairs
    missing = [port for port in hold if port not in old.inputs or port not in new.inputs]
    if missing:
        raise SystemExit('held ports missing: %s' % ' '.join(missing))

    if not args.work:
        target = args.report or args.tcl
        args.work = os.path.join(os.path.dirname(os.path.abspath(target)) if target else '.', 'eco_formal')

    if args.verify:
        sys.exit(verify(old, new, args))

    if not args.tcl or not args.report:
        parser.error('--tcl and --report are needed unless --verify is given')

    # Patch, prove, and patch again with each counterexample added to the patterns
    started = time.time()
    examples = []
    formal = 'not run'
    for round_index in range(1, args.rounds + 1):
        patch = compute_patch(old, new, args, Patterns(args.patterns, args.seed, examples))
        if args.no_formal:
            formal = 'skipped'
            break
        status, example, info = formal_check(old, new, patch.checks, args, 'patch')
        if status == 'proven':
            formal = 'proven'
            print('eco_patch: round %d, formal check proves %d unchanged endpoints and reused nets' %
                  (round_index, len(patch.checks)))
            break
        if status == 'undecided':
            formal = 'undecided (%s)' % info
            break
        print('eco_patch: round %d, counterexample for %s' % (round_index, ' '.join(info[:5])))
        examples.append(example)
    else:
        formal = 'undecided (round limit)'
    patch.summary['formal'] = formal
    patch.summary['rounds'] = round_index
    patch.summary['seconds'] = round(time.time() - started, 1)
    write_tcl(patch, args.tcl)
    with open(args.report, 'w') as handle:
        json.dump(patch.summary, handle, indent=1)
    print_summary(patch.summary)
    if formal not in ('proven', 'skipped'):
        print('eco_patch: formal check %s, so the patch is not proven' % formal)
        sys.exit(2)


def run(status):
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print('eco_patch: error: %s' % stop.code, file=sys.stderr)
            status.append(1)
        else:
            status.append(stop.code or 0)
    except Exception:
        import traceback
        traceback.print_exc()
        status.append(1)


if __name__ == '__main__':
    # Run in a thread with a large stack, because the cone copy recurses once per logic level.
    import threading
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    worker = threading.Thread(target=run, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
