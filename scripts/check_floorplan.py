#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UPRIGHT = {"N", "S", "FN", "FS"}
PINS_SOUTH = {"N", "FN"}
PINS_NORTH = {"S", "FS"}
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbpq?_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_\d+$")
MAX_CHANNEL_UM = 30.0
TOP_BAND_UM = 60.0
SLICE_UTILIZATION_PCT = 56.0
PLACED_BAND_PCT = (45.0, 56.0)
FINAL_TOLERANCE_PCT = 2.0
SETTINGS = ["design", "die_area", "core_area", "sram_masters", "block_views", "macro_halo_x", "macro_halo_y",
            "signal_layers", "clock_layers", "supply_pin_layers", "scan_chains"]
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
MAX_CHAIN_SPREAD = 4


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, name, ok, detail):
        self.count += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def read_settings(block):
    """Evaluate the block's setup file in Tcl and return the settings."""
    script = f"source flow/{block}/setup.tcl\n"
    script += "".join(f'puts "{name}=[regsub -all {{\\s+}} [join ${name}] {{ }}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise RuntimeError(f"setup of {block} does not evaluate: {result.stderr.strip()}")
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"setup of {block} lacks {missing}")
    for key in ("die_area", "core_area", "sram_masters", "block_views", "supply_pin_layers", "scan_chains"):
        settings[key] = settings[key].split()
    for key in ("die_area", "core_area"):
        settings[key] = [float(value) for value in settings[key]]
    for key in ("macro_halo_x", "macro_halo_y"):
        settings[key] = float(settings[key])
    return settings


