#!/usr/bin/env python3
"""Off-list cell check."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_list  # noqa: E402


class NetlistError(Exception):
    pass


# Union of net names

class Nets:
    def __init__(self):
        self.parent = {}
        self.constant = set()

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = key
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first
            if second in self.constant:
                self.constant.add(first)


class Design:
    """A flat view: leaf instances with their pins' nets, and the top's ports."""

    def __init__(self):
        self.nets = Nets()
        self.instances = []
        self.ports = {}

    def add_instance(self, name, master, pins):
        self.instances.append((name, master, pins))


# Structural Verilog

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
''', re.VERBOSE | re.DOTALL)

DECLARATIONS = ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1', 'wand', 'wor')


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f'{path}:{line}: cannot read {text[position:position + 30]!r}')
        value = match.group()
        kind = match.lastgroup
        if kind == 'escaped':
            tokens.append(('name', value[1:], line))
        elif kind not in ('space', 'comment', 'attribute'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path, encoding='utf-8', errors='replace') as handle:
            self.tokens = verilog_tokens(handle.read(), path)
        self.index = 0
        self.modules = {}

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f'{self.path}:{line}: {message}')

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error('unexpected end of file')
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            self.error(f'expected {expected!r}, found {value!r}')
        self.index += 1
        return value

    def take_name(self):
        kind, value, line = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)
        if kind != 'name':
            self.error(f'expected a name, found {value!r}')
        self.index += 1
        return value

    def take_int(self):
        value = self.take()
        if not value.isdigit():
            self.error(f'expected a number, found {value!r}')
        return int(value)

    def read(self):
        while self.index < len(self.tokens):
            word = self.take()
            if word != 'module':
                self.error(f'expected module, found {word!r}')
            self.read_module()
        return self.modules

    def read_range(self):
        self.take('[')
        high = self.take_int()
        self.take(':')
        low = self.take_int()
        self.take(']')
        return high, low

    def read_declaration(self, module, keyword, ansi=False):
        if self.peek() in ('wire', 'reg'):
            self.take()
        if self.peek() == 'signed':
            self.take()
        width = self.read_range() if self.peek() == '[' else None
        names = []
        while True:
            name = self.take_name()
            names.append(name)
            if keyword in ('input', 'output', 'inout'):
                module.directions[name] = keyword
                if ansi:
                    module.ports.append(name)
            if width is not None:
                module.ranges[name] = width
            if self.peek() == '=':
                self.error('declaration with a value')
            if self.peek() != ',':
                break
            if ansi and self.peek(1) in DECLARATIONS:
                break
            self.take(',')
        return names

    def read_module(self):
        module = Module(self.take_name())
        if self.peek() == '#':
            self.error(f'module {module.name} has parameters')
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                if self.peek() in ('input', 'output', 'inout'):
                    keyword = self.take()
                    self.read_declaration(module, keyword, ansi=True)
                else:
                    module.ports.append(self.take_name())
                if self.peek() == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            word = self.peek()
            if word is None:
                self.error(f'module {module.name} has no endmodule')
            if word == 'endmodule':
                self.take()
                break
            if word in DECLARATIONS:
                keyword = self.take()
                self.read_declaration(module, keyword)
                self.take(';')
            elif word == 'assign':
                self.take()
                while True:
                    left = self.read_expression()
                    self.take('=')
                    right = self.read_expression()
                    module.assigns.append((left, right))
                    if self.peek() != ',':
                        break
                    self.take(',')
                self.take(';')
            elif self.tokens[self.index][0] == 'name':
                self.read_instance(module)
            else:
                self.error(f'cannot read statement {word!r} in module {module.name}')
        if module.name in self.modules:
            self.error(f'module {module.name} defined twice')
        self.modules[module.name] = module

    def read_instance(self, module):
        master = self.take_name()
        if self.peek() == '#':
            self.error(f'instance of {master} has parameters')
        name = self.take_name()
        if self.peek() == '[':
            self.error(f'array of instances {name}')
        self.take('(')
        pins = []
        while self.peek() != ')':
            if self.peek() != '.':
                self.error(f'instance {name} connects by position')
            self.take('.')
            pin = self.take_name()
            self.take('(')
            expression = None if self.peek() == ')' else self.read_expression()
            self.take(')')
            pins.append((pin, expression))
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, pins))

    def read_expression(self):
        word = self.peek()
        if word == '{':
            self.take('{')
            if self.tokens[self.index][0] == 'number' and self.peek(1) == '{':
                count = self.read_number_width(self.take())
                inner = self.read_expression()
                self.take('}')
                self.take('}')
                return ('repeat', count, inner)
            parts = [self.read_expression()]
            while self.peek() == ',':
                self.take(',')
                parts.append(self.read_expression())
            self.take('}')
            return ('concat', parts)
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == 'number':
            return ('const', self.read_number_width(self.take()))
        if kind == 'name':
            name = self.take()
            if self.peek() == '[':
                self.take('[')
                high = self.take_int()
                low = high
                if self.peek() == ':':
                    self.take(':')
                    low = self.take_int()
                self.take(']')
                return ('select', name, high, low)
            return ('name', name)
        self.error(f'cannot read expression at {word!r}')

    def read_number_width(self, text):
        if "'" in text:
            size = text.split("'")[0]
            return int(size) if size else 32
        return int(text)


def expand(expression, module, scope):
    """Bits of an expression, highest first, as net keys or None for a constant."""
    kind = expression[0]
    if kind == 'const':
        return [None] * expression[1]
    if kind == 'name':
        name = expression[1]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [(scope, name, index) for index in range(high, low + step, step)]
        return [(scope, name, None)]
    if kind == 'select':
        _, name, high, low = expression
        if name not in module.ranges:
            raise NetlistError(f'{module.name}: select of undeclared vector {name}')
        step = -1 if high >= low else 1
        return [(scope, name, index) for index in range(high, low + step, step)]
    if kind == 'concat':
        bits = []
        for part in expression[1]:
            bits += expand(part, module, scope)
        return bits
    if kind == 'repeat':
        return expand(expression[2], module, scope) * expression[1]
    raise NetlistError(f'{module.name}: unknown expression {expression!r}')


def port_bits(module, name, scope):
    return expand(('name', name), module, scope)


def elaborate_verilog(modules, top, design):
    if top not in modules:
        raise NetlistError(f'top module {top} is not in the netlist')
    nets = design.nets
    constant_key = ('', '<constant>', None)
    nets.find(constant_key)
    nets.constant.add(constant_key)

    def net_of(bit):
        return constant_key if bit is None else bit

    def walk(module, scope, depth):
        if depth > 64:
            raise NetlistError(f'hierarchy deeper than 64 at {scope}')
        for left, right in module.assigns:
            left_bits = expand(left, module, scope)
            right_bits = expand(right, module, scope)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f'{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}')
            for first, second in zip(left_bits, right_bits):
                nets.union(net_of(second), net_of(first))
        for master, name, pins in module.instances:
            path = f'{scope}.{name}' if scope else name
            if master in modules:
                child = modules[master]
                for pin, expression in pins:
                    if pin not in child.directions:
                        raise NetlistError(f'{path}: module {master} has no port {pin}')
                    if expression is None:
                        continue
                    outer = expand(expression, module, scope)
                    inner = port_bits(child, pin, path)
                    if len(outer) != len(inner):
                        raise NetlistError(f'{path}.{pin}: {len(outer)} bits on a port of {len(inner)}')
                    for first, second in zip(outer, inner):
                        nets.union(net_of(first), second)
                walk(child, path, depth + 1)
            else:
                connected = {}
                for pin, expression in pins:
                    bits = [] if expression is None else [net_of(bit) for bit in expand(expression, module, scope)]
                    connected[pin] = bits
                design.add_instance(path, master, connected)

    walk(modules[top], '', 0)
    module = modules[top]
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            raise NetlistError(f'port {name} of {top} has no direction')
        design.ports[name] = (direction, port_bits(module, name, ''))


def read_verilog(path, top):
    modules = VerilogReader(path).read()
    if not modules:
        raise NetlistError(f'{path}: no module')
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f'{path}: cannot tell the top among {sorted(tops)}; give --top')
        top = tops[0]
    design = Design()
    elaborate_verilog(modules, top, design)
    return design, top


# DEF

DEF_STATEMENTS = {
    'VERSION', 'NAMESCASESENSITIVE', 'DIVIDERCHAR', 'BUSBITCHARS', 'TECHNOLOGY', 'UNITS', 'HISTORY',
    'DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'COMPONENTMASKSHIFT',
}
DEF_SECTIONS = {
    'PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTS', 'PINS',
    'PINPROPERTIES', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS',
}


def def_name(text):
    return text.replace('\\', '')


def read_def(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'#[^\n]*', '', text)
    words = text.split()
    design = Design()
    top = None
    index = 0
    components = {}
    net_connections = {}
    seen = set()

    def statement():
        nonlocal index
        start = index
        while words[index] != ';':
            index += 1
            if index >= len(words):
                raise NetlistError(f'{path}: statement without ";" at {" ".join(words[start:start + 6])}')
        body = words[start:index]
        index += 1
        return body

    while index < len(words):
        word = words[index]
        if word == 'DESIGN':
            index += 1
            top = statement()[0]
        elif word == 'END' and index + 1 < len(words) and words[index + 1] == 'DESIGN':
            index += 2
            break
        elif word in DEF_SECTIONS:
            section = word
            index += 1
            statement()
            seen.add(section)
            while True:
                if index >= len(words):
                    raise NetlistError(f'{path}: section {section} has no END')
                if words[index] == 'END':
                    if words[index + 1] != section:
                        raise NetlistError(f'{path}: section {section} ends as {words[index + 1]}')
                    index += 2
                    break
                if words[index] != '-':
                    raise NetlistError(f'{path}: cannot read {" ".join(words[index:index + 6])} in {section}')
                index += 1
                body = statement()
                if section == 'COMPONENTS':
                    components[def_name(body[0])] = body[1]
                elif section == 'PINS':
                    name = def_name(body[0])
                    direction = None
                    for position, item in enumerate(body):
                        if item == 'DIRECTION':
                            direction = body[position + 1].lower()
                    net = None
                    for position, item in enumerate(body):
                        if item == 'NET':
                            net = def_name(body[position + 1])
                    if direction is None:
                        raise NetlistError(f'{path}: pin {name} has no DIRECTION')
                    design.ports[name] = (direction, [('', net or name, None)])
                elif section == 'NETS':
                    name, connections = read_def_net(body, design, path)
                    net_connections[name] = connections
        elif word in DEF_STATEMENTS:
            index += 1
            statement()
        else:
            raise NetlistError(f'{path}: cannot read {" ".join(words[index:index + 6])}')
    for needed in ('COMPONENTS', 'NETS'):
        if needed not in seen:
            raise NetlistError(f'{path}: no {needed} section')

    pins_of = defaultdict(dict)
    for name, connections in net_connections.items():
        for instance, pin in connections:
            pins_of[instance].setdefault(pin, []).append(('', name, None))
    for instance in pins_of:
        if instance not in components:
            raise NetlistError(f'{path}: a net connects {instance}, which is no component')
    for instance, master in components.items():
        design.add_instance(instance, master, pins_of.get(instance, {}))
    return design, top


def read_def_net(body, design, path):
    name = def_name(body[0])
    connections = []
    position = 1
    while position < len(body) and body[position] != '+':
        if body[position] != '(':
            raise NetlistError(f'{path}: net {name}: cannot read {body[position]!r}')
        if position + 3 >= len(body) or body[position + 3] != ')':
            raise NetlistError(f'{path}: net {name}: malformed connection')
        instance, pin = def_name(body[position + 1]), def_name(body[position + 2])
        if instance != 'PIN':
            connections.append((instance, pin))
        elif pin != name:
            design.nets.union(('', name, None), ('', pin, None))
        position += 4
    return name, connections


# LEF pins of macros and blocks

def read_lef_directions(path):
    directions = {}
    macro = None
    pin = None
    with open(path, encoding='utf-8', errors='replace') as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = re.sub(r'\[\d+\]$', '', words[1])
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


# Clock tree

def base_pin(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def trace_clocks(design, cells, clock_cells, extra_clock_pins, pin_directions):
    """Walk back from every clock pin; list cells of the tree and faults."""
    nets = design.nets
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, master, pins in design.instances:
        cell = cells.get(master)
        for pin, bits in pins.items():
            direction = pin_directions(master, base_pin(pin))
            for bit in bits:
                root = nets.find(bit)
                if direction in ('output', 'inout'):
                    drivers[root].append((name, master, pin))
                if direction in ('input', 'inout'):
                    loads[root].append((name, master, pin))
    port_roots = {}
    for port, (direction, bits) in design.ports.items():
        for bit in bits:
            if direction in ('input', 'inout'):
                port_roots[nets.find(bit)] = port

    instance_pins = {name: (master, pins) for name, master, pins in design.instances}
    sinks = []
    for name, master, pins in design.instances:
        cell = cells.get(master)
        for pin, bits in pins.items():
            clock = (cell is not None and base_pin(pin) in cell.clock_pins) or \
                (master, base_pin(pin)) in extra_clock_pins
            if clock:
                for bit in bits:
                    sinks.append((name, master, pin, nets.find(bit)))

    faults = []
    tree = Counter()
    roots = Counter()
    visited = set()
    undriven = 0
    pending = [sink[3] for sink in sinks]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in nets.constant:
            continue
        if net in port_roots:
            roots[port_roots[net]] += 1
            continue
        driven = drivers.get(net, [])
        if not driven:
            undriven += 1
            continue
        if len(driven) > 1:
            faults.append(f'clock net has {len(driven)} drivers: ' + ', '.join(f'{n} ({m})' for n, m, _ in driven[:4]))
            continue
        name, master, pin = driven[0]
        cell = cells.get(master)
        if cell is None:
            faults.append(f'clock comes from {name} ({master}), whose function is unknown')
            continue
        if cell.is_constant():
            continue
        if cell.clock_gate:
            through = list(cell.clock_pins)
        elif cell.is_buffer() or cell.is_inverter():
            through = list(cell.inputs)
        else:
            faults.append(f'clock passes {name} ({master}), which is no buffer, inverter or clock gate')
            continue
        tree[master] += 1
        if master not in clock_cells:
            faults.append(f'clock tree holds {name} ({master}), which is not a clock-tree cell')
        _, pins = instance_pins[name]
        for pin_name in through:
            for bit in pins.get(pin_name, []):
                pending.append(nets.find(bit))
    return {'sinks': len(sinks), 'tree': tree, 'roots': roots, 'faults': faults, 'undriven': undriven}


# Report

def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if line:
                names.append(line)
    if not names:
        raise NetlistError(f'{path} lists no cell')
    return names


def read_classes(path):
    classes = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['cell', 'class']:
            raise NetlistError(f'{path}: not a cell class table')
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            classes[fields[0]] = fields[1]
    return classes


def main():
    parser = argparse.ArgumentParser(description='Count cells that are off the approved list.')
    parser.add_argument('netlist', help='structural Verilog (.v) or DEF (.def)')
    parser.add_argument('--approved', required=True, help='approved cell list')
    parser.add_argument('--clock-cells', required=True, help='cells allowed in clock trees')
    parser.add_argument('--classes', help='cell class table, for the count by class')
    parser.add_argument('--lib', action='append', default=[], help='Liberty of cells and macros')
    parser.add_argument('--lef', action='append', default=[], help='LEF of macros and blocks, for pin directions')
    parser.add_argument('--block', action='append', default=[], help='hardened block checked at its own level')
    parser.add_argument('--clock-pin', action='append', default=[], help='MASTER/PIN that takes a clock')
    parser.add_argument('--top', help='top module of a Verilog netlist')
    options = parser.parse_args()

    path = options.netlist
    print(f'check_cells: reading {path}')
    try:
        approved = set(read_list(options.approved))
        clock_cells = set(read_list(options.clock_cells))
        classes = read_classes(options.classes) if options.classes else {}
        cells = {}
        for lib in options.lib:
            print(f'check_cells: reading {lib}')
            for cell in cell_list.read_cells(lib):
                cells[cell.name] = cell
        lef_directions = {}
        for lef in options.lef:
            lef_directions.update(read_lef_directions(lef))
        extra_clock_pins = set()
        for item in options.clock_pin:
            if '/' not in item:
                raise NetlistError(f'--clock-pin {item}: expected MASTER/PIN')
            master, pin = item.split('/', 1)
            extra_clock_pins.add((master, pin))
        if path.endswith('.def') or path.endswith('.def.gz'):
            design, top = read_def(path)
        elif path.endswith('.v') or path.endswith('.vg'):
            design, top = read_verilog(path, options.top)
        else:
            raise NetlistError(f'{path}: neither .v nor .def')
    except (NetlistError, cell_list.LibertyError, cell_list.FunctionError, OSError) as error:
        print(f'check_cells: ERROR {error}')
        return 2

    if not design.instances:
        print(f'check_cells: ERROR {path} holds no cell')
        return 2
    if not cells:
        print('check_cells: ERROR no Liberty given, so the clock trees cannot be traced')
        return 2

    blocks = set(options.block)
    masters = Counter(master for _, master, _ in design.instances)
    off_list = {master: count for master, count in masters.items() if master not in approved and master not in blocks}
    examples = defaultdict(list)
    for name, master, _ in design.instances:
        if master in off_list and len(examples[master]) < 5:
            examples[master].append(name)

    print(f'check_cells: top {top}, {sum(masters.values())} cells of {len(masters)} kinds')
    print(f'  {"cell":34s} {"count":>7s}  verdict')
    for master, count in sorted(masters.items()):
        if master in blocks:
            verdict = 'block'
        elif master in off_list:
            verdict = 'OFF THE LIST'
        else:
            verdict = classes.get(master, 'approved')
        print(f'  {master:34s} {count:7d}  {verdict}')

    if classes:
        by_class = Counter()
        for master, count in masters.items():
            if master in blocks:
                by_class['block'] += count
            else:
                by_class[classes.get(master, 'macro' if master in approved else 'off the list')] += count
        aside = sum(by_class[kind] for kind in ('buffer', 'tie', 'physical', 'antenna', 'macro', 'block'))
        total = sum(by_class.values())
        print(f'check_cells: count total {total}, logic {total - aside} (buffers, ties, fill, antenna, macros and blocks aside), '
              f'flops {by_class["flop"]}, clock gates {by_class["clock gate"]}, buffers {by_class["buffer"]}, '
              f'inverters {by_class["inverter"]}, ties {by_class["tie"]}, macros {by_class["macro"]}, '
              f'blocks {by_class["block"]}')

    def pin_directions(master, pin):
        cell = cells.get(master)
        if cell is not None:
            return cell.direction(pin)
        return lef_directions.get(master, {}).get(pin)

    clocks = trace_clocks(design, cells, clock_cells, extra_clock_pins, pin_directions)
    roots = ', '.join(f'{port} ({count})' for port, count in sorted(clocks['roots'].items())) or 'none'
    tree = ', '.join(f'{master} {count}' for master, count in sorted(clocks['tree'].items())) or 'none'
    print(f'check_cells: clock tree: {clocks["sinks"]} clock pins, roots {roots}; cells {tree}')
    if clocks['undriven']:
        print(f'check_cells: note: {clocks["undriven"]} clock nets have no driver')

    failed = False
    if off_list:
        failed = True
        for master, count in sorted(off_list.items()):
            print(f'check_cells: off the list: {count} x {master}, such as {", ".join(examples[master])}')
    for fault in clocks['faults'][:50]:
        failed = True
        print(f'check_cells: clock tree: {fault}')
    if len(clocks['faults']) > 50:
        print(f'check_cells: clock tree: {len(clocks["faults"]) - 50} more faults')
    if failed:
        print(f'check_cells: FAIL: {sum(off_list.values())} cells off the list, {len(clocks["faults"])} clock-tree faults')
        return 1
    print('check_cells: PASS: no cell off the list, clock trees of clock cells only')
    return 0


if __name__ == '__main__':
    raise SystemExit(main())
