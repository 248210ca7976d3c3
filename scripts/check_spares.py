#!/usr/bin/env python3
"""Spare cell check and inventory"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

GROUP = Counter({"sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_inv_2": 2, "sg13g2_a21oi_2": 1,
                 "sg13g2_mux2_2": 1, "sg13g2_xor2_1": 1, "sg13g2_buf_4": 1, "sg13g2_sdfrbp_2": 1,
                 "sg13g2_tielo": 3, "sg13g2_tiehi": 1})
LOW_INPUTS = {"sg13g2_nand2_2": ["A", "B"], "sg13g2_nor2_2": ["A", "B"], "sg13g2_inv_2": ["A"],
              "sg13g2_a21oi_2": ["A1", "A2", "B1"], "sg13g2_mux2_2": ["A0", "A1", "S"], "sg13g2_xor2_1": ["A", "B"],
              "sg13g2_buf_4": ["A"], "sg13g2_sdfrbp_2": ["D"]}
HIGH_INPUTS = {"sg13g2_sdfrbp_2": ["RESET_B"]}
TIE_LOADS = 8
CLOCK_PORTS = {"core_clk": "core", "link_clk": "link"}
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
SPARE = re.compile(r"^spare(\d+)_(\w+)$")
UNIT_REACH_UM = 100.0
UNIT_GROUPS = 2


def read_options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=["evb_slice", "imola_evb"])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--placed", required=True, help="groups as the spare stage placed them")
    parser.add_argument("--block-def", action="append", default=[], help="DEF of a hardened block on the chains")
    parser.add_argument("--reach", type=float, required=True, help="reach of a group in um")
    parser.add_argument("--pin-band", type=float, required=True,
                        help="depth in um of the pin bands along the die edges, whose cells the reach leaves out")
    parser.add_argument("--unit", action="append", default=[], help="unit with two groups within 100 um")
    parser.add_argument("--inventory", help="inventory to write")
    return parser.parse_args()


def trace_root(net, drivers, inputs, masters):
    """Walk a net back through buffers and inverter pairs to a port; return (port, cells passed) or
    (None, reason)."""
    passed = []
    inverted = False
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, f"net {net} has no driver"
        inst, pin = driver
        if inst == "PIN":
            if inverted:
                return None, f"{pin} arrives inverted"
            return pin, passed
        master = masters.get(inst, "")
        if re.match(r"^sg13g2_inv_\d+$", master):
            inverted = not inverted
        elif not re.match(r"^sg13g2_buf_\d+$", master):
            return None, f"{inst} ({master}) drives {net}"
        passed.append(inst)
        net = inputs.get((inst, "A"))
        if net is None:
            return None, f"{inst} has no input net"
    return None, "no port within 64 stages"


def main():
    options = read_options()
    try:
        design = check_floorplan.read_def(options.def_file)
        settings = check_floorplan.read_settings(options.block)
        block_chains = check_floorplan.block_chain_table(options.block_def)
        with open(options.placed) as handle:
            placed = {line.split()[0] for line in handle if line.strip()}
    except (OSError, RuntimeError, AttributeError) as error:
        print(f"check_spares: ERROR {error}")
        return 2
    print(f"check_spares: {options.block} from {options.def_file}, {len(placed)} groups placed by the spare stage")
    report = check_floorplan.Report()

    # Nets: driver and loads of each, and the net on each pin, leaving out the wires' coordinates
    for net in design["nets"].values():
        net["pins"] = [(inst, pin) for inst, pin in net["pins"] if not re.match(r"^[-\d*]+$", inst)]
    masters = {c["name"]: c["master"] for c in design["components"]}
    drivers, net_of = {}, {}
    outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if (inst == "PIN" and not pin.startswith("scan_out") and pin not in ("link_valid", "link_last")
                    and not pin.startswith("link_data")) or pin in outputs:
                drivers.setdefault(name, (inst, pin))

    # Groups and their content
    groups = {}
    for component in design["components"]:
        found = SPARE.match(component["name"])
        if found:
            groups.setdefault(f"spare{found.group(1)}", []).append(component)
    report.check("groups", set(groups) == placed,
                 f"{len(groups)} groups in the layout, {len(placed)} placed by the spare stage"
                 + (f", missing {sorted(placed - set(groups))[:4]}" if placed - set(groups) else "")
                 + (f", unexpected {sorted(set(groups) - placed)[:4]}" if set(groups) - placed else ""))
    incomplete, ties_bad, tied_wrong, unplaced = [], [], [], []
    for name, members in sorted(groups.items()):
        content = Counter(c["master"] for c in members)
        if content != GROUP:
            incomplete.append(f"{name}: {dict(content - GROUP) or ''} {dict(GROUP - content) or ''}".strip())
        unplaced += [c["name"] for c in members if not c["placed"]]
        member_names = {c["name"] for c in members}
        for component in members:
            master = component["master"]
            for pins, tie in ((LOW_INPUTS.get(master, []), "sg13g2_tielo"), (HIGH_INPUTS.get(master, []), "sg13g2_tiehi")):
                for pin in pins:
                    driver = drivers.get(net_of.get((component["name"], pin)))
                    if driver is None or driver[0] not in member_names or masters.get(driver[0]) != tie:
                        tied_wrong.append(f"{component['name']}/{pin}")
            if master in ("sg13g2_tielo", "sg13g2_tiehi"):
                net = net_of.get((component["name"], "L_LO" if master == "sg13g2_tielo" else "L_HI"))
                loads = [pin for pin in design["nets"].get(net, {"pins": []})["pins"] if pin[0] != component["name"]]
                if len(loads) > TIE_LOADS or any(inst not in member_names for inst, _ in loads):
                    ties_bad.append(f"{component['name']} drives {len(loads)} pins")
    report.check("group content", not incomplete,
                 f"{len(groups) - len(incomplete)} of {len(groups)} groups hold 2 NAND2, 2 NOR2, 2 INV, AOI21, MUX2, "
                 f"XOR2, BUF, the scan flop, 3 tielo and 1 tiehi" + (f"; {incomplete[:3]}" if incomplete else ""))
    report.check("ties", not ties_bad and not tied_wrong,
                 f"{sum(GROUP['sg13g2_tielo'] + GROUP['sg13g2_tiehi'] for _ in groups)} ties of "
                 f"{len(groups)} groups, at most {TIE_LOADS} inputs each, every gate input and D low, reset high"
                 + (f"; {(ties_bad + tied_wrong)[:4]}" if ties_bad or tied_wrong else ""))
    report.check("placed", not unplaced, f"{len(unplaced)} spare cells unplaced {unplaced[:4]}")

    # Keep-outs: no group in a placement blockage (the pin bands) or a macro's halo
    halo_x, halo_y = settings["macro_halo_x"], settings["macro_halo_y"]
    lefs = [os.path.join(check_floorplan.PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(check_floorplan.KIT, "sg13g2_sram", "lef", f"{m}.lef") for m in settings["sram_masters"]]
    lefs += [f"{view}.lef" for view in settings["block_views"]]
    lef = check_floorplan.read_lef(lefs)
    macros = [c for c in design["components"] if c["master"] in lef and lef[c["master"]][0].startswith("BLOCK")]
    inside = []
    for name, members in groups.items():
        for component in members:
            x, y = component["x"], component["y"]
            for blockage in design["blockages"]:
                x0, y0, x1, y1 = blockage["box"]
                if x0 <= x <= x1 and y0 <= y <= y1:
                    inside.append(f"{component['name']} in a placement blockage")
            for macro in macros:
                x0, y0, x1, y1 = check_floorplan.box_of(macro, lef)
                if x0 - halo_x <= x <= x1 + halo_x and y0 - halo_y <= y <= y1 + halo_y:
                    inside.append(f"{component['name']} by {macro['name']}")
    report.check("keep-outs", not inside, f"{len(inside)} spare cells in a pin band, a macro or its halo {inside[:3]}")

    # Flops: ungated clock of a domain, scan enable on scan_en, and a chain
    flops = {name: next((c for c in members if c["master"] == "sg13g2_sdfrbp_2"), None)
             for name, members in groups.items()}
    inputs = {(inst, pin): net for (inst, pin), net in net_of.items() if pin == "A"}
    domains, clock_bad, enable_bad = {}, [], []
    for name, flop in sorted(flops.items()):
        if flop is None:
            continue
        root, passed = trace_root(net_of.get((flop["name"], "CLK")), drivers, inputs, masters)
        if root not in CLOCK_PORTS:
            clock_bad.append(f"{flop['name']}: {passed}")
        else:
            domains[name] = (CLOCK_PORTS[root], len(passed))
        root, passed = trace_root(net_of.get((flop["name"], "SCE")), drivers, inputs, masters)
        if root != "scan_en":
            enable_bad.append(f"{flop['name']}: {passed}")
    counts = Counter(domain for domain, _ in domains.values())
    report.check("flop clocks", not clock_bad,
                 f"{len(domains)} spare flops on the buffered, ungated core_clk ({counts['core']}) or link_clk "
                 f"({counts['link']})" + (f"; {clock_bad[:3]}" if clock_bad else ""))
    report.check("flop scan enable", not enable_bad, f"{len(flops) - len(enable_bad)} spare flops with SCE on scan_en"
                 + (f"; {enable_bad[:3]}" if enable_bad else ""))
    words = settings["scan_chains"]
    starts = [word for word in words if word.startswith("scan_in")]
    chain_of = {}
    for start in starts:
        results, seen = check_floorplan.walk_chains(design, [start], block_chains)
        end, _, _, fault = results[start]
        for inst in seen:
            chain_of[inst] = (start, end, fault)
    off_chain = [flop["name"] for flop in flops.values() if flop and (flop["name"] not in chain_of
                                                                      or chain_of[flop["name"]][2])]
    report.check("flop chains", not off_chain,
                 f"{len(flops) - len(off_chain)} of {len(flops)} spare flops on a chain" + (f"; off {off_chain[:4]}"
                                                                                              if off_chain else ""))

    # Reach: the largest Manhattan distance from a placed logic cell to the nearest group's centre
    centres = {}
    for name, members in groups.items():
        centres[name] = (sum(c["x"] for c in members) / len(members), sum(c["y"] for c in members) / len(members))
    cells = [c for c in design["components"] if c["placed"] and not SPARE.match(c["name"])
             and c["master"] in lef and lef[c["master"]][0].startswith("CORE") and not NOT_LOGIC.match(c["master"])
             and "WELLTAP" not in lef[c["master"]][0] and "SPACER" not in lef[c["master"]][0]]
    x0, y0, x1, y1 = design["die"]
    band = options.pin_band + 0.005

    def in_band(component):
        return (component["x"] <= x0 + band or component["x"] >= x1 - band or component["y"] <= y0 + band
                or component["y"] >= y1 - band)

    port_buffers = [c for c in cells if in_band(c)]
    logic = [c for c in cells if not in_band(c)]
    worst, worst_cell = 0.0, ""
    points = list(centres.values())
    for component in logic:
        distance = min(abs(component["x"] - x) + abs(component["y"] - y) for x, y in points) if points else 1e9
        if distance > worst:
            worst, worst_cell = distance, component["name"]
    report.check("reach", worst <= options.reach,
                 f"every one of {len(logic)} logic cells within {worst:.1f} um of a group's centre "
                 f"(farthest {worst_cell}), at most {options.reach:.0f} um")
    buffer_worst = max((min(abs(c["x"] - x) + abs(c["y"] - y) for x, y in points) for c in port_buffers),
                       default=0.0) if points else 0.0
    print(f"check_spares: largest distance {worst:.1f} um; {len(port_buffers)} cells in the pin bands along the die "
          f"edges left out, where no group may stand, the farthest {buffer_worst:.1f} um from a group")

    # Units with two groups within 100 um of their cells' centre
    for unit in options.unit:
        cells = [c for c in logic if c["name"].startswith(unit + ".")]
        if not cells:
            report.check(f"unit {unit}", False, "no cell of the unit")
            continue
        x = sum(c["x"] for c in cells) / len(cells)
        y = sum(c["y"] for c in cells) / len(cells)
        near = sorted(name for name, (gx, gy) in centres.items() if abs(gx - x) + abs(gy - y) <= UNIT_REACH_UM)
        link = [name for name in near if domains.get(name, ("",))[0] == "link"]
        report.check(f"unit {unit}", len(near) >= UNIT_GROUPS,
                     f"{len(near)} groups within {UNIT_REACH_UM:.0f} um of its centre {near[:4]}"
                     + (f", {len(link)} on link_clk" if link else ""))

    # Inventory: instance, cell, place, clock domain and chain of every spare
    area = sum(lef[c["master"]][1] * lef[c["master"]][2] for members in groups.values() for c in members
               if c["master"] in lef)
    cells_count = sum(len(members) for members in groups.values())
    print(f"check_spares: {len(groups)} groups, {cells_count} cells, {area:.0f} um2")
    if options.inventory:
        lines = [f"# Spare cells of {options.block}, generated by scripts/check_spares.py from the routed DEF",
                 "# instance\tcell\tx_um\ty_um\tclock_domain\tchain"]
        for name in sorted(groups, key=lambda value: int(value[5:])):
            domain = domains.get(name, ("-",))[0]
            for component in sorted(groups[name], key=lambda c: c["name"]):
                chain = "-"
                if component["master"] == "sg13g2_sdfrbp_2" and component["name"] in chain_of:
                    chain = f"{chain_of[component['name']][0]} to {chain_of[component['name']][1]}"
                lines.append(f"{component['name']}\t{component['master']}\t{component['x']:.2f}\t{component['y']:.2f}\t"
                             f"{domain}\t{chain}")
        with open(options.inventory, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"check_spares: inventory of {cells_count} cells in {options.inventory}")
    if report.failed:
        print(f"check_spares: FAIL, {len(report.failed)} of {report.count} checks failed")
        return 1
    print(f"check_spares: PASS, {report.count} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
