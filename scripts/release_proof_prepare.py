# Release proof: one release, flattened, its registers exposed
#
# Runs inside Yosys (yosys -Q -y scripts/release_proof_prepare.py). Yosys passes no arguments to a
# script, so the options come in the environment variable RELEASE_PREPARE_ARGS.

import argparse
import json
import os
import re
import shlex
import sys

from pyosys import libyosys as ys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}
RESET_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
               "$adlatch", "$dlatchsr"}
SRAM_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM"]


def fail(message):
    print(f"release_proof_prepare: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def report(message):
    print(f"release_proof_prepare: {message}", file=sys.stderr, flush=True)


def read_options():
    parser = argparse.ArgumentParser(prog="release_proof_prepare")
    parser.add_argument("--filelist", action="append", default=[], help="file list of the release")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or cell")
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name of the flattened top in the miter")
    parser.add_argument("--tick", action="append", default=[],
                        help="clock input whose flops step only while a free input tick_<clock> is high")
    parser.add_argument("--box", action="append", default=[],
                        help="module kept as a box: its outputs become inputs and its inputs outputs")
    parser.add_argument("--held", required=True, help="held list: register, valid, reason")
    parser.add_argument("--signal", action="append", default=[],
                        help="net of the flattened top, such as u_link_crossing.load_word, exposed as an output c_<net>")
    parser.add_argument("--out", required=True, help="RTLIL of the flattened top")
    parser.add_argument("--manifest", required=True, help="registers, SRAM pins and valids, as JSON")
    if "RELEASE_PREPARE_ARGS" not in os.environ:
        fail("RELEASE_PREPARE_ARGS is not set")
    return parser.parse_args(shlex.split(os.environ["RELEASE_PREPARE_ARGS"]))


def plain(name):
    text = name.str()
    return text[1:] if text.startswith("\\") else text


def port_name(prefix, name, taken):
    base = prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)
    candidate = base
    suffix = 1
    while candidate in taken:
        candidate = f"{base}_{suffix}"
        suffix += 1
    taken.add(candidate)
    return candidate


def add_output(module, name, signal):
    wire = module.addWire(ys.IdString("\\" + name), signal.size())
    module.connect(ys.SigSpec(wire), signal)
    wire.port_output = True
    return wire


def source_of(cell):
    attribute = ys.IdString("\\src")
    if not cell.has_attribute(attribute):
        return ""
    return cell.get_string_attribute(attribute)


# Name every bit of a flop after its register. read_slang names the flop cell after the register
# ($driver$name, or $driver$name[msb:lsb] for a part); memory_map names each word's flop after the
# memory and the word.
def flop_register(module, cell):
    name = plain(cell.name)
    width = cell.getPort(ys.IdString("\\Q")).size()
    match = re.fullmatch(r"\$driver\$(.+?)(?:\[(\d+):(\d+)\])?", name)
    if match:
        register = match.group(1)
        if match.group(2) is not None:
            high, low = int(match.group(2)), int(match.group(3))
            if high - low + 1 != width:
                fail(f"flop {name}: {width} bits for the part [{high}:{low}]")
            return register, list(range(low, high + 1))
        wire = module.wire(ys.IdString("\\" + register))
        offset = wire.start_offset if wire is not None else 0
        return register, list(range(offset, offset + width))
    match = re.fullmatch(r"\$memory\\(.+)\[(\d+)\]\$\d+", name)
    if match:
        return f"{match.group(1)}[{match.group(2)}]", list(range(width))

    # Other flops (a latch of a model) by the public wire on their output
    q = cell.getPort(ys.IdString("\\Q"))
    if q.is_wire() and q.as_wire().name.isPublic():
        wire = q.as_wire()
        return plain(wire.name), list(range(wire.start_offset, wire.start_offset + width))
    fail(f"flop {name} has no register name")