def read_lef(paths):
    """Return {master: (class, width, height)} from LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or not size:
                raise RuntimeError(f"{path}: {match.group(1)} has no CLASS or SIZE")
            masters[match.group(1)] = (kind.group(1).strip(), float(size.group(1)), float(size.group(2)))
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": [], "pins": {}, "blockages": [], "nets": {}, "special_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"].append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "placed": bool(place),
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None})

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match or "SPECIAL" in match.group(3):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        design["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None}

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            density = re.search(r"PARTIAL ([\d.]+)", match.group(1))
            design["blockages"].append({
                "density": float(density.group(1)) if density else 0.0,
                "box": [float(v) / units for v in match.groups()[1:]]})

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)\s+\d+", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2)
        design["nets"][match.group(1).replace("\\", "")] = {
            "pins": [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body))}
    return design


def box_of(component, masters):
    _, width, height = masters[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def layer_index(name):
    if name not in LAYER_ORDER:
        raise RuntimeError(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


def find_macro(macros, pattern, report):
    found = [m for m in macros if re.search(pattern, m["name"])]
    report.check(f"macro {pattern}", len(found) == 1, f"{len(found)} instance(s) match")
    return found[0] if len(found) == 1 else None


def pin_side(pin, die):
    if pin["x"] is None:
        return "unplaced"
    sides = {"west": abs(pin["x"] - die[0]), "east": abs(pin["x"] - die[2]),
             "south": abs(pin["y"] - die[1]), "north": abs(pin["y"] - die[3])}
    side = min(sides, key=sides.get)
    return side if sides[side] <= 1.0 else "inside"


def check_common(design, settings, masters, report, stage, block_chains):
    die, core = design["die"], settings["core_area"]
    report.check("die", all(abs(a - b) < 0.01 for a, b in zip(die, settings["die_area"])),
                 f"DEF {die[2]:.2f} x {die[3]:.2f} um, setup {settings['die_area'][2]:.2f} x "
                 f"{settings['die_area'][3]:.2f} um")

    cells = [c for c in design["components"] if masters.get(c["master"], ("",))[0].startswith("CORE")]
    macros = [c for c in design["components"] if masters.get(c["master"], ("",))[0].startswith("BLOCK")]
    unknown = [c["master"] for c in design["components"] if c["master"] not in masters]
    report.check("masters", not unknown, f"{len(unknown)} instance(s) of unknown masters {sorted(set(unknown))[:5]}")

    # Macro orientation and position
    for macro in macros:
        report.check(f"orientation {macro['name']}", macro["orient"] in UPRIGHT,
                     f"{macro['orient']} (upright: R0, MX, MY or R180)")
        inside = macro["placed"] and all([box_of(macro, masters)[0] >= core[0] - 1e-6,
                                          box_of(macro, masters)[1] >= core[1] - 1e-6,
                                          box_of(macro, masters)[2] <= core[2] + 1e-6,
                                          box_of(macro, masters)[3] <= core[3] + 1e-6])
        report.check(f"inside core {macro['name']}", inside, "placed within the core")

    # Keep-outs around every macro
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    placed = [c for c in cells if c["placed"]]
    if stage != "floorplan":
        report.check("cells placed", len(placed) == len(cells), f"{len(placed)} of {len(cells)} standard cells placed")
    for macro in macros:
        box = box_of(macro, masters)
        keep_out = [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y]
        intruders = [c["name"] for c in placed if overlaps(box_of(c, masters), keep_out)]
        report.check(f"keep-out {macro['name']}", not intruders,
                     f"{len(intruders)} cell(s) within {halo_x} x {halo_y} um of it {intruders[:3]}")

    # Routing and supply layers of the settings and of the DEF
    top = "Metal5" if settings["design"] == "evb_slice" else "TopMetal1"
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        report.check(f"{key}", layer_index(high) <= layer_index(top) and layer_index(low) >= 0,
                     f"{settings[key]}, highest allowed {top}")
    report.check("supply pin layers", settings["supply_pin_layers"] == ["TopMetal1"],
                 f"{' '.join(settings['supply_pin_layers'])}, expected TopMetal1")
    special = sorted(design["special_layers"], key=layer_index)
    report.check("supply wires", not special or layer_index(special[-1]) <= layer_index("TopMetal1"),
                 f"on {' '.join(special) or 'no layer'}, highest allowed TopMetal1")
    routed = set()
    for net in design["nets"].values():
        routed |= {layer for layer in net["layers"] if layer in LAYER_ORDER}
    routed = sorted(routed, key=layer_index)
    report.check("signal wires", not routed or layer_index(routed[-1]) <= layer_index(top),
                 f"on {' '.join(routed) or 'no layer yet'}, highest allowed {top}")
    pin_layers = sorted({p["layer"] for p in design["pins"].values() if p["layer"]}, key=layer_index)
    report.check("pin layers", pin_layers and layer_index(pin_layers[-1]) <= layer_index(top),
                 f"on {' '.join(pin_layers)}, highest allowed {top}")

    # Scan flops, swapped after the floorplan
    if stage == "floorplan":
        report.check("scan flops", True, "not judged before the scan swap")
    else:
        plain = [c["name"] for c in cells if PLAIN_FLOP.match(c["master"])]
        scan = [c for c in cells if SCAN_FLOP.match(c["master"])]
        report.check("scan flops", not plain and scan,
                     f"{len(scan)} scan flops, {len(plain)} without scan {plain[:3]}")
        enabled = set()
        for net in design["nets"].values():
            enabled |= {inst for inst, pin in net["pins"] if pin == "SCE"}
        open_enable = [c["name"] for c in scan if c["name"] not in enabled]
        report.check("scan enable", not open_enable,
                     f"{len(open_enable)} scan flop(s) with SCE open {open_enable[:3]}")

    # Scan chains, from each scan input through scan data and Q to its scan output
    if stage != "floorplan":
        check_chains(design, settings, cells, report, block_chains)

    # Utilization by the specification's definition
    counted = [c for c in cells if not NOT_COUNTED.match(c["master"])]
    cell_area = sum(masters[c["master"]][1] * masters[c["master"]][2] for c in counted)
    sram_area = sum(area(box_of(m, masters)) for m in macros if m["master"] in settings["sram_masters"])
    block_area = sum(area(box_of(m, masters)) for m in macros if m["master"] not in settings["sram_masters"])
    free = area(core) - sram_area - block_area
    utilization = 100.0 * cell_area / free
    detail = (f"{utilization:.1f}% = {cell_area:,.0f} um2 of cells / ({area(core):,.0f} um2 core less "
              f"{sram_area:,.0f} um2 of SRAMs and {block_area:,.0f} um2 of blocks)")
    if settings["design"] != "evb_slice" or stage == "floorplan":
        report.check("utilization", True, detail + ", no target at this level or stage")
    elif stage == "placed":
        low, high = PLACED_BAND_PCT
        report.check("utilization", low <= utilization <= high,
                     detail + f", placed target {low:.0f} to {high:.0f}% before the tree and repair")
    else:
        report.check("utilization", abs(utilization - SLICE_UTILIZATION_PCT) <= FINAL_TOLERANCE_PCT,
                     detail + f", target {SLICE_UTILIZATION_PCT:.0f} +/- {FINAL_TOLERANCE_PCT:.0f}%")
    return cells, macros


def walk_chains(design, starts, block_chains):
    """Follow each scan input through scan data, Q and the blocks' chains to a scan output.

    Return {scan input: (scan output or None, flops, flops inside blocks, fault)} and the flops passed."""
    masters = {c["name"]: c["master"] for c in design["components"]}
    net_of, loads = {}, {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            loads.setdefault(name, []).append((inst, pin))
    seen, entered, results = set(), set(), {}
    for scan_in in starts:
        net, length, inside, end, fault = net_of.get(("PIN", scan_in)), 0, 0, None, ""
        while net and not fault:
            found, queue, visited = [], [net], {net}
            while queue:
                current = queue.pop()
                for inst, pin in loads.get(current, []):
                    master = masters.get(inst, "")
                    if pin == "SCD":
                        found.append(("flop", inst, pin))
                    elif pin == "A" and REPEATER.match(master):
                        for output in ("X", "Y"):
                            following = net_of.get((inst, output))
                            if following and following not in visited:
                                visited.add(following)
                                queue.append(following)
                    elif inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("port", inst, pin))
                    elif pin in block_chains.get(master, {}):
                        found.append(("block", inst, pin))
            if len(found) != 1:
                fault = f"after {length} flops, {len(found)} scan inputs follow {[f[1:] for f in found[:2]]}"
                break
            kind, inst, pin = found[0]
            if (kind == "flop" and inst in seen) or (kind == "block" and (inst, pin) in entered):
                fault = f"after {length} flops, {inst} {pin} is reached a second time"
                break
            if kind == "port":
                end = pin
                break
            if kind == "flop":
                seen.add(inst)
                length += 1
                net = net_of.get((inst, "Q"))
                continue
            entered.add((inst, pin))
            out_pin, flops = block_chains[masters[inst]][pin]
            length += flops
            inside += flops
            net = net_of.get((inst, out_pin))
        if not end and not fault:
            fault = f"ends after {length} flops without reaching a scan output"
        results[scan_in] = (end, length, inside, fault)
    return results, seen


def block_chain_table(paths):
    """Return {master: {scan input pin: (scan output pin, flops)}} from the DEFs of hardened blocks."""
    table = {}
    for path in paths:
        design = read_def(path)
        with open(path) as handle:
            master = re.search(r"^DESIGN\s+(\S+)\s*;", handle.read(), re.M).group(1)
        starts = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=natural)
        results, _ = walk_chains(design, starts, {})
        table[master] = {}
        for scan_in, (end, length, _, fault) in results.items():
            if fault:
                raise RuntimeError(f"{path}: chain {scan_in} {fault}")
            table[master][scan_in] = (end, length)
    return table


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_chains(design, settings, cells, report, block_chains):
    words = settings["scan_chains"]
    domain_of, pairs, domain = {}, [], ""
    for i, word in enumerate(words):
        if not word.startswith("scan_"):
            domain = word
        elif word.startswith("scan_in") and i + 1 < len(words) and words[i + 1].startswith("scan_out"):
            pairs.append((word, words[i + 1]))
            domain_of[word] = domain
    results, seen = walk_chains(design, [scan_in for scan_in, _ in pairs], block_chains)
    lengths = {}
    for scan_in, scan_out in pairs:
        end, length, inside, fault = results[scan_in]
        if not fault and end != scan_out:
            fault = f"{length} flops to {end}, expected {scan_out}"
        detail = f"{length} flops to {scan_out}"
        if inside:
            detail += f", {inside} of them in a block and {length - inside} at this level"
        report.check(f"chain {scan_in}", not fault, fault or detail)
        lengths.setdefault(domain_of[scan_in], []).append(length)
    for domain, counts in lengths.items():
        spread = max(counts) - min(counts)
        report.check(f"chain balance {domain}", spread <= MAX_CHAIN_SPREAD,
                     f"{len(counts)} chain(s) of {min(counts)} to {max(counts)} flops, "
                     f"at most {MAX_CHAIN_SPREAD} apart")
    scan = {c["name"] for c in cells if SCAN_FLOP.match(c["master"])}
    report.check("chains", scan <= seen, f"{len(seen)} of {len(scan)} scan flops on the chains")


def pin_band(macro, masters, design, settings, report):
    """A partial blockage must lie in front of the macro's pin side."""
    box = box_of(macro, masters)
    facing_south = macro["orient"] in PINS_SOUTH
    edge = box[1] - settings["macro_halo_y"] if facing_south else box[3] + settings["macro_halo_y"]
    bands = [b for b in design["blockages"] if 0 < b["density"] < 100
             and abs((b["box"][3] if facing_south else b["box"][1]) - edge) < 0.01
             and b["box"][0] <= box[0] + 0.01 and b["box"][2] >= box[2] - 0.01]
    report.check(f"pin band {macro['name']}", len(bands) == 1,
                 f"{len(bands)} partial blockage(s) across its pin side")


