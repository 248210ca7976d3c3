#!/usr/bin/env python3
# Release proof: verdict and report

import argparse
import glob
import json
import os
import re
import sys

DONE = re.compile(r"DONE \((\w+), rc=(\d+)\)")
STEP = re.compile(r"engine_\d+(?:\.(\w+))?: ##\s+\S+\s+Checking assertions in step (\d+)\.\.")
FAILED = re.compile(r"engine_\d+(?:\.(\w+))?: ##\s+\S+\s+Assert failed in release_miter: (\w+)")
RETURNED = re.compile(r"summary: engine_\d+ \(([^)]*)\) returned (\w+)(?: for (\w+))?")


def read_options():
    parser = argparse.ArgumentParser(prog="release_proof_report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary", required=True, help="summary.json of the miter generator")
    parser.add_argument("--proof", required=True, help="work folder of the k-induction")
    parser.add_argument("--search", help="work folder of the search from reset, where it ran")
    parser.add_argument("--gold", required=True, help="what release 1.1 stands for")
    parser.add_argument("--gate", required=True, help="what release 2.0 stands for")
    parser.add_argument("--note", action="append", default=[], help="further assumption or limit")
    parser.add_argument("--seconds", type=int, required=True, help="run time of the proof and the search")
    parser.add_argument("--expect-register", action="append", default=[],
                        help="refusal: the search from reset must fail on one of these registers")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Outcome of one run from its log: status, engine results, and each failed claim with its step
def outcome(folder):
    result = {"status": "ERROR", "why": "", "real": {}, "induction": {}, "traces": []}
    log = os.path.join(folder, "logfile.txt")
    if not os.path.isfile(log):
        result["why"] = f"{log} is missing"
        return result
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    done = [match for match in map(DONE.search, lines) if match]
    if len(done) != 1:
        result["why"] = "the log has no single DONE line"
        return result
    status = done[0].group(1)
    if status not in ("PASS", "FAIL", "UNKNOWN", "TIMEOUT", "ERROR"):
        result["why"] = f"status {status} is not known"
        return result
    steps = {}
    for line in lines:
        match = STEP.search(line)
        if match:
            steps[match.group(1)] = int(match.group(2))
            continue
        match = FAILED.search(line)
        if match:
            part, name = match.group(1), match.group(2)
            found = result["induction"] if part == "induction" else result["real"]
            found.setdefault(name, steps.get(part))
    result["status"] = status
    result["why"] = "; ".join(f"{engine} returned {value}" + (f" for {part}" if part else "")
                              for engine, value, part in (match.groups() for match in map(RETURNED.search, lines)
                                                          if match))
    result["traces"] = sorted(path for path in glob.glob(os.path.join(folder, "engine_*", "trace*.vcd"))
                              if "induct" not in os.path.basename(path))
    return result


# Values of the miter's own signals at every step of a trace
def read_trace(path, wanted):
    codes = {}
    depth = 0
    values = {name: [] for name in wanted}
    current = {}
    times = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                depth += 1
            elif line.startswith("$upscope"):
                depth -= 1
            elif line.startswith("$var") and depth == 1:
                fields = line.split()
                if fields[4] in wanted:
                    codes[fields[3]] = fields[4]
            elif line.startswith("#"):
                if times and times[-1] % 10 == 0:
                    for name in wanted:
                        values[name].append(current.get(name))
                times.append(int(line[1:]))
            elif line.startswith("b"):
                value, code = line[1:].split()
                if code in codes:
                    current[codes[code]] = value
            elif line and line[0] in "01xz" and line[1:] in codes:
                current[codes[line[1:]]] = line[0]
    if times and times[-1] % 10 == 0:
        for name in wanted:
            values[name].append(current.get(name))
    return values


def set_bits(value, names):
    if value is None:
        return []
    return [names[index] for index, bit in enumerate(value[::-1]) if bit == "1" and index < len(names)]


# Everything that differs at the first differing step of a trace
def first_difference(path, summary):
    values = read_trace(path, {"differs", "outputs_differ", "sram_differs"})
    srams = []
    for name in summary["srams"]:
        srams += [f"SRAM {name} write pins", f"SRAM {name} read address"]
    for step in range(len(values["differs"])):
        found = [f"register {name}" for name in set_bits(values["differs"][step], summary["differs"])]
        found += [f"output {name}" for name in set_bits(values["outputs_differ"][step], summary["outputs"])]
        found += set_bits(values["sram_differs"][step], srams)
        if found:
            return step, found
    return None, []


def claim_text(summary, options):
    counts = summary["counts"]
    ticks = summary["ticks"]
    lines = [
        "Claim: release 2.0 and release 1.1 are given the same inputs from the same start. Then, in every cycle,",
        "every output is equal, every register of release 2.0 equals the register of the same name in release",
        "1.1, bit by bit, and the SRAM pins agree as stated below. A register of the held list is compared in",
        "every cycle after a clock edge at which its valid (release 2.0's signal) was high, and not otherwise.",
        "A register on the list of differences is not compared, and the claim is then not met in full.",
        "",
        "Assumptions and model:",
        "- Start: any state in which every register pair, and the output register of every SRAM model, is equal.",
        f"  The reset inputs ({', '.join(summary['reset'])}) are low in the first cycle and free after it.",
        f"- Inputs held at 0 in every cycle: {', '.join(summary['hold_low']) or 'none'}. Every other input is free.",
        f"- SRAM macros ({counts['srams']}): the output is a register that takes a free read value on a read",
        "  (A_MEN & A_REN at the clock edge) and holds otherwise. Both releases are given the same read value,",
        "  which is sound because it is asserted, in every cycle, that the write pins agree (A_MEN & A_WEN,",
        "  and A_ADDR, A_DIN and A_BM whenever either release writes), and that release 1.1 reads the same address",
        "  whenever release 2.0 reads. The read value is free, so the proof holds for any SRAM content.",
    ]
    if ticks:
        lines += [
            f"- Clocks: every flop steps on one global step. A flop of {' or '.join(sorted(ticks))} steps only at",
            f"  a step in which that clock's free tick ({', '.join(sorted(ticks.values()))}) is high, and at least",
            "  one tick is high in every step, so the clocks keep no fixed ratio. A flop behind a clock gate",
            "  steps at a tick of the gate's clock where the gate's enable (GATE | SCE, as the latch holds it",
            "  at the rising edge) is high. Asynchronous resets act at once in both releases alike.",
        ]
    else:
        lines += [
            "- Clock: one clock, and every step is one of its rising edges. The asynchronous reset acts at once",
            "  in both releases alike.",
        ]
    lines += [
        f"- Flops without a load are left out, {counts['dropped_gold']} in release 1.1 and {counts['dropped_gate']} in "
        "release 2.0. They are",
        "  loop and function variables of clocked blocks, for which synthesis keeps no flop.",
    ]
    lines += [f"- {note}" for note in options.note]
    return "\n".join(lines)


