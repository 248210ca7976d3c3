#!/usr/bin/env python3
"""Power by group and unit"""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = [
    ("tree_ungated", "clock tree buffers, ungated (toggle every cycle)"),
    ("tree_gated", "clock tree buffers behind clock gates"),
    ("gates", "clock gates"),
    ("flops_ungated", "flops on the ungated clock"),
    ("flops_gated", "flops on gated clocks"),
    ("flops_unclocked", "flops on no clock tree"),
    ("srams", "SRAMs"),
    ("spares", "spare groups, their flops included"),
    ("logic", "logic, ties, buffers and fill"),
    ("block_nets", "nets driven by the blocks' outputs"),
]
CLOCK_TREE_UNIT = "clock tree"
SPARE = re.compile(r"^spare\d+_")
PHYSICAL_UNIT = "fill and taps"


class Refusal(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.groups = set()
        self.attributes = {}

    @property
    def kind(self):
        if "clock_gating_integrated_cell" in self.attributes:
            return "gate"
        if "memory" in self.groups:
            return "sram"
        if self.attributes.get("is_macro_cell") == "true":
            return "block"
        if self.groups & {"ff", "latch", "ff_bank", "latch_bank"}:
            return "flop"
        inputs = [pin for pin, way in self.pins.items() if way == "input"]
        outputs = [pin for pin, way in self.pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], "(%s)" % inputs[0]):
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'", "(!%s)" % inputs[0]):
                return "inverter"
        if not self.pins:
            return "physical"
        return "logic"


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    stack = []
    cell = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not stack:
                raise Refusal("%s: unmatched '}'" % path)
            closed = stack.pop()
            if closed[0] == "cell":
                cell = None
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
            position += 3
            if cell is None:
                continue
            group = stack[-1][0] if stack else ""
            if group == "cell":
                cell.attributes[name] = value
            elif group in ("pin", "bus", "bundle") and len(stack) >= 2 and stack[-2][0] == "cell":
                pin = stack[-1][1]
                if name == "direction":
                    cell.pins[pin] = value
                elif name == "function":
                    cell.functions[pin] = value
                elif name == "clock" and value == "true":
                    cell.clock_pins.add(pin)
            elif group == "pin" and len(stack) >= 3 and stack[-2][0] in ("bus", "bundle") and name == "direction":
                cell.pins.setdefault(stack[-2][1], value)
            continue
        if following != "(":
            raise Refusal("%s: unparsed statement at '%s'" % (path, " ".join(tokens[position:position + 4])))
        end = tokens.index(")", position)
        arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            label = arguments[0] if arguments else ""
            stack.append((name, label))
            if name == "cell":
                cell = cells.setdefault(label, Cell(label))
            elif cell is not None and len(stack) == 3:
                cell.groups.add(name)
    if stack:
        raise Refusal("%s: %d groups left open" % (path, len(stack)))


# Power table

