#!/usr/bin/env python3
"""GDS merge of a routed block"""

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the routed DEF
    # The LEF files are given with their full paths, because the technology
    # file counts its own from the DEF's folder and drops vias silently.
    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge: no cell {args.top} in the DEF")
        return 1

    # empty the cell abstracts
    # Vias stay, since the DEF reader draws each LEF via as a cell of its own.
    abstracts = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            abstracts += 1
    print(f"merge: {abstracts} cell abstracts emptied")

    # fill them from the libraries
    for gds in args.gds:
        print(f"merge: reading {gds}")
        layout.read(gds)

    # keep the top's tree only
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # count cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    empty_allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty_allowed.append(cell.name)
            else:
                print(f"merge: error: cell {cell.name} has no layout")
                errors += 1
    for name in empty_allowed:
        print(f"merge: cell {name} has no layout and stays a black box")
    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge: error: cell {cell.name} is not placed under {args.top}")
            errors += 1

    cells_used = sum(1 for cell in merged.each_cell()) - 1
    print(f"merge: {cells_used} cells below {args.top}, {len(empty_allowed)} black boxes, {errors} errors")
    if errors:
        return 1

    merged.write(args.out)
    print(f"merge: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
