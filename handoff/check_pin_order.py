#!/usr/bin/env python3
import argparse
import re
import sys

from lefread import read_lef

TOLERANCE = 0.005  # um, half the database unit of the kit's LEF is far below this


# DOCUMENT

def number(text):
    return float(text.replace(",", ""))


def level_name(heading):
    """A level's section is named by the module in its heading (``bert_x16``), else by the heading."""
    module = re.search(r"``(\w+)``", heading)
    return module.group(1) if module else heading.lower()


def sections(lines):
    """(level, edge, body lines) for each edge subsection, from the title underlines."""
    level = edge = None
    body = []
    found = []
    for index, line in enumerate(lines):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        heading = re.fullmatch(r"-{3,}|~{3,}", underline.strip()) and line.strip()
        if heading and edge:
            found.append((level, edge, body))
        if heading and underline.strip()[0] == "-":
            level, edge = level_name(line.strip()), None
        elif heading:
            edge, body = line.strip().lower(), []
        elif edge is not None:
            body.append(line)
    if edge:
        found.append((level, edge, body))
    return found


def list_tables(body):
    """Rows of each list-table in a section, cells joined over their continuation lines."""
    tables = []
    rows = None
    for line in body:
        if line.startswith(".. list-table::"):
            rows = []
            tables.append((line.split("::", 1)[1].strip(), rows))
            continue
        if rows is None:
            continue
        if line.strip() and not line.startswith(" "):
            rows = None
            continue
        row = re.match(r"\s+\* - (.*)", line)
        cell = re.match(r"\s+- (.*)", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return tables


def expand_names(text):
    names = []
    for item in re.split(r",\s+(?=``)", text.strip()):
        item = item.strip()
        span = re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``\[(\d+)\]``", item)
        single = re.fullmatch(r"``([\w\[\]]+)``", item)
        next_bit = re.fullmatch(r"``\[(\d+)\]``", item)
        if next_bit and names and "[" in names[-1]:
            names.append(f"{names[-1].split('[')[0]}[{next_bit.group(1)}]")
        elif span:
            bus, first, last = span.group(1), int(span.group(2)), int(span.group(3))
            names += [f"{bus}[{bit}]" for bit in range(first, last + 1)]
        elif single:
            names.append(single.group(1))
        else:
            raise ValueError(f"unreadable pin list: {item!r}")
    return names


def spread(text, count):
    """Positions of count pins from 'a to b' (even pitch), 'a, b' or 'a'."""
    span = re.fullmatch(r"([\d,]+\.?\d*) to ([\d,]+\.?\d*)", text.strip())
    if span:
        first, last = number(span.group(1)), number(span.group(2))
        if count == 1:
            raise ValueError(f"a range for one pin: {text!r}")
        return [first + (last - first) * index / (count - 1) for index in range(count)]
    values = [number(value) for value in re.split(r",\s+", text.strip())]
    if len(values) != count:
        raise ValueError(f"{len(values)} positions for {count} pins: {text!r}")
    return values


def edge_layer(body):
    text = " ".join(body)
    found = re.search(r"\bon (Metal\d|TopMetal\d), ([\d.]+) x ([\d.]+) um", text)
    if not found:
        return None
    return found.group(1), (float(found.group(2)), float(found.group(3)))


def supplies(body):
    text = " ".join(body)
    found = re.search(r"supply pins ``(\w+)`` and ``(\w+)`` are (?:its|the) (\w+) straps", text)
    return (found.group(1), found.group(2), found.group(3)) if found else None


def expected_pins(path):
    """{level: {pin: (edge, position, layer, size)}}, {level: (supply names, layer)} and {level: keep-outs}.
    Every level but the lane is a top over lanes of that lane."""
    lines = open(path).read().split("\n")
    pins = {}
    power = {}
    lane_groups = {}  # lane west pins by group: 'south' (DQ 0 to 3, strobe) and 'north' (DQ 4 to 7)
    keepouts = {}
    top_west = {}
    top_west_layer = {}
    mapping = {}
    scalar = {}

    def add(level, name, edge, position, layer):
        if name in pins[level]:
            raise ValueError(f"{level} pin {name} listed twice")
        pins[level][name] = (edge, position) + layer

    for level, edge, body in sections(lines):
        if level is None:
            continue
        pins.setdefault(level, {})
        edge = edge.split()[0]
        if supplies(body):
            power[level] = supplies(body)
        layer = edge_layer(body)
        tables = list_tables(body)
        if tables and layer is None:
            raise ValueError(f"{level} {edge} edge: no layer and size given")
        for title, rows in tables:
            header, rows = rows[0], rows[1:]
            if header[0] == "DQ":
                buses = [re.fullmatch(r"``(\w+)``", cell).group(1) for cell in header[1:]]
                for row in rows:
                    dq = int(row[0])
                    for bus, cell in zip(buses, row[1:]):
                        found = re.fullmatch(r"\[(\d+):(\d+)\] (.+)", cell)
                        bits = range(int(found.group(1)), int(found.group(2)) + 1)
                        for bit, position in zip(bits, spread(found.group(3), len(bits))):
                            add(level, f"{bus}[{bit}]", edge, position, layer)
                            lane_groups.setdefault("south" if dq < 4 else "north", []).append(f"{bus}[{bit}]")
            elif level != "lane" and edge == "west":
                top_west.setdefault(level, []).extend(rows)
            else:
                for row in rows:
                    names = expand_names(row[0])
                    for name, position in zip(names, spread(row[1], len(names))):
                        add(level, name, edge, position, layer)
                        if level == "lane" and edge == "west":
                            lane_groups.setdefault("south", []).append(name)
        if level != "lane" and edge == "west":
            top_west_layer[level] = layer
            text = " ".join(body)
            mapping[level] = {}
            for factor, first, second in re.findall(r"(\d+)k \+ i of ``(\w+)``(?: and ``(\w+)``)?", text):
                mapping[level][first] = int(factor)
                if second:
                    mapping[level][second] = int(factor)
            scalar[level] = re.findall(r"bit k of ``(\w+)``", text)
            if not mapping[level] or not scalar[level]:
                raise ValueError(f"{level} west edge: no lane to die bit mapping found")

    for level, rows in top_west.items():
        keepouts[level] = top_phy_pins(level, rows, pins, lane_groups, mapping[level], scalar[level],
                                       top_west_layer[level], add)
    return pins, power, keepouts


def top_phy_pins(level, top_west, pins, lane_groups, mapping, scalar, top_west_layer, add):
    """The top's PHY pins follow from the lane's, moved by each lane's origin. Returns the keep-outs."""
    origins = {}
    keepouts = []
    for row in top_west:
        label, where = row
        lane = re.match(r"lane (\d)(?: \(origin ([\d,.]+)\))?, DQ (\d) to (\d)", label)
        if lane:
            index = int(lane.group(1))
            if lane.group(2):
                origins[index] = number(lane.group(2))
            if index not in origins:
                raise ValueError(f"lane {index}: no origin before {label!r}")
            group = "south" if lane.group(3) == "0" else "north"
            members = []
            for name in lane_groups[group]:
                bus_bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
                if bus_bit:
                    top_name = f"{bus_bit.group(1)}[{mapping[bus_bit.group(1)] * index + int(bus_bit.group(2))}]"
                elif name in scalar:
                    top_name = f"{name}[{index}]"
                else:
                    raise ValueError(f"lane pin {name} has no die bit")
                position = pins["lane"][name][1] + origins[index]
                add(level, top_name, "west", position, top_west_layer)
                members.append(position)
            first, last = spread(where, 2)
            if abs(min(members) - first) > TOLERANCE or abs(max(members) - last) > TOLERANCE:
                raise ValueError(f"{label}: stated {where}, the lane's pins give {min(members):.2f} to {max(members):.2f}")
        elif label.startswith("keep-out"):
            keepouts.append(spread(where, 2))
        else:
            names = expand_names(label)
            for name, position in zip(names, spread(where, len(names))):
                add(level, name, "west", position, top_west_layer)
    return keepouts


# LEF

def pin_place(name, rects, width, height):
    layers = {rect[0] for rect in rects}
    if len(rects) != 1:
        return None, f"{len(rects)} rectangles on {sorted(layers)}"
    layer, x0, y0, x1, y1 = rects[0]
    edges = []
    if abs(x0) < TOLERANCE:
        edges.append(("west", (y0 + y1) / 2))
    if abs(x1 - width) < TOLERANCE:
        edges.append(("east", (y0 + y1) / 2))
    if abs(y0) < TOLERANCE:
        edges.append(("south", (x0 + x1) / 2))
    if abs(y1 - height) < TOLERANCE:
        edges.append(("north", (x0 + x1) / 2))
    if len(edges) != 1:
        return None, f"at ({x0}, {y0}) to ({x1}, {y1}), not on one edge"
    return (edges[0][0], edges[0][1], layer, (round(x1 - x0, 3), round(y1 - y0, 3))), None


def check_level(level, macro, expected, power, keepouts, report):
    errors = []
    width, height = macro["size"]
    actual = {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        place, problem = pin_place(name, pin["rects"], width, height)
        if problem:
            errors.append(f"{name}: {problem}")
        else:
            actual[name] = place

    for name in sorted(set(expected) - set(macro["pins"])):
        errors.append(f"{name}: in the pin order, not in the LEF")
    for name in sorted(set(actual) - set(expected)):
        errors.append(f"{name}: in the LEF, not in the pin order")

    for name in sorted(set(actual) & set(expected)):
        edge, position, layer, size = actual[name]
        want_edge, want_position, want_layer, want_size = expected[name]
        if edge != want_edge:
            errors.append(f"{name}: on the {edge} edge, the pin order has {want_edge}")
        elif abs(position - want_position) > TOLERANCE:
            errors.append(f"{name}: at {position:.3f} um, the pin order has {want_position:.3f}")
        if layer != want_layer:
            errors.append(f"{name}: on {layer}, the pin order has {want_layer}")
        if abs(size[0] - want_size[0]) > TOLERANCE or abs(size[1] - want_size[1]) > TOLERANCE:
            errors.append(f"{name}: {size[0]} x {size[1]} um, the pin order has {want_size[0]} x {want_size[1]}")

    # ORDER
    for edge in ("west", "east", "north", "south"):
        built = [name for name, place in sorted(actual.items(), key=lambda item: item[1][1]) if place[0] == edge]
        stated = [name for name, place in sorted(expected.items(), key=lambda item: item[1][1]) if place[0] == edge]
        if built != stated:
            index = next((i for i, (a, b) in enumerate(zip(built, stated)) if a != b), min(len(built), len(stated)))
            errors.append(f"{edge} edge order differs at position {index}: "
                          f"LEF {built[index:index + 3]}, pin order {stated[index:index + 3]}")
        report.append(f"{level} {edge} edge: {len(built)} pins in the LEF, {len(stated)} in the pin order")

    for first, last in keepouts:
        inside = [name for name, place in actual.items() if place[0] == "west" and first < place[1] < last]
        if inside:
            errors.append(f"pins in the keep-out ({first} to {last} um): {inside[:5]}")

    if power:
        supply_names, supply_layer = power[:2], power[2]
        for name in supply_names:
            pin = macro["pins"].get(name)
            if pin is None:
                errors.append(f"supply pin {name} missing")
                continue
            layers = sorted({rect[0] for rect in pin["rects"]})
            if layers != [supply_layer]:
                errors.append(f"supply pin {name} on {layers}, the pin order has {supply_layer}")
            report.append(f"{level} supply {name}: {len(pin['rects'])} rectangles on {', '.join(layers)}")
        others = [name for name, pin in macro["pins"].items()
                  if pin["use"] in ("POWER", "GROUND") and name not in supply_names]
        if others:
            errors.append(f"supply pins not in the pin order: {others}")
    else:
        errors.append("the pin order names no supply pins")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pin_order")
    parser.add_argument("--lef", action="append", required=True, metavar="LEVEL=FILE",
                        help="level (lane, top, or the module of another top's section) and its LEF")
    arguments = parser.parse_args()

    pins, power, keepouts = expected_pins(arguments.pin_order)
    failed = False
    for entry in arguments.lef:
        level, path = entry.split("=", 1)
        macros = read_lef(path)
        if len(macros) != 1:
            print(f"FAIL {level}: {path} holds {len(macros)} macros")
            failed = True
            continue
        if level not in pins:
            print(f"FAIL {level}: no section in {arguments.pin_order}")
            failed = True
            continue
        macro = next(iter(macros.values()))
        report = []
        errors = check_level(level, macro, pins[level], power.get(level), keepouts.get(level, []), report)
        for line in report:
            print(line)
        for error in errors:
            print(f"FAIL {level} {error}")
        print(f"{level} ({macro['name']}): {len(pins[level])} signal pins in the pin order, "
              f"{len(errors)} mismatches")
        failed |= bool(errors)
    print("PIN ORDER FAIL" if failed else "PIN ORDER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
