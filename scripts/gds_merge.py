#!/usr/bin/env python3
"""GDS of a routed DEF with the cells' layouts merged in, by KLayout's LEF/DEF reader."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    # Macros always from their layouts: a macro that has none comes out as an empty cell
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} gave no single top cell")

    # Every placed cell needs a layout, except those allowed to stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.add(cell.name)
    missing = sorted(name for name in empty if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(missing))

    layout.write(args.output)
    children = sum(1 for _ in top.each_child_cell())
    print(f"gds_merge: {args.output} with top cell {top.name}, {children} cell masters, "
          f"{len(empty)} without layout ({', '.join(sorted(empty)) or 'none'})")


if __name__ == "__main__":
    main()
