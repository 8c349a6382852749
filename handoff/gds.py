#!/usr/bin/env python3
import argparse
import concurrent.futures
import re
import shutil
import sys

import klayout.db as db


def flat_difference(layout, cell, source, source_cell):
    """Layers on which two cells differ once flattened, with the count of differing polygons."""
    store = db.DeepShapeStore()
    keys = {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
    keys |= {(info.layer, info.datatype) for info in map(source.get_info, source.layer_indexes())}
    differences = {}
    for key in sorted(keys):
        ours = layout.find_layer(*key)
        theirs = source.find_layer(*key)
        mine = db.Region(cell.begin_shapes_rec(ours), store) if ours is not None else db.Region()
        other = db.Region(source_cell.begin_shapes_rec(theirs), store) if theirs is not None else db.Region()
        difference = mine ^ other
        if not difference.is_empty():
            differences[f"{key[0]}/{key[1]}"] = difference.count()
    return differences


def texts(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found.add((index, text.string, text.x, text.y))
            shapes.next()
    return {(layout.get_info(index).to_s(), string, x, y) for index, string, x, y in found}


def placements(layout, top, name):
    cell = layout.cell(name)
    count = 0
    instances = top.begin_instances_rec()
    instances.targets = [cell.cell_index()]
    while not instances.at_end():
        if instances.inst_cell().cell_index() == cell.cell_index():
            count += 1
        instances.next()
    return count


def check_macro(gds, top_name, entry):
    """One macro's comparison, in a process of its own: (report line, errors)."""
    name, rest = entry.split("=", 1)
    path, count = rest.rsplit(":", 1)
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(name)
    top = layout.cell(top_name)
    if cell is None or cell.is_empty() or top is None:
        return f"{name}: not merged", [f"{name}: not merged (no cell or an empty one)"]
    source = db.Layout()
    source.read(path)
    source_cell = source.cell(name)
    if source_cell is None:
        return f"{name}: not in {path}", [f"{name}: no such cell in {path}"]
    differences = flat_difference(layout, cell, source, source_cell)
    label_difference = texts(layout, cell) ^ texts(source, source_cell)
    placed = placements(layout, top, name)
    errors = []
    if differences:
        errors.append(f"{name}: differs from {path} on {differences}")
    if label_difference:
        errors.append(f"{name}: labels differ from {path}: {sorted(label_difference)[:5]}")
    if placed != int(count):
        errors.append(f"{name}: placed {placed} times, expected {count}")
    return (f"{name}: placed {placed} times, {len(differences)} layers and "
            f"{len(label_difference)} labels differ from {path}"), errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the top's final GDS from the layout flow")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="NAME=GDS:COUNT",
                        help="a macro's own layout and how often it is placed in the top")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--allow-empty", default="^$", help="cells that the kit ships empty (regular expression)")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    errors = []

    # ONE TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {tops}")
    if tops != [arguments.top]:
        errors.append(f"top cells {tops}, expected {arguments.top} alone")

    # MACROS
    # The flow merges each macro's layout under its name. Each must equal the layout it came from.
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        checks = [pool.submit(check_macro, arguments.gds, arguments.top, entry) for entry in arguments.macro]
        for check in checks:
            line, problems = check.result()
            print(line)
            errors += problems

    # EMPTY CELLS
    allowed = re.compile(arguments.allow_empty)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.search(cell.name)]
    if empty:
        errors.append(f"empty cells: {empty[:10]} ({len(empty)})")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print("GDS FAIL")
        return 1

    # The flow's file is handed off unchanged, so that it is the one the sign-off checked.
    shutil.copyfile(arguments.gds, arguments.out)
    print(f"GDS PASS, {arguments.gds} copied to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