def read_table(path):
    if not os.path.isfile(path):
        raise Refusal("the power table %s is missing" % path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header == [""]:
            raise Refusal("the power table %s is empty" % path)
        if header != COLUMNS:
            raise Refusal("%s: header '%s', expected '%s'" % (path, "\t".join(header), "\t".join(COLUMNS)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Refusal("%s:%d: unparsed line '%s'" % (path, number, line.strip()[:120]))
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Refusal("%s:%d: powers do not add up to the total in '%s'" % (path, number, line.strip()[:120]))
            if fields[0] in rows:
                raise Refusal("%s:%d: instance %s is listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Refusal("the power table %s is empty" % path)
    return rows


# Netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.buses = {}
        self.module = None


def expand_bus(netlist, name):
    if name in netlist.buses:
        high, low = netlist.buses[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    netlist = Netlist()
    position = 0
    statement_start = 0

    def fail(message):
        line = text.count("\n", 0, text.find(tokens[statement_start])) + 1 if statement_start < len(tokens) else 0
        raise Refusal("%s: %s near '%s' (statement %d, about line %d)" % (
            path, message, " ".join(tokens[statement_start:statement_start + 6]), statement_start, line))

    modules = 0
    while position < len(tokens):
        statement_start = position
        keyword = tokens[position]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail("a second module; the netlist must be flat")
            netlist.module = plain(tokens[position + 1])
            position = tokens.index(";", position) + 1
            continue
        if keyword == "endmodule":
            position += 1
            continue
        if keyword in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            bits = None
            if words and words[0] == "[":
                if len(words) < 5 or words[2] != ":" or words[4] != "]":
                    fail("unparsed range")
                bits = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in [plain(word) for word in words if word != ","]:
                if bits:
                    netlist.buses[name] = bits
                if keyword == "input":
                    netlist.inputs.update(expand_bus(netlist, name))
                elif keyword == "output":
                    netlist.outputs.update(expand_bus(netlist, name))
            position = end + 1
            continue
        if keyword == "assign":
            fail("an assign statement, which this reader does not follow")
        cell = plain(keyword)
        if position + 2 >= len(tokens) or tokens[position + 2] != "(":
            fail("unparsed statement")
        instance = plain(tokens[position + 1])
        if instance in netlist.cells:
            fail("instance %s twice" % instance)
        netlist.cells[instance] = cell
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail("unparsed connection")
            pin = plain(tokens[position + 1])
            depth = 1
            position += 3
            nets = []
            while depth:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "[":
                    nets[-1] = "%s[%s]" % (nets[-1], tokens[position + 1])
                    if tokens[position + 2] != "]":
                        fail("unparsed bit select")
                    position += 2
                elif token not in ("{", "}", ","):
                    if "'" in token:
                        nets.append(None)
                    else:
                        nets.append(plain(token))
                position += 1
            flat = []
            for net in nets:
                flat.extend(expand_bus(netlist, net) if net else [None])
            for index, net in enumerate(flat):
                if net is None:
                    continue
                bit = pin if len(flat) == 1 else "%s[%d]" % (pin, len(flat) - 1 - index)
                netlist.pins[net].append((instance, pin, bit))
        position += 1
        if tokens[position] != ";":
            fail("missing ';'")
        position += 1
    if not modules:
        raise Refusal("%s: no module" % path)
    return netlist


DEF_NAME = re.compile(r"\\(.)")


def read_def(path):
    netlist = Netlist()
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and section is None:
                netlist.module = words[1]
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                raise Refusal("%s:%d: unparsed %s entry" % (path, number, section))
            name = DEF_NAME.sub(r"\1", words[1])
            if section == "COMPONENTS":
                netlist.cells[name] = words[2]
            elif section == "PINS":
                if "DIRECTION" in words:
                    way = words[words.index("DIRECTION") + 1]
                    (netlist.inputs if way == "INPUT" else netlist.outputs).add(name)
            else:
                index = 2
                while index < len(words) and words[index] == "(":
                    owner, pin = DEF_NAME.sub(r"\1", words[index + 1]), words[index + 2]
                    if owner != "PIN":
                        base = re.sub(r"\[\d+\]$", "", pin)
                        netlist.pins[name].append((owner, base, pin))
                    index += 4
    if section is not None:
        raise Refusal("%s: section %s does not end" % (path, section))
    if not netlist.cells:
        raise Refusal("%s: no components" % path)
    return netlist


# Clock trees

def trace(netlist, library):
    drivers = {}
    loads = defaultdict(list)
    for net, connections in netlist.pins.items():
        for instance, pin, bit in connections:
            cell = library[netlist.cells[instance]]
            way = cell.pins.get(pin)
            if way is None:
                raise Refusal("pin %s of %s (%s) is not in its Liberty" % (pin, instance, cell.name))
            if way == "output":
                if net in drivers:
                    raise Refusal("net %s has two drivers, %s and %s" % (net, drivers[net][0], instance))
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, (instance, pin) in drivers.items():
        outputs[instance].append(net)
    for net, items in loads.items():
        for instance, pin in items:
            inputs[instance].append((net, pin))

    # Walk back from every clock pin through buffers, inverters and clock gates
    tree = set()
    gates = set()
    clock_nets = set()
    sinks = []
    for instance, cell_name in netlist.cells.items():
        cell = library[cell_name]
        if cell.kind not in ("flop", "gate", "sram", "block"):
            continue
        for net, pin in inputs[instance]:
            if pin in cell.clock_pins:
                sinks.append((instance, net))
    roots = {}
    constants = set()
    pending = [net for instance, net in sinks]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            roots[net] = "port" if net in netlist.inputs else "undriven"
            continue
        instance, pin = driver
        kind = library[netlist.cells[instance]].kind
        if kind in ("buffer", "inverter"):
            tree.add(instance)
            pending.extend(net for net, pin in inputs[instance])
        elif kind == "gate":
            gates.add(instance)
            cell = library[netlist.cells[instance]]
            pending.extend(net for net, pin in inputs[instance] if pin in cell.clock_pins)
        elif not any(way == "input" for way in library[netlist.cells[instance]].pins.values()):
            constants.add(net)
        else:
            roots[net] = "%s of %s" % (pin, netlist.cells[instance])

    # Walk forward from each root, marking what lies behind a gate
    gated_nets = set()
    ungated_nets = set()
    reached = {}
    for root in roots:
        pending = [(root, False)]
        walked = set()
        count = 0
        while pending:
            net, gated = pending.pop()
            if (net, gated) in walked:
                continue
            walked.add((net, gated))
            (gated_nets if gated else ungated_nets).add(net)
            for instance, pin in loads[net]:
                clock_pins = library[netlist.cells[instance]].clock_pins
                if instance in tree:
                    pending.extend((output, gated) for output in outputs[instance])
                elif instance in gates and pin in clock_pins:
                    pending.extend((output, True) for output in outputs[instance])
                elif pin in clock_pins:
                    count += 1
        reached[root] = count
    return {"tree": tree, "gates": gates, "roots": roots, "sinks": sinks, "gated_nets": gated_nets,
            "ungated_nets": ungated_nets, "drivers": drivers, "loads": loads, "outputs": outputs,
            "inputs": inputs, "constants": constants, "reached": reached}


# Units

def leading_unit(name):
    if name.startswith("u_") and "." in name:
        return name.split(".", 1)[0]
    return None


def assign_units(netlist, library, traced, level):
    units = {}
    kinds = {instance: library[cell].kind for instance, cell in netlist.cells.items()}
    for instance in netlist.cells:
        unit = leading_unit(instance)
        if unit is None and kinds[instance] == "block":
            unit = instance
        if unit is None and kinds[instance] in ("flop", "sram"):
            unit = level
        if unit is None and (kinds[instance] == "physical" or "output" not in library[netlist.cells[instance]].pins.values()):
            unit = PHYSICAL_UNIT
        if unit is not None:
            units[instance] = unit

    # Clock cells take the unit of the sinks they reach, or the clock tree's where those differ
    reach = {}
    clock_cells = traced["tree"] | traced["gates"]

    def sink_units(instance):
        if instance in reach:
            return reach[instance]
        found = set()
        reach[instance] = found
        for net in traced["outputs"][instance]:
            for load, pin in traced["loads"][net]:
                if load in traced["tree"] or (load in traced["gates"] and pin in library[netlist.cells[load]].clock_pins):
                    found |= sink_units(load)
                elif pin in library[netlist.cells[load]].clock_pins:
                    found.add(units.get(load, level))
        return found

    sys.setrecursionlimit(100000)
    for instance in sorted(clock_cells):
        if leading_unit(instance) is None:
            found = sink_units(instance)
            units[instance] = next(iter(found)) if len(found) == 1 else CLOCK_TREE_UNIT

    # Other cells take the unit that most of their loads belong to, else that of their drivers
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for instance in netlist.cells:
                if instance in units:
                    continue
                votes = Counter()
                if direction == "loads":
                    for net in traced["outputs"][instance]:
                        for load, pin in traced["loads"][net]:
                            if load in units and units[load] != PHYSICAL_UNIT:
                                votes[units[load]] += 1
                else:
                    for net, pin in traced["inputs"][instance]:
                        driver = traced["drivers"].get(net)
                        if driver and driver[0] in units:
                            votes[units[driver[0]]] += 1
                if votes:
                    units[instance] = min(votes, key=lambda unit: (-votes[unit], unit))
                    changed = True
    for instance in netlist.cells:
        units.setdefault(instance, level)
    return units


# Grouping

def group_of(instance, kind, traced, library, netlist):
    if SPARE.match(instance):
        return "spares"
    if instance in traced["tree"]:
        return "tree_ungated" if any(net in traced["ungated_nets"] for net in traced["outputs"][instance]) \
            else "tree_gated"
    if kind == "gate":
        return "gates"
    if kind == "flop":
        cell = library[netlist.cells[instance]]
        clocks = [net for net, pin in traced["inputs"][instance] if pin in cell.clock_pins]
        if any(net in traced["ungated_nets"] for net in clocks):
            return "flops_ungated"
        if any(net in traced["gated_nets"] for net in clocks):
            return "flops_gated"
        return "flops_unclocked"
    if kind == "sram":
        return "srams"
    if kind == "block":
        return "blocks"
    return "logic"


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def milliwatts(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist, Verilog or DEF")
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=TABLE",
                        help="a hardened block's own power table")
    parser.add_argument("--source", default="", help="what the table comes from, for the report")
    parser.add_argument("--title", help="the report's title")
    parser.add_argument("--out", required=True, help="the report's path without .txt or .json")
    parser.add_argument("--over-uw", type=float, default=1.0, help="power of a busy tree buffer or flop")
    args = parser.parse_args()

    try:
        # Read the table, the Liberty and the netlist
        print("power_groups: reading %s" % args.table, flush=True)
        table = read_table(args.table)
        library = {}
        for path in args.lib:
            if not os.path.isfile(path):
                raise Refusal("the Liberty file %s is missing" % path)
            read_liberty(path, library)
        print("power_groups: reading %s" % args.netlist, flush=True)
        if args.netlist.endswith(".def"):
            netlist = read_def(args.netlist)
        elif os.path.isfile(args.netlist):
            netlist = read_verilog(args.netlist)
        else:
            raise Refusal("the netlist %s is missing" % args.netlist)

        # Match the table to the netlist
        for cell in sorted(set(netlist.cells.values()) | {cell for cell, values in table.values()}):
            if cell not in library:
                raise Refusal("cell %s has no Liberty among %s" % (cell, " ".join(args.lib)))
        for instance, cell in sorted(netlist.cells.items()):
            if instance not in table:
                raise Refusal("instance %s (%s) of the netlist is not in the table" % (instance, cell))
            if table[instance][0] != cell:
                raise Refusal("instance %s is %s in the netlist and %s in the table" % (
                    instance, cell, table[instance][0]))
        physical = 0
        for instance, (cell, values) in sorted(table.items()):
            if instance in netlist.cells:
                continue
            if library[cell].kind != "physical":
                raise Refusal("instance %s (%s) of the table is not in the netlist" % (instance, cell))
            netlist.cells[instance] = cell
            physical += 1
        print("power_groups: %d instances matched, %d of them physical cells that only the table lists" % (
            len(table), physical), flush=True)

        # Hardened blocks count with their own tables
        block_tables = {}
        for item in args.block:
            cell, _, path = item.partition("=")
            block_tables[cell] = read_table(path)
            block_tables[cell + " path"] = path
        for instance, cell in netlist.cells.items():
            if library[cell].kind != "block":
                continue
            if cell not in block_tables:
                raise Refusal("block %s (%s) has no table of its own run (--block %s=TABLE)" % (
                    instance, cell, cell))
            # The switching power of a block's row is that of the nets its outputs drive, which belong to
            # the level. Internal or leakage power in the row would be counted again by the block's own table.
            internal, switching, leakage, total = table[instance][1]
            if internal != 0.0 or leakage != 0.0:
                raise Refusal("block %s has %.3g W of internal and leakage power in the table, which its own run "
                              "would count twice" % (instance, internal + leakage))

        # Trace the clock trees
        traced = trace(netlist, library)
    except Refusal as error:
        print("power_groups: FAIL, %s" % error)
        return 1

    # Group the instances
    units = assign_units(netlist, library, traced, netlist.module or args.level)
    groups = defaultdict(lambda: [0.0] * 4)
    counts = Counter()
    srams = []
    blocks = []
    unit_groups = defaultdict(lambda: defaultdict(float))
    unit_counts = Counter()
    leakage = 0.0
    busy = [0, 0.0]
    busy_tree = [0, 0.0, 0, 0.0]
    for instance, (cell, values) in table.items():
        kind = library[cell].kind
        group = group_of(instance, kind, traced, library, netlist)
        unit = units[instance]
        leakage += values[2]
        if group == "blocks":
            add(groups["block_nets"], values)
            unit_groups[unit]["logic"] += values[3]
            unit_groups[unit]["total"] += values[3]
            block = block_tables[cell]
            values = [sum(row[1][index] for row in block.values()) for index in range(4)]
            blocks.append((instance, cell, values))
        elif group == "srams":
            clocks = [net for net, pin in traced["inputs"][instance] if pin in library[cell].clock_pins]
            clocked = "ungated" if any(net in traced["ungated_nets"] for net in clocks) else "gated"
            srams.append((instance, cell, clocked, values))
        if group.startswith("tree") and values[3] > args.over_uw * 1e-6:
            busy_tree[0] += 1
            busy_tree[1] += values[3]
            if group == "tree_gated":
                busy_tree[2] += 1
                busy_tree[3] += values[3]
        if group.startswith("flops") and values[3] > args.over_uw * 1e-6:
            busy[0] += 1
            busy[1] += values[3]
        add(groups[group], values)
        counts[group] += 1
        unit_counts[unit] += 1
        unit_groups[unit][group + " cells"] += 1
        unit_groups[unit][group] += values[3]
        unit_groups[unit]["total"] += values[3]

    own = [0.0] * 4
    for group, values in groups.items():
        if group != "blocks":
            add(own, values)
    whole = list(own)
    if "blocks" in groups:
        add(whole, groups["blocks"])

    # Write the report
    report = {
        "level": args.level,
        "table": args.table,
        "netlist": args.netlist,
        "source": args.source,
        "title": args.title or "Power of %s by group and unit" % args.level,
        "leakage_included_in_groups": True,
        "own_mw": milliwatts(own),
        "whole_mw": milliwatts(whole),
        "leakage_mw": leakage * 1e3,
        "groups": [],
        "srams": [{"instance": instance, "cell": cell, "clock": clocked, "mw": milliwatts(values)}
                  for instance, cell, clocked, values in sorted(srams)],
        "blocks": [{"instance": instance, "cell": cell, "table": block_tables[cell + " path"],
                    "mw": milliwatts(values)} for instance, cell, values in sorted(blocks)],
        "units": [],
        "roots": [{"net": net, "driver": driver, "sinks": traced["reached"][net]}
                  for net, driver in sorted(traced["roots"].items())],
        "constant_clock_nets": sorted(traced["constants"]),
        "tree_over_uw": {"limit_uw": args.over_uw, "count": busy_tree[0], "mw": busy_tree[1] * 1e3,
                         "gated_count": busy_tree[2], "gated_mw": busy_tree[3] * 1e3},
        "flops_over_uw": {"limit_uw": args.over_uw, "count": busy[0], "mw": busy[1] * 1e3},
    }
    for group, label in GROUPS + [("blocks", "hardened blocks, each from its own run")]:
        if group in groups or group not in ("blocks", "flops_unclocked", "block_nets"):
            report["groups"].append({"group": group, "label": label, "cells": counts[group],
                                     "mw": milliwatts(groups[group])})
    unit_columns = [group for group, label in GROUPS] + ["blocks"]
    for unit in sorted(unit_counts, key=lambda unit: -unit_groups[unit]["total"]):
        entry = {"unit": unit, "cells": unit_counts[unit], "total_mw": unit_groups[unit]["total"] * 1e3}
        entry.update({group + "_mw": unit_groups[unit][group] * 1e3 for group in unit_columns})
        entry.update({group + "_cells": int(unit_groups[unit][group + " cells"]) for group in unit_columns})
        report["units"].append(entry)
    with open(args.out + ".json", "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")
    with open(args.out + ".txt", "w") as handle:
        handle.write(render(report))
    print("power_groups: %s %.2f mW in all, its own cells %.2f mW, leakage %.3f mW, written to %s.txt and .json" % (
        args.level, report["whole_mw"][3], report["own_mw"][3], report["leakage_mw"], args.out))
    return 0


# Text report

def simple_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.rjust(width) if index else text.ljust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def render(report):
    title = report["title"]
    text = [title, "=" * len(title), ""]
    text.append("The table %s was read with the netlist %s." % (report["table"], report["netlist"]))
    if report["source"]:
        text.append("The powers are %s." % report["source"])
    text.append("Each group's power includes its leakage, which is also given in all.")
    text.append("")
    mw = "%.3f"
    rows = []
    for entry in report["groups"]:
        rows.append([entry["label"], "{:,}".format(entry["cells"])] + [mw % value for value in entry["mw"]])
    rows.append(["own cells", "", *[mw % value for value in report["own_mw"]]])
    if report["blocks"]:
        rows.append(["whole block", "", *[mw % value for value in report["whole_mw"]]])
    rows.append(["leakage of the own cells", "", "", "", mw % report["leakage_mw"], ""])
    text.append(simple_table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], rows))
    busy = report["tree_over_uw"]
    text.append("Tree buffers over %g uW each: %s, %.3f mW, of which %s behind clock gates take %.3f mW." % (
        busy["limit_uw"], "{:,}".format(busy["count"]), busy["mw"], "{:,}".format(busy["gated_count"]),
        busy["gated_mw"]))
    busy = report["flops_over_uw"]
    text.append("Flops over %g uW each: %s, %.3f mW." % (busy["limit_uw"], "{:,}".format(busy["count"]), busy["mw"]))
    if report["constant_clock_nets"]:
        text.append("Clock pins on constant nets, left out of the trees: %s." % " ".join(report["constant_clock_nets"]))
    text.append("")
    if report["srams"]:
        rows = [[entry["instance"], entry["cell"], entry["clock"], mw % entry["mw"][3]] for entry in report["srams"]]
        text.append(simple_table(["SRAM", "Cell", "Clock", "Total mW"], rows))
    if report["blocks"]:
        rows = [[entry["instance"], entry["cell"], entry["table"], mw % entry["mw"][3]] for entry in report["blocks"]]
        text.append(simple_table(["Block", "Cell", "Own table", "Total mW"], rows))
    rows = [[entry["net"], entry["driver"], "{:,}".format(entry["sinks"])] for entry in report["roots"]]
    text.append(simple_table(["Clock root net", "Driven by", "Clock pins reached"], rows))
    columns = [("tree_ungated", "Tree"), ("tree_gated", "Gated tree"), ("gates", "Gates"),
               ("flops_ungated", "Flops"), ("flops_gated", "Gated flops"), ("srams", "SRAMs"),
               ("logic", "Logic"), ("blocks", "Block")]
    if not report["blocks"]:
        columns.pop()
    if any(entry["flops_unclocked_mw"] for entry in report["units"]):
        columns.insert(5, ("flops_unclocked", "Unclocked flops"))
    rows = []
    for entry in report["units"]:
        rows.append([entry["unit"], "{:,}".format(entry["cells"])]
                    + [mw % entry[group + "_mw"] for group, label in columns] + [mw % entry["total_mw"]])
    text.append("Power of each unit in mW:")
    text.append("")
    text.append(simple_table(["Unit", "Cells"] + [label for group, label in columns] + ["Total"], rows))
    counted = [(group, label) for group, label in columns if group != "logic"]
    rows = []
    for entry in report["units"]:
        rows.append([entry["unit"]] + ["{:,}".format(entry[group + "_cells"]) for group, label in counted])
    text.append("Clock cells, flops, SRAMs and blocks of each unit:")
    text.append("")
    text.append(simple_table(["Unit"] + [label for group, label in counted], rows))
    return "\n".join(text)


if __name__ == "__main__":
    sys.exit(main())