def check_slice(design, settings, masters, report, stage, block_chains):
    die, core = design["die"], settings["core_area"]
    cells, macros = check_common(design, settings, masters, report, stage, block_chains)
    west = find_macro(macros, r"hit_ram0", report)
    east = find_macro(macros, r"hit_ram1", report)
    index = find_macro(macros, r"index_ram", report)
    if not (west and east and index):
        return
    west_box, east_box, index_box = (box_of(m, masters) for m in (west, east, index))
    report.check("hit SRAMs", west["orient"] in PINS_SOUTH and east["orient"] in PINS_SOUTH
                 and abs(west_box[3] - core[3]) < 0.01 and abs(east_box[3] - core[3]) < 0.01
                 and west_box[2] <= east_box[0],
                 f"{west['orient']} and {east['orient']} on the north edge, channel 2k west, pins facing south")
    report.check("index SRAM", index["orient"] in PINS_NORTH and abs(index_box[1] - core[1]) < 0.01,
                 f"{index['orient']} on the south edge, pins facing north")
    for macro in (west, east, index):
        pin_band(macro, masters, design, settings, report)

    wrong = []
    for name, pin in sorted(design["pins"].items()):
        side = pin_side(pin, die)
        if name.startswith("hit"):
            if side != "north" or not west_box[2] <= pin["x"] <= east_box[0]:
                wrong.append(f"{name} on the {side} edge, expected the north edge between the hit SRAMs")
        elif side != "south" or index_box[0] <= pin["x"] <= index_box[2]:
            wrong.append(f"{name} on the {side} edge, expected the south edge beside the index SRAM")
    pin_report(design, wrong, report)


