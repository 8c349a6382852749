#!/usr/bin/env python3
"""Holds the derivative's lane pins, keep-out and clock pin to the 32-bit block's routed top."""
import argparse
import re
import sys

# Pins of lanes 0 and 1 on the west edge, which the two-lane PHY meets as the lower half of the
# four-lane one. phy_ca moves with the north band.
LANE_PINS = re.compile(r"^phy_(wr_data|wr_en|rd_data|dqs_sample|dq_delay|dqs_delay)\[\d+\]$")
LANE_PIN_COUNT = 128 + 2 + 128 + 16 + 112 + 14
KEEPOUT_SIZE = 250.0


def read_def(path):
    """Pins (layer, shape, status, location, orientation) and hard placement blockages of a DEF, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit("FAIL cannot read DEF %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins_section:
        raise SystemExit("FAIL %s has no units or no PINS section" % path)
    scale = float(units.group(1))
    pins = {}
    for entry in pins_section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)\s", entry)
        if not name:
            if entry.strip():
                raise SystemExit("FAIL unreadable pin entry in %s: %s" % (path, entry.strip()[:80]))
            continue
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            raise SystemExit("FAIL pin %s of %s has no shape or no location" % (name.group(1), path))
        pins[name.group(1).replace("\\", "")] = (
            shape.group(1), tuple(int(v) / scale for v in shape.group(2, 3, 4, 5)),
            place.group(1), tuple(int(v) / scale for v in place.group(2, 3)), place.group(4))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            rect = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if rect:
                blockages.append(tuple(int(v) / scale for v in rect.groups()))
    return pins, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the derivative's DEF")
    parser.add_argument("reference", help="release 1.5's routed top, as DEF")
    args = parser.parse_args()
    pins, blockages = read_def(args.layout)
    reference_pins, reference_blockages = read_def(args.reference)
    failures = 0

    # LANE PINS
    names = sorted(name for name in pins if LANE_PINS.match(name))
    if len(names) != LANE_PIN_COUNT:
        print("FAIL %d lane pins on the west edge, expected %d" % (len(names), LANE_PIN_COUNT))
        failures += 1
    moved = 0
    for name in names + ["clk"]:
        if name not in pins or name not in reference_pins:
            print("FAIL %s missing from %s" % (name, args.layout if name not in pins else args.reference))
            moved += 1
        elif pins[name] != reference_pins[name]:
            print("FAIL %s %s at (%.3f, %.3f) %s, on the 32-bit block %s at (%.3f, %.3f) %s" % (
                name, pins[name][0], *pins[name][3], pins[name][2],
                reference_pins[name][0], *reference_pins[name][3], reference_pins[name][2]))
            moved += 1
    if not moved:
        print("PASS %d lane pins and clk where they stand on the 32-bit block" % (len(names) + 1))
    failures += moved

    # KEEP-OUT
    # The reference's keep-out is its hard placement blockage of 250 um square on the west edge.
    squares = [b for b in reference_blockages
               if b[0] == 0.0 and abs(b[2] - b[0] - KEEPOUT_SIZE) < 0.01 and abs(b[3] - b[1] - KEEPOUT_SIZE) < 0.01]
    if len(squares) != 1:
        print("FAIL %d keep-outs in %s, expected one" % (len(squares), args.reference))
        failures += 1
    elif squares[0] not in blockages:
        print("FAIL no hard placement blockage at (%.2f, %.2f) to (%.2f, %.2f) um, the 32-bit block's keep-out"
              % squares[0])
        failures += 1
    else:
        print("PASS keep-out at (%.2f, %.2f) to (%.2f, %.2f) um, as on the 32-bit block" % squares[0])

    if failures:
        print("x16 pin check: %d failed" % failures)
        sys.exit(1)
    print("x16 pin check: all passed")


main()
