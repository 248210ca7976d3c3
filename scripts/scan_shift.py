#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBS = [os.path.join(KIT, "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib")
             for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.cpp")

# The cell import leaves out the clock gates, whose Liberty function is a statetable, so they are modelled here
CLOCK_GATES = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            token = token[1:]
        yield token


def read_netlists(paths):
    """Return {module name: Module} from structural Verilog files."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
        with open(path) as handle:
            tokens = list(tokens_of(handle.read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                raise NetlistError(f"{path}: expected module, found {tokens[position]!r}")
            module, position = parse_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    if tokens[position + 2] != ":" or tokens[position + 4] != "]":
        raise NetlistError(f"unreadable range near {' '.join(tokens[position:position + 5])}")
    return (int(tokens[position + 1]), int(tokens[position + 3])), position + 5


def parse_module(tokens, position, path):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        position = tokens.index(")", position) + 1
    if tokens[position] != ";":
        raise NetlistError(f"{path}: module {module.name} header does not end in ';'")
    position += 1
    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            position += 1
            bits, position = parse_range(tokens, position)
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position])
                position += 1
            for name in names:
                if bits is not None:
                    module.ranges[name] = bits
                if word in ("input", "output", "inout"):
                    module.ports[name] = word
            position += 1
        elif word == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left = expand(module, tokens[position + 1:equal])
            right = expand(module, tokens[equal + 1:end])
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.aliases.extend(zip(left, right))
            position = end + 1
        else:
            position = parse_instance(module, tokens, position, path)
    return module, position + 1


def parse_instance(module, tokens, position, path):
    instance = Instance(tokens[position], tokens[position + 1])
    position += 2
    if tokens[position] == "#":
        raise NetlistError(f"{path}: parameter override on {instance.name} is not read")
    if tokens[position] != "(":
        raise NetlistError(f"{path}: unreadable statement at {instance.cell} {instance.name}")
    position += 1
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"{path}: connection by order on {instance.name} is not read")
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        position += 2
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        instance.pins[pin] = expand(module, tokens[start:position])
        position += 1
    if tokens[position + 1] != ";":
        raise NetlistError(f"{path}: instance {instance.name} does not end in ';'")
    module.instances.append(instance)
    return position + 2


def expand(module, tokens):
    """Return the bit names of an expression, most significant first; constants become None."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"unreadable concatenation {' '.join(tokens)}")
        bits = []
        depth = 0
        start = 1
        for index in range(1, len(tokens) - 1):
            if tokens[index] in ("{", "["):
                depth += 1
            elif tokens[index] in ("}", "]"):
                depth -= 1
            elif tokens[index] == "," and depth == 0:
                bits.extend(expand(module, tokens[start:index]))
                start = index + 1
        bits.extend(expand(module, tokens[start:len(tokens) - 1]))
        return bits
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        return [None] * int(width or 1)
    name = tokens[0]
    if len(tokens) == 1:
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{int(tokens[2])}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"unreadable expression {' '.join(tokens)}")


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))
    return [None]


