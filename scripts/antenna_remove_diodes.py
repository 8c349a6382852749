#!/usr/bin/env python3
"""Copy of the top's merged GDS without the antenna diodes on the net of one lane pin, as a fault for the strict antenna check."""
import argparse
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
CONDUCTORS = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0),
              (125, 0), (126, 0), (133, 0), (134, 0)]
METAL1, METAL3 = (8, 0), (30, 0)
PIN_DATATYPE, LABEL_DATATYPE = 2, 25


def read_case(path):
    for line in open(path):
        fields = line.split("#")[0].split()
        if fields:
            if len(fields) != 2:
                sys.exit(f"{path}: 'LANE_INSTANCE PIN' expected, got '{line.strip()}'")
            return fields
    sys.exit(f"{path}: no lane pin given")


def pin_point(layout, top, instance_name, pin):
    for instance in top.each_inst():
        if instance.property(1) != instance_name:
            continue
        cell = layout.cell(instance.cell_index)
        labels = cell.shapes(layout.find_layer(METAL3[0], LABEL_DATATYPE))
        for shape in labels.each():
            if shape.is_text() and shape.text_string == pin:
                return instance.dcplx_trans * db.DPoint(shape.dtext.x, shape.dtext.y)
        sys.exit(f"{instance_name} ({cell.name}) has no Metal3 pin {pin}")
    sys.exit(f"no instance {instance_name} in {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("case", help="one line 'LANE_INSTANCE PIN'")
    parser.add_argument("output")
    parser.add_argument("--top", default="bert")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    instance_name, pin = read_case(args.case)
    point = pin_point(layout, top, instance_name, pin)

    # NET OF THE PIN
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for layer, datatype in CONDUCTORS:
        layers[(layer, datatype)] = extractor.make_layer(layout.find_layer(layer, datatype), f"{layer}_{datatype}")
        extractor.connect(layers[(layer, datatype)])
    for lower, upper in zip(CONDUCTORS, CONDUCTORS[1:]):
        extractor.connect(layers[lower], layers[upper])
    extractor.extract_netlist()
    net = extractor.probe_net(layers[METAL3], point)
    if net is None:
        sys.exit(f"no Metal3 net at {instance_name}/{pin} ({point.x:.2f}, {point.y:.2f})")
    metal1 = extractor.shapes_of_net(net, layers[METAL1], True)

    # DIODES ON THE NET
    diode = layout.cell(DIODE)
    if diode is None:
        sys.exit(f"no {DIODE} cell in {args.gds}")
    labels = [db.Point(shape.text.x, shape.text.y) for shape in diode.shapes(layout.find_layer(METAL1[0], LABEL_DATATYPE)).each()
              if shape.is_text() and shape.text_string == "A"]
    anode = db.Region([shape.polygon for shape in diode.shapes(layout.find_layer(METAL1[0], PIN_DATATYPE)).each()
                       if any(shape.bbox().contains(label) for label in labels)])
    if anode.is_empty():
        sys.exit(f"{DIODE} has no pin A on Metal1")
    removed = []
    for instance in list(top.each_inst()):
        if instance.cell_index == diode.cell_index() and not metal1.interacting(anode.transformed(instance.trans)).is_empty():
            removed.append((instance.property(1), instance.dbbox()))
            instance.delete()
    if not removed:
        sys.exit(f"no {DIODE} on the net of {instance_name}/{pin}")
    for name, box in removed:
        print(f"removed {name} at ({box.left:.2f}, {box.bottom:.2f}) from the net of {instance_name}/{pin}")
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
