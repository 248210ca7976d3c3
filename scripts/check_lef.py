#!/usr/bin/env python3
"""Block abstract against the routed block and the floorplan"""

import argparse
import fnmatch
import re
import sys

from pin_order import EDGES, pin_edge, read_def

TOLERANCE = 0.0005

# Pin edges of the floorplan, first match wins
EDGE_RULES = [
    ("hit*", "north"),
    ("link_*", "south"),
    ("trig_*", "west"),
    ("s_axi_*", "west"),
    ("scan_*", "west"),
    ("test_mode", "west"),
    ("core_rst_n", "west"),
    ("axi_rst_n", "west"),
    ("core_clk", "west"),
    ("axi_clk_out", "west"),
]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OPEN = ["TopMetal2"]
SUPPLY_LAYER = "TopMetal1"

PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "ANTENNA", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "MUSTJOIN")


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, check, text):
        self.lines.append("FAIL %s: %s" % (check, text))


def read_lef(path, faults):
    """The first macro of a LEF: name, size, pins and obstructions"""
    macro = None
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}, "obs": {}}
                continue
            if pin is not None:
                if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                elif key == "PORT":
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer is not None:
                    values = [float(value) for value in words[1:5]]
                    pin["shapes"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                          max(values[0], values[2]), max(values[1], values[3])))
                elif key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "END":
                    layer = None
                elif not key.startswith(PIN_WORDS):
                    faults.add("unread", "line %d of %s in pin %s: %s" % (number, path, pin["name"], line))
                continue
            if in_obs:
                if key == "END":
                    in_obs = False
                elif key == "LAYER":
                    layer = words[1]
                    macro["obs"].setdefault(layer, [])
                elif key == "RECT" and layer is not None:
                    macro["obs"][layer].append(tuple(float(value) for value in words[1:5]))
                else:
                    faults.add("unread", "line %d of %s in the obstructions: %s" % (number, path, line))
                continue
            if key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in macro["pins"]:
                    faults.add("pins", "pin %s stands twice in the abstract" % words[1])
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
                layer = None
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    faults.add("outline", "origin %s %s, not 0 0" % (words[1], words[2]))
            elif key == "END" and len(words) == 2 and words[1] == macro["name"]:
                break
            elif key not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                faults.add("unread", "line %d of %s: %s" % (number, path, line))
    if macro is None:
        raise ValueError("%s holds no macro" % path)
    return macro


def same_box(one, other):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(one, other))


def covered(box, boxes):
    """Whether the union of boxes covers box, taking the boxes that span its whole width"""
    x0, y0, x1, y1 = box
    spans = sorted((b[1], b[3]) for b in boxes
                   if b[0] <= x0 + TOLERANCE and b[2] >= x1 - TOLERANCE and b[3] > y0 and b[1] < y1)
    reach = y0
    for low, high in spans:
        if low > reach + TOLERANCE:
            return False
        reach = max(reach, high)
    return reach >= y1 - TOLERANCE


def held_supply_shapes(design, block_lefs, faults):
    """TopMetal1 supply shapes of the held blocks, placed as the DEF places them"""
    shapes = {}
    for path in block_lefs:
        block = read_lef(path, faults)
        for name, (master, x, y, orient) in design["components"].items():
            if master != block["name"]:
                continue
            if orient != "N":
                faults.add("supply", "%s is placed %s, and only upright blocks are read" % (name, orient))
                continue
            for pin in block["pins"].values():
                if pin["use"] not in ("POWER", "GROUND"):
                    continue
                for layer, x0, y0, x1, y1 in pin["shapes"]:
                    if layer == SUPPLY_LAYER:
                        shapes.setdefault(pin["name"], []).append((x0 + x, y0 + y, x1 + x, y1 + y))
    return shapes