# The clock of a flop as edge and input port, or as edge and net where it is not an input. opt_clean
# has joined the aliases of each net by then.
def clock_of(cell):
    port = ys.IdString("\\CLK") if cell.hasPort(ys.IdString("\\CLK")) else ys.IdString("\\EN")
    if not cell.hasPort(port):
        return "global"
    polarity = ys.IdString("\\CLK_POLARITY") if port.str() == "\\CLK" else ys.IdString("\\EN_POLARITY")
    edge = "posedge" if cell.getParam(polarity).as_bool() else "negedge"
    if port.str() == "\\EN":
        edge = "high" if edge == "posedge" else "low"
    signal = cell.getPort(port)
    if not signal.is_wire():
        return f"{edge} (no single wire)"
    wire = signal.as_wire()
    return f"{edge} {plain(wire.name) if wire.port_input else '(internal) ' + plain(wire.name)}"


def main():
    options = read_options()
    design = ys.Design()
    files = " ".join(f"-f {path}" for path in options.filelist)
    models = " ".join(options.model)
    report(f"reading {' '.join(options.filelist)} with the models {models}")
    boxes = " ".join(f"--blackboxed-module {box}" for box in options.box)
    ys.run_pass(f"read_slang {files} {models} --top {options.top} {boxes}", design)
    ys.run_pass(f"hierarchy -top {options.top}", design)
    ys.run_pass("proc", design)
    ys.run_pass("memory_collect", design)
    ys.run_pass("memory_map", design)
    module = design.module(ys.IdString("\\" + options.top))
    if module is None:
        fail(f"no module {options.top}")
    others = sorted(plain(other.name) for other in design.modules_.values() if other.name != module.name)
    if sorted(set(others) - set(options.box)):
        fail(f"modules {others} after elaboration, expected the flat top and its boxes alone")
    for cell in module.cells_.values():
        if cell.type.str().startswith("$mem"):
            fail(f"memory cell {plain(cell.name)} left after memory_map")

    taken = {plain(wire.name) for wire in module.wires_.values() if wire.port_input or wire.port_output}
    level_ports = set(taken)

    # Boxes: the pins of each instance become ports of the level, inputs for its outputs and outputs
    # for its inputs, and the instance is removed
    box_ports = {}
    for box in options.box:
        declaration = ys.Design()
        ys.run_pass(f"read_slang {files} {models} --top {box}", declaration)
        box_module = declaration.module(ys.IdString("\\" + box))
        directions = {}
        for wire in box_module.wires_.values():
            if wire.port_input or wire.port_output:
                directions[plain(wire.name)] = ("input" if wire.port_input else "output", wire.width)
        instances = [cell for cell in module.cells_.values() if cell.type.str() == "\\" + box]
        if not instances:
            fail(f"no instance of the box {box}")
        for cell in instances:
            instance = plain(cell.name)
            pins = {"inputs": {}, "outputs": {}}
            for port, signal in cell.connections().items():
                pin = plain(port)
                if pin not in directions or directions[pin][1] != signal.size():
                    fail(f"box {instance}: pin {pin} does not match the module {box}")
                name = port_name("b_", f"{instance}.{pin}", taken)
                if directions[pin][0] == "input":
                    add_output(module, name, signal)
                    pins["inputs"][pin] = [name, signal.size()]
                else:
                    port_wire = module.addWire(ys.IdString("\\" + name), signal.size())
                    port_wire.port_input = True
                    module.connect(signal, ys.SigSpec(port_wire))
                    pins["outputs"][pin] = [name, signal.size()]
            missing = set(directions) - set(pins["inputs"]) - set(pins["outputs"])
            if missing:
                fail(f"box {instance}: pins {sorted(missing)} are not connected")
            box_ports[instance] = pins
            module.remove(cell)
        if design.module(ys.IdString("\\" + box)) is not None:
            ys.run_pass(f"delete {box}", design)
        report(f"{len(instances)} instances of {box} kept as boxes")
    for cell in module.cells_.values():
        if not cell.type.str().startswith("$"):
            fail(f"instance {plain(cell.name)} of {cell.type.str()} is neither flattened nor a box")
    module.fixup_ports()

    # SRAM pins and the free read value of each macro model
    srams = {}
    for wire in list(module.wires_.values()):
        name = plain(wire.name)
        if not name.endswith(".read_value"):
            continue
        instance = name[: -len(".read_value")]
        if module.wire(ys.IdString(f"\\{instance}.A_DOUT")) is None:
            continue
        pins = {}
        for pin in SRAM_PINS:
            pin_wire = module.wire(ys.IdString(f"\\{instance}.{pin}"))
            if pin_wire is None:
                fail(f"SRAM {instance} has no pin {pin}")
            pins[pin] = port_name("s_", f"{instance}.{pin}", taken)
            add_output(module, pins[pin], ys.SigSpec(pin_wire))
        read_name = port_name("s_", f"{instance}.read_value", taken)
        read_port = module.addWire(ys.IdString("\\" + read_name), wire.width)
        read_port.port_input = True
        module.connect(ys.SigSpec(wire), ys.SigSpec(read_port))
        srams[instance] = {"pins": pins, "read_value": read_name, "width": wire.width}
    if not srams:
        fail("no SRAM model found")

    # Valids of the held list, where this release has them
    valids = {}
    with open(options.held) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:] if line.strip()]
    for row in rows:
        valid = row[1].strip()
        if valid in valids:
            continue
        wire = module.wire(ys.IdString("\\" + valid))
        if wire is None or wire.width != 1:
            valids[valid] = None
            continue
        valids[valid] = port_name("v_", valid, taken)
        add_output(module, valids[valid], ys.SigSpec(wire))

    # Named nets as outputs, for a monitor outside the level
    signals = {}
    for name in options.signal:
        wire = module.wire(ys.IdString("\\" + name))
        if wire is None:
            fail(f"no net {name} in {options.top}")
        if wire.start_offset != 0 or wire.upto:
            fail(f"net {name} is not numbered from bit 0 down")
        signals[name] = [port_name("c_", name, taken), wire.width]
        add_output(module, signals[name][0], ys.SigSpec(wire))
    if signals:
        report(f"{len(signals)} nets exposed: {', '.join(sorted(signals))}")

    # Drop flops without a load. These are loop and function variables of clocked blocks, which hold
    # their last value in the netlist but are never read, so synthesis keeps no flop for them.
    module.fixup_ports()
    before = {plain(cell.name) for cell in module.cells_.values() if cell.type.str() in FLOP_TYPES}
    ys.run_pass("opt_clean", design)
    after = {plain(cell.name) for cell in module.cells_.values() if cell.type.str() in FLOP_TYPES}
    dead = sorted(before - after)
    report(f"{len(dead)} flops without a load dropped")

    # Clocks as enables. Every flop then steps on one global clock. A flop behind a model clock gate
    # takes the gate's enable (GATE | SCE, the value that the latch holds at the rising edge) and the
    # gate's own clock, and a flop of a ticked clock takes that clock's tick as well.
    ticks = {}
    for clock in options.tick:
        wire = module.wire(ys.IdString("\\" + clock))
        if wire is None or not wire.port_input or wire.width != 1:
            fail(f"{clock} is not a 1-bit input")
        tick = module.addWire(ys.IdString(f"\\tick_{clock}"), 1)
        tick.port_input = True
        ticks[clock] = (ys.SigSpec(wire), ys.SigSpec(tick))
    gates = []
    for cell in module.cells_.values():
        if cell.type.str() == "$and" and cell.getPort(ys.IdString("\\Y")).size() == 1 and any(source_of(cell).startswith(path) for path in options.model):
            gates.append(cell)
    gated = []
    for gate in gates:
        latch_output = gate.getPort(ys.IdString("\\B"))
        latches = [cell for cell in module.cells_.values() if cell.type.str() == "$dlatch"
                   and cell.getPort(ys.IdString("\\Q")) == latch_output]
        if len(latches) != 1:
            continue
        gated.append((gate.getPort(ys.IdString("\\Y")), gate.getPort(ys.IdString("\\A")),
                      latches[0].getPort(ys.IdString("\\D"))))
    moved = 0
    for cell in list(module.cells_.values()):
        if cell.type.str() not in FLOP_TYPES or not cell.hasPort(ys.IdString("\\CLK")):
            continue
        clock = cell.getPort(ys.IdString("\\CLK"))
        enables = []
        for output, source, enable in gated:
            if clock == output:
                cell.setPort(ys.IdString("\\CLK"), source)
                clock = source
                enables.append(enable)
        for wire, tick in ticks.values():
            if clock == wire:
                enables.append(tick)
        if not enables:
            continue
        enable = enables[0]
        for other in enables[1:]:
            joined = module.addWire(ys.IdString(f"$release_enable_{moved}"), 1)
            module.addAnd(ys.IdString(f"$release_enable_and_{moved}"), enable, other, ys.SigSpec(joined))
            enable = ys.SigSpec(joined)
        data = cell.getPort(ys.IdString("\\D"))
        kept = module.addWire(ys.IdString(f"$release_kept_{moved}"), data.size())
        module.addMux(ys.IdString(f"$release_hold_{moved}"), cell.getPort(ys.IdString("\\Q")), data, enable,
                      ys.SigSpec(kept))
        cell.setPort(ys.IdString("\\D"), ys.SigSpec(kept))
        moved += 1
    if options.tick or gated:
        report(f"{moved} flops given an enable for {len(gated)} clock gates and the ticks of "
               f"{', '.join(options.tick) or 'no clock'}")
    module.fixup_ports()

    # Registers, bit by bit
    registers = {}
    flops = [cell for cell in module.cells_.values() if cell.type.str() in FLOP_TYPES]
    for cell in flops:
        kind = cell.type.str()
        register, bits = flop_register(module, cell)
        model = any(source_of(cell).startswith(path) for path in options.model)
        entry = registers.setdefault(register, {"bits": {}, "reset": False, "model": model, "types": [],
                                                "clocks": set()})
        entry["reset"] = entry["reset"] or kind in RESET_TYPES
        entry["types"].append(kind)
        entry["clocks"].add(clock_of(cell))
        q_bits = cell.getPort(ys.IdString("\\Q")).to_sigbit_vector()
        for index, bit in zip(bits, q_bits):
            if index in entry["bits"]:
                fail(f"register {register} bit {index} has two flops")
            entry["bits"][index] = bit

    manifest_registers = {}
    for register in sorted(registers):
        entry = registers[register]
        indices = sorted(entry["bits"])
        signal = ys.SigSpec()
        for index in indices:
            signal.append(ys.SigSpec(entry["bits"][index], 1))
        name = port_name("r_", register, taken)
        add_output(module, name, signal)
        manifest_registers[register] = {"port": name, "bits": indices, "reset": entry["reset"],
                                        "model": entry["model"], "types": sorted(set(entry["types"])),
                                        "clocks": sorted(entry["clocks"])}

    module.fixup_ports()
    inputs = []
    outputs = []
    for wire in module.wires_.values():
        name = plain(wire.name)
        if wire.port_input and (name in level_ports or name.startswith("tick_")) and not name.startswith("b_"):
            inputs.append([name, wire.width])
        if wire.port_output and name in level_ports:
            outputs.append([name, wire.width])
    ys.run_pass(f"rename -top {options.prefix}", design)
    ys.run_pass("check", design)
    ys.run_pass(f"write_rtlil {options.out}", design)

    manifest = {"ticks": {clock: f"tick_{clock}" for clock in options.tick}, "top": options.top, "module": options.prefix, "inputs": sorted(inputs),
                "outputs": sorted(outputs), "registers": manifest_registers, "srams": srams,
                "valids": valids, "dropped": dead, "boxes": box_ports}
    if signals:
        manifest["signals"] = signals
    with open(options.manifest, "w") as handle:
        json.dump(manifest, handle, indent=1, sort_keys=True)
    rtl = sum(1 for entry in manifest_registers.values() if not entry["model"])
    bits = sum(len(entry["bits"]) for entry in manifest_registers.values() if not entry["model"])
    report(f"{options.prefix}: {rtl} registers ({bits} bits), {len(manifest_registers) - rtl} model registers, "
           f"{len(srams)} SRAMs, {sum(1 for port in valids.values() if port)} of {len(valids)} valids")


main()
