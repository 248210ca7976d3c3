#!/usr/bin/env python3
"""Approved cell lists from the kit's Liberty."""

import argparse
import os
import re

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^ \t\r\n(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f'{path}:{line}: unreadable text {text[position:position + 20]!r}')
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind in ('space', 'comment'):
            line += value.count('\n')
            continue
        yield kind, value, line
        line += value.count('\n')
    if position != len(text):
        raise LibertyError(f'{path}:{line}: unreadable text {text[position:position + 20]!r}')


def _unquote(value):
    if value.startswith('"'):
        return value[1:-1].replace('\\\n', '')
    return value


def parse(path):
    with open(path, encoding='utf-8', errors='replace') as handle:
        text = handle.read()
    tokens = list(_tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f'{path}: unexpected end of file')
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise LibertyError(f'{path}:{token[2]}: expected {expected!r}, found {token[1]!r}')
        index += 1
        return token

    def arguments():
        values = []
        take('(')
        while tokens[index][1] != ')':
            kind, value, _ = take()
            if value != ',':
                values.append(_unquote(value))
        take(')')
        return values

    def body(group):
        nonlocal index
        while True:
            kind, name, line = take()
            if name == '}':
                return
            if kind not in ('word', 'string'):
                raise LibertyError(f'{path}:{line}: unexpected {name!r}')
            follow = tokens[index][1]
            if follow == ':':
                take(':')
                first = take()
                words = [_unquote(first[1])]
                # Some macro libraries end an attribute at the line's end without ";".
                while tokens[index][1] not in (';', '{', '}') and tokens[index][2] == first[2]:
                    words.append(_unquote(take()[1]))
                if tokens[index][1] == ';':
                    take(';')
                group.attributes[name] = ' '.join(words)
            elif follow == '(':
                values = arguments()
                if tokens[index][1] == '{':
                    take('{')
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                elif tokens[index][1] == ';':
                    take(';')
                    group.complex.append((name, values))
                else:
                    group.complex.append((name, values))
            else:
                raise LibertyError(f'{path}:{line}: cannot read statement {name!r} {follow!r}')

    kind, name, line = take()
    if name != 'library':
        raise LibertyError(f'{path}:{line}: no library group')
    library = Group('library', arguments())
    take('{')
    body(library)
    return library


# Boolean functions

class FunctionError(Exception):
    pass


FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def _function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise FunctionError(f'cannot read function {text!r}')
        position = match.end()
        if match.group('name'):
            tokens.append(('name', match.group('name')))
        elif match.group('const'):
            tokens.append(('const', int(match.group('const'))))
        else:
            tokens.append(('op', match.group('op')))
    return tokens


