"""Streams a routed DEF to GDS with KLayout, merging the cells' layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty, a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, so nothing depends on the DEF's folder
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"no cell {args.design} in {args.def_file}")

    # Cell outlines from LEF give way to the real layouts, but the vias that
    # the DEF defines stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.design).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.design and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is not placed")
    if errors:
        sys.exit("\n".join(errors))

    # the Makefile writes to a temporary name, so the format is given
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    merged.write(args.out, options)
    print(f"wrote {args.out}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