class Chains:
    """Scan chains of one module, traced from each scan input bit to a scan output bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.root = {}
        for left, right in module.aliases:
            if left is not None and right is not None:
                self.root[self.find(left)] = self.find(right)
        self.loads = {}
        self.flops = []
        self.flop_set = set()
        for instance in module.instances:
            if "SCD" in instance.pins and "Q" in instance.pins:
                self.flops.append(instance)
                self.flop_set.add(instance)
            for pin, bits in instance.pins.items():
                if instance.cell in blocks:
                    indexes = port_bits(blocks[instance.cell].module, pin)
                    if len(indexes) != len(bits):
                        raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, "
                                           f"{instance.cell} declares {len(indexes)}")
                else:
                    indexes = [None] * len(bits)
                for bit, index in zip(bits, indexes):
                    if bit is not None:
                        self.loads.setdefault(self.find(bit), []).append((instance, pin, index))
        self.scan_outputs = {}
        for index in port_bits(module, "scan_out"):
            self.scan_outputs.setdefault(self.find(f"scan_out[{index}]"), []).append(index)

    def find(self, net):
        while net in self.root and self.root[net] != net:
            net = self.root[net]
        return net

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [None])
        if len(bits) != 1 or bits[0] is None:
            raise NetlistError(f"{instance.name}.{pin} is not joined to one net")
        return self.find(bits[0])

    def successors(self, net, parity):
        """Scan data sinks reachable from a net through buffers and inverters."""
        found = []
        pending = [(self.find(net), parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in self.scan_outputs.get(net, []):
                found.append(("port", index, parity))
            for instance, pin, index in self.loads.get(net, []):
                if BUFFER.match(instance.cell) and pin == "A":
                    pending.append((self.net_of(instance, "X"), parity))
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending.append((self.net_of(instance, "Y"), parity ^ 1))
                elif pin == "SCD" and instance in self.flop_set:
                    found.append(("flop", instance, parity))
                elif instance.cell in self.blocks and pin == "scan_in":
                    found.append(("block", (instance, index), parity))
        return found

    def trace(self):
        """Return {scan input index: result}, a result holding length, parity, end and fault."""
        used_flops = {}
        used_block_chains = {}
        results = {}
        for start in port_bits(self.module, "scan_in"):
            length = 0
            parity = 0
            net = f"scan_in[{start}]"
            last = "the scan input"
            result = {"length": None, "parity": 0, "end": None, "fault": None, "flops": 0}
            while True:
                found = self.successors(net, parity)
                if not found:
                    result["fault"] = f"stops after {length} flops, at {last}"
                    break
                if len(found) > 1:
                    names = ", ".join(describe(item) for item in found[:4])
                    result["fault"] = f"branches after {length} flops, at {last}, into {names}"
                    break
                kind, item, parity = found[0]
                if kind == "port":
                    result.update(length=length, parity=parity, end=item)
                    if item != start:
                        result["fault"] = f"ends on scan_out[{item}]"
                    break
                if kind == "flop":
                    if item.name in used_flops:
                        result["fault"] = f"reaches {item.name} a second time"
                        break
                    used_flops[item.name] = start
                    length += 1
                    last = item.name
                    net = self.net_of(item, "Q")
                    continue
                instance, index = item
                chain = self.blocks[instance.cell].results.get(index)
                key = (instance.name, index)
                if key in used_block_chains:
                    result["fault"] = f"enters {instance.name} scan_in[{index}] a second time"
                    break
                used_block_chains[key] = start
                if chain is None or chain["fault"] or chain["length"] is None:
                    result["fault"] = f"enters {instance.name} scan_in[{index}], whose chain is broken"
                    break
                length += chain["length"]
                parity ^= chain["parity"]
                last = f"{instance.name} scan_out[{chain['end']}]"
                net = self.net_of_bit(instance, "scan_out", chain["end"])
            result["flops"] = length
            results[start] = result
        self.results = results
        self.unused_flops = [flop.name for flop in self.flops if flop.name not in used_flops]
        self.block_chain_count = sum(len(self.blocks[instance.cell].results)
                                     for instance in self.module.instances if instance.cell in self.blocks)
        self.unused_block_chains = self.block_chain_count - len(used_block_chains)
        return results

    def net_of_bit(self, instance, pin, index):
        indexes = port_bits(self.blocks[instance.cell].module, pin)
        bits = instance.pins.get(pin)
        if bits is None or index not in indexes or bits[indexes.index(index)] is None:
            raise NetlistError(f"{instance.name}.{pin}[{index}] is not joined")
        return self.find(bits[indexes.index(index)])

    def flop_total(self):
        total = len(self.flops)
        for instance in self.module.instances:
            if instance.cell in self.blocks:
                total += self.blocks[instance.cell].flop_total()
        return total


def describe(item):
    kind, value, _ = item
    if kind == "port":
        return f"scan_out[{value}]"
    if kind == "flop":
        return value.name
    return f"{value[0].name} scan_in[{value[1]}]"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, check=False).returncode
    if status != 0:
        with open(log) as handle:
            tail = handle.readlines()[-25:]
        sys.stdout.write("".join(tail))
        raise NetlistError(f"{command[0]} exited {status}, see {log}")


def cell_models(folder):
    """Write the cell models from the kit's Liberty functions, and the SRAMs as empty shells."""
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    for path in [CELL_LIB] + SRAM_LIBS:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} does not exist")
    script = f"read_liberty -ignore_miss_func {CELL_LIB}; "
    script += "".join(f"read_liberty -lib {path}; " for path in SRAM_LIBS)
    script += f"write_verilog -noattr {cells}.new; write_verilog -noattr -blackboxes {cells}.shells"
    run(["yosys", "-q", "-p", script], os.path.join(folder, "cells.log"))
    with open(f"{cells}.shells") as shells, open(f"{cells}.new", "a") as handle:
        handle.write(shells.read())
        handle.write(CLOCK_GATES)
    os.replace(f"{cells}.new", cells)
    with open(cells) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    return cells, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--stitch-log", action="append", default=[],
                        help="log of the stitching stage, whose chain lengths the trace must repeat")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--margin", type=int, default=128, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    try:
        failures = check(args)
    except (NetlistError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"scan_shift: ERROR {error}")
        print("scan_shift: FAIL (the check could not run)")
        return 2
    if failures:
        print(f"scan_shift: FAIL {args.top}, {failures} faults")
        return 1
    print(f"scan_shift: PASS {args.top}, every chain shifts the pattern intact")
    return 0