def evaluate(text, inputs):
    """Truth table of a Liberty function as an integer over the inputs' assignments."""
    count = len(inputs)
    rows = 1 << count
    full = (1 << rows) - 1
    columns = {}
    for position, name in enumerate(inputs):
        column = 0
        for row in range(rows):
            if row >> position & 1:
                column |= 1 << row
        columns[name] = column
    tokens = _function_tokens(text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def expression_or():
        nonlocal index
        value = expression_xor()
        while peek() in (('op', '+'), ('op', '|')):
            index += 1
            value |= expression_xor()
        return value

    def expression_xor():
        nonlocal index
        value = expression_and()
        while peek() == ('op', '^'):
            index += 1
            value ^= expression_and()
        return value

    def expression_and():
        nonlocal index
        value = expression_not()
        while True:
            kind, token = peek()
            if (kind, token) in (('op', '*'), ('op', '&')):
                index += 1
                value &= expression_not()
            elif kind in ('name', 'const') or (kind, token) in (('op', '!'), ('op', '(')):
                value &= expression_not()
            else:
                return value

    def expression_not():
        nonlocal index
        kind, token = peek()
        if (kind, token) == ('op', '!'):
            index += 1
            return full & ~expression_not()
        value = primary()
        while peek() == ('op', "'"):
            index += 1
            value = full & ~value
        return value

    def primary():
        nonlocal index
        kind, token = peek()
        index += 1
        if kind == 'name':
            if token not in columns:
                raise FunctionError(f'function {text!r} names unknown pin {token}')
            return columns[token]
        if kind == 'const':
            return full if token else 0
        if (kind, token) == ('op', '('):
            value = expression_or()
            if peek() != ('op', ')'):
                raise FunctionError(f'function {text!r} has an open parenthesis')
            index += 1
            return value
        raise FunctionError(f'function {text!r} is malformed')

    value = expression_or()
    if index != len(tokens):
        raise FunctionError(f'function {text!r} has trailing text')
    return value


def _cofactor(table, count, position, value):
    rows = 1 << count
    result = 0
    for row in range(rows):
        source = row & ~(1 << position) | (value << position)
        if table >> source & 1:
            result |= 1 << row
    return result


def _depends(table, count, position):
    return _cofactor(table, count, position, 0) != _cofactor(table, count, position, 1)


def _polarity(table, count, position):
    """+1 positive unate, -1 negative unate, 0 binate or independent."""
    low = _cofactor(table, count, position, 0)
    high = _cofactor(table, count, position, 1)
    if low == high:
        return 0
    if low & ~high == 0:
        return 1
    if high & ~low == 0:
        return -1
    return 0


def _is_cube(table, count):
    """True when the function is one product of literals."""
    rows = 1 << count
    full = (1 << rows) - 1
    cube = full
    for position in range(count):
        if not _depends(table, count, position):
            continue
        polarity = _polarity(table, count, position)
        if polarity == 0:
            return False
        column = 0
        for row in range(rows):
            if (row >> position & 1) == (1 if polarity > 0 else 0):
                column |= 1 << row
        cube &= column
    return cube == table


def is_compound(table, count):
    """An AND-OR or OR-AND gate, inverted or not: unate, neither it nor its complement a single product."""
    rows = 1 << count
    full = (1 << rows) - 1
    used = [position for position in range(count) if _depends(table, count, position)]
    if len(used) < 3:
        return False
    if any(_polarity(table, count, position) == 0 for position in used):
        return False
    return not _is_cube(table, count) and not _is_cube(full & ~table, count)


def mux_inputs(table, count):
    """Number of data inputs when the function is a multiplexer of plain data inputs, else 0."""
    best = 0
    for selects in range(1, count):
        data = count - selects
        if data != 1 << selects:
            continue
        for mask in range(1 << count):
            if bin(mask).count('1') != selects:
                continue
            select_positions = [position for position in range(count) if mask >> position & 1]
            data_positions = [position for position in range(count) if not mask >> position & 1]
            chosen = set()
            for code in range(1 << selects):
                reduced = table
                for bit, position in enumerate(select_positions):
                    reduced = _cofactor(reduced, count, position, code >> bit & 1)
                match = None
                for position in data_positions:
                    column = 0
                    for row in range(1 << count):
                        if row >> position & 1:
                            column |= 1 << row
                    if reduced == column:
                        match = position
                        break
                if match is None or match in chosen:
                    break
                chosen.add(match)
            else:
                best = max(best, data)
    return best


DRIVE = re.compile(r'_(\d+)$')


def drive_of(name):
    match = DRIVE.search(name)
    return int(match.group(1)) if match else None


def _first_delay(pin):
    values = []
    for timing in pin.children('timing'):
        for table in timing.children('cell_rise'):
            raw = table.get('values')
            if raw is None:
                for name, arguments in table.complex:
                    if name == 'values':
                        raw = arguments[0]
            if raw:
                first = raw.split(',')[0].strip().strip('"').strip('\\').strip()
                values.append(float(first))
    return min(values) if values else None


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.group = group
        self.area = float(group.get('area', '0'))
        self.drive = drive_of(self.name)
        self.pins = {}
        self.directions = {}
        for pin in group.children('pin'):
            for name in pin.args:
                self.pins[name] = pin
                self.directions[name] = pin.get('direction')
        for bus in group.children('bus'):
            for name in bus.args:
                direction = bus.get('direction')
                for pin in bus.children('pin'):
                    direction = direction or pin.get('direction')
                self.directions[name] = direction
                self.pins[name] = bus
        self.inputs = sorted(name for name, pin in self.pins.items() if pin.get('direction') == 'input')
        self.outputs = sorted(name for name, pin in self.pins.items() if pin.get('direction') == 'output')
        self.inouts = sorted(name for name, pin in self.pins.items() if pin.get('direction') == 'inout')
        self.flops = group.children('ff') + group.children('ff_bank')
        self.latches = group.children('latch') + group.children('latch_bank')
        self.clock_gate = group.get('clock_gating_integrated_cell') is not None
        self.clock_pins = sorted(name for name, pin in self.pins.items() if pin.get('clock') == 'true')
        self.three_state = any(pin.get('three_state') for pin in self.pins.values())
        self.bus_hold = any(pin.get('driver_type') == 'bus_hold' for pin in self.pins.values())
        self.table = None
        self.intrinsic = None
        if len(self.outputs) == 1 and not self.flops and not self.latches and not self.clock_gate:
            function = self.pins[self.outputs[0]].get('function')
            if function is not None:
                self.table = evaluate(function, self.inputs)
                self.intrinsic = _first_delay(self.pins[self.outputs[0]])

    def direction(self, pin):
        return self.directions.get(pin)

    def is_buffer(self):
        return self.table is not None and len(self.inputs) == 1 and self.table == 0b10

    def is_inverter(self):
        return self.table is not None and len(self.inputs) == 1 and self.table == 0b01

    def is_constant(self):
        if self.table is None:
            return False
        full = (1 << (1 << len(self.inputs))) - 1
        return self.table in (0, full)


def read_cells(path):
    library = parse(path)
    return [Cell(group) for group in library.children('cell')]


# Classes by the requirements' cell list

# A buffer more than twice as slow as the fastest one at the smallest slew and load is a delay cell.
# The kit's delay cells are 2.4 to 7 times as slow, its plain buffers within 15% of each other.
DELAY_RATIO = 2.0


def classify(cell, fastest_buffer):
    """Class of the cell and, for a removed cell, the rule that removes it."""
    if not cell.inputs and not cell.outputs and not cell.inouts:
        return 'physical', None
    if cell.inputs and not cell.outputs and not cell.inouts:
        return 'antenna', None
    if cell.three_state:
        return 'tristate', 'tristate and bus-hold cells'
    if cell.bus_hold:
        return 'bus hold', 'tristate and bus-hold cells'
    if cell.clock_gate:
        return 'clock gate', None
    if cell.latches:
        return 'latch', 'latches outside the clock gates'
    if cell.flops:
        for flop in cell.flops:
            if flop.get('clear') and flop.get('preset'):
                return 'flop with set and reset', 'flops with both set and reset'
        return 'flop', None
    if cell.table is None:
        raise FunctionError(f'{cell.name}: no function to classify')
    if cell.is_constant():
        return 'tie', None
    if cell.is_buffer():
        if cell.intrinsic is not None and fastest_buffer and cell.intrinsic > DELAY_RATIO * fastest_buffer:
            return 'delay', 'delay cells'
        return 'buffer', None
    if cell.is_inverter():
        return 'inverter', None
    count = len(cell.inputs)
    if mux_inputs(cell.table, count) >= 4:
        return 'mux4', 'four-input muxes'
    if is_compound(cell.table, count):
        if cell.drive == 1:
            return 'compound', 'drive-1 compound gates'
        return 'compound', None
    return 'logic', None


def is_clock_cell(cell, kind):
    if kind == 'clock gate':
        return True
    return kind in ('buffer', 'inverter') and cell.drive is not None and cell.drive >= 4


def main():
    parser = argparse.ArgumentParser(description='Build the approved cell lists.')
    parser.add_argument('--lib', required=True, help='standard-cell Liberty')
    parser.add_argument('--macro-lib', action='append', default=[], help='Liberty of a macro that the design uses')
    parser.add_argument('--out', required=True, help='output folder')
    options = parser.parse_args()

    print(f'cell_list: reading {options.lib}')
    try:
        cells = read_cells(options.lib)
    except (LibertyError, FunctionError) as error:
        print(f'cell_list: ERROR {error}')
        return 2
    if not cells:
        print('cell_list: ERROR no cells in the library')
        return 2

    buffers = [cell.intrinsic for cell in cells if cell.is_buffer() and cell.intrinsic]
    fastest = min(buffers) if buffers else None

    rows = []
    try:
        for cell in sorted(cells, key=lambda item: item.name):
            kind, rule = classify(cell, fastest)
            rows.append((cell, kind, rule))
    except FunctionError as error:
        print(f'cell_list: ERROR {error}')
        return 2

    macros = []
    for path in options.macro_lib:
        print(f'cell_list: reading {path}')
        try:
            macros += [cell.name for cell in read_cells(path)]
        except (LibertyError, FunctionError) as error:
            print(f'cell_list: ERROR {error}')
            return 2

    removed = [cell.name for cell, kind, rule in rows if rule]
    approved = [cell.name for cell, kind, rule in rows if not rule]
    clock = [cell.name for cell, kind, rule in rows if not rule and is_clock_cell(cell, kind)]
    library = os.path.basename(options.lib)

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, 'dont_use.txt'), 'w') as handle:
        handle.write(''.join(name + '\n' for name in removed))
    with open(os.path.join(options.out, 'clock_cells.txt'), 'w') as handle:
        handle.write(''.join(name + '\n' for name in clock))
    with open(os.path.join(options.out, 'approved.txt'), 'w') as handle:
        handle.write(f'# Generated by scripts/cell_list.py from {library}.\n')
        handle.write('# This list holds every cell that may appear in a signed-off netlist of either level.\n')
        handle.write('# It holds the standard cells that the imola-evb requirements, section Cell list, keep\n')
        handle.write('# (logic, flops, clock gates, buffers, inverters, tie, fill, decap and antenna cells),\n')
        handle.write('# then the SRAM macros. The kit has no tap cell. A cell of the kit that is missing here\n')
        handle.write('# is off the list.\n')
        handle.write(''.join(name + '\n' for name in approved))
        handle.write(''.join(name + '\n' for name in macros))
    with open(os.path.join(options.out, 'classes.tsv'), 'w') as handle:
        handle.write('cell\tclass\tdrive\tarea\tverdict\n')
        for cell, kind, rule in rows:
            verdict = f'removed: {rule}' if rule else ('approved, clock tree' if cell.name in clock else 'approved')
            drive = cell.drive if cell.drive is not None else '-'
            handle.write(f'{cell.name}\t{kind}\t{drive}\t{cell.area:.4f}\t{verdict}\n')

    for cell, kind, rule in rows:
        verdict = f'removed ({rule})' if rule else ('clock tree' if cell.name in clock else 'kept')
        print(f'  {cell.name:24s} {kind:24s} {verdict}')
    by_rule = {}
    for cell, kind, rule in rows:
        if rule:
            by_rule.setdefault(rule, []).append(cell.name)
    for rule, names in sorted(by_rule.items()):
        print(f'cell_list: {rule}: {len(names)} removed')
    print(f'cell_list: {len(cells)} cells, {len(removed)} removed, {len(approved)} approved, '
          f'{len(clock)} for clock trees, {len(macros)} macros')
    return 0


if __name__ == '__main__':
    raise SystemExit(main())
