#!/usr/bin/env python3
"""Channels between the slices"""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
SRAM_LEFS = [os.path.join(KIT, "sg13g2_sram", "lef", f"{name}.lef")
             for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
SLICE_LEF = "build/evb_slice/views/evb_slice.lef"
SLICE_MASTER = "evb_slice"
SLICES = 4
MAX_CHANNEL_UM = 30.0
TURNED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^(?:MACRO|SITE)\s+(\S+)[ \t]*$(.*?)^END\s+\1[ \t]*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if not size:
                raise CheckError(f"{path}: {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Return the units, die, rows and placed components of a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    rows = []
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append({"name": row.group(1), "site": row.group(2), "x": int(row.group(3)) / scale,
                     "y": int(row.group(4)) / scale, "count_x": int(row.group(6)), "count_y": int(row.group(7)),
                     "step_x": int(row.group(8)) / scale, "step_y": int(row.group(9)) / scale})
    components = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise CheckError(f"{path}: unreadable component {statement.strip()[:80]!r}")
        placement = PLACEMENT.search(match.group(3))
        components.append({"name": match.group(1), "master": match.group(2),
                           "x": int(placement.group(2)) / scale if placement else None,
                           "y": int(placement.group(3)) / scale if placement else None,
                           "orient": placement.group(4) if placement else None})
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} were read")
    die_box = [int(value) / scale for value in die.groups()]
    return die_box, rows, components


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(box, area):
    return min(box[2], area[2]) - max(box[0], area[0]) > 1e-6 and min(box[3], area[3]) - max(box[1], area[1]) > 1e-6


def row_box(row, sizes):
    width, height = sizes[row["site"]]
    return [row["x"], row["y"], row["x"] + row["step_x"] * (row["count_x"] - 1) + width,
            row["y"] + max(row["step_y"] * (row["count_y"] - 1), 0.0) + height]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--slice-lef", default=SLICE_LEF)
    parser.add_argument("--max", type=float, default=MAX_CHANNEL_UM, help="largest channel in um")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_channels: ERROR {error}")
        print("check_channels: FAIL (the check could not run)")
        return 2
    if faults:
        print(f"check_channels: FAIL {faults} faults in {args.def_file}")
        return 1
    print(f"check_channels: PASS every channel is plain and at most {args.max:.0f} um wide")
    return 0


def check(args):
    faults = 0
    print(f"check_channels: reading {args.def_file}")
    sizes = read_lef_sizes(CELL_LEFS + SRAM_LEFS + [args.slice_lef])
    die, rows, components = read_def(args.def_file)
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}")
    unplaced = [c["name"] for c in components if c["x"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} components are not placed, first {unplaced[0]}")
    if not rows:
        raise CheckError("the DEF has no rows to give the core area")

    # Take the core as the rows' outline
    row_boxes = [row_box(row, sizes) for row in rows]
    core = [min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes)]
    print(f"check_channels: core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um from "
          f"{len(rows)} rows, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Find the slices and order them west to east
    slices = sorted((c for c in components if c["master"] == SLICE_MASTER), key=lambda c: c["x"])
    if len(slices) != SLICES:
        raise CheckError(f"{len(slices)} {SLICE_MASTER} instances, expected {SLICES}")
    boxes = [box_of(c, sizes) for c in slices]
    for component, box in zip(slices, boxes):
        print(f"check_channels: {component['name']} {component['orient']} at {box[0]:.2f} {box[1]:.2f}, "
              f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
    if any(abs(box[1] - boxes[0][1]) > 1e-3 or abs(box[3] - boxes[0][3]) > 1e-3 for box in boxes):
        faults += 1
        print("check_channels: FAIL the slices do not stand in one row")

    # List the channels: between neighbours, and from the outer slices to the core's west and east edges
    low = max(box[1] for box in boxes)
    high = min(box[3] for box in boxes)
    channels = [(f"core west edge to {slices[0]['name']}", core[0], boxes[0][0])]
    for index in range(SLICES - 1):
        channels.append((f"{slices[index]['name']} to {slices[index + 1]['name']}", boxes[index][2],
                         boxes[index + 1][0]))
    channels.append((f"{slices[-1]['name']} to core east edge", boxes[-1][2], core[2]))

    # Check each channel's width and that no cell or row stands in it
    others = [c for c in components if c["master"] != SLICE_MASTER]
    for name, west, east in channels:
        width = round(east - west, 4) + 0.0
        area = [west, low, east, high]
        cells = [c["name"] for c in others if overlaps(box_of(c, sizes), area)] if width > 0 else []
        in_rows = [row["name"] for row, box in zip(rows, row_boxes) if overlaps(box, area)] if width > 0 else []
        problems = []
        if width < -1e-6:
            problems.append("the slices overlap")
        if width > args.max + 1e-6:
            problems.append(f"wider than {args.max:.0f} um")
        if cells:
            problems.append(f"{len(cells)} cells in it, first {cells[0]}")
        if in_rows:
            problems.append(f"{len(in_rows)} rows in it, first {in_rows[0]}")
        status = "FAIL" if problems else "ok"
        faults += 1 if problems else 0
        detail = "; ".join(problems) if problems else "plain"
        print(f"check_channels: {status} {name}: {width:.2f} um, {detail}")

    # Report the gap above the slices, which holds rows for the top's own cells and is no plain channel
    north = core[3] - high
    print(f"check_channels: north gap {north:.2f} um above the slices holds rows, so it is not counted as a channel")
    return faults


if __name__ == "__main__":
    sys.exit(main())