def check(lef, design, block_lefs, outline, faults):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print("check_lef: abstract %s, %d pins; layout %s, %d pins, die %.2f x %.2f um"
          % (lef["name"], len(lef["pins"]), design["design"], len(design["pins"]), width, height))

    # Outline
    if lef["name"] != design["design"]:
        faults.add("outline", "macro %s, layout %s" % (lef["name"], design["design"]))
    if lef["size"] is None:
        faults.add("outline", "the abstract has no size")
    else:
        if die[0] != 0 or die[1] != 0:
            faults.add("outline", "the die starts at %.3f %.3f" % die[:2])
        if not same_box(lef["size"], (width, height)):
            faults.add("outline", "abstract %.3f x %.3f um, layout %.3f x %.3f um" % (lef["size"] + (width, height)))
        if outline and not same_box(lef["size"], outline):
            faults.add("outline", "abstract %.3f x %.3f um, floorplan %.3f x %.3f um" % (lef["size"] + outline))
        print("check_lef: outline %.2f x %.2f um" % lef["size"])

    # Names, directions and uses
    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        faults.add("pins", "%s is in the layout but not in the abstract" % name)
    for name in sorted(lef_names - def_names):
        faults.add("pins", "%s is in the abstract but not in the layout" % name)
    for name in sorted(lef_names & def_names):
        ours, theirs = lef["pins"][name], design["pins"][name]
        if ours["direction"] != theirs["direction"]:
            faults.add("direction", "%s is %s in the abstract and %s in the layout"
                       % (name, ours["direction"], theirs["direction"]))
        if ours["use"] != theirs["use"]:
            faults.add("use", "%s is %s in the abstract and %s in the layout" % (name, ours["use"], theirs["use"]))

    # Signal pin layers and shapes, and their edges
    edges = {}
    for name in sorted(lef_names & def_names):
        ours, theirs = lef["pins"][name], design["pins"][name]
        if theirs["use"] in ("POWER", "GROUND"):
            continue
        unmatched = list(theirs["shapes"])
        for shape in ours["shapes"]:
            match = next((other for other in unmatched if other[0] == shape[0] and same_box(other[1:], shape[1:])),
                         None)
            if match is None:
                near = [other for other in unmatched if same_box(other[1:], shape[1:])]
                if near:
                    faults.add("layer", "%s is on %s in the abstract and on %s in the layout"
                               % (name, shape[0], near[0][0]))
                    unmatched.remove(near[0])
                else:
                    faults.add("shape", "%s has %s %.3f %.3f %.3f %.3f in the abstract, not in the layout"
                               % ((name,) + shape))
            else:
                unmatched.remove(match)
        for shape in unmatched:
            faults.add("shape", "%s has %s %.3f %.3f %.3f %.3f in the layout, not in the abstract" % ((name,) + shape))
        sides = {pin_edge(shape[1:], die) for shape in ours["shapes"]}
        if len(sides) != 1 or None in sides:
            faults.add("edge", "%s does not touch exactly one edge of the outline" % name)
            continue
        edges[name] = sides.pop()

    # Edges of the floorplan
    count = {edge: sum(1 for side in edges.values() if side == edge) for edge in EDGES}
    print("check_lef: %d signal pins, %s" % (len(edges), ", ".join("%s %d" % item for item in count.items())))
    for name, side in sorted(edges.items()):
        if side == "east":
            faults.add("edge", "%s is on the east edge, which has no pins" % name)
        rule = next((edge for pattern, edge in EDGE_RULES if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            faults.add("edge", "%s has no edge in the floorplan" % name)
        elif rule != side:
            faults.add("edge", "%s is on the %s edge, and the floorplan puts it on the %s edge" % (name, side, rule))

    # Hit channels west to east in matrix column order
    channels = {}
    for name, side in edges.items():
        match = re.match(r"hit(\d+)_", name)
        if match and side == "north":
            xs = [(shape[1] + shape[3]) / 2 for shape in lef["pins"][name]["shapes"]]
            low, high = channels.get(int(match.group(1)), (float("inf"), float("-inf")))
            channels[int(match.group(1))] = (min(low, min(xs)), max(high, max(xs)))
    order = sorted(channels)
    if order != list(range(len(order))):
        faults.add("order", "hit channels %s on the north edge, not 0 upward" % order)
    for channel in order[1:]:
        if channels[channel][0] <= channels[channel - 1][1]:
            faults.add("order", "hit%d starts at %.3f um, west of the end of hit%d at %.3f um"
                       % (channel, channels[channel][0], channel - 1, channels[channel - 1][1]))
    if order:
        print("check_lef: hit channels %d to %d west to east on the north edge" % (order[0], order[-1]))

    # Supply pins on whole straps of the layout's supply metal
    held = held_supply_shapes(design, block_lefs, faults)
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.add("supply", "the layout has no supply pin")
    for name in sorted(supplies):
        if name not in lef["pins"]:
            continue
        ours = lef["pins"][name]
        backing = [box for net, layer, box in design["special"] if net == name and layer == SUPPLY_LAYER]
        backing += [shape[1:] for shape in design["pins"][name]["shapes"] if shape[0] == SUPPLY_LAYER]
        backing += held.get(name, [])
        straps = [shape for shape in ours["shapes"] if shape[0] == SUPPLY_LAYER]
        for shape in ours["shapes"]:
            if shape[0] != SUPPLY_LAYER:
                faults.add("supply", "%s has a shape on %s, not on %s" % (name, shape[0], SUPPLY_LAYER))
            elif not covered(shape[1:], backing):
                faults.add("supply", "%s %.3f %.3f %.3f %.3f has no %s metal of its net under it"
                           % ((name,) + shape[1:] + (SUPPLY_LAYER,)))
        for shape in design["pins"][name]["shapes"]:
            if not covered(shape[1:], [other[1:] for other in straps if other[0] == shape[0]]):
                faults.add("supply", "%s %s %.3f %.3f %.3f %.3f of the layout is not in the abstract"
                           % ((name,) + shape))
        whole = sum(1 for shape in straps if shape[2] <= TOLERANCE and shape[4] >= height - TOLERANCE)
        print("check_lef: %s on %d %s straps, %d of them over the whole height" % (name, len(straps),
                                                                                   SUPPLY_LAYER, whole))
        if not straps:
            faults.add("supply", "%s has no %s strap" % (name, SUPPLY_LAYER))

    # Obstructions
    for layer in OBSTRUCTED:
        boxes = lef["obs"].get(layer, [])
        if not any(same_box(box, (0, 0, width, height)) for box in boxes):
            faults.add("obstruction", "%s is not obstructed over the whole outline" % layer)
    for layer in sorted(lef["obs"]):
        if layer in OPEN:
            faults.add("obstruction", "%s is obstructed, and it belongs to the chip's grid" % layer)
        elif layer not in OBSTRUCTED:
            faults.add("obstruction", "%s is obstructed, which the abstract should not be" % layer)
    print("check_lef: obstructions on %s" % ", ".join(layer for layer in OBSTRUCTED + OPEN if layer in lef["obs"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a block held in the layout")
    parser.add_argument("--outline", help="WIDTHxHEIGHT in um from the floorplan")
    args = parser.parse_args()

    faults = Faults()
    outline = tuple(float(value) for value in args.outline.split("x")) if args.outline else None
    try:
        lef = read_lef(args.lef, faults)
        design = read_def(args.def_file)
        check(lef, design, args.block_lef, outline, faults)
    except (OSError, ValueError, IndexError) as error:
        faults.add("read", str(error))
    for line in faults.lines:
        print(line)
    if faults.lines:
        count = len(faults.lines)
        print("check_lef: FAIL, %d fault%s in %s" % (count, "" if count == 1 else "s", args.lef))
        return 1
    print("check_lef: PASS, %s agrees with %s" % (args.lef, args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