def main():
    options = read_options()
    with open(options.summary) as handle:
        summary = json.load(handle)
    counts = summary["counts"]
    claims = summary["claims"]
    proof = outcome(options.proof)
    search = outcome(options.search) if options.search else None

    # Claims that fail from reset, with their first cycle
    real = dict(proof["real"])
    if search:
        for name, step in search["real"].items():
            if name not in real or (step is not None and (real[name] is None or step < real[name])):
                real[name] = step
    real_names = {claims.get(name, name) for name in real}

    # Verdict
    problems = list(summary["problems"])
    if options.expect_register:
        expected = [f"register {name}" for name in options.expect_register]
        hit = sorted(name for name in expected if name in real_names)
        verdict = "PASS" if hit else "FAIL"
        reason = (f"refused as expected, a difference from reset at {' and '.join(hit)}" if hit
                  else f"no trace from reset shows a difference at {' or '.join(expected)}")
    else:
        aside = summary["set_aside"]
        verdict = "PASS" if proof["status"] == "PASS" and not problems and not real and not aside else "FAIL"
        if verdict == "PASS":
            reason = "every claim proved"
        elif proof["status"] == "PASS" and not problems and not real:
            reason = (f"{len(aside)} registers differ from release 1.1 and are set aside "
                      f"({summary['differs_file']}), every other claim proved")
        elif problems:
            reason = "; ".join(problems)
        elif real:
            reason = f"{len(real)} claims fail from reset"
        else:
            reason = f"the proof ended {proof['status']}"

    engine = (f"Yosys (read_slang) and SymbiYosys, smtbmc with yices: k-induction of depth {summary['depth']}, "
              f"then, unless it passes, a search from reset of depth {summary['search_depth']} that goes on past "
              f"each failed claim; wall time {summary['wall']} s for each")
    lines = [options.title, "=" * len(options.title), ""]
    lines.append(f"Result: {verdict} ({reason})")
    lines.append(f"Run time: {options.seconds} s")
    lines.append("")
    lines.append("Claim and assumptions")
    lines.append("---------------------")
    lines.append(f"Release 1.1: {options.gold}")
    lines.append(f"Release 2.0: {options.gate}")
    lines.append("")
    lines.append(claim_text(summary, options))
    lines.append("")
    lines.append("Counts")
    lines.append("------")
    lines.append(f"Registers compared in every cycle: {counts['compared']} ({counts['compared_bits']} bits)")
    lines.append(f"Held registers: {counts['held']} ({counts['held_bits']} bits)")
    lines.append(f"Registers set aside, known to differ from release 1.1: {counts['differs']} ({counts['differs_bits']} bits)")
    for name in summary["set_aside"]:
        lines.append(f"  {name}")
    lines.append(f"Registers in one release alone: {counts['only_in_one']}")
    for name in summary["only_in_one"]:
        lines.append(f"  {name}")
    lines.append(f"Register bits in one release alone: {counts['unmatched_bits']}")
    lines.append(f"Outputs compared: {counts['outputs']}")
    lines.append(f"SRAM models: {counts['srams']}, model registers left out of the comparison: {counts['model']}")
    if counts.get("boxes"):
        lines.append(f"Boxes: {counts['boxes']}, input pins compared: {counts['box_inputs']}")
    for problem in problems:
        lines.append(f"Problem: {problem}")
    lines.append("")
    lines.append("Engine and result")
    lines.append("-----------------")
    lines.append(f"Engine: {engine}")
    lines.append(f"k-induction: {proof['status']} ({proof['why']})")
    for name, step in sorted(proof["induction"].items()):
        lines.append(f"  induction step fails at {claims.get(name, name)}, from a state not known to be reachable")
    if search:
        lines.append(f"Search from reset: {search['status']} ({search['why']})")
    elif proof["status"] == "PASS":
        lines.append("Search from reset: not run, the proof passed")
    if real:
        lines.append(f"Claims that fail from reset ({len(real)}), with the first cycle of each:")
        for name, step in sorted(real.items(), key=lambda item: (item[1] if item[1] is not None else -1, item[0])):
            lines.append(f"  cycle {step}: {claims.get(name, name)}")
    for run in (search, proof):
        if run and run["traces"]:
            trace = run["traces"][0]
            step, found = first_difference(trace, summary)
            if step is not None:
                lines.append(f"First trace ({trace}), everything that differs at cycle {step}:")
                lines += [f"  {name}" for name in found]
            break
    lines.append("")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"release proof: {options.title}: {verdict} ({reason}), {options.seconds} s")
    return 0 if verdict == "PASS" else 1


sys.exit(main())