def check_top(design, settings, masters, report, stage, block_chains):
    die, core = design["die"], settings["core_area"]
    cells, macros = check_common(design, settings, masters, report, stage, block_chains)
    slices = [find_macro(macros, rf"u_slice{k}$", report) for k in range(4)]
    rams = [find_macro(macros, rf"event_ram{k}", report) for k in range(2)]
    if None in slices or None in rams:
        return
    boxes = [box_of(s, masters) for s in slices]
    report.check("slice row", all(s["orient"] == "N" for s in slices)
                 and all(abs(b[1] - boxes[0][1]) < 0.01 for b in boxes)
                 and all(boxes[k][2] <= boxes[k + 1][0] for k in range(3)),
                 "four upright slices in one row, slice 0 at the west")
    channels = [boxes[k + 1][0] - boxes[k][2] for k in range(3)]
    report.check("slice channels", max(channels) <= MAX_CHANNEL_UM,
                 f"{', '.join(f'{c:.2f}' for c in channels)} um, at most {MAX_CHANNEL_UM:.0f}")
    plain = [[boxes[k][2], boxes[k][1], boxes[k + 1][0], boxes[k][3]] for k in range(3)]
    intruders = [c["name"] for c in cells if c["placed"] and any(overlaps(box_of(c, masters), p) for p in plain)]
    report.check("plain channels", not intruders, f"{len(intruders)} cell(s) between the slices {intruders[:3]}")

    ram_boxes = [box_of(r, masters) for r in rams]
    report.check("event SRAMs", all(r["orient"] in PINS_NORTH for r in rams)
                 and all(abs(b[1] - core[1]) < 0.01 for b in ram_boxes) and ram_boxes[0][2] <= ram_boxes[1][0],
                 f"{rams[0]['orient']} and {rams[1]['orient']} on the south edge, pins facing north")
    band = boxes[0][1] - max(b[3] for b in ram_boxes)
    report.check("logic band", band >= TOP_BAND_UM,
                 f"{band:.1f} um between the event SRAM pins and the slices, at least {TOP_BAND_UM:.0f}")
    for ram in rams:
        pin_band(ram, masters, design, settings, report)

    column_x = {}
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        side = pin_side(pin, die)
        hit = re.match(r"hit(\d)_", name)
        if hit:
            channel = int(hit.group(1))
            column_x.setdefault(channel, []).append(pin["x"] or 0.0)
            if side != "north" or not boxes[channel // 2][0] <= pin["x"] <= boxes[channel // 2][2]:
                wrong.append(f"{name} on the {side} edge, expected the north edge above slice {channel // 2}")
        elif name.startswith("link_"):
            if side != "south" or pin["x"] < ram_boxes[1][2]:
                wrong.append(f"{name} on the {side} edge, expected the south edge east of the event SRAMs")
        elif side != "west":
            wrong.append(f"{name} on the {side} edge, expected the west edge")
    pin_report(design, wrong, report)
    ordered = len(column_x) == 8 and all(max(column_x[c]) < min(column_x[c + 1]) for c in range(7))
    report.check("hit channel order", ordered, "channels 0 to 7 from west to east on the north edge")


def pin_report(design, wrong, report):
    report.check("pin sides", not wrong, f"{len(wrong)} of {len(design['pins'])} signal pins on the wrong side")
    for line in wrong[:10]:
        print(f"     {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=["evb_slice", "imola_evb"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed", "final"], default="placed")
    parser.add_argument("--block-def", action="append", default=[],
                        help="DEF of a hardened block, whose scan chains the level's chains run through")
    args = parser.parse_args()

    try:
        settings = read_settings(args.block)
        lefs = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(KIT, "sg13g2_sram", "lef", f"{m}.lef") for m in settings["sram_masters"]]
        lefs += [f"{view}.lef" for view in settings["block_views"]]
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        block_chains = block_chain_table(args.block_def)
    except (OSError, RuntimeError, AttributeError) as error:
        print(f"check_floorplan: ERROR {error}")
        return 2

    print(f"check_floorplan: {args.block} from {args.def_file}, stage {args.stage}")
    report = Report()
    if args.block == "evb_slice":
        check_slice(design, settings, masters, report, args.stage, block_chains)
    else:
        check_top(design, settings, masters, report, args.stage, block_chains)
    if report.failed:
        print(f"check_floorplan: FAIL, {len(report.failed)} of {report.count} checks failed")
        return 1
    print(f"check_floorplan: PASS, {report.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
