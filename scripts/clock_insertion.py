#!/usr/bin/env python3
"""Clock insertion of a level, as its timing models and its sign-off run give it"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"clock_insertion: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def block(text, start):
    """Return the text of the braced group that opens after start"""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:index + 1]
    fail("unbalanced braces in a Liberty file")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\(\s*\"?(\w+)\"?\s*\)", text):
        body = block(text, match.end())
        first = re.search(r"index_1\s*\(\s*\"([^\"]+)\"", body)
        if first:
            found[match.group(1)] = [float(value) for value in first.group(1).split(",")]
    return found


def first_values(body, table):
    match = re.search(table + r"\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", body)
    if not match:
        return None, None
    return match.group(1), [float(value) for value in match.group(2).split(",")]


def at_slew(values, index, slew):
    """Interpolate a table's first row at an input slew"""
    if len(index) != len(values):
        fail("a table's values do not match its template's first index")
    if slew <= index[0]:
        return values[0]
    for number in range(1, len(index)):
        if slew <= index[number]:
            share = (slew - index[number - 1]) / (index[number] - index[number - 1])
            return values[number - 1] + share * (values[number] - values[number - 1])
    return values[-1]


def liberty_figures(path, clocks, forwarded, slew):
    text = read(path)
    table_index = templates(text)
    rows = []
    for clock in clocks:
        match = re.search(r"pin\(\s*\"?" + re.escape(clock) + r"\"?\s*\)", text)
        if not match:
            fail(f"{path} has no pin {clock}")
        body = block(text, match.end())
        figures = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            timing = re.search(r"timing_type\s*:\s*" + kind + r"\s*;", body)
            if not timing:
                fail(f"{path}: pin {clock} has no {kind}")
            start = body.rfind("timing()", 0, timing.start())
            template, values = first_values(block(body, start), "cell_rise")
            if values is None or template not in table_index:
                fail(f"{path}: pin {clock} {kind} has no rise table")
            figures[kind] = at_slew(values, table_index[template], slew)
        rows.append((clock, "clock tree path, early to late", figures["min_clock_tree_path"],
                     figures["max_clock_tree_path"]))
    for port in forwarded:
        match = re.search(r"pin\(\s*\"?" + re.escape(port) + r"\"?\s*\)", text)
        if not match:
            fail(f"{path} has no pin {port}")
        body = block(text, match.end())
        related = re.search(r"related_pin\s*:\s*\"(\w+)\"", body)
        template, values = first_values(body, "cell_rise")
        if not related or values is None:
            fail(f"{path}: pin {port} has no rising arc from a clock")
        rows.append((port, f"from {related.group(1)}, rising, no slew or load", values[0], values[0]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE, the level's timing model")
    parser.add_argument("--clock", action="append", default=[], help="clock pin of the model")
    parser.add_argument("--forwarded", action="append", default=[], help="output that forwards a clock")
    parser.add_argument("--slew", type=float, default=0.1, help="input slew at the clock pins, ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report = json.loads(read(arguments.report))
    figures = report.get("figures")
    if not figures:
        fail(f"{arguments.report} has no figures")
    arrivals = sorted((name, value) for name, value in figures.items()
                      if re.match(r"clock_arrival_\w+_func_\w+_ns$", name))
    if not arrivals:
        fail(f"{arguments.report} has no clock arrivals of the functional mode")
    for name in ("port_skew_ns", "clock_skew_ns"):
        if name not in figures:
            fail(f"{arguments.report} has no {name}")

    lines = [f"Clock insertion of {arguments.level}", "=" * (19 + len(arguments.level)), ""]
    lines.append(f"Sign-off run: {arguments.report} ({report.get('verdict', 'no verdict')}).")
    lines.append("The mean clock arrival at the level's own registers, from which the port budgets count:")
    lines.append("")
    for name, value in arrivals:
        lines.append(f"  {name[len('clock_arrival_'):-3]:<40} {value:7.3f} ns")
    lines.append(f"  {'port skew':<40} {figures['port_skew_ns']:7.3f} ns")
    lines.append(f"  {'clock skew':<40} {figures['clock_skew_ns']:7.3f} ns")
    lines.append("")
    lines.append(f"The timing models at an input slew of {arguments.slew:.3f} ns:")
    lines.append("")
    for entry in arguments.lib:
        if "=" not in entry:
            fail(f"--lib {entry} is not CORNER=FILE")
        corner, path = entry.split("=", 1)
        for pin, what, early, late in liberty_figures(path, arguments.clock, arguments.forwarded, arguments.slew):
            lines.append(f"  {corner:<5} {pin:<12} {what:<36} {early:7.3f} {late:7.3f} ns")
    lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"clock_insertion: PASS, {arguments.level} written to {arguments.out}")


if __name__ == "__main__":
    main()
