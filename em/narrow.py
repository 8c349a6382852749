import argparse
import re
import sys
from pathlib import Path

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(\S+) (\d+)( \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \).*)$")


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with one supply strap narrowed")
    parser.add_argument("source")
    parser.add_argument("case", help="a line: NET LAYER X Y WIDTH, in um")
    parser.add_argument("target")
    args = parser.parse_args()
    lines = [line for line in Path(args.case).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0].split()) != 5:
        sys.exit(f"FAIL {args.case}: expected one line NET LAYER X Y WIDTH")
    net, layer, x, y, width = lines[0].split()
    text = Path(args.source).read_text().splitlines()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(text), re.M)[1])
    x, y, width = round(float(x) * units), round(float(y) * units), round(float(width) * units)

    # STRAP
    section, current, hits = False, None, []
    for number, line in enumerate(text):
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            section = False
        elif section and line.lstrip().startswith("- "):
            current = line.split()[1]
        elif section and current == net and (match := SEGMENT.match(line)) and match[2] == layer:
            half = int(match[3]) // 2
            x0, y0 = int(match[5]), int(match[6])
            x1 = x0 if match[7] == "*" else int(match[7])
            y1 = y0 if match[8] == "*" else int(match[8])
            if min(x0, x1) - half <= x <= max(x0, x1) + half and min(y0, y1) - half <= y <= max(y0, y1) + half:
                hits.append((number, match))
    if len(hits) != 1:
        sys.exit(f"FAIL {len(hits)} {layer} straps of {net} hold ({x / units}, {y / units}) in {args.source}, expected one")
    number, match = hits[0]
    text[number] = f"{match[1]}{match[2]} {width}{match[4]}"
    Path(args.target).write_text("\n".join(text) + "\n")
    print(f"{net} {layer} strap at line {number + 1} narrowed from {int(match[3]) / units} to {width / units} um")


if __name__ == "__main__":
    main()
