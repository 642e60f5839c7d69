#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and blocks' layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing input {path}")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: the DEF has no cell {args.top}")

    # The DEF reader makes the cells from their LEF views; the layouts replace
    # them. Via cells come from the DEF itself and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.name == args.top or cell.name.startswith("VIA_"):
            continue
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds_merge: {cell.name} has no layout (allowed)")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out} ({sum(1 for _ in merged.each_cell())} cells)")


if __name__ == "__main__":
    main()
