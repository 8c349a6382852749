#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from lefread import read_lef

CORNERS = ("slow", "typ", "fast")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_liberty(path):
    """Cell name, pins with direction and capacitance, and the first value of each clock-to-output table."""
    text = open(path).read()
    cells = re.findall(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
    pins = {}
    for found in re.finditer(r"\n\s*pin\s*\(\s*\"([^\"]+)\"\s*\)\s*\{", text):
        body = text[found.end():found.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
        pins[found.group(1)] = (direction.group(1) if direction else None,
                                float(capacitance.group(1)) if capacitance else None)
    clock_to_output = []
    for found in re.finditer(r"timing_type\s*:\s*rising_edge\s*;", text):
        table = re.search(r"cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", text[found.end():])
        if table:
            clock_to_output.append(float(table.group(1)))
    return cells, pins, clock_to_output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True, metavar=("LEF", "SLOW", "TYP", "FAST"),
                        help="a level's abstract and its three timing views")
    parser.add_argument("--clock", default="clk", help="the clock input, whose load must be its own net's")
    parser.add_argument("--max-clock-load", type=float, default=0.1, help="pF")
    arguments = parser.parse_args()
    errors = []

    for entry in arguments.level:
        lef_path, *lib_paths = entry
        macro = next(iter(read_lef(lef_path).values()))
        name = macro["name"]
        signals = {pin: DIRECTIONS.get(data["direction"]) for pin, data in macro["pins"].items()
                   if data["use"] not in ("POWER", "GROUND")}
        medians = {}
        for corner, path in zip(CORNERS, lib_paths):
            cells, pins, clock_to_output = read_liberty(path)
            if cells != [name]:
                errors.append(f"{path}: cells {cells}, expected {name}")
            missing = sorted(set(signals) - set(pins))
            extra = sorted(set(pins) - set(signals))
            if missing:
                errors.append(f"{path}: LEF pins without a Liberty pin: {missing[:5]} ({len(missing)})")
            if extra:
                errors.append(f"{path}: Liberty pins not in the LEF: {extra[:5]} ({len(extra)})")
            turned = [pin for pin in set(signals) & set(pins) if pins[pin][0] != signals[pin]]
            if turned:
                errors.append(f"{path}: directions differ from the LEF on {sorted(turned)[:5]} ({len(turned)})")
            load = pins.get(arguments.clock, (None, None))[1]
            if load is None or load > arguments.max_clock_load:
                errors.append(f"{path}: {arguments.clock} load {load} pF, more than its own net's")
            if not clock_to_output:
                errors.append(f"{path}: no clock-to-output arcs")
                continue
            medians[corner] = statistics.median(clock_to_output)
            print(f"{name} {corner}: {len(pins)} pins, {arguments.clock} load {load} pF, "
                  f"{len(clock_to_output)} clock-to-output arcs, median {medians[corner]:.4f} ns")
        # A view written with another corner loaded keeps that corner's clock-to-output.
        if len(medians) == len(CORNERS) and not medians["fast"] < medians["typ"] < medians["slow"]:
            errors.append(f"{name}: clock-to-output medians not rising from fast to slow: {medians}")

    for error in errors:
        print(f"FAIL {error}")
    print("VIEWS FAIL" if errors else "VIEWS PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
