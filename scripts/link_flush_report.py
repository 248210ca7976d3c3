# Link flush proof: verdict and report

import argparse
import json
import os
import re
import sys

COVERS = ("pushed_slot_read", "request_answered")
MONITOR = "link_flush_monitor.sv"


def fail(message):
    print(f"link_flush_report: ERROR {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_options():
    parser = argparse.ArgumentParser(prog="link_flush_report")
    parser.add_argument("--mode", choices=["proof", "refusal"], required=True)
    parser.add_argument("--task", action="append", default=[], help="NAME=FOLDER of one SymbiYosys task")
    parser.add_argument("--manifest", required=True, help="manifest of the prepared level")
    parser.add_argument("--lists", required=True, help="file lists of the level")
    parser.add_argument("--crossing", required=True, help="source of the link crossing in the run")
    parser.add_argument("--expect", default="unwritten_slot", help="assertion that a refusal must fail on")
    parser.add_argument("--seconds", type=int, required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Outcome of one task from its log
def outcome(folder):
    result = {"status": "ERROR", "why": "", "engines": [], "failed": [], "reached": [], "unreached": [],
              "seconds": None}
    log = os.path.join(folder, "logfile.txt")
    if not os.path.isfile(log):
        result["why"] = f"{log} is missing"
        return result
    with open(log) as handle:
        text = handle.read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        result["why"] = f"{log} has {len(done)} DONE lines"
        return result
    result["status"] = done[0][0]
    result["engines"] = re.findall(r"summary: (engine_\d+) \(([^)]*)\) returned (\w+)", text)
    result["failed"] = re.findall(r"summary:\s+failed assertion (\S+) at (\S+) step (\d+)", text)
    result["reached"] = re.findall(r"summary:\s+reached cover statement (\S+) at (\S+) step (\d+)", text)
    result["unreached"] = re.findall(r"summary:\s+unreached cover statement (\S+) at (\S+)", text)
    seconds = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    result["seconds"] = int(seconds[-1]) if seconds else None
    if not result["engines"]:
        result["why"] = f"{log} names no engine result"
    return result


def monitor_statement(entry, label):
    name, location = entry[0], entry[1]
    return name.split(".")[-1] == label and location.startswith(MONITOR + ":")


def main():
    options = read_options()
    tasks = {}
    for entry in options.task:
        name, _, folder = entry.partition("=")
        if not name or not folder:
            fail(f"--task {entry}: expected NAME=FOLDER")
        tasks[name] = outcome(folder)
    if not os.path.isfile(options.manifest):
        fail(f"{options.manifest} is missing")
    with open(options.manifest) as handle:
        manifest = json.load(handle)

    # Verdict
    problems = []
    if options.mode == "proof":
        for name in ("prove", "cover"):
            if name not in tasks:
                problems.append(f"no {name} task")
        prove = tasks.get("prove")
        if prove and (prove["status"] != "PASS" or prove["why"]):
            problems.append(f"prove: {' '.join(filter(None, [prove['status'], prove['why']]))}")
        elif prove and not all(value == "PASS" for _, _, value in prove["engines"]):
            problems.append("prove: an engine returned other than PASS")
        cover = tasks.get("cover")
        if cover and (cover["status"] != "PASS" or cover["why"]):
            problems.append(f"cover: {' '.join(filter(None, [cover['status'], cover['why']]))}")
        for label in COVERS:
            if cover and not cover["why"] and not any(monitor_statement(entry, label) for entry in cover["reached"]):
                problems.append(f"cover: {label} not reached")
        if cover and cover["unreached"]:
            problems.append(f"cover: {len(cover['unreached'])} cover statements unreached")
        reason = "proved by PDR, and a pushed slot is read and a request answered" if not problems else "; ".join(problems)
    else:
        refusal = tasks.get("refusal")
        if refusal is None:
            problems.append("no refusal task")
        elif refusal["status"] != "FAIL" or refusal["why"]:
            problems.append(f"refusal: {' '.join(filter(None, [refusal['status'], refusal['why']]))}, expected FAIL")
        elif not refusal["failed"]:
            problems.append("refusal: FAIL without a failed assertion")
        elif not all(monitor_statement(entry, options.expect) for entry in refusal["failed"]):
            problems.append("refusal: failed on " + ", ".join(f"{name} at {location}"
                                                               for name, location, _ in refusal["failed"]))
        if problems:
            reason = "; ".join(problems)
        else:
            name, location, step = refusal["failed"][0]
            reason = f"refused as expected, {name} at {location} fails at step {step}"
    verdict = "FAIL" if problems else "PASS"

    # Report
    lines = [options.title, "=" * len(options.title), ""]
    lines.append(f"Result: {verdict} ({reason})")
    lines.append(f"Run time: {options.seconds} s")
    lines.append("")
    lines.append("Claim and assumptions")
    lines.append("---------------------")
    lines.append(f"File lists: {options.lists}, with the link crossing from {options.crossing}")
    lines.append("")
    lines.append("Claims:")
    lines.append("- unwritten_slot: whenever the link side of u_link_crossing loads a word (load_word at a link_clk")
    lines.append("  edge), the FIFO slot under its read pointer (read_binary) was last written at a core_clk edge with")
    lines.append("  u_event_buffer.push_valid high, and has not been loaded since. The slot under the write pointer")
    lines.append("  (write_binary) is written at every core_clk edge with storage_free high, pushed or not.")
    lines.append("- unanswered_request: a flush request (flush_token differs from echo_link, the core's echo as the link")
    lines.append("  side sees it) is answered within 4 core_clk edges out of power-on reset after it was raised,")
    lines.append("  followed by 2 link_clk edges. Core resets and link resets alone fall anywhere.")
    lines.append("")
    lines.append("Assumptions and model:")
    lines.append("- Start: any state. The resets core_rst_n, link_rst_n and axi_rst_n are low in the first step and")
    lines.append("  free after it. No slot is marked pushed at the start.")
    lines.append("- Inputs tied to 0: scan_en, test_mode. Every other input is free.")
    boxes = sorted(manifest.get("boxes", {}))
    lines.append(f"- Boxes: {', '.join(boxes) or 'none'} (evb_slice), whose outputs are free inputs.")
    srams = sorted(manifest.get("srams", {}))
    lines.append(f"- SRAM macros ({len(srams)}): formal/release/sram_model.v, an output register that takes a free read")
    lines.append("  value on a read, so the claim holds for any SRAM content.")
    lines.append("- Clocks: every step is an edge of core_clk, link_clk or both (tick_core_clk, tick_link_clk).")
    lines.append("  No bound on the ratio: either clock can stand still for any number of the other's edges.")
    lines.append("  The AXI clock is modelled by its gate's enable on core_clk.")
    lines.append(f"- Flops without a load are left out: {len(manifest.get('dropped', []))}.")
    lines.append("")
    lines.append("Engines and results")
    lines.append("-------------------")
    lines.append(f"{'Task':<10} {'Engine':<20} {'Status':<8} {'Time (s)':>8}  Detail")
    for name, result in tasks.items():
        engines = ", ".join(engine for _, engine, _ in result["engines"]) or "-"
        detail = [f"{entry[0]} fails at step {entry[2]}" for entry in result["failed"]]
        detail += [f"{entry[0]} reached at step {entry[2]}" for entry in result["reached"]]
        detail += [f"{entry[0]} unreached" for entry in result["unreached"]]
        if result["why"]:
            detail.append(result["why"])
        seconds = result["seconds"] if result["seconds"] is not None else "-"
        lines.append(f"{name:<10} {engines:<20} {result['status']:<8} {seconds:>8}  {'; '.join(detail) or '-'}")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"link_flush_report: {options.title}: {verdict} ({reason})", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


main()
