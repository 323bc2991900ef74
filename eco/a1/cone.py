"""Patch cone of a metal-only change, from the A0 netlist and the A1 netlist

Both netlists are simulated on the same random values of the nets that exist
in both: register states (matched by register name), ports and macro outputs.
A1 nets whose values match an A0 net are taken as existing in A0. For each A0
net or register input that must change, the A1 net that gives its new value
is found, and its fan-in cone down to existing nets is the patch.

  cone.py patch   --a0 A0.v --a1 A1.v --liberty LIB... --out DIR
  cone.py gates   --mapped MAPPED.v --plan DIR/patch.json --liberty LIB... --out-tcl PATCH.tcl
  cone.py compare --a0 PATCHED.v --a1 A1.v --liberty LIB... --out DIR [--rename A1=A0 ...]
"""

import argparse
import functools
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys

import numpy

WIDTH = 8192
MASK = (1 << WIDTH) - 1


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.clock_pins = set()


def read_liberty(files):
    cells = {}
    for path in files:
        text = gzip.open(path, 'rt').read() if path.endswith('.gz') else open(path).read()
        depth = 0
        opened = None
        for brace in re.finditer(r'[{}]', text):
            if brace.group() == '{':
                depth += 1
                if depth == 2:
                    opened = brace.end()
            else:
                if depth == 2:
                    header = text[text.rfind('\n', 0, opened - 1):opened]
                    found = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', header)
                    if found and found.group(1) not in cells:
                        cells[found.group(1)] = liberty_cell(found.group(1), text[opened:brace.start()])
                depth -= 1
    return cells


def liberty_cell(name, body):
    cell = Cell(name)
    cell.clock_gate = 'clock_gating_integrated_cell' in body
    for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
        pin_body = body[pin.end():pin.end() + 3000]
        cut = re.search(r'\b(timing|internal_power)\s*\(', pin_body)
        if cut:
            pin_body = pin_body[:cut.start()]
        direction = re.search(r'direction\s*:\s*(\w+)', pin_body)
        if not direction:
            continue
        if direction.group(1) == 'input':
            cell.inputs.append(pin.group(1))
            if re.search(r'\bclock\s*:\s*true', pin_body):
                cell.clock_pins.add(pin.group(1))
        elif direction.group(1) == 'output':
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            cell.outputs[pin.group(1)] = function.group(1) if function else None
    flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
    if flop:
        cell.state = (flop.group(1), flop.group(2))
        cell.next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3)).group(1)
        clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop.group(3)).group(1)
        cell.clock_pins.update(re.findall(r'\w+', clocked))
    if cell.clock_gate:
        cell.clock_pins.add('CLK')
    return cell


def python_expression(function):
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r'\b0\b', ' 0 ', text)
    text = re.sub(r'\b1\b', ' MASK ', text)
    return '(' + text + ') & MASK'


@functools.lru_cache(maxsize=None)
def compile_function(function, names):
    names = list(names)
    expression = python_expression(function)
    return eval('lambda ' + ', '.join(names) + ': ' + expression if names else 'lambda: ' + expression,
                {'MASK': MASK})


# Netlist

