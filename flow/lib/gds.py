#!/usr/bin/env python3
"""GDS merge"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit flow")
    parser.add_argument("--map", required=True, help="layer map of the kit flow")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells, macros and blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed design with the kit flow's layer map, naming every LEF by its full path,
    # because the technology file would look for them beside the DEF
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: ERROR the DEF holds no cell {args.top}")
        return 1
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

    # Empty the abstracts of the cells and macros, and mark them as placeholders for their layouts.
    # Vias that the DEF made stay as they are.
    abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
        cell.ghost_cell = True
        abstracts.append(cell.name)

    # Fill each placeholder from the first layout that holds it. A cell that is already drawn is kept,
    # so that a block's own copies of the kit cells do not add to those of the kit.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)
        print(f"gds: merged {path}")

    # Stop on a cell left without a layout
    empty = [name for name in abstracts if layout.cell(name).is_empty() or layout.cell(name).is_ghost_cell()]
    if empty:
        print(f"gds: ERROR {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    # Write the top and what it uses alone, without time stamps, so that the same design gives the same file
    selection = db.SaveLayoutOptions()
    selection.select_cell(top.cell_index())
    selection.gds2_write_timestamps = False
    layout.write(args.out, selection)
    print(f"gds: wrote {args.out}, {len(abstracts)} cells filled from their layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
