#!/usr/bin/env python3
"""Register activity of a simulation, mapped to the layout"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups  # noqa: E402
from power_groups import Refusal  # noqa: E402

VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


# VCD header: the bits of every variable under the scope, by name

def read_header(handle, scope):
    names = {}
    path = []
    tick = None
    timescale = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = []
            words = words[1:]
        if timescale is not None:
            timescale.extend(words)
            if timescale and timescale[-1] == "$end":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(timescale[:-1]))
                if not match:
                    raise Refusal("unparsed VCD timescale '%s'" % " ".join(timescale))
                tick = int(match.group(1)) * UNITS_NS[match.group(2)]
                timescale = None
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            match = VAR.match(line.strip())
            if not match:
                raise Refusal("unparsed VCD variable '%s'" % line.strip())
            width, code, name, high, low = match.groups()
            full = ".".join(path + [name])
            if not full.startswith(scope + "."):
                continue
            local = full[len(scope) + 1:]
            width = int(width)
            if high is None:
                bits = [local] if width == 1 else ["%s[%d]" % (local, bit) for bit in range(width - 1, -1, -1)]
            else:
                high = int(high)
                low = int(low) if low is not None else high
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (local, bit) for bit in range(high, low + step, step)]
            for index, bit in enumerate(bits):
                names.setdefault(bit, (code, width - 1 - index))
            # Synthesis names a register of one bit without its index, even where it was declared with a range
            if width == 1:
                names.setdefault(local, (code, 0))
        elif words[0] == "$enddefinitions":
            if tick is None:
                raise Refusal("the VCD has no $timescale")
            return names, tick
    raise Refusal("the VCD has no $enddefinitions")


# VCD changes: transitions and time high of the wanted bits

def count(handle, wanted):
    by_code = {}
    for slot, (code, bit) in enumerate(wanted):
        by_code.setdefault(code, []).append((bit, slot))
    value = ["x"] * len(wanted)
    since = [0] * len(wanted)
    high = [0] * len(wanted)
    toggles = [0] * len(wanted)
    time = 0
    for line in handle:
        if not line or line[0] in "$\n":
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
            continue
        if first in "bB":
            text, code = line[1:].split()
        elif first in "01xXzZ":
            text, code = first, line[1:].strip()
        elif first in "rR":
            continue
        else:
            raise Refusal("unparsed VCD line '%s'" % line.strip()[:80])
        slots = by_code.get(code)
        if slots is None:
            continue
        for bit, slot in slots:
            new = text[-1 - bit] if bit < len(text) else ("0" if text[0] in "01" else text[0])
            new = new.lower()
            old = value[slot]
            if new == old:
                continue
            if old == "1":
                high[slot] += time - since[slot]
            if old in "01" and new in "01":
                toggles[slot] += 1
            value[slot] = new
            since[slot] = time
    for slot in range(len(wanted)):
        if value[slot] == "1":
            high[slot] += time - since[slot]
    return toggles, high, time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the level's instance in the VCD, e.g. tb_imola_evb.dut")
    parser.add_argument("--registers", required=True, help="synthesis' register record")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        # Read the netlist and its cells
        library = {}
        for path in args.lib:
            if not os.path.isfile(path):
                raise Refusal("the Liberty file %s is missing" % path)
            power_groups.read_liberty(path, library)
        if not os.path.isfile(args.netlist):
            raise Refusal("the netlist %s is missing" % args.netlist)
        netlist = power_groups.read_verilog(args.netlist)
        for cell in set(netlist.cells.values()):
            if cell not in library:
                raise Refusal("cell %s has no Liberty" % cell)
        traced = power_groups.trace(netlist, library)
        clock_ports = {net for net, driver in traced["roots"].items() if driver == "port"}

        # Register outputs from synthesis' record
        objects = []
        if not os.path.isfile(args.registers):
            raise Refusal("the register record %s is missing" % args.registers)
        skipped = 0
        with open(args.registers) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise Refusal("%s:%d: unparsed line" % (args.registers, number))
                source, fate, instance, pin, polarity = fields[:5]
                if fate != "kept":
                    skipped += 1
                    continue
                if netlist.cells.get(instance) is None:
                    raise Refusal("register %s (%s) is not in %s" % (instance, source, args.netlist))
                if polarity not in ("same", "inverted"):
                    raise Refusal("%s:%d: polarity '%s'" % (args.registers, number, polarity))
                objects.append(("pin", "%s/%s" % (instance, pin), source, polarity == "inverted"))
        registers = len(objects)

        # Pins of SRAMs and outputs of blocks, and the level's data inputs. The SRAMs' enables come from the
        # simulation too, because their power depends on them more than on anything else.
        macro_pins = []
        for net, connections in netlist.pins.items():
            for instance, pin, bit in connections:
                cell = library[netlist.cells[instance]]
                if cell.kind == "sram" and pin not in cell.clock_pins and net not in traced["constants"] \
                        or cell.kind == "block" and cell.pins.get(pin) == "output":
                    macro_pins.append(("pin", "%s/%s" % (instance, bit), "%s.%s" % (instance, bit), False))
        objects.extend(sorted(macro_pins))
        for port in sorted(netlist.inputs - clock_ports):
            objects.append(("port", port, port, False))
        ports = len(netlist.inputs - clock_ports)
        print("power_activity: %d register bits, %d pins of SRAMs and outputs of blocks, %d input ports, %d clock ports left "
              "to the clock definitions, %d records not kept" % (
                  registers, len(objects) - registers - ports, ports, len(clock_ports), skipped), flush=True)

        # Find each in the VCD and count its transitions
        if not os.path.isfile(args.vcd):
            raise Refusal("the VCD %s is missing" % args.vcd)
        with open(args.vcd) as handle:
            names, tick = read_header(handle, args.scope)
            if not names:
                raise Refusal("no variable under %s in %s" % (args.scope, args.vcd))
            missing = [source for kind, name, source, inverted in objects if source not in names]
            if missing:
                raise Refusal("%d signals are not in the VCD under %s, first %s" % (
                    len(missing), args.scope, " ".join(missing[:5])))
            toggles, high, end = count(handle, [names[source] for kind, name, source, inverted in objects])
        if end <= 0:
            raise Refusal("the VCD %s holds no time" % args.vcd)
    except Refusal as error:
        print("power_activity: FAIL, %s" % error)
        return 1

    # Write transitions per second and the fraction of time high
    seconds = end * tick * 1e-9
    with open(args.out, "w") as handle:
        handle.write("object\tname\tdensity_per_s\tduty\tsignal\n")
        for slot, (kind, name, source, inverted) in enumerate(objects):
            duty = high[slot] / end
            handle.write("%s\t%s\t%.6g\t%.6g\t%s\n" % (kind, name, toggles[slot] / seconds,
                                                     1.0 - duty if inverted else duty, source))
    quiet = sum(1 for slot in range(registers) if toggles[slot] == 0)
    print("power_activity: %.1f ns simulated, %d of %d register bits never toggle, written to %s" % (
        end * tick, quiet, registers, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
