"""Streams a routed DEF to GDS with KLayout, merging the cells' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

MACRO_NAME = re.compile(r"^\s*(?:MACRO|FOREIGN)\s+(\S+)", re.M)
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", re.M)
EXTENDED_POINT = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+\s+-?\d+\s*\)")
WIRE_START = re.compile(r"(?:\bNEW|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD))\s")
WIRE_END = re.compile(r"\bNEW\s|[+;]")
WIRE_TOKEN = re.compile(r"\(([^)]*)\)|\b(RECT|VIRTUAL)\b")


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            names.update(MACRO_NAME.findall(lef.read()))
    return names


def extended_points(def_file, dbu):
    """Points of the routed nets that carry their own end extension, in layout units."""
    with open(def_file, errors="replace") as handle:
        text = handle.read()
    scale = 1 / (int(UNITS.search(text)[1]) * dbu)
    start = text.find("\nNETS ")
    if start < 0:
        return []
    end = text.find("\nEND NETS", start)

    heads = set()
    for match in EXTENDED_POINT.finditer(text, start, end):
        net = text.rfind(";", start, match.start())
        heads.add(max((wire.start() for wire in WIRE_START.finditer(text, net, match.start())), default=None))
    heads.discard(None)

    points = []
    for head in sorted(heads):
        tail = WIRE_END.search(text, head + 4, end)
        x = y = None
        after_rect = False
        for token in WIRE_TOKEN.finditer(text, head, tail.start() if tail else end):
            if token[2] or after_rect:
                after_rect = token[2] == "RECT"
                continue
            values = token[1].split()
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                points.append((round(x * scale), round(y * scale)))
    return points


def segment_boxes(path):
    points = list(path.each_point())
    half = path.width // 2
    boxes = []
    for index, (first, second) in enumerate(zip(points, points[1:])):
        if first == second:
            continue
        if first.x != second.x and first.y != second.y:
            return None
        begin = path.bgn_ext if index == 0 else half
        end = path.end_ext if index == len(points) - 2 else half
        if (second.x, second.y) < (first.x, first.y):
            first, second, begin, end = second, first, end, begin
        if first.y == second.y:
            boxes.append(db.Box(first.x - begin, first.y - half, second.x + end, first.y + half))
        else:
            boxes.append(db.Box(first.x - half, first.y - begin, first.x + half, second.y + end))
    return boxes


def split_joined_paths(layout, top, points):
    """Replaces each path of three or more points that ends on one of the points by a box for each segment."""
    probes = set(points)
    joined = {}
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        for x, y in probes:
            for shape in shapes.each_overlapping(db.Box(x - 1, y - 1, x + 1, y + 1)):
                if not shape.is_path() or shape.path.num_points() < 3:
                    continue
                ends = list(shape.path.each_point())[::shape.path.num_points() - 1]
                if any((end.x, end.y) == (x, y) for end in ends):
                    joined[(layer, str(shape.path), shape.prop_id)] = shape

    redrawn = 0
    for (layer, _, prop_id), shape in joined.items():
        boxes = segment_boxes(shape.path)
        if not boxes:
            continue
        shapes = top.shapes(layer)
        shapes.erase(shape)
        for box in boxes:
            if prop_id:
                shapes.insert(box, prop_id)
            else:
                shapes.insert(box)
        redrawn += 1
    return redrawn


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

    missing = [path for path in args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        sys.exit("\n".join(f"no file {path}" for path in missing))

    # KLayout takes a relative LEF path from the DEF's folder and skips a LEF
    # that it cannot find. Each macro of that LEF then becomes an empty cell
    # of no size, and its mirrored instances land one cell size off their
    # place, so the paths are made whole and every placed cell must be a macro.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"no cell {args.design} in {args.def_file}")

    macros = lef_macros(args.lef)
    unknown = sorted(layout.cell(index).name for index in top.each_child_cell()
                     if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in macros)
    if unknown:
        sys.exit("\n".join(f"cell {name} is placed but no LEF has it" for name in unknown))

    # KLayout draws a routed wire as one path when an end of it has its own
    # extension below half the width and its end segment is shorter than half
    # the width; the path's outline then cuts the end of the segment before.
    # No reader option splits it (joined_paths joins every wire), so the paths
    # ending on such a point are redrawn from their segments.
    redrawn = split_joined_paths(layout, top, extended_points(args.def_file, layout.dbu))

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
    print(f"wrote {args.out}: {merged.cells()} cells, {redrawn} joined wires redrawn as segments")


if __name__ == "__main__":
    main()
