#!/usr/bin/env python3
import argparse
import re
import sys


def rect_text(values):
    return " ".join(f"{value:g}" for value in values)


def pin_span(lines, name):
    """Line range of a LEF pin, from PIN to its END."""
    start = next((index for index, line in enumerate(lines) if line.split()[:2] == ["PIN", name]), None)
    if start is None:
        sys.exit(f"no pin {name}")
    end = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["END", name])
    return start, end


def port_lines(lines, name):
    start, end = pin_span(lines, name)
    first = next(index for index in range(start, end) if lines[index].strip() == "PORT")
    last = next(index for index in range(first, end) if lines[index].strip() == "END")
    return first, last


def mutate_lef(lines, words):
    operation, arguments = words[0], words[1:]
    if operation == "swap":
        # Exchange the port shapes of two pins.
        first = port_lines(lines, arguments[0])
        second = port_lines(lines, arguments[1])
        (a0, a1), (b0, b1) = sorted([first, second])
        return lines[:a0] + lines[b0:b1 + 1] + lines[a1 + 1:b0] + lines[a0:a1 + 1] + lines[b1 + 1:]
    if operation in ("move", "layer"):
        start, end = pin_span(lines, arguments[0])
        for index in range(start, end):
            found = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+)\s*;", lines[index])
            if found and operation == "move":
                dx, dy = float(arguments[1]), float(arguments[2])
                x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
                lines[index] = f"{found.group(1)}RECT  {rect_text((x0 + dx, y0 + dy, x1 + dx, y1 + dy))} ;"
            layer = re.match(r"(\s*)LAYER\s+\S+\s*;", lines[index])
            if layer and operation == "layer":
                lines[index] = f"{layer.group(1)}LAYER {arguments[1]} ;"
        return lines
    if operation == "size":
        return [re.sub(r"SIZE\s+\S+\s+BY\s+\S+\s*;", f"SIZE {arguments[0]} BY {arguments[1]} ;", line)
                for line in lines]
    if operation == "obs":
        index = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        return lines[:index + 1] + [f"    LAYER {arguments[0]} ;", f"     RECT  {' '.join(arguments[1:5])} ;"] \
            + lines[index + 1:]
    sys.exit(f"unknown LEF change {operation}")


def mutate_gds(layout, words):
    import klayout.db as db

    operation, arguments = words[0], words[1:]
    top = layout.top_cell()
    if operation == "box":
        # box CELL LAYER/DATATYPE X0 Y0 X1 Y1 [NET], in um, with the net as the flow writes it
        cell = layout.cell(arguments[0])
        layer, datatype = (int(value) for value in arguments[1].split("/"))
        box = db.DBox(*(float(value) for value in arguments[2:6])).to_itype(layout.dbu)
        shapes = cell.shapes(layout.layer(layer, datatype))
        if len(arguments) > 6:
            shapes.insert(box, layout.properties_id([[1, arguments[6]]]))
        else:
            shapes.insert(box)
    elif operation == "move-pin":
        # move-pin NAME DX DY: the pin shape and its label
        name = arguments[0]
        shift = db.Vector(round(float(arguments[1]) / layout.dbu), round(float(arguments[2]) / layout.dbu))
        moved = 0
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each():
                if shape.property(1) == name or (shape.is_text() and shape.text_string == name):
                    shape.transform(db.Trans(shift))
                    moved += 1
        if not moved:
            sys.exit(f"no pin {name}")
    elif operation == "new-top":
        layout.create_cell(arguments[0])
    else:
        sys.exit(f"unknown GDS change {operation}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "gds"])
    parser.add_argument("source")
    parser.add_argument("changes", help="one change a line; # starts a comment")
    parser.add_argument("out")
    arguments = parser.parse_args()

    changes = [line.split() for line in open(arguments.changes)
               if line.strip() and not line.lstrip().startswith("#")]
    if not changes:
        sys.exit(f"{arguments.changes}: no change")
    if arguments.kind == "lef":
        lines = open(arguments.source).read().split("\n")
        for words in changes:
            lines = mutate_lef(lines, words)
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines))
    else:
        import klayout.db as db

        layout = db.Layout()
        layout.read(arguments.source)
        for words in changes:
            mutate_gds(layout, words)
        layout.write(arguments.out)
    print(f"{arguments.out}: {len(changes)} changes from {arguments.changes}")


if __name__ == "__main__":
    main()