def bits_of(expression, vectors):
    """Bits of a Verilog connection or assign side, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        items = split_top(expression[1:-1])
        out = []
        for item in items:
            out.extend(bits_of(item, vectors))
        return out
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace('_', '').lower().replace('x', '0').replace('z', '0')
        value = int(digits, {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
        return ['1\'1' if value >> i & 1 else '1\'0' for i in reversed(range(width))]
    if expression.startswith('\\'):
        name = expression[1:].split()[0]
        rest = expression[1 + len(name):].strip()
    else:
        found = re.fullmatch(r'([\w$.]+)\s*(\[.*\])?', expression)
        name, rest = found.group(1), found.group(2) or ''
    if rest:
        select = re.fullmatch(r'\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]', rest)
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) is not None else high
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
    return [name]


def split_top(text):
    items, depth, current = [], 0, ''
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + ' '
            index = end
            continue
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        if char == ',' and depth == 0:
            items.append(current)
            current = ''
        else:
            current += char
        index += 1
    if current.strip():
        items.append(current)
    return items


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r'//[^\n]*', '', text)
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        self.library = cells
        self.inputs, self.outputs = [], []
        self.vectors = {}
        self.instances = []
        self.assigns = []
        body = text[text.find(';', text.find('module')) + 1:text.rfind('endmodule')]
        for statement in statements(body):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r'(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$', statement, re.S)
            if declaration:
                names = [n.strip() for n in split_top(declaration.group(5))]
                for raw in names:
                    name = raw[1:].split()[0] if raw.startswith('\\') else raw
                    if declaration.group(2):
                        self.vectors[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) in ('input', 'output'):
                        bits = bits_of(raw, self.vectors)
                        (self.inputs if declaration.group(1) == 'input' else self.outputs).extend(bits)
                continue
            if statement.startswith('assign'):
                left, right = statement[6:].split('=', 1)
                self.assigns.append((bits_of(left, self.vectors), bits_of(right, self.vectors)))
                continue
            instance = re.match(r'(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$', statement, re.S)
            if not instance:
                raise ValueError('cannot read statement: ' + statement[:200])
            master = instance.group(1).lstrip('\\')
            name = instance.group(2).lstrip('\\')
            pins = {}
            for connection in re.finditer(r'\.(\\\S+\s|\w+)\s*\(', instance.group(3)):
                start = connection.end()
                depth, end = 1, start
                while depth:
                    if instance.group(3)[end] == '(':
                        depth += 1
                    elif instance.group(3)[end] == ')':
                        depth -= 1
                    end += 1
                pin = connection.group(1).strip().lstrip('\\')
                bits = bits_of(instance.group(3)[start:end - 1], self.vectors)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
            self.instances.append((master, name, pins))


def statements(body):
    """Split on semicolons outside escaped names."""
    out, start, index = [], 0, 0
    while index < len(body):
        char = body[index]
        if char == '\\':
            while index < len(body) and not body[index].isspace():
                index += 1
            continue
        if char == ';':
            out.append(body[start:index])
            start = index + 1
        index += 1
    return out


def register_name(name):
    return name.split('$')[0].replace('/', '.')


# Simulation model of one netlist

class Model:
    """Combinational logic between cut points. Cut points are register states,
    ports and macro outputs, named alike in both netlists."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in netlist.assigns:
            for l, r in zip(left, right):
                if find(l) != find(r):
                    alias[find(l)] = find(r)
        self.find = find
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.variables = {}
        self.endpoints = {}
        self.registers = {}
        self.instance_pins = {}
        for net in netlist.inputs:
            self.driver[find(net)] = ('port', net)
            self.variables['port:' + net] = find(net)
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            pins = {pin: find(net) for pin, net in pins.items()}
            self.instance_pins[name] = (master, pins)
            if cell is None:
                continue
            for pin, function in cell.outputs.items():
                if pin in pins:
                    self.driver[pins[pin]] = ('cell', name, pin)
        # macros: a pin on a net with no other driver is an output
        for master, name, pins in netlist.instances:
            if master in cells:
                continue
            for pin, net in pins.items():
                if net.startswith("1'"):
                    continue
                if net not in self.driver:
                    self.driver[net] = ('macro', name, pin)
                    self.variables['macro:%s.%s' % (register_name(name), pin)] = net
                else:
                    self.endpoints['macro:%s.%s' % (register_name(name), pin)] = net
        for master, name, pins in netlist.instances:
            cell = cells.get(master)
            if cell is None:
                continue
            inputs = [pin for pin in cell.inputs if pin not in cell.clock_pins]
            for pin in cell.inputs:
                if pin in pins:
                    self.loads.setdefault(pins[pin], []).append((name, pin))
            if cell.clock_gate:
                for pin in inputs:
                    if pin in pins:
                        self.endpoints['gate:%s.%s' % (register_name(name), pin)] = pins[pin]
                for pin in cell.outputs:
                    if pin in pins:
                        self.variables['clock:%s.%s' % (register_name(name), pin)] = pins[pin]
                continue
            if cell.state:
                register = register_name(name)
                state, inverse = cell.state
                data = [pin for pin in inputs if pin not in ('SE', 'SI')]
                scan = {'SE': 0, 'SI': 0}
                function = compile_function(cell.next_state, tuple(inputs))
                probe = {pin: scan.get(pin, 0) for pin in inputs}
                low = function(*[probe[p] for p in inputs])
                probe.update({pin: MASK for pin in data})
                high = function(*[probe[p] for p in inputs])
                # the state is kept as the captured data value
                if (low, high) == (0, MASK):
                    state_value = lambda s: s
                elif (low, high) == (MASK, 0):
                    state_value = lambda s: s ^ MASK
                else:
                    raise ValueError('register %s: unknown next state %s' % (name, cell.next_state))
                if len(data) != 1:
                    raise ValueError('register %s: data pins %s' % (name, data))
                self.registers[register] = (name, data[0], pins.get(data[0]))
                self.endpoints['reg:' + register] = pins.get(data[0])
                for pin, function_text in cell.outputs.items():
                    if pin not in pins:
                        continue
                    output = compile_function(function_text, tuple([state, inverse]))
                    self.gates.append((name, pin, pins[pin], [('reg', register)],
                                       (lambda o, v: lambda s: o(v(s), v(s) ^ MASK))(output, state_value)))
                continue
            for pin, function_text in cell.outputs.items():
                if pin not in pins or function_text is None:
                    continue
                used = [p for p in inputs if re.search(r'\b%s\b' % re.escape(p), function_text)]
                self.gates.append((name, pin, pins[pin], [pins.get(p, "1'0") for p in used],
                                   compile_function(function_text, tuple(used))))
        for net in netlist.outputs:
            self.endpoints['port:' + net] = find(net)
        self.order()

    def order(self):
        produced = {gate[2]: index for index, gate in enumerate(self.gates)}
        users = {}
        for index, gate in enumerate(self.gates):
            for net in gate[3]:
                if isinstance(net, str) and net in produced:
                    users.setdefault(net, []).append(index)
        pending = [sum(1 for net in gate[3] if isinstance(net, str) and net in produced) for gate in self.gates]
        ready = [index for index, count in enumerate(pending) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for user in users.get(self.gates[index][2], []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(ordered) != len(self.gates):
            raise ValueError('combinational loop in netlist')
        self.gates = [self.gates[index] for index in ordered]
        self.gate_of = {gate[2]: index for index, gate in enumerate(self.gates)}
        self.fanout = {}
        for index, gate in enumerate(self.gates):
            for net in gate[3]:
                if isinstance(net, str):
                    self.fanout.setdefault(net, []).append(index)

    def simulate(self, values, overrides=None):
        """Net values from cut point values; overrides fix nets."""
        nets = {"1'0": 0, "1'1": MASK}
        for key, net in self.variables.items():
            nets[net] = values[key]
        registers = {}
        for key in self.endpoints:
            if key.startswith('reg:'):
                registers[key[4:]] = values.get(key, 0)
        if overrides:
            nets.update(overrides)
        for name, pin, output, inputs, function in self.gates:
            if overrides and output in overrides:
                continue
            if inputs and isinstance(inputs[0], tuple):
                nets[output] = function(registers.get(inputs[0][1], 0))
            else:
                nets[output] = function(*[nets.get(net, 0) for net in inputs])
        return nets

    def resimulate(self, nets, overrides):
        """Values after fixing some nets, recomputing their fan-out only."""
        changed = dict(overrides)
        cone = set()
        for net in overrides:
            cone.update(self.fanout.get(net, []))
        frontier = sorted(cone)
        seen = set(frontier)
        import heapq
        heapq.heapify(frontier)
        while frontier:
            index = heapq.heappop(frontier)
            name, pin, output, inputs, function = self.gates[index]
            if output in overrides:
                continue
            if inputs and isinstance(inputs[0], tuple):
                continue
            value = function(*[changed.get(net, nets.get(net, 0)) for net in inputs])
            if value != nets.get(output):
                changed[output] = value
                for user in self.fanout.get(output, []):
                    if user not in seen:
                        seen.add(user)
                        heapq.heappush(frontier, user)
        return changed

    def fanin_cone(self, net, stop):
        """Gates of the cone of a net down to stop nets."""
        cone, stack = [], [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in stop:
                continue
            seen.add(current)
            index = self.gate_of.get(current)
            if index is None:
                continue
            cone.append(index)
            for source in self.gates[index][3]:
                if isinstance(source, str):
                    stack.append(source)
        return cone


def random_values(keys, seed):
    """A quarter uniform; in the rest each bus takes, per pattern, a chance of
    a one of 1%, 50% or 99%, so that wide compares and rare terms are hit."""
    generator = numpy.random.default_rng(seed)
    quarter = WIDTH // 4
    groups = {}
    for key in sorted(keys):
        groups.setdefault(re.sub(r'\[\d+\]$', '', key), []).append(key)
    values = {}
    for group in sorted(groups):
        chances = numpy.concatenate([numpy.full(quarter, 0.5),
                                     generator.choice([0.01, 0.5, 0.99], size=WIDTH - quarter)])
        for key in groups[group]:
            bits = (generator.random(WIDTH) < chances).astype(numpy.uint8)
            values[key] = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
    return values


def cut_keys(model):
    return set(model.variables) | {key for key in model.endpoints if key.startswith('reg:')}


def add_counterexample(values, pattern, slot):
    """A formal counterexample fixes its inputs on 64 patterns; the others stay random."""
    block = ((1 << 64) - 1) << (64 * (slot % (WIDTH // 64)))
    for key, bit in pattern.items():
        values[key] = values[key] & ~block | (block if bit else 0)


def load(args):
    cells = read_liberty(args.liberty)
    a0 = Model(Netlist(args.a0, cells), cells)
    a1 = Model(Netlist(args.a1, cells), cells)
    return cells, a0, a1


def transitive_fanout(model, net):
    """Nets in the fan-out of a net, up to registers and ports."""
    reached, stack = set(), list(model.fanout.get(net, []))
    while stack:
        index = stack.pop()
        if index in reached:
            continue
        reached.add(index)
        stack.extend(model.fanout.get(model.gates[index][2], []))
    return {model.gates[index][2] for index in reached} | {net}


# Formal check with ABC, on the logic between matched registers

def truth_table(function, count):
    rows = []
    for row in range(1 << count):
        values = [MASK if row >> (count - 1 - i) & 1 else 0 for i in range(count)]
        if function(*values) & 1:
            rows.append(format(row, '0%db' % count) if count else '')
    return rows


class Blif:
    def __init__(self, variables, keys):
        self.variables = {key: 'v%d' % index for index, key in enumerate(variables)}
        self.keys = {key: 'o%d' % index for index, key in enumerate(keys)}
        self.tables = {}
        self.lines = []
        self.names = {}

    def net(self, prefix, net):
        if net == "1'0":
            return 'c0'
        if net == "1'1":
            return 'c1'
        key = (prefix, net)
        if key not in self.names:
            self.names[key] = 'n%d' % len(self.names)
        return self.names[key]

    def table(self, sources, output, rows):
        self.lines.append('.names %s %s' % (' '.join(sources), output))
        self.lines.extend('%s 1' % row if row else '1' for row in rows)

    def model(self, model, prefix, rename=None, overrides=None):
        """Gates of a model. rename maps its cut keys to shared keys;
        overrides maps a net to (prefix, net, inverted) of another model."""
        rename = rename or {}
        overrides = overrides or {}

        def out(net):
            return self.net(prefix, net + '\0old' if net in overrides else net)

        for key, net in model.variables.items():
            key = rename.get(key, key)
            if key in self.variables:
                self.table([self.variables[key]], out(net), ['1'])
        for name, pin, output, inputs, function in model.gates:
            if inputs and isinstance(inputs[0], tuple):
                key = rename.get('reg:' + inputs[0][1], 'reg:' + inputs[0][1])
                rows = self.tables.setdefault(id(function), truth_table(function, 1))
                self.table([self.variables.get(key, 'c0')], out(output), rows)
            else:
                rows = self.tables.setdefault(id(function), truth_table(function, len(inputs)))
                self.table([self.net(prefix, n) for n in inputs], out(output), rows)
        for net, (source_prefix, source, inverted) in overrides.items():
            self.table([self.net(source_prefix, source)], self.net(prefix, net), ['0' if inverted else '1'])

    def outputs(self, model, prefix, rename=None):
        rename = rename or {}
        for key, net in model.endpoints.items():
            key = rename.get(key, key)
            if key in self.keys:
                self.table([self.net(prefix, net) if net else 'c0'], self.keys[key], ['1'])

    def write(self, path):
        with open(path, 'w') as file:
            file.write('.model cone\n.inputs %s\n.outputs %s\n' % (' '.join(self.variables.values()), ' '.join(self.keys.values())))
            file.write('.names c0\n.names c1\n1\n')
            file.write('\n'.join(self.lines))
            file.write('\n.end\n')


def formal_check(directory, first, second):
    """None when equivalent, else the failing key and its input pattern."""
    paths = [os.path.join(directory, name) for name in ('first.blif', 'second.blif')]
    first.write(paths[0])
    second.write(paths[1])
    result = subprocess.run(['yosys-abc', '-c', 'cec %s %s' % tuple(paths)], capture_output=True, text=True)
    if 'Networks are equivalent' in result.stdout:
        return None
    failing = re.search(r'Verification failed for at least \d+ outputs:\s*(\S+)', result.stdout)
    pattern = re.search(r'Input pattern:\s*(.*)', result.stdout)
    if not failing or not pattern:
        raise SystemExit('cone: ABC gave no answer:\n' + result.stdout[-2000:] + result.stderr[-2000:])
    variables = {name: key for key, name in first.variables.items()}
    keys = {name: key for key, name in first.keys.items()}
    bits = {}
    for item in pattern.group(1).split():
        name, bit = item.split('=')
        bits[variables[name]] = int(bit)
    return keys[failing.group(1)], bits


# Patch search

def patch(args):
    cells, a0, a1 = load(args)
    log = open(os.path.join(args.out, 'cone.log'), 'w')

    def say(text):
        print(text)
        log.write(text + '\n')
        log.flush()

    registers0 = set(a0.registers)
    registers1 = set(a1.registers)
    say('registers: %d in A0, %d in A1, %d in both' % (len(registers0), len(registers1), len(registers0 & registers1)))
    shared = sorted(key for key in set(a0.endpoints) & set(a1.endpoints)
                    if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore))
    variables = sorted(cut_keys(a0) | cut_keys(a1))
    values = random_values(variables, 1)
    counterexamples = 0

    def endpoint_value(model, nets, key):
        net = model.endpoints[key]
        return nets.get(net, 0) if net is not None else 0

    endpoint_keys = {}
    for key in shared:
        endpoint_keys.setdefault(a0.endpoints[key], []).append(key)

    while True:
        nets0 = a0.simulate(values)
        nets1 = a1.simulate(values)
        targets = {key: endpoint_value(a1, nets1, key) for key in shared}
        changed = [key for key in shared if endpoint_value(a0, nets0, key) != targets[key]]
        say('endpoints: %d shared, %d changed' % (len(shared), len(changed)))
        for key in changed[:40]:
            difference = endpoint_value(a0, nets0, key) ^ targets[key]
            say('  changed %s on %d of %d patterns' % (key, bin(difference).count('1'), WIDTH))
        if len(changed) > 400:
            raise SystemExit('cone: %d changed endpoints, too many for a metal change' % len(changed))

        # A1-only registers that the change reads become spare flops
        reads = set()
        for key in changed:
            net = a1.endpoints[key]
            for index in a1.fanin_cone(net, set()) if net else []:
                inputs = a1.gates[index][3]
                if inputs and isinstance(inputs[0], tuple):
                    reads.add(inputs[0][1])
        new_registers = sorted((registers1 - registers0) & reads)
        say('registers only in A1: %d, read by the change: %s' % (len(registers1 - registers0), ' '.join(new_registers)))
        fixes = [{'kind': 'register', 'register': register, 'a1': a1.registers[register][2]} for register in new_registers]

        # A0 nets by value: nets that exist in both
        by_value = {}
        for net, value in nets0.items():
            if not net.startswith("1'") and value not in (0, MASK):
                by_value.setdefault(value, []).append(net)
        matched = {}
        for net, value in nets1.items():
            if net.startswith("1'"):
                continue
            if value in by_value:
                matched[net] = (by_value[value], False)
            elif value ^ MASK in by_value:
                matched[net] = (by_value[value ^ MASK], True)
        for register in new_registers:
            master, pins = a1.instance_pins[a1.registers[register][0]]
            for output in cells[master].outputs:
                if output in pins:
                    matched[pins[output]] = (['NEW:%s.%s' % (register, output)], False)
        say('A1 nets with an A0 net of the same value: %d of %d' % (len(matched), len(nets1)))

        # gates of an A1 cone down to untainted A0 nets, and the nets that it reads
        def cone_cost(net, tainted):
            cone, stack, seen, inputs = 0, [net], set(), 0
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current != net and current in matched and any(n not in tainted for n in matched[current][0]):
                    inputs += 1
                    continue
                index = a1.gate_of.get(current)
                if index is None:
                    continue
                if a1.gates[index][3] and isinstance(a1.gates[index][3][0], tuple):
                    continue
                cone += 1
                stack.extend(n for n in a1.gates[index][3] if isinstance(n, str))
            return cone, inputs

        current = dict(nets0)

        def wrong():
            return [key for key in shared if endpoint_value(a0, current, key) != targets[key]]

        def candidates(keys):
            order, seen = [], set()
            frontier = [a0.endpoints[key] for key in keys if a0.endpoints[key]]
            while frontier and len(order) < args.candidates:
                following = []
                for net in frontier:
                    if net in seen or net.startswith("1'"):
                        continue
                    seen.add(net)
                    order.append(net)
                    index = a0.gate_of.get(net)
                    if index is not None and not isinstance(a0.gates[index][3][0], tuple):
                        following.extend(n for n in a0.gates[index][3] if isinstance(n, str))
                frontier = following
            return order

        a1_nets = [net for net in nets1 if not net.startswith("1'")]
        remaining = wrong()
        rounds = 0
        while remaining:
            rounds += 1
            if rounds > args.rounds:
                raise SystemExit('cone: no rectification after %d rounds; left %s' % (args.rounds, remaining[:10]))
            best = None
            tried = 0
            for net in candidates(remaining):
                fanout = transitive_fanout(a0, net)
                keys = [key for n in fanout for key in endpoint_keys.get(n, [])]
                fixed = [key for key in keys if key in remaining]
                if not fixed or (best and len(fixed) < -best[0][0]):
                    continue
                tried += 1
                low = a0.resimulate(current, {net: 0})
                high = a0.resimulate(current, {net: MASK})
                need_high, need_low, bad = 0, 0, 0
                for key in keys:
                    end = a0.endpoints[key]
                    target = targets[key]
                    right_low = ~(low.get(end, current.get(end, 0)) ^ target) & MASK
                    right_high = ~(high.get(end, current.get(end, 0)) ^ target) & MASK
                    bad |= ~right_low & ~right_high & MASK
                    need_high |= right_high & ~right_low
                    need_low |= right_low & ~right_high
                    if bad:
                        break
                if bad or need_high & need_low:
                    continue
                care = need_high | need_low
                sources = []
                for source in a1_nets:
                    value = nets1[source]
                    if value & care == need_high:
                        sources.append((source, False))
                    elif (value ^ MASK) & care == need_high:
                        sources.append((source, True))
                if not sources:
                    continue
                # The A0 net keeps its driver and only its loads move, so the
                # patch may read its old value. Of equal cones, the one that
                # reads fewer nets touches fewer wires.
                tainted = fanout - {net}
                scored = []
                for source, inverted in sources[:300]:
                    gates, inputs = cone_cost(source, tainted)
                    scored.append((gates + (1 if inverted else 0), inputs, source, inverted))
                cost, inputs, source, inverted = min(scored)
                score = (-len(fixed), cost, inputs)
                if best is None or score < best[0]:
                    best = (score, net, source, inverted, fixed)
            say('round %d: %d candidates tried' % (rounds, tried))
            if best is None:
                raise SystemExit('cone: no A0 net can take the change for %s' % remaining[:10])
            score, net, source, inverted, fixed = best
            value = nets1[source] ^ (MASK if inverted else 0)
            current.update(a0.resimulate(current, {net: value}))
            current[net] = value
            fixes.append({'kind': 'net', 'a0': net, 'a1': source, 'inverted': inverted, 'fixes': fixed})
            say('fix: A0 net %s takes %sA1 net %s (%d endpoints, cone %d)' % (net, '~' if inverted else '', source, len(fixed), score[1]))
            remaining = wrong()

        # proof of the fixes on A0, or a counterexample for the next search
        first = Blif(variables, shared)
        first.model(a1, 'a1')
        first.model(a0, 'a0', overrides={f['a0']: ('a1', f['a1'], f['inverted']) for f in fixes if f['kind'] == 'net'})
        first.outputs(a0, 'a0')
        second = Blif(variables, shared)
        second.model(a1, 'a1')
        second.outputs(a1, 'a1')
        failure = formal_check(args.out, first, second)
        if failure is None:
            say('fixes proved equivalent to A1 by ABC')
            break
        key, pattern = failure
        counterexamples += 1
        say('counterexample %d at %s on %d inputs' % (counterexamples, key, len(pattern)))
        if counterexamples > args.counterexamples:
            raise SystemExit('cone: no proved fix after %d counterexamples' % args.counterexamples)
        add_counterexample(values, pattern, counterexamples)

    write_patch(args, cells, a0, a1, nets0, fixes, matched, say)


def write_patch(args, cells, a0, a1, nets0, fixes, matched, say):
    """Each fix's cone down to A0 nets outside the changed fan-out, in A1 cells."""
    tainted = set()
    for fix in fixes:
        if fix['kind'] == 'net':
            tainted |= transitive_fanout(a0, fix['a0']) - {fix['a0']}
    stop = {}
    for net, (nets, inverted) in matched.items():
        kept = [n for n in nets if n not in tainted]
        if kept:
            stop[net] = (kept, inverted)
    gates, outputs, used = [], [], set()
    for index, fix in enumerate(fixes):
        root = fix['a1']
        fix['port'] = 'eco_out_%d' % index
        if root in stop:
            used.add(root)
            cone = []
        else:
            cone = a1.fanin_cone(root, set(stop))
        gates.extend(i for i in cone if i not in gates)
        outputs.append((fix['port'], root, fix.get('inverted', False)))
    for index in gates:
        for net in a1.gates[index][3]:
            if isinstance(net, str) and net in stop:
                used.add(net)
    say('patch: %d A1 cells, %d inputs' % (len(gates), len(used)))

    names, lines, wires, ports_in, inputs = {}, [], set(), [], {}
    for net in sorted(used):
        candidates_a0, inverted = stop[net]
        a0_net = sorted(candidates_a0, key=lambda n: (a0.driver.get(n, ('',))[0] != 'cell', n.count('net'), len(n)))[0]
        port = 'eco_in_%d' % len(ports_in)
        ports_in.append((port, a0_net))
        inputs[a0_net] = candidates_a0
        if inverted:
            names[net] = port + '_inverted'
            wires.add(names[net])
            lines.append('  INVx1_ASAP7_75t_R eco_invert_%d (.A(%s), .Y(%s));' % (len(ports_in), port, names[net]))
        else:
            names[net] = port

    def local(net):
        if net == "1'0":
            return "1'b0"
        if net == "1'1":
            return "1'b1"
        if net not in names:
            names[net] = 'eco_net_%d' % len(names)
            wires.add(names[net])
        return names[net]

    for index in gates:
        name = a1.gates[index][0]
        master, pins = a1.instance_pins[name]
        connections = ['.%s(%s)' % (pin, local(pins[pin])) for pin in cells[master].inputs + list(cells[master].outputs) if pin in pins]
        line = '  %s eco_cell_%d (%s);' % (master, index, ', '.join(connections))
        if line not in lines:
            lines.append(line)
    for port, root, inverted in outputs:
        lines.append('  assign %s = %s%s;' % (port, '~' if inverted else '', local(root)))
    with open(os.path.join(args.out, 'patch.v'), 'w') as file:
        file.write('module eco_patch (%s);\n' % ', '.join([p for p, _ in ports_in] + [p for p, _, _ in outputs]))
        for port, _ in ports_in:
            file.write('  input %s;\n' % port)
        for port, _, _ in outputs:
            file.write('  output %s;\n' % port)
        for wire in sorted(wires):
            file.write('  wire %s;\n' % wire)
        file.write('\n'.join(lines) + '\nendmodule\n')
    for fix in fixes:
        if fix['kind'] == 'net':
            fix['loads'] = [list(load) for load in a0.loads.get(fix['a0'], [])]
            if fix['a0'] in a0.netlist.outputs:
                fix['loads'].append(['port', fix['a0']])
    plan = {'inputs': [{'port': p, 'net': n, 'equivalents': inputs[n]} for p, n in ports_in], 'fixes': fixes}
    json.dump(plan, open(os.path.join(args.out, 'patch.json'), 'w'), indent=1)
    say('written %s' % os.path.join(args.out, 'patch.v'))


# Equivalence of the patched netlist with A1

def compare(args):
    cells, a0, a1 = load(args)
    rename = {}
    for item in args.rename:
        new, old = item.split('=')
        rename['reg:' + new] = 'reg:' + old
    shared = sorted(key for key in set(a0.endpoints) & {rename.get(k, k) for k in a1.endpoints}
                    if not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.ignore))
    only = sorted({rename.get(k, k) for k in a1.endpoints} - set(a0.endpoints))
    variables = sorted(cut_keys(a0) | {rename.get(k, k) for k in cut_keys(a1)})
    values = random_values(variables, 7)
    for new, old in rename.items():
        values[new] = values[old]
    nets0 = a0.simulate(values)
    nets1 = a1.simulate(values)
    back = {rename.get(k, k): k for k in a1.endpoints}
    different = [key for key in shared
                 if nets0.get(a0.endpoints[key], 0) != nets1.get(a1.endpoints[back[key]], 0)]
    print('compare: %d endpoints in both, %d only in A1, %d differ in simulation' % (len(shared), len(only), len(different)))
    for key in only[:20]:
        print('  only in A1: %s' % key)
    for key in different[:20]:
        print('  differs: %s' % key)
    first = Blif(variables, shared)
    first.model(a0, 'a0')
    first.outputs(a0, 'a0')
    second = Blif(variables, shared)
    second.model(a1, 'a1', rename=rename)
    second.outputs(a1, 'a1', rename=rename)
    failure = formal_check(args.out, first, second)
    if different or failure:
        if failure:
            print('compare: ABC counterexample at %s' % failure[0])
        raise SystemExit('compare: the patched netlist is not equivalent to A1')
    print('compare: equivalent to A1 (ABC cec on %d endpoints, registers matched by name)' % len(shared))


# Mapped patch as Tcl lists for the database edit

def tcl_word(text):
    return '{%s}' % text


def gates(args):
    cells = read_liberty(args.liberty)
    mapped = Netlist(args.mapped, cells)
    plan = json.load(open(args.plan))
    inputs = {entry['port']: entry for entry in plan['inputs']}
    outputs = {fix['port']: fix for fix in plan['fixes']}
    alias = {}
    for left, right in mapped.assigns:
        for l, r in zip(left, right):
            alias[l] = r
    for master, name, pins in mapped.instances:
        if master.startswith('BUF'):
            alias[pins['Y']] = pins['A']

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    def name_of(net):
        net = resolve(net)
        if net in inputs:
            return 'input %s' % net
        if net in ("1'0", "1'1"):
            raise SystemExit('cone: the mapped patch needs a constant on %s' % net)
        return 'net %s' % net

    lines = ['# generated by eco/a1/cone.py gates from %s' % os.path.basename(args.mapped)]
    lines.append('set patch_inputs {')
    for port, entry in sorted(inputs.items()):
        lines.append('  {%s %s {%s}}' % (port, tcl_word(entry['net']), ' '.join(tcl_word(n) for n in entry['equivalents'])))
    lines.append('}')
    lines.append('set patch_gates {')
    count = 0
    for master, name, pins in mapped.instances:
        if master.startswith('BUF'):
            continue
        count += 1
        connections = ' '.join('%s {%s}' % (pin, name_of(net)) for pin, net in sorted(pins.items()))
        lines.append('  {%s %s {%s}}' % (name.replace('$', '_').replace('\\', ''), master, connections))
    lines.append('}')
    lines.append('set patch_outputs {')
    for port, fix in sorted(outputs.items()):
        source = name_of(port)
        if fix['kind'] == 'net':
            lines.append('  {%s {%s} net %s}' % (port, source, tcl_word(fix['a0'])))
        else:
            lines.append('  {%s {%s} register %s}' % (port, source, tcl_word(fix['register'])))
    lines.append('}')
    open(args.out_tcl, 'w').write('\n'.join(lines) + '\n')
    print('gates: %d spare gates in %s' % (count, args.out_tcl))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('command', choices=['patch', 'compare', 'gates'])
    parser.add_argument('--a0')
    parser.add_argument('--a1')
    parser.add_argument('--mapped')
    parser.add_argument('--plan')
    parser.add_argument('--out-tcl')
    parser.add_argument('--rounds', type=int, default=40)
    parser.add_argument('--liberty', nargs='+')
    parser.add_argument('--out', default='.')
    parser.add_argument('--candidates', type=int, default=3000)
    parser.add_argument('--counterexamples', type=int, default=40)
    parser.add_argument('--rename', nargs='*', default=[], help='A1 register=A0 register')
    parser.add_argument('--ignore', nargs='*', default=[], help='endpoints left out, as patterns')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    {'patch': patch, 'compare': compare, 'gates': gates}[args.command](args)


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
