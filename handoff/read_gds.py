#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

BOUNDARY = (189, 4)  # prBoundary


def layer_names(map_path):
    """GDS layer number of each routing layer's pin shapes, from the kit's stream map."""
    pins = {}
    texts = {}
    for line in open(map_path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, kinds, layer, datatype = words
        if set(kinds.split(",")) == {"PIN", "LEFPIN"}:
            pins[(int(layer), int(datatype))] = name
        if name == "NAME" and "/" in kinds:
            texts[(int(layer), int(datatype))] = kinds.split("/")[0]
    return pins, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--nets", nargs="+", type=int, default=[],
                        help="GDS layer numbers whose shapes inside the keep-out are listed with their nets")
    arguments = parser.parse_args()

    pin_layers, text_layers = layer_names(arguments.map)
    if not pin_layers or not text_layers:
        sys.exit(f"{arguments.map}: no pin or text layers found")

    layout = db.Layout()
    layout.read(arguments.gds)
    unit = layout.dbu
    lines = []
    tops = layout.top_cells()
    for top in tops:
        lines.append(f"cell {top.name}")
    top = tops[0]

    def microns(box):
        box = box.to_dtype(unit)
        return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"

    lines.append(f"bbox {microns(top.bbox())}")
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is not None:
        for shape in top.shapes(boundary).each():
            lines.append(f"boundary {microns(shape.bbox())}")

    # PINS AND LABELS
    # Only the top cell's own shapes count, as a reader of the block sees them.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in pin_layers:
            for shape in top.shapes(index).each():
                name = shape.property(1)
                lines.append(f"pin {name} - {pin_layers[key]} {microns(shape.bbox())}")
        elif key in text_layers:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    text = shape.dtext
                    lines.append(f"label {text.string} {text_layers[key]} {text.x:.3f} {text.y:.3f}")

    # KEEP-OUT
    # Every layer's shapes that reach into the square, through the whole hierarchy. On the layers of
    # --nets each shape is listed with the net that the flow wrote on it, a label with its text, and
    # a via's shapes, which carry no net, with "-".
    if arguments.keepout:
        square = db.DBox(*arguments.keepout).to_itype(unit)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            count = 0
            shapes = top.begin_shapes_rec_touching(index, square)
            while not shapes.at_end():
                shape = shapes.shape()
                box = shape.bbox().transformed(shapes.trans())
                if box.overlaps(square):
                    count += 1
                    if info.layer in arguments.nets:
                        net = shape.text_string if shape.is_text() else shape.property(1)
                        lines.append(f"keepout-net {info.layer}/{info.datatype} {net or '-'} {microns(box)}")
                shapes.next()
            if count:
                lines.append(f"keepout {info.layer}/{info.datatype} {count}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
