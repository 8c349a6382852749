#!/usr/bin/env python3
"""Report of the strict antenna deck's report database against the accepted items."""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

RATIO_LIMIT = 220.0
LOCATION_TOLERANCE = 0.5  # um

# RULE CATEGORIES
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_PROPERTY = {}
for level, name in METALS.items():
    RATIO_PROPERTY[f"Ant.b_{level}"] = RATIO_PROPERTY[f"Ant.e_{level}"] = name
for level, name in VIAS.items():
    RATIO_PROPERTY[f"Ant.d_{level}"] = RATIO_PROPERTY[f"Ant.f_{level}"] = name
EXPECTED = ["Ant.a", "Ant.c"] + list(RATIO_PROPERTY) + ["Ant.g", "Ant.h", "Ant.i"]

GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path|text): \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] (float|int|string): (.*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ReportError(Exception):
    pass


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        nested = category.find("categories")
        if nested is not None:
            names += category_names(nested, name + ".")
    return names


def read_item(item, index):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "").strip("'")
    box = None
    properties = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        geometry = GEOMETRY.match(text)
        found = PROPERTY.match(text)
        if geometry:
            numbers = [float(number) for number in NUMBER.findall(geometry.group(2))]
            xs, ys = numbers[0::2], numbers[1::2]
            if not xs or len(xs) != len(ys):
                raise ReportError(f"item {index}: unreadable {geometry.group(1)} '{text}'")
            box = (min(xs), min(ys), max(xs), max(ys))
        elif found:
            properties[found.group(1)] = float(found.group(3)) if found.group(2) != "string" else found.group(3)
        else:
            raise ReportError(f"item {index}: unknown value '{text}'")
    if not category or not cell or box is None:
        raise ReportError(f"item {index}: rule, cell or location missing")
    return {"rule": category, "cell": cell, "box": box, "properties": properties,
            "ratio": properties.get(RATIO_PROPERTY.get(category))}


def read_accepted(path):
    accepted = []
    if not path or not os.path.exists(path):
        return accepted
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split(None, 5)
        if not fields:
            continue
        where = f"{path}:{number}"
        if len(fields) < 6:
            raise ReportError(f"{where}: RULE CELL X Y RATIO REASON expected")
        rule, cell, x, y, ratio, reason = fields
        try:
            x, y, ratio = float(x), float(y), float(ratio)
        except ValueError:
            raise ReportError(f"{where}: X, Y and RATIO must be numbers")
        if ratio > RATIO_LIMIT:
            raise ReportError(f"{where}: ratio {ratio:g} above the accepted limit of {RATIO_LIMIT:g}")
        accepted.append({"rule": rule, "cell": cell, "x": x, "y": y, "ratio": ratio,
                         "reason": reason.strip(), "where": where, "used": False})
    return accepted


def match(item, accepted):
    x, y = centre(item["box"])
    for entry in accepted:
        if (entry["rule"] == item["rule"] and entry["cell"] == item["cell"]
                and abs(entry["x"] - x) <= LOCATION_TOLERANCE and abs(entry["y"] - y) <= LOCATION_TOLERANCE
                and item["ratio"] is not None and item["ratio"] <= entry["ratio"] + 0.05):
            entry["used"] = True
            return entry
    return None


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def instance_names(gds, cell, items):
    """Names the cell instance under each item of the top cell, one level into a lane or macro."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    names = {}
    for item in items:
        if item["cell"] != cell:
            continue
        point = db.DPoint(*centre(item["box"]))
        parent = layout.cell(cell)
        path = []
        while parent is not None:
            found = None
            probe = db.Box(point.to_itype(layout.dbu), point.to_itype(layout.dbu))
            for instance in parent.each_overlapping_inst(probe):
                child = layout.cell(instance.cell_index)
                if not child.name.startswith("VIA"):
                    found = instance
                    break
            if found is None:
                break
            child = layout.cell(found.cell_index)
            path.append(f"{found.property(1) or '?'} ({child.name})")
            point = found.dcplx_trans.inverted() * point
            parent = child if len(path) < 2 else None
        if path:
            names[id(item)] = "in " + " / ".join(path)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="report database of the strict deck")
    parser.add_argument("--report", required=True)
    parser.add_argument("--accepted")
    parser.add_argument("--gds", help="GDS the deck ran on, to name the instance under each item")
    parser.add_argument("--top", default="bert")
    args = parser.parse_args()

    lines = [f"strict antenna check of {args.gds or 'an unnamed GDS'}, top cell {args.top}",
             f"report database {os.path.abspath(args.database)}"]
    status = 0
    try:
        if not os.path.exists(args.database):
            raise ReportError(f"no report database {args.database}")
        try:
            root = ElementTree.parse(args.database).getroot()
        except ElementTree.ParseError as error:
            raise ReportError(f"{args.database} is not a report database: {error}")
        categories_element = root.find("categories")
        categories = category_names(categories_element) if categories_element is not None else []
        if not categories:
            raise ReportError(f"{args.database} has no rule category, so the deck checked nothing")
        missing = [name for name in EXPECTED if name not in categories]
        if missing:
            raise ReportError(f"rule categories missing from the report: {' '.join(missing)}")
        items_element = root.find("items")
        items = [read_item(item, index) for index, item in
                 enumerate(items_element.findall("item") if items_element is not None else [], 1)]
        unknown = sorted({item["rule"] for item in items} - set(categories))
        if unknown:
            raise ReportError(f"items of unknown categories: {' '.join(unknown)}")
        accepted = read_accepted(args.accepted)
        names = instance_names(args.gds, args.top, items) if args.gds and items else {}
    except ReportError as error:
        lines.append(f"ANTENNA STRICT FAIL: {error}")
        print("\n".join(lines))
        open(args.report, "w").write("\n".join(lines) + "\n")
        return 1

    lines.append(f"{len(categories)} rule categories, {len(items)} items, "
                 f"{len(accepted)} accepted items in {args.accepted if args.accepted and os.path.exists(args.accepted) else 'no list'}")
    lines.append("A diode counts only on the metal levels that join it to the gate, so Ant.e and Ant.f stay empty")
    lines.append("and every ratio is held to the limits of Ant.b and Ant.d.")
    lines.append("")
    lines.append("RULE COUNTS")
    for name in categories:
        count = sum(1 for item in items if item["rule"] == name)
        lines.append(f"{name:<18} {count}")

    lines.append("")
    lines.append("ITEMS")
    failed = 0
    for item in sorted(items, key=lambda item: (item["rule"], item["cell"], centre(item["box"]))):
        x, y = centre(item["box"])
        ratio = f"ratio {item['ratio']:.1f}" if item["ratio"] is not None else "no ratio"
        where = f"{item['cell']} ({x:.2f}, {y:.2f}) {names.get(id(item), '')}".rstrip()
        entry = match(item, accepted)
        if entry:
            lines.append(f"ACCEPTED {item['rule']} {where} {ratio}: {entry['reason']}")
        else:
            failed += 1
            lines.append(f"FAIL {item['rule']} {where} {ratio}")
    if not items:
        lines.append("none")
    for entry in accepted:
        if not entry["used"]:
            lines.append(f"NOTE {entry['where']}: accepted {entry['rule']} at ({entry['x']:g}, {entry['y']:g}) "
                         "matches no item")

    lines.append("")
    if failed:
        status = 1
        lines.append(f"ANTENNA STRICT FAIL: {failed} of {len(items)} items not accepted")
    else:
        lines.append(f"ANTENNA STRICT PASS: {len(items)} items, all accepted" if items
                     else "ANTENNA STRICT PASS: no item")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
