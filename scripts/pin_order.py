#!/usr/bin/env python3
"""Pin order of a routed block from its DEF"""

import argparse
import re
import sys

EDGES = ("north", "west", "south", "east")

# Orientation of a pin's shapes about its placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


def read_def(path):
    """Die area, pins and special wires of a DEF, in microns"""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError("%s has no units or die area" % path)
    scale = float(units.group(1))
    design = {
        "design": re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1),
        "die": tuple(int(value) / scale for value in die.groups()),
        "pins": read_pins(section(text, "PINS"), scale),
        "special": read_special_wires(section(text, "SPECIALNETS"), scale),
        "components": read_components(section(text, "COMPONENTS"), scale),
    }
    return design


def read_pins(text, scale):
    pins = {}
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        if tokens[1] in pins:
            pin = pins[tokens[1]]
            ports = pin["ports"]
        else:
            pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "special": False,
                   "shapes": []}
            ports = pin["ports"] = []
            pins[tokens[1]] = pin
        port = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "NET":
                pin["net"] = tokens[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"layers": [], "at": None}
                ports.append(port)
            if word == "LAYER":
                opening = tokens.index("(", index)
                numbers = [int(value) for value in tokens[opening:opening + 8] if value not in "()"]
                port["layers"].append((tokens[index + 1], numbers))
                index = opening + 8
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                port["at"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                index += 6
                continue
            index += 1
        statement_ports = ports if port is None else [port]
        for placed in statement_ports:
            if placed["at"] is None:
                continue
            x, y, orient = placed["at"]
            for layer, (x0, y0, x1, y1) in placed["layers"]:
                corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
                xs = sorted(corner[0] + x for corner in corners)
                ys = sorted(corner[1] + y for corner in corners)
                pin["shapes"].append((layer, xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
    for pin in pins.values():
        del pin["ports"]
    return pins


def read_special_wires(text, scale):
    """Straight segments of special wires as (net, layer, box), without vias"""
    wires = []
    for statement in text.split(";"):
        lines = statement.strip().splitlines()
        if not lines or not lines[0].startswith("-"):
            continue
        net = lines[0].split()[1]
        for line in lines:
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                              r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if not match:
                continue
            layer, width = match.group(1), int(match.group(2))
            x0, y0 = int(match.group(3)), int(match.group(4))
            x1 = x0 if match.group(5) == "*" else int(match.group(5))
            y1 = y0 if match.group(6) == "*" else int(match.group(6))
            half = width / 2
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                continue
            wires.append((net, layer, tuple(value / scale for value in box)))
    return wires


def read_components(text, scale):
    components = {}
    for statement in text.split(";"):
        match = re.search(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / scale,
                                          int(match.group(4)) / scale, match.group(5))
    return components


def pin_edge(box, die):
    """The die edge that a pin shape touches, or None"""
    x0, y0, x1, y1 = box
    dx0, dy0, dx1, dy1 = die
    touching = []
    if abs(y1 - dy1) < 1e-6:
        touching.append("north")
    if abs(x0 - dx0) < 1e-6:
        touching.append("west")
    if abs(y0 - dy0) < 1e-6:
        touching.append("south")
    if abs(x1 - dx1) < 1e-6:
        touching.append("east")
    return touching[0] if len(touching) == 1 else None


def pin_rows(design):
    """Signal pins with edge and order, west to east on north and south, south to north on west and east"""
    rows = []
    for pin in design["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise ValueError("pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        rows.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "layer": layer,
            "edge": pin_edge((x0, y0, x1, y1), design["die"]) or "inside",
            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "width": x1 - x0, "height": y1 - y0,
        })
    for edge in EDGES + ("inside",):
        along = [row for row in rows if row["edge"] == edge]
        along.sort(key=lambda row: (row["y"], row["x"]) if edge in ("west", "east") else (row["x"], row["y"]))
        for order, row in enumerate(along, 1):
            row["order"] = order
    rows.sort(key=lambda row: ((EDGES + ("inside",)).index(row["edge"]), row["order"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    rows = pin_rows(design)
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    with open(args.out, "w") as handle:
        handle.write("# %s pin order, generated by scripts/pin_order.py from %s\n" % (design["design"], args.def_file))
        handle.write("# Lengths in um. Order counts from 1 along each edge, west to east on the north and south "
                     "edges, south to north on the west and east edges.\n")
        for name, pin in sorted(supplies.items()):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            handle.write("# %s (%s) is not listed: its pins are the %s straps of the LEF abstract\n"
                         % (name, pin["use"].lower(), " and ".join(layers)))
        handle.write("%-22s %-9s %-6s %5s %-9s %9s %9s %6s %6s\n"
                     % ("pin", "direction", "edge", "order", "layer", "x", "y", "width", "height"))
        for row in rows:
            handle.write("%-22s %-9s %-6s %5d %-9s %9.3f %9.3f %6.3f %6.3f\n"
                         % (row["name"], row["direction"], row["edge"], row["order"], row["layer"],
                            row["x"], row["y"], row["width"], row["height"]))
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES + ("inside",)}
    print("pin_order: %d signal pins, %s, written to %s"
          % (len(rows), ", ".join("%s %d" % item for item in counts.items()), args.out))
    if counts["inside"]:
        print("pin_order: FAIL, %d pins touch no edge of the die" % counts["inside"])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
