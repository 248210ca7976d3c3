# Flush sweep window: do the second resets of each kind and clock mode reach from the link's request
# to 8 link cycles after the answer?

import argparse
import re
import sys

LINK_PERIOD_NS = 12.5
AFTER_ANSWER_CYCLES = 8


def fail(message):
    print(f"sweep_window: FAIL {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="sweep_window")
    parser.add_argument("log", help="log of the flush_sweep run with the flush probe bound in")
    options = parser.parse_args()
    try:
        text = open(options.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.log}: {error}")

    # Read the cases in log order
    cases = []
    case = None
    stamp = re.compile(r"^\[([0-9.]+) ns\] (.*)$")
    for line in text:
        probe = re.match(r"^flush probe: (request raised|answer taken) at ([0-9.]+) ns$", line)
        if probe and case is not None and case["origin"] is not None:
            time = float(probe.group(2))
            if probe.group(1) == "request raised" and case["request"] is None:
                case["request"] = time
            elif probe.group(1) == "answer taken" and case["request"] is not None and case["answer"] is None:
                case["answer"] = time
            continue
        found = stamp.match(line)
        if not found:
            continue
        time, message = float(found.group(1)), found.group(2)
        start = re.match(r"sweep case: (core|link) reset (\d+) core cycles after the link reset's release, "
                         r"link clock (.*)$", message)
        if start:
            case = {"kind": start.group(1), "offset": int(start.group(2)), "mode": start.group(3),
                    "origin": None, "request": None, "answer": None, "reset": None}
            cases.append(case)
        elif message == "sweep: link reset released" and case is not None:
            case["origin"] = time
        elif message.startswith("sweep: second reset") and case is not None:
            case["reset"] = time
    if not cases:
        fail("no sweep case in the log")

    # Judge each kind and clock mode
    groups = {}
    for case in cases:
        for key in ("origin", "request", "answer", "reset"):
            if case[key] is None:
                fail(f"{case['kind']} reset at offset {case['offset']}, link clock {case['mode']}: no {key} found")
        groups.setdefault((case["kind"], case["mode"]), []).append(case)
    failed = False
    for (kind, mode), members in groups.items():
        offsets = sorted(case["offset"] for case in members)
        gaps = [b - a for a, b in zip(offsets, offsets[1:]) if b - a != 1]
        earliest = min(case["reset"] - case["request"] for case in members)
        latest = max((case["reset"] - case["answer"]) / LINK_PERIOD_NS for case in members)
        good = earliest <= 0 and latest >= AFTER_ANSWER_CYCLES and not gaps and offsets[0] == 0
        failed |= not good
        print(f"sweep_window: {kind} reset, link clock {mode}: {len(members)} cases, every core cycle from "
              f"{earliest:+.1f} ns of the request to {latest:+.1f} link cycles after the answer: "
              f"{'PASS' if good else 'FAIL'}", flush=True)
    if failed:
        fail("a group does not reach from the request to 8 link cycles after the answer")
    print(f"sweep_window: PASS, {len(cases)} cases", flush=True)


main()
