#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

UNIT = 0.001  # um, the kit's database unit


def dbu(value):
    return round(float(value) / UNIT)


def read_dump(path):
    """Lines of read_lef.tcl, read_def.tcl or read_gds.py."""
    dump = {"cell": [], "pins": {}, "uses": {}, "obs": {}, "labels": [], "keepout": {}, "keepout_nets": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "cell":
            dump["cell"].append(words[1])
        elif kind in ("size", "origin"):
            dump[kind] = tuple(dbu(value) for value in words[1:3])
        elif kind in ("bbox", "boundary"):
            dump.setdefault(kind, []).append(db.Box(*(dbu(value) for value in words[1:5])))
        elif kind == "pin":
            name, use, layer = words[1:4]
            box = db.Box(*(dbu(value) for value in words[4:8]))
            dump["pins"].setdefault(name, {}).setdefault(layer, db.Region()).insert(box)
            if use != "-":
                dump["uses"][name] = use
        elif kind == "obs":
            dump["obs"].setdefault(words[1], db.Region()).insert(db.Box(*(dbu(value) for value in words[2:6])))
        elif kind == "label":
            dump["labels"].append((words[1], words[2], db.Point(dbu(words[3]), dbu(words[4]))))
        elif kind == "keepout":
            dump["keepout"][words[1]] = int(words[2])
        elif kind == "keepout-net":
            dump["keepout_nets"].append((words[1], words[2], db.Box(*(dbu(value) for value in words[3:7]))))
        else:
            raise ValueError(f"{path}:{number}: unread line {line.strip()!r}")
    return dump


def compare_pins(sources, errors, report):
    names = {source: set(dump["pins"]) for source, dump in sources.items()}
    every = set.union(*names.values())
    for name in sorted(every):
        missing = [source for source in sources if name not in names[source]]
        if missing:
            errors.append(f"pin {name}: missing in the {', '.join(missing)}")
    common = set.intersection(*names.values())
    first, *others = sources
    for name in sorted(common):
        reference = sources[first]["pins"][name]
        for other in others:
            shapes = sources[other]["pins"][name]
            if sorted(shapes) != sorted(reference):
                errors.append(f"pin {name}: on {sorted(reference)} in the {first}, {sorted(shapes)} in the {other}")
                continue
            for layer in reference:
                difference = reference[layer].merged() ^ shapes[layer].merged()
                if not difference.is_empty():
                    box = difference.bbox().to_dtype(UNIT)
                    errors.append(f"pin {name}: {layer} shapes differ between the {first} and the {other} "
                                  f"near ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    report.append(f"pins: {len(common)} in all of {', '.join(sources)}")


def strap_shapes(gds, layers, supplies, errors):
    """Shapes inside the keep-out on the strap layers (metal, cut, metal from the bottom up) that are
    not the supply's. A shape is the supply's if it carries a supply net, or if it carries no net (a
    via's) and lies on the supply's shapes of its metal, or of both metals around its cut."""
    supply = {}
    for layer, net, box in gds["keepout_nets"]:
        if net in supplies:
            supply.setdefault(int(layer.split("/")[0]), db.Region()).insert(box)
    found = {}
    for layer, net, box in gds["keepout_nets"]:
        number = int(layer.split("/")[0])
        if number not in layers or net in supplies:
            continue
        position = layers.index(number)
        metals = layers[position - 1:position + 2:2] if position % 2 else [number]
        if net == "-" and all((db.Region(box) - supply.get(metal, db.Region())).is_empty() for metal in metals):
            continue
        found.setdefault(layer, []).append((net, box.to_dtype(UNIT)))
    for layer, shapes in sorted(found.items()):
        names = [net if net != "-" else "no net" for net, _ in shapes]
        where = ", ".join(f"{name} at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})"
                          for name, (_, box) in zip(names, shapes[:3]))
        if len(shapes) > 3:
            where += f", {len(shapes) - 3} more, nets {', '.join(sorted(set(names)))}"
        errors.append(f"GDS shapes off the supply inside the keep-out on {layer}: {len(shapes)} ({where})")
    return sum(len(shapes) for shapes in found.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="read_lef.tcl output")
    parser.add_argument("--def", dest="def_", required=True, help="read_def.tcl output")
    parser.add_argument("--gds", required=True, help="read_gds.py output")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--open-layers", nargs="+", default=[],
                        help="routing layers that the abstract leaves open over the keep-out")
    parser.add_argument("--keepout-gds", nargs="+", type=int, default=[],
                        help="GDS layer numbers that may cross the keep-out")
    parser.add_argument("--strap-gds", nargs="+", type=int, default=[],
                        help="GDS layer numbers, metal, cut and metal from the bottom up, that only the "
                        "supply may use inside the keep-out")
    arguments = parser.parse_args()
    if arguments.keepout and not (arguments.open_layers and arguments.keepout_gds):
        parser.error("a keep-out needs its open layers and the GDS layers that may cross it")

    sources = {"LEF": read_dump(arguments.lef), "DEF": read_dump(arguments.def_), "GDS": read_dump(arguments.gds)}
    lef, def_, gds = sources["LEF"], sources["DEF"], sources["GDS"]
    errors = []
    report = []

    # NAME
    for source, dump in sources.items():
        if len(dump["cell"]) != 1:
            errors.append(f"the {source} holds {len(dump['cell'])} top cells: {dump['cell']}")
    names = {source: dump["cell"][0] for source, dump in sources.items() if dump["cell"]}
    if len(set(names.values())) != 1:
        errors.append(f"cell names differ: {names}")
    report.append(f"cell: {names}")

    # SIZE
    width, height = lef["size"]
    outline = db.Box(0, 0, width, height)
    if def_.get("origin") != (0, 0) or def_.get("size") != lef["size"]:
        errors.append(f"DEF die {def_.get('origin')} {def_.get('size')}, LEF size {lef['size']} (dbu)")
    for kind in ("bbox", "boundary"):
        boxes = gds.get(kind, [])
        if boxes != [outline]:
            errors.append(f"GDS {kind} {[str(box) for box in boxes]}, LEF outline {outline} (dbu)")
    report.append(f"size: {width * UNIT:.3f} x {height * UNIT:.3f} um")

    # PINS
    compare_pins(sources, errors, report)
    for name in sorted(set(lef["uses"]) & set(def_["uses"])):
        if lef["uses"][name] != def_["uses"][name]:
            errors.append(f"pin {name}: {lef['uses'][name]} in the LEF, {def_['uses'][name]} in the DEF")

    # GDS LABELS
    # Each signal pin carries its name as a label inside its shape, a supply at least one.
    labelled = set()
    for text, layer, point in gds["labels"]:
        region = gds["pins"].get(text, {}).get(layer)
        if region is not None and not region.interacting(db.Region(db.Box(point, point).enlarged(1))).is_empty():
            labelled.add(text)
    unlabelled = sorted(set(gds["pins"]) - labelled)
    if unlabelled:
        errors.append(f"GDS pins without a label on their shape: {unlabelled[:10]} ({len(unlabelled)})")
    report.append(f"GDS labels: {len(labelled)} pins labelled")

    # KEEP-OUT
    if arguments.keepout:
        square = db.Box(*(dbu(value) for value in arguments.keepout))
        square_region = db.Region(square)
        for layer in arguments.open_layers:
            blocked = lef["obs"].get(layer, db.Region()) & square_region
            if not blocked.is_empty():
                errors.append(f"LEF obstruction on {layer} inside the keep-out: {blocked.bbox().to_dtype(UNIT)}")
            for name, shapes in lef["pins"].items():
                if layer in shapes and not (shapes[layer] & square_region).is_empty():
                    errors.append(f"LEF pin {name} on {layer} inside the keep-out")
        footprint = lef["obs"].get("OVERLAP")
        if footprint is None:
            errors.append("the LEF has no OVERLAP outline")
        elif not (footprint.merged() ^ (db.Region(outline) - square_region)).is_empty():
            errors.append(f"the LEF's OVERLAP outline is not the block less the keep-out: {footprint.merged()}")
        crossing = {layer: count for layer, count in gds["keepout"].items()
                    if int(layer.split("/")[0]) not in arguments.keepout_gds}
        if crossing:
            errors.append(f"GDS shapes inside the keep-out on layers {crossing}")
        report.append(f"keep-out {arguments.keepout}: GDS layers crossing it {sorted(gds['keepout'])}")
        if arguments.strap_gds:
            supplies = {name for name, use in def_["uses"].items() if use in ("POWER", "GROUND")}
            listed = {layer for layer, _, _ in gds["keepout_nets"]}
            unlisted = sorted(layer for layer in gds["keepout"]
                              if int(layer.split("/")[0]) in arguments.strap_gds and layer not in listed)
            if not supplies:
                errors.append("the DEF has no supply pin")
            if unlisted:
                errors.append(f"GDS layers {unlisted} inside the keep-out without their shapes' nets")
            signals = strap_shapes(gds, arguments.strap_gds, supplies, errors)
            report.append(f"keep-out: {len(gds['keepout_nets']) - signals} shapes of the supply "
                          f"({', '.join(sorted(supplies))}) and {signals} others on GDS layers {arguments.strap_gds}")
    else:
        report.append("keep-out: none at this level")

    for line in report:
        print(line)
    for error in errors:
        print(f"FAIL {error}")
    print("READBACK FAIL" if errors else "READBACK PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