def check(args):
    failures = 0
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    # Read the netlists and trace the chains, blocks first
    blocks = {}
    block_paths = []
    for entry in args.block:
        name, path = entry.split("=", 1)
        print(f"scan_shift: reading block {name} from {path}")
        modules = read_netlists([path])
        if name not in modules:
            raise NetlistError(f"{path} holds no module {name}")
        blocks[name] = Chains(modules[name], {})
        for index, result in sorted(blocks[name].trace().items()):
            state = result["fault"] or f"{result['length']} flops to scan_out[{result['end']}]"
            print(f"scan_shift: {name} chain {index}: {state}")
        block_paths.append(path)
    print(f"scan_shift: reading {args.top} from {args.netlist}")
    modules = read_netlists([args.netlist])
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} holds no module {args.top}")
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise NetlistError(f"{args.top} has no scan_in or scan_out port")
    for instance in top.instances:
        if instance.cell not in blocks and instance.cell in modules:
            raise NetlistError(f"{instance.name} is a {instance.cell} without a block netlist")
    chains = Chains(top, blocks)
    results = chains.trace()

    # Report the traced chains
    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        listing.write("scan_in scan_out flops inverted fault\n")
        for index in sorted(results):
            result = results[index]
            end = "-" if result["end"] is None else result["end"]
            listing.write(f"{index} {end} {result['flops']} {result['parity']} {result['fault'] or '-'}\n")
            if result["fault"]:
                failures += 1
                print(f"scan_shift: FAIL trace of chain {index}: {result['fault']}")
            else:
                note = ", inverted" if result["parity"] else ""
                print(f"scan_shift: chain {index}: scan_in[{index}] to scan_out[{result['end']}], "
                      f"{result['length']} flops{note}")
    for path in args.stitch_log:
        failures += compare_stitch_log(path, results)
    covered = sum(result["flops"] for result in results.values() if not result["fault"])
    total = chains.flop_total()
    print(f"scan_shift: {covered} of {total} scan flops on intact chains")
    if chains.unused_flops:
        failures += 1
        print(f"scan_shift: FAIL {len(chains.unused_flops)} scan flops are on no chain from a scan input, "
              f"first {chains.unused_flops[0]}")
    if chains.unused_block_chains:
        failures += 1
        print(f"scan_shift: FAIL {chains.unused_block_chains} block chains are not reached from a scan input")
    if total == 0:
        failures += 1
        print("scan_shift: FAIL the netlist has no scan flops")

    # Build the simulation from the cell models and the netlists
    cells, defined = cell_models(os.path.join(args.out, "cells"))
    used = {instance.cell for module in [top] + [block.module for block in blocks.values()]
            for instance in module.instances}
    missing = sorted(used - defined - set(blocks))
    if missing:
        raise NetlistError(f"no model for {', '.join(missing[:5])}")
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    width = len(port_bits(top, "scan_in"))
    low = min(port_bits(top, "scan_in"))
    if port_bits(top, "scan_out") != port_bits(top, "scan_in") or low != 0:
        raise NetlistError("scan_in and scan_out must both be declared [N-1:0]")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--top-module", args.top,
               "--prefix", "Vscan", "-Mdir", build, "-o", "scan_shift", "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-LATCH", "--output-split", "20000", "-O1",
               "-CFLAGS", f"-O1 -DSCAN_WIDTH={width}" + (" -DSCAN_TOP_LEVEL" if "test_mode" in top.ports else ""),
               cells] + block_paths + [args.netlist, HARNESS]
    print(f"scan_shift: building the simulation of {len(used)} cell types in Verilator")
    build_start = time.time()
    run(command, os.path.join(args.out, "build.log"))
    print(f"scan_shift: built in {time.time() - build_start:.0f} s")

    # Shift a pseudo-random pattern through every chain
    longest = max([result["flops"] for result in results.values()] + [0])
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = os.path.join(args.out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    trace_file = os.path.join(args.out, "scan_out.txt")
    held = "scan_en and test_mode" if "test_mode" in top.ports else "scan_en"
    print(f"scan_shift: shifting {cycles} cycles with {held} at 1 and the reset inputs released")
    run([os.path.join(build, "scan_shift"), pattern_file, trace_file, str(args.seed)],
        os.path.join(args.out, "run.log"))
    with open(trace_file) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != cycles or any(len(line) != width or set(line) - {"0", "1"} for line in lines):
        raise NetlistError(f"{trace_file} does not hold {cycles} lines of {width} bits")
    observed = [[int(bit) for bit in reversed(line)] for line in lines]

    # Compare each scan output with its input, delayed by the chain length
    for index in sorted(results):
        result = results[index]
        sent = [bits[index - low] for bits in pattern]
        end = index if result["end"] is None else result["end"]
        received = [bits[end - low] for bits in observed]
        delay = result["flops"] if not result["fault"] else None
        measured = measure(sent, received, args.margin)
        if delay is None:
            if measured:
                print(f"scan_shift: chain {index} has no traced length; {measured_text(measured)} "
                      f"at scan_out[{end}]")
            else:
                failures += 1
                print(f"scan_shift: FAIL shift of chain {index}: {measured_text(measured)} at scan_out[{end}]")
            continue
        errors = sum(1 for cycle in range(delay, cycles) if received[cycle] != sent[cycle - delay] ^ result["parity"])
        compared = cycles - delay
        if errors:
            failures += 1
            print(f"scan_shift: FAIL shift of chain {index}: {errors} of {compared} bits differ after "
                  f"{delay} cycles; {measured_text(measured)}")
        else:
            print(f"scan_shift: chain {index}: {compared} bits out of scan_out[{result['end']}] "
                  f"match after {delay} cycles")
    print(f"scan_shift: {time.time() - start:.0f} s in all")
    return failures


def compare_stitch_log(path, results):
    """Compare the chains that the stitching stage reported with the traced ones."""
    if not os.path.isfile(path):
        raise NetlistError(f"{path} does not exist")
    with open(path) as handle:
        stitched = re.findall(r"^scan stitch: scan_in\[(\d+)\] to scan_out\[(\d+)\] on (\S+), (\d+) flops"
                              r"(?: \(.*\))?$", handle.read(), re.M)
    if not stitched:
        raise NetlistError(f"{path} reports no stitched chain")
    faults = 0
    for start, end, domain, flops in stitched:
        result = results.get(int(start))
        if result is None or result["fault"] or result["end"] != int(end) or result["flops"] != int(flops):
            faults += 1
            print(f"scan_shift: FAIL chain {start} was stitched to scan_out[{end}] with {flops} flops on {domain}, "
                  f"and the trace does not repeat that")
    if not faults:
        print(f"scan_shift: the trace repeats the {len(stitched)} chains in {path}")
    return faults


def measure(sent, received, window):
    """Return the delays at which the last window bits out repeat the bits in, plain or inverted."""
    cycles = len(sent)
    found = []
    for delay in range(0, cycles - window + 1):
        tail = range(cycles - window, cycles)
        if all(received[cycle] == sent[cycle - delay] for cycle in tail):
            found.append((delay, 0))
        elif all(received[cycle] != sent[cycle - delay] for cycle in tail):
            found.append((delay, 1))
    return found


def measured_text(found):
    if not found:
        return "the output repeats the input at no delay"
    return "the output repeats the input after " + ", ".join(
        f"{delay} cycles{' inverted' if parity else ''}" for delay, parity in found[:3])


if __name__ == "__main__":
    sys.exit(main())
