# Reference with held registers made don't-care
#
# Runs inside Yosys (yosys -Q -y scripts/relax_held.py), which passes no arguments to a script,
# so the options come in the environment variable RELAX_ARGS.
#
# The reference names its flip-flop cells _1234_ and keeps a register's bits in one cell. Each bit
# becomes a cell of its own, named as the register record names the bit, so that the equivalence
# check can pair registers by name.

import argparse
import os
import re
import shlex
import sys

from pyosys import libyosys as ys

SLICED_PORTS = {"D", "Q", "AD", "SET", "CLR"}


def fail(message):
    print(f"relax_held: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def report(message):
    print(f"relax_held: {message}", file=sys.stderr, flush=True)


def read_options():
    parser = argparse.ArgumentParser(prog="relax_held")
    parser.add_argument("--reference", required=True, help="reference netlist of the older RTL")
    parser.add_argument("--record", required=True, help="register record of the older RTL's synthesis")
    parser.add_argument("--other", required=True, help="reference netlist of the newer RTL")
    parser.add_argument("--boxes", required=True, help="ports of the black boxes")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the macros")
    parser.add_argument("--held", required=True, help="held list: register, valid, reason")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--touched", required=True, help="list of the flip-flops given a don't-care")
    if "RELAX_ARGS" not in os.environ:
        fail("RELAX_ARGS is not set")
    return parser.parse_args(shlex.split(os.environ["RELAX_ARGS"]))


def read_held(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["register", "valid", "reason"]:
        fail(f"{path}: the first line must be the header register<TAB>valid<TAB>reason")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            fail(f"{path}:{number}: expected three tab-separated fields, got {line!r}")
        register, valid, reason = (field.strip() for field in fields)
        if re.search(r"\[\d+\]$", register):
            fail(f"{path}:{number}: register {register} carries a bit index")
        if register in seen:
            fail(f"{path}:{number}: register {register} is listed twice")
        seen.add(register)
        rows.append((register, valid, reason))
    return rows


def read_record(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            names.add(line.split("\t")[0])
    if not names:
        fail(f"{path}: the register record is empty")
    return names


def read_design(path, options):
    design = ys.Design()
    for lib in options.lib:
        ys.run_pass(f"read_liberty -lib {lib}", design)
    ys.run_pass(f"read_verilog -lib {options.boxes}", design)
    ys.run_pass(f"read_verilog -sv -icells {path}", design)
    module = design.module(ys.IdString("\\" + options.top))
    if module is None:
        fail(f"{path}: no module {options.top}")
    return design, module


def plain(name):
    text = name.str()
    return text[1:] if text.startswith("\\") else text


def one_bit_wire(module, name):
    wire = module.wire(ys.IdString("\\" + name))
    return wire if wire is not None and wire.width == 1 else None


def bit_name(bit):
    if bit.wire is None:
        return None
    name = plain(bit.wire.name)
    if bit.wire.width == 1:
        return name
    return f"{name}[{bit.wire.start_offset + bit.offset}]"


# One single-bit cell for each bit of a flip-flop
def split_flip_flop(module, cell, names):
    width = cell.getPort(ys.IdString("\\Q")).size()
    parameters = {plain(key): value for key, value in cell.parameters.items()}
    connections = {plain(key): value for key, value in cell.connections().items()}
    bits = []
    for index in range(width):
        bit = module.addCell(ys.IdString("\\" + names[index] + "$ff"), cell.type)
        for key, value in parameters.items():
            if key == "WIDTH":
                value = ys.Const(1, 32)
            elif key.endswith("_VALUE"):
                value = value.extract(index, 1)
            bit.setParam(ys.IdString("\\" + key), value)
        for key, signal in connections.items():
            if key in SLICED_PORTS:
                signal = signal.extract(index, 1)
            elif signal.size() != 1:
                fail(f"flip-flop {plain(cell.name)}: port {key} of {signal.size()} bits")
            bit.setPort(ys.IdString("\\" + key), signal)
        bits.append(bit)
    module.remove(cell)
    return bits


def main():
    options = read_options()
    held = read_held(options.held)
    record = read_record(options.record)
    report(f"{len(held)} held registers in {options.held}, {len(record)} register bits in {options.record}")

    design, module = read_design(options.reference, options)
    _, other = read_design(options.other, options)

    # Check every valid in both releases
    for register, valid, _ in held:
        if one_bit_wire(module, valid) is None:
            fail(f"valid {valid} of {register} is not a 1-bit signal of {options.reference}")
        if one_bit_wire(other, valid) is None:
            fail(f"valid {valid} of {register} is not a 1-bit signal of {options.other}")

    # Name every flip-flop bit after the register record
    flip_flops = []
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff():
            continue
        for port in ("D", "Q"):
            if not cell.hasPort(ys.IdString("\\" + port)):
                fail(f"flip-flop {plain(cell.name)} of type {plain(cell.type)} has no {port}")
        names = [bit_name(bit) for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector()]
        for name in names:
            if name not in record:
                fail(f"flip-flop {plain(cell.name)} drives {name}, which the register record lacks")
        flip_flops.extend(zip(names, split_flip_flop(module, cell, names)))
    missing = record - {name for name, _ in flip_flops}
    if missing:
        fail(f"{len(missing)} register bits of the record have no flip-flop, such as {sorted(missing)[0]}")
    report(f"{len(flip_flops)} flip-flop bits named after the register record")

    # Put a multiplexer with x in front of each held bit's D
    lines = ["register\tvalid\tflip-flop"]
    total = 0
    for register, valid, _ in held:
        pattern = re.compile(re.escape(register) + r"(\[\d+\])*$")
        select = ys.SigSpec(one_bit_wire(module, valid))
        touched = [(name, cell) for name, cell in flip_flops if pattern.match(name)]
        if not touched:
            fail(f"register {register} has no flip-flop in {options.reference}")
        for name, cell in touched:
            data = cell.getPort(ys.IdString("\\D"))
            next_state = module.addWire(ys.IdString(f"$held_next_{total}"), 1)
            module.addMux(ys.IdString(f"$held_mux_{total}"), ys.SigSpec(ys.State.Sx, 1), data, select,
                          ys.SigSpec(next_state))
            cell.setPort(ys.IdString("\\D"), ys.SigSpec(next_state))
            lines.append(f"{register}\t{valid}\t{name}")
            total += 1
        report(f"{register}: {len(touched)} flip-flop bits don't-care while {valid} is low")

    with open(options.touched, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    ys.run_pass(f"check -assert {options.top}", design)
    ys.run_pass(f"write_verilog -noexpr -noattr -sv {options.out}", design)
    report(f"{total} flip-flop bits of {len(held)} registers relaxed, written to {options.out}")


main()
