#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py
# Streams the routed DEF and merges the cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEFs
    # are given here by absolute path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # The DEF reader makes each master an abstract from its LEF. These are
    # emptied, and the cell layouts read next fill them by name. Via cells
    # are the routing's own and stay.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            masters.add(cell.name)
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = sorted(name for name in masters
                   if layout.cell(name).is_empty() and not any(name.startswith(prefix) for prefix in args.allow_empty))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} masters have no layout, such as {empty[0]}")

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"merge_gds: {len(masters)} masters, written to {args.out}")


if __name__ == "__main__":
    main()
