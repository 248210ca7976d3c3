#!/usr/bin/env python3
# Functional ECO netlist patch

import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 10240
MASK = (1 << WIDTH) - 1

CLOCK_GATE = "sg13g2_slgcp_1"
GATE_REGISTERS = 24
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"


def log(text):
    print(f"eco_netlist: {text}", flush=True)


# Liberty: pin directions, output functions and flop next states
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": {}, "next_state": None, "clear": None, "gate": False,
                    "state": None, "state_inverted": None}
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            if flop:
                cell["state"] = flop.group(1)
                cell["state_inverted"] = flop.group(2)
                fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', flop.group(3)))
                cell["next_state"] = fields.get("next_state")
                cell["clear"] = fields.get("clear")
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                position = pin_start
                while depth:
                    character = body[position]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin_start:position]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


# Macro and block pins from their LEF views
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def python_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


# Structural netlist: one flat module, instances with named pin connections
class Netlist:
    def __init__(self, path, cells, macro_pins):
        self.path = path
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
        self.top = module.group(1)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        body = text[text.index(";", module.end()) + 1:]
        statements = self.split_statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                for name in self.declared_bits(words[1]):
                    (self.inputs if keyword == "input" else self.outputs).append(name)
            elif keyword in ("wire", "endmodule", "assign"):
                if keyword == "assign":
                    raise SystemExit(f"eco_netlist: ERROR {path} has an assign, which this reader does not take")
                continue
            else:
                self.add_instance(statement, cells, macro_pins)
        self.cells = cells
        self.macro_pins = macro_pins
        self.index_drivers()

    @staticmethod
    def split_statements(body):
        statements = []
        current = []
        index = 0
        length = len(body)
        while index < length:
            character = body[index]
            if character == "\\":
                end = index
                while end < length and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if character == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(character)
            index += 1
        return statements

    @staticmethod
    def declared_bits(text):
        text = text.strip()
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        if bus:
            high, low = int(bus.group(1)), int(bus.group(2))
            names = [name.strip() for name in bus.group(3).split(",")]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]
        return [name.strip() for name in text.split(",")]

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        return text.replace(" ", "")

    def add_instance(self, statement, cells, macro_pins):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_netlist: ERROR cannot read statement in {self.path}: {statement[:120]}")
        master, name, connections = match.group(1), self.net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = self.split_concatenation(value[1:-1])
                width = len(parts)
                for position, part in enumerate(parts):
                    pins[f"{pin.group(1)}[{width - 1 - position}]"] = self.net_name(part)
            else:
                pins[pin.group(1)] = self.net_name(value)
        self.instances[name] = (master, pins)

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end] + " "
                index = end
                continue
            if character == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += character
            index += 1
        if current.strip():
            parts.append(current.strip())
        return parts

    def pin_direction(self, master, pin):
        if master in self.cells:
            cell = self.cells[master]
            if pin in cell["inputs"]:
                return "input"
            if pin in cell["outputs"]:
                return "output"
            return None
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = self.macro_pins.get(master, {})
        return pins.get(pin, pins.get(base))

    def index_drivers(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.inputs:
            self.driver[name] = ("port", name, None)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    self.driver[net] = ("cell", name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def is_flop(self, name):
        master = self.instances[name][0]
        return master in self.cells and self.cells[master]["state"] is not None

    def is_gate(self, name):
        master = self.instances[name][0]
        return master in self.cells and self.cells[master]["gate"]


# Brackets inside a name are escaped in the database, as the release's register names are
def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# Random signatures: ports, register states and macro outputs are free and named alike in both netlists.
# Each net also keeps its support, the free signals that its function reads, because random patterns
# can miss a change that shows only where many inputs agree (an address decode, for one).
class Signatures:
    def __init__(self, netlist, held, seed, variables):
        self.netlist = netlist
        self.value = {}
        self.support = {}
        self.held = held
        self.seed = seed
        self.variables = variables
        self.functions = {}
        self.dependence = {}
        self.evaluate()

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = 1 << len(self.variables)
        return self.variables[name]

    def set_free(self, net, name, inverted=False):
        value = self.free(name)
        self.value[net] = (~value & MASK) if inverted else value
        self.support[net] = self.variable(name)

    # A free signal is 1 with probability 1/2 in the first part of the patterns, and 1/16, 15/16, 1/4
    # and 3/4 in the others, so that functions that differ only where many inputs agree still differ
    def free(self, name):
        generator = random.Random(f"{self.seed}:{name}")
        part = WIDTH // 5
        words = [generator.getrandbits(part) for _ in range(4)]
        rare = words[0] & words[1] & words[2] & words[3]
        common = words[0] | words[1] | words[2] | words[3]
        low = words[0] & words[1]
        high = words[2] | words[3]
        value = words[0]
        for index, pattern in enumerate((rare, common, low, high), start=1):
            value |= pattern << (index * part)
        return value & MASK

    def compile(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            function = self.netlist.cells[master]["outputs"][pin]
            if function is None:
                self.functions[key] = None
            else:
                self.functions[key] = compile(python_function(function), f"{master}.{pin}", "eval")
        return self.functions[key]

    def evaluate(self):
        netlist = self.netlist
        for name in netlist.inputs:
            if name in self.held:
                self.value[name] = MASK if self.held[name] else 0
                self.support[name] = 0
            else:
                self.set_free(name, name)
        pending = []
        for name, (master, pins) in netlist.instances.items():
            if master in netlist.cells:
                cell = netlist.cells[master]
                if cell["state"] is not None:
                    for pin, net in pins.items():
                        if pin in cell["outputs"]:
                            function = cell["outputs"][pin]
                            if function not in (cell["state"], cell["state_inverted"]):
                                raise SystemExit(f"eco_netlist: ERROR output {pin} of {master} is neither its "
                                                 "state nor its inverse")
                            self.set_free(net, "reg:" + register_key(name), function == cell["state_inverted"])
                    continue
                if cell["gate"]:
                    for pin, net in pins.items():
                        if pin in cell["outputs"]:
                            self.set_free(net, "clock:" + name)
                    continue
                if not cell["outputs"]:
                    continue
                pending.append(name)
            else:
                for pin, net in pins.items():
                    if netlist.pin_direction(master, pin) == "output":
                        self.set_free(net, f"macro:{name}/{pin}")
        # Evaluate the gates in order of their inputs
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name in pending:
            master, pins = netlist.instances[name]
            missing = 0
            for pin in netlist.cells[master]["inputs"]:
                net = pins.get(pin)
                if net is not None and net not in self.value:
                    missing += 1
                    users[net].append(name)
            waiting[name] = missing
            if missing == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            scope = {"MASK": MASK}
            for pin in cell["inputs"]:
                scope[pin] = self.value.get(pins.get(pin), 0)
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    code = self.compile(master, pin)
                    result = 0 if code is None else eval(code, scope) & MASK
                    self.value[net] = result
                    self.support[net] = 0 if code is None else \
                        self.read_support((master, pin), [code], cell["inputs"], pins, scope)
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        if done != len(pending):
            stuck = [name for name in pending if waiting[name] > 0][:5]
            raise SystemExit(f"eco_netlist: ERROR {len(pending) - done} gates of {netlist.path} not evaluated "
                             f"(a loop or an undriven net), first: {stuck}")

    # Support of a function of some pins: every pin where no input is constant, else the pins on which
    # the function depends with the constant ones held, found from its truth table, so that a scan input
    # behind a held scan enable drops out. A pin is constant only where its net reads no free signal,
    # because a rare function looks constant in the patterns too.
    def read_support(self, cache_key, codes, pins_read, pins, scope):
        constant = [pin for pin in pins_read if not self.support.get(pins.get(pin), 0)]
        if not constant:
            return self.union(pins.get(pin) for pin in pins_read)
        constants = tuple((pin, int(scope[pin] == MASK)) for pin in constant)
        key = (cache_key, constants)
        if key not in self.dependence:
            free = [pin for pin in pins_read if pin not in constant]
            depends = []
            for pin in free:
                others = [other for other in free if other != pin]
                for bits in range(1 << len(others)):
                    local = dict(constants, MASK=1)
                    local.update((other, bits >> index & 1) for index, other in enumerate(others))
                    results = []
                    for level in (0, 1):
                        local[pin] = level
                        results.append([eval(code, local) & 1 for code in codes])
                    if results[0] != results[1]:
                        depends.append(pin)
                        break
            self.dependence[key] = depends
        return self.union(pins.get(pin) for pin in self.dependence[key])

    def union(self, nets):
        support = 0
        for net in nets:
            if net is not None:
                support |= self.support.get(net, 0)
        return support

    def of(self, net):
        if net not in self.value:
            raise SystemExit(f"eco_netlist: ERROR net {net} of {self.netlist.path} has no driver")
        return self.value[net]

    # Signature and support together, which two nets must share to be taken as equal
    def key(self, net):
        return self.of(net), self.support[net]


# Clock path of a register: its gates and root, through buffers of the tree
def clock_path(netlist, signatures, instance):
    master, pins = netlist.instances[instance]
    net = pins.get("CLK")
    gates = []
    while True:
        kind, name, pin = netlist.driver.get(net, ("none", None, None))
        if kind == "port":
            return name, gates
        if kind != "cell":
            return None, gates
        driver_master, driver_pins = netlist.instances[name]
        if netlist.cells[driver_master]["gate"]:
            gates.append(name)
            net = driver_pins["CLK"]
        elif re.match(r"sg13g2_(buf|inv)_\d+$", driver_master):
            if driver_master.startswith("sg13g2_inv"):
                raise SystemExit(f"eco_netlist: ERROR clock of {instance} passes inverter {name}")
            net = driver_pins["A"]
        else:
            raise SystemExit(f"eco_netlist: ERROR clock of {instance} passes {driver_master} {name}")


def register_table(netlist, signatures):
    table = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_flop(name):
            continue
        cell = netlist.cells[master]
        scope = {"MASK": MASK}
        for pin in cell["inputs"]:
            scope[pin] = signatures.of(pins[pin]) if pin in pins else 0
        codes = [compile(python_function(cell["next_state"]), "next", "eval")]
        if cell["clear"]:
            codes.append(compile(python_function(cell["clear"]), "clear", "eval"))
        data = eval(codes[0], scope) & MASK
        clear = eval(codes[1], scope) & MASK if cell["clear"] else 0
        support = signatures.read_support((master, "next"), codes, [pin for pin in cell["inputs"] if pin != "CLK"],
                                          pins, scope)
        root, gates = clock_path(netlist, signatures, name)
        enable = MASK
        for gate in gates:
            gate_pins = netlist.instances[gate][1]
            enable &= signatures.of(gate_pins["GATE"]) | signatures.of(gate_pins["SCE"])
            support |= signatures.support[gate_pins["GATE"]] | signatures.support[gate_pins["SCE"]]
        state = signatures.free("reg:" + register_key(name))
        table[register_key(name)] = {
            "instance": name, "data": data, "enable": enable, "clear": clear, "root": root, "gates": gates,
            "next": (enable & data) | (~enable & state & MASK), "support": support,
        }
    return table



def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate\w*|antenna\w*)_?\d*$", master) is not None


# Patch builder: copy what the patched netlist needs and the release lacks
class Patch:
    def __init__(self, release, patched, release_signatures, patched_signatures, release_registers,
                 patched_registers):
        self.release = release
        self.patched = patched
        self.release_signatures = release_signatures
        self.patched_signatures = patched_signatures
        self.release_registers = release_registers
        self.patched_registers = patched_registers
        self.mapped = {}
        self.cells = []
        self.nets = []
        self.connections = []
        self.ties = []
        self.new_flops = []
        self.new_gates = []
        self.rewired = []
        self.cut = set()
        # Index the release nets by signature and support, preferring the net that a buffer tree starts from
        self.index = {}
        for net, value in release_signatures.value.items():
            if value in (0, MASK) or net not in release.driver:
                continue
            kind, name, _ = release.driver[net]
            rank = 1 if kind == "cell" and is_buffer(release.instances[name][0]) else 0
            key = release_signatures.key(net)
            best = self.index.get(key)
            if best is None or (rank, net) < best[0]:
                self.index[key] = ((rank, net), net)

    def new_name(self, kind):
        return f"eco_{kind}_{len(self.cells) + len(self.nets) + 1}"

    def add_net(self):
        name = f"eco_net_{len(self.nets) + 1}"
        self.nets.append(name)
        return name

    def tie(self, value):
        net = self.add_net()
        name = f"eco_tie_{len(self.ties) + 1}"
        master = TIE_HIGH if value else TIE_LOW
        self.ties.append(name)
        self.cells.append((name, master))
        self.connections.append((name, "L_HI" if value else "L_LO", net))
        return net

    # Release net for a patched net: an equal release net where there is one, else a copy of its driver
    def map_net(self, net):
        if net in self.mapped:
            return self.mapped[net]
        match = self.index.get(self.patched_signatures.key(net))
        if match is not None:
            self.mapped[net] = match[1]
            self.cut.add(match[1])
            return match[1]
        kind, name, pin = self.patched.driver[net]
        if kind != "cell":
            raise SystemExit(f"eco_netlist: ERROR patched net {net} has no release equal and no cell driver")
        master, pins = self.patched.instances[name]
        cell = self.patched.cells.get(master)
        if cell is None or cell["state"] is not None or cell["gate"]:
            raise SystemExit(f"eco_netlist: ERROR patched net {net} comes from {master} {name}, "
                             "which has no release equal")
        if master in (TIE_LOW, TIE_HIGH):
            result = self.tie(master == TIE_HIGH)
            self.mapped[net] = result
            return result
        instance = f"eco_cell_{len(self.cells) + 1}"
        self.cells.append((instance, master))
        output = self.add_net()
        self.mapped[net] = output
        self.connections.append((instance, pin, output))
        for input_pin in cell["inputs"]:
            if input_pin in pins:
                self.connections.append((instance, input_pin, self.map_net(pins[input_pin])))
        return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both")
    parser.add_argument("--ignore", action="append", default=[],
                        help="output port or BLOCK/PIN pattern that scan rewires, not compared")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    macro_pins = read_lef_pins(arguments.lef)
    held = {}
    for word in arguments.hold:
        port, value = word.split("=")
        held[port] = int(value)

    log(f"reading {arguments.release}")
    release = Netlist(arguments.release, cells, macro_pins)
    log(f"reading {arguments.patched}")
    patched = Netlist(arguments.patched, cells, macro_pins)
    log(f"{len(release.instances)} release instances, {len(patched.instances)} patched instances")
    variables = {}
    release_signatures = Signatures(release, held, arguments.seed, variables)
    patched_signatures = Signatures(patched, held, arguments.seed, variables)
    release_registers = register_table(release, release_signatures)
    patched_registers = register_table(patched, patched_signatures)

    changed = []
    for key, entry in sorted(patched_registers.items()):
        old = release_registers.get(key)
        if old is None:
            changed.append((key, "new"))
            continue
        what = []
        if entry["root"] != old["root"]:
            what.append("clock")
        if entry["next"] != old["next"]:
            what.append("next_state")
            if entry["enable"] != old["enable"]:
                what.append("enable")
            if entry["data"] != old["data"]:
                what.append("data")
        if entry["clear"] != old["clear"]:
            what.append("reset")
        if not what and entry["support"] != old["support"]:
            what.append("support")
        if what:
            changed.append((key, ",".join(what)))
    removed = sorted(set(release_registers) - set(patched_registers))
    if removed:
        raise SystemExit(f"eco_netlist: ERROR the patch removes registers, which this script does not take: "
                         f"{removed[:5]}")
    kinds = defaultdict(int)
    for key, what in changed:
        kinds[what] += 1
    log(f"{len(patched_registers)} patched registers, {len(release_registers)} released; "
        f"{len(changed)} changed or new, {len(removed)} removed")
    for what, count in sorted(kinds.items()):
        log(f"  {count} {what}")

    patch = Patch(release, patched, release_signatures, patched_signatures, release_registers, patched_registers)
    changed_keys = {key for key, _ in changed}

    def gate_enable(netlist, signatures, gate):
        pins = netlist.instances[gate][1]
        return (signatures.of(pins["GATE"]) | signatures.of(pins["SCE"]),
                signatures.support[pins["GATE"]] | signatures.support[pins["SCE"]])

    # Clock gates of each level in groups of one enable and one clock source, since the layout may join
    # the gates that synthesis split, each group with the registers that it clocks
    def gate_groups(netlist, signatures, table):
        groups = {}
        for key, entry in table.items():
            if not entry["gates"]:
                continue
            gate = entry["gates"][0]
            source = entry["gates"][1] if len(entry["gates"]) > 1 else entry["root"]
            group = groups.setdefault((gate_enable(netlist, signatures, gate), source),
                                      {"gates": set(), "keys": set(), "source": source})
            group["gates"].add(gate)
            group["keys"].add(key)
        return sorted(groups.values(), key=lambda group: sorted(group["gates"]))

    release_groups = gate_groups(release, release_signatures, release_registers)
    patched_groups = gate_groups(patched, patched_signatures, patched_registers)
    release_by_set = {frozenset(group["keys"]): group for group in release_groups}
    release_group_of = {key: index for index, group in enumerate(release_groups) for key in group["keys"]}
    gate_loads = defaultdict(int)
    for entry in release_registers.values():
        if entry["gates"]:
            gate_loads[entry["gates"][0]] += 1

    # Create the new registers first, so that logic behind them can read their outputs
    new_registers = [key for key, what in changed if what == "new"]
    for key in new_registers:
        entry = patched_registers[key]
        master, pins = patched.instances[entry["instance"]]
        scan_master = re.sub(r"^sg13g2_d", "sg13g2_sd", master)
        if scan_master not in cells:
            raise SystemExit(f"eco_netlist: ERROR {master} has no scan twin")
        patch.cells.append((entry["instance"], scan_master))
        patch.new_flops.append(entry["instance"])
        output = pins["Q"]
        patch.nets.append(output)
        patch.mapped[output] = output
        patch.connections.append((entry["instance"], "Q", output))

    # Gate groups: an equal group gets the new enable, a group whose registers grew takes the new ones
    # on its least loaded gate, and a group of new registers alone gets one new gate for each 24 of them,
    # which the layout stage fans out through 8 leaf buffers of 3 flops
    clock_actions = []
    for group in patched_groups:
        keys = group["keys"]
        gates = sorted(group["gates"])
        enable = gate_enable(patched, patched_signatures, gates[0])
        old = release_by_set.get(frozenset(keys))
        grown = None
        if old is None:
            holders = {release_group_of.get(key) for key in keys if key in release_registers}
            extra = {key for key in keys if key not in release_registers}
            if len(holders) == 1 and None not in holders:
                holder = release_groups[holders.pop()]
                if holder["keys"] | extra == keys:
                    grown = holder
        if old is not None or grown is not None:
            target = old if old is not None else grown
            for gate in sorted(target["gates"]):
                if gate_enable(release, release_signatures, gate) != enable:
                    patch.rewired.append((gate, "GATE", patch.map_net(patched.instances[gates[0]][1]["GATE"])))
            if grown is not None:
                joined = min(sorted(grown["gates"]), key=lambda gate: gate_loads[gate])
                for key in sorted(keys - grown["keys"]):
                    clock_actions.append(("join", patched_registers[key]["instance"], joined))
            continue
        if any(key in release_registers for key in keys):
            raise SystemExit(f"eco_netlist: ERROR gates {gates[:3]} of the patched netlist mix released and new "
                             "registers in a way that this script does not take")

        # Name the tree that the new gates hang on: the clock port, or the released gate above them
        source = group["source"]
        if source not in patched.inputs and source not in release.instances:
            raise SystemExit(f"eco_netlist: ERROR gates {gates[:3]} of the patched netlist hang on {source}, "
                             "which is neither a port nor a released gate")
        enable_net = patch.map_net(patched.instances[gates[0]][1]["GATE"])
        ordered = sorted(keys)
        for start in range(0, len(ordered), GATE_REGISTERS):
            new_gate = f"eco_clockgate_{len(patch.new_gates) + 1}"
            patch.new_gates.append(new_gate)
            patch.cells.append((new_gate, CLOCK_GATE))
            patch.connections.append((new_gate, "GATE", enable_net))
            for key in ordered[start:start + GATE_REGISTERS]:
                clock_actions.append(("gate", patched_registers[key]["instance"], new_gate))
            clock_actions.append(("tree", new_gate, source))

    ungated = [key for key in new_registers if not patched_registers[key]["gates"]]
    for key in ungated:
        clock_actions.append(("root", patched_registers[key]["instance"], patched_registers[key]["root"]))

    # Data and reset inputs of the new registers, with their constants on tie cells of their own
    tie_loads = {}
    for key in new_registers:
        entry = patched_registers[key]
        master, pins = patched.instances[entry["instance"]]
        for pin in patched.cells[master]["inputs"]:
            if pin == "CLK" or pin not in pins:
                continue
            value = patched_signatures.of(pins[pin])
            if value in (0, MASK):
                group = (value, entry["gates"][0] if entry["gates"] else None)
                net, count = tie_loads.get(group, (None, 8))
                if count >= 8:
                    net, count = patch.tie(value == MASK), 0
                tie_loads[group] = (net, count + 1)
                patch.connections.append((entry["instance"], pin, net))
            else:
                patch.connections.append((entry["instance"], pin, patch.map_net(pins[pin])))

    # Data and reset inputs of the changed registers that differ
    for key in sorted(changed_keys - set(new_registers)):
        entry = patched_registers[key]
        old = release_registers[key]
        master, pins = patched.instances[entry["instance"]]
        old_pins = release.instances[old["instance"]][1]
        for pin in ("D", "RESET_B"):
            if pin not in pins:
                continue
            if release_signatures.key(old_pins[pin]) != patched_signatures.key(pins[pin]):
                patch.rewired.append((old["instance"], pin, patch.map_net(pins[pin])))

    # Outputs, and the inputs of SRAMs and slices
    endpoints = 0
    import fnmatch

    def ignored(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore)

    for net in patched.outputs:
        if ignored(net):
            continue
        endpoints += 1
        if patched_signatures.key(net) != release_signatures.key(net):
            raise SystemExit(f"eco_netlist: ERROR output {net} changes, which this script does not patch")
    for name, (master, pins) in patched.instances.items():
        if master in cells:
            continue
        if name not in release.instances:
            raise SystemExit(f"eco_netlist: ERROR block or SRAM {name} is not in the release")
        release_pins = release.instances[name][1]
        for pin, net in pins.items():
            if patched.pin_direction(master, pin) != "input" or ignored(f"{name}/{pin}"):
                continue
            endpoints += 1
            if pin not in release_pins:
                continue
            if patched_signatures.key(net) != release_signatures.key(release_pins[pin]):
                patch.rewired.append((name, pin, patch.map_net(net)))
    log(f"{endpoints} outputs and block or SRAM inputs compared")

    # Remove the release cells that drive nothing once the pins are rewired
    loads = defaultdict(set)
    for net, users in release.loads.items():
        for user in users:
            loads[net].add(user)
    for instance, pin, _ in patch.rewired:
        old_net = release.instances[instance][1].get(pin)
        if old_net is not None:
            loads[old_net].discard((instance, pin))
    for instance, pin, net in patch.connections:
        loads[net].add((instance, pin))
    for instance, pin, net in patch.rewired:
        loads[net].add((instance, pin))
    outputs = set(release.outputs)
    removed_cells = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for name, (master, pins) in release.instances.items():
            if name in removed_cells or master not in cells:
                continue
            cell = cells[master]
            if not cell["outputs"] or cell["state"] is not None:
                continue
            output_nets = [net for pin, net in pins.items() if pin in cell["outputs"]]
            live = any(net in outputs or any(user[0] not in removed_cells and
                                             not release.instances.get(user[0], ("",))[0].startswith("sg13g2_antenna")
                                             for user in loads.get(net, ()))
                       for net in output_nets)
            if not live:
                removed_cells.add(name)
                changed_any = True
    for name, (master, pins) in release.instances.items():
        if master.startswith("sg13g2_antenna") and name not in removed_cells:
            net = next(iter(pins.values()), None)
            if net is not None and release.driver.get(net, ("",))[0] == "cell" and \
                    release.driver[net][1] in removed_cells:
                removed_cells.add(name)

    # Write the patch for the layout stage
    with open(f"{arguments.out}/patch.tcl", "w") as handle:
        handle.write("# Functional ECO patch, generated by scripts/eco_netlist.py from\n")
        handle.write(f"# {arguments.release} and {arguments.patched}\n")
        for name, master in patch.cells:
            handle.write(f"eco_cell {{{escaped(name)}}} {master}\n")
        for net in patch.nets:
            handle.write(f"eco_net {{{escaped(net)}}}\n")
        for instance, pin, net in patch.connections:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for instance, pin, net in patch.rewired:
            handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for action, register, target in clock_actions:
            handle.write(f"eco_clock {action} {{{register}}} {{{target}}}\n")
        for flop in patch.new_flops:
            handle.write(f"eco_scan {{{flop}}}\n")
        for name in sorted(removed_cells):
            handle.write(f"eco_remove {{{name}}}\n")
    copied = sum(1 for name, master in patch.cells if name.startswith("eco_cell_"))
    log(f"patch: {len(patch.new_flops)} new registers, {len(patch.new_gates)} new clock gates, "
        f"{copied} logic cells copied, {len(patch.ties)} tie cells, {len(patch.rewired)} pins rewired, "
        f"{len(removed_cells)} release cells removed, {len(clock_actions)} clock connections")
    log(f"patch: the copied logic reads {len(patch.cut)} release nets")
    with open(f"{arguments.out}/cut.txt", "w") as handle:
        for net in sorted(patch.cut):
            handle.write(net + "\n")
    with open(f"{arguments.out}/registers.tsv", "w") as handle:
        handle.write("register\tchange\n")
        for key, what in changed:
            handle.write(f"{key}\t{what}\n")
    with open(f"{arguments.out}/removed.txt", "w") as handle:
        for name in sorted(removed_cells):
            handle.write(f"{name}\t{release.instances[name][0]}\n")


if __name__ == "__main__":
    main()
