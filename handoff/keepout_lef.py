#!/usr/bin/env python3
import argparse
import re
import sys


def subtract(rect, hole):
    """Pieces of rect outside hole, as rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    pieces = []
    if hy0 > y0:
        pieces.append((x0, y0, x1, hy0))
    if hy1 < y1:
        pieces.append((x0, hy1, x1, y1))
    middle = (max(y0, hy0), min(y1, hy1))
    if hx0 > x0:
        pieces.append((x0, middle[0], hx0, middle[1]))
    if hx1 < x1:
        pieces.append((hx1, middle[0], x1, middle[1]))
    return pieces


def rect_line(rect):
    return "     RECT  " + " ".join(f"{value:g}" for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--layers", nargs="+", required=True, help="layers left open over the keep-out")
    arguments = parser.parse_args()
    hole = tuple(arguments.keepout)

    lines = open(arguments.lef_in).read().split("\n")
    size = None
    out = []
    in_obs = False
    layer = None
    cut = 0
    for line in lines:
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if found:
            size = (float(found.group(1)), float(found.group(2)))
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            # The outline without the keep-out, so the chip may place into it.
            if size is None:
                sys.exit(f"{arguments.lef_in}: no SIZE before OBS")
            out.append("    LAYER OVERLAP ;")
            out += [rect_line(piece) for piece in subtract((0.0, 0.0) + size, hole)]
            in_obs = False
        elif in_obs:
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer in arguments.layers:
                rect = tuple(float(value) for value in found.groups())
                pieces = subtract(rect, hole)
                cut += pieces != [rect]
                out += [rect_line(piece) for piece in pieces]
                continue
            if found is None and re.match(r"\s*(POLYGON|PATH|VIA)\b", line):
                sys.exit(f"{arguments.lef_in}: obstruction shape not handled: {line.strip()}")
        out.append(line)

    if size is None or cut == 0:
        sys.exit(f"{arguments.lef_in}: no obstruction crossed the keep-out, nothing was opened")
    with open(arguments.lef_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"keep-out {hole} opened on {', '.join(arguments.layers)}: {cut} obstructions cut")


if __name__ == "__main__":
    main()
