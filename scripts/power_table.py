#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
MACRO_OUTPUT = re.compile(r"[AB]_DOUT")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
FLOP = re.compile(r"sg13g2_s?dfr")
TIE = re.compile(r"sg13g2_tie")
CLOCK_TREE = re.compile(r"clkbuf_")


class Unreadable(Exception):
    pass


# INPUTS
def read_instances(path):
    if not path.is_file():
        raise Unreadable(f"no instance table {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Unreadable(f"{path}: the first line is not the instance table's header")
        total = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} columns, expected {len(header)}")
            try:
                watts = float(fields[total])
            except ValueError:
                raise Unreadable(f"{path}:{number}: power {fields[total]!r} is no number") from None
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Unreadable(f"no activity file {path}")
    activity = {}
    setter = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith("set "):
                continue
            match = setter.match(line.rstrip("\n"))
            if not match:
                raise Unreadable(f"{path}:{number}: not an activity line")
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: activity {match[2]!r} {match[3]!r} is no number") from None
    if not activity:
        raise Unreadable(f"{path}: no activity")
    return activity


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat structural netlist."""
    if not path.is_file():
        raise Unreadable(f"no netlist {path}")
    text = path.read_text()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        raise Unreadable(f"{path}: no module")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    cells = {}
    for text in body[1].split(";"):
        text = text.strip()
        if not text or re.match(r"(wire|input|output|inout|assign)\b", text):
            continue
        match = statement.match(text)
        if not match:
            raise Unreadable(f"{path}: cannot read the statement {text[:60]!r}")
        pins = {pin: net.replace("\\", "").strip() for pin, net in connection.findall(match[3])}
        cells[match[2].lstrip("\\")] = (match[1], pins)
    if not cells:
        raise Unreadable(f"{path}: no instances")
    return cells


# NAMES
def unit_of(instance):
    first = instance.split(".")[0]
    return first if first.startswith("u_") and "." in instance else "lane registers"


def group_of(instance):
    stem = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", stem)


def is_output(cell, pin):
    return pin in OUTPUT_PINS or bool(MACRO_OUTPUT.fullmatch(pin))


# UNITS OF LOGIC
def logic_units(cells):
    """{instance: unit} for cells that are no flop, by the flops that their outputs reach."""
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    clocks = {net for name, (cell, pins) in cells.items() if FLOP.match(cell) for pin, net in pins.items() if pin == "CLK"}
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = counts = collections.Counter()
        cell, pins = cells[name]
        for pin, net in pins.items():
            if not is_output(cell, pin):
                continue
            for load, load_pin in loads.get(net, ()):
                load_cell = cells[load][0]
                if FLOP.match(load_cell):
                    if load_pin == "D":
                        counts[unit_of(load)] += 1
                elif not PHYSICAL.match(load_cell) and not re.match(r"RM_IHPSG13", load_cell):
                    counts.update(reach(load))
                elif re.match(r"RM_IHPSG13", load_cell):
                    counts[unit_of(load)] += 1
        return counts

    sys.setrecursionlimit(100000)
    units = {}
    for name, (cell, pins) in cells.items():
        if FLOP.match(cell) or PHYSICAL.match(cell):
            continue
        if re.match(r"RM_IHPSG13", cell):
            units[name] = unit_of(name)
        elif CLOCK_TREE.match(name) or any(net in clocks for pin, net in pins.items() if is_output(cell, pin)):
            units[name] = "clock tree"
        elif TIE.match(cell):
            units[name] = "other logic"
        else:
            counts = reach(name)
            units[name] = counts.most_common(1)[0][0] if counts else "other logic"
    return units


# TABLES
def tables(run):
    folder = Path(run)
    instances = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    cells = read_netlist(folder / "layout" / "final.v")
    units = logic_units(cells)
    by_unit, groups = collections.defaultdict(float), {}
    flops = 0
    for name, (cell, watts) in instances.items():
        if FLOP.match(cell):
            flops += 1
            group = groups.setdefault(group_of(name), {"flops": 0, "watts": 0.0, "toggles": False, "enable": False})
            group["flops"] += 1
            group["watts"] += watts
            density = activity.get(f"{name}.Q")
            if density is None:
                raise Unreadable(f"{folder}: no activity for {name}.Q")
            group["toggles"] |= density[0] > 0
            group["enable"] |= "$_DFFE_" in name
            by_unit[unit_of(name)] += watts
        elif PHYSICAL.match(cell):
            by_unit["physical cells"] += watts
        else:
            by_unit[units.get(name, "other logic")] += watts
    if not flops:
        raise Unreadable(f"{folder}: no flip-flops in the instance table")
    return dict(by_unit), groups


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off runs by unit and by register group")
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a sign-off run folder and its column name")
    parser.add_argument("--idle", help="idle flops by group, lane and scenario (power_idle.py's table)")
    parser.add_argument("--rst", help="also write the tables as reStructuredText")
    parser.add_argument("--rst-min-flops", type=int, default=1, help="groups of fewer flops share one row there")
    args = parser.parse_args()
    try:
        runs = {}
        for entry in args.runs:
            name, _, folder = entry.partition("=")
            if not folder:
                raise Unreadable(f"{entry!r} is not NAME=FOLDER")
            runs[name] = tables(folder)
        idle = read_idle(Path(args.idle)) if args.idle else {}
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1
    write(runs, idle, sys.stdout, "text")
    if args.rst:
        with open(args.rst, "w") as out:
            write(runs, idle, out, "rst", args.rst_min_flops)
    return 0


def read_idle(path):
    """{group: set of scenarios in which it is idle on all four lanes}."""
    if not path.is_file():
        raise Unreadable(f"no idle table {path}")
    idle = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["group", "flops"]:
            raise Unreadable(f"{path}: the first line is not the idle table's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} columns, expected {len(header)}")
            idle[fields[0]] = {name[:-len("_idle_all")] for name, value in zip(header, fields)
                               if name.endswith("_idle_all") and value == "yes"}
    return idle


# OUTPUT
def write(runs, idle, out, style, min_flops=1):
    names = list(runs)
    units = sorted({unit for by_unit, _ in runs.values() for unit in by_unit},
                   key=lambda unit: -max(runs[name][0].get(unit, 0) for name in names))
    rows = [[unit] + [f"{runs[name][0].get(unit, 0) * 1e3:.3f}" for name in names] for unit in units]
    rows.append(["total"] + [f"{sum(runs[name][0].values()) * 1e3:.3f}" for name in names])
    table(out, style, "Power by unit (mW)", ["unit"] + names, rows)

    first = runs[names[0]][1]
    idle_order = names + sorted({name for scenarios in idle.values() for name in scenarios} - set(names))
    order = sorted(first, key=lambda group: -max(runs[name][1].get(group, {}).get("watts", 0) for name in names))
    small = [group for group in order if first[group]["flops"] < min_flops]
    order = [group for group in order if first[group]["flops"] >= min_flops]
    rows = []
    for group in order:
        rows.append([group, str(first[group]["flops"])]
                    + [f"{runs[name][1].get(group, {}).get('watts', 0) * 1e3:.3f}" for name in names]
                    + [", ".join(name for name in names if not runs[name][1].get(group, {}).get("toggles", True)) or "-"]
                    + ([", ".join(name for name in idle_order if name in idle.get(group, ())) or "-"] if idle else [])
                    + ["enable" if first[group]["enable"] else "every cycle"])
    heading = (["group", "flops"] + [f"{name} mW" for name in names] + ["still on lane 0 in"]
               + (["idle on all four lanes in"] if idle else []) + ["loads"])
    if small:
        rows.append([f"{len(small)} smaller groups", str(sum(first[group]["flops"] for group in small))]
                    + [f"{sum(runs[name][1].get(group, {}).get('watts', 0) for group in small) * 1e3:.3f}" for name in names]
                    + [""] * (len(heading) - 2 - len(names)))
    table(out, style, "Power by register group", heading, rows)


def table(out, style, title, heading, rows):
    if style == "text":
        widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
        print(title, file=out)
        for row in [heading] + rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
        print(file=out)
        return
    print(f".. list-table:: {title}\n   :header-rows: 1\n", file=out)
    for row in [heading] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}", file=out)
    print(file=out)


if __name__ == "__main__":
    sys.exit(main())
