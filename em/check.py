import argparse
import csv
import math
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 20.0  # um
SLACK = 0.002  # um, the solver's node coordinates carry four decimals
LEVELS = {}  # routing layers in the LEF's order


class Unreadable(Exception):
    pass


# LIMITS
def read_limits(path):
    """Each layer's DCCURRENTDENSITY AVERAGE: mA per um of width, or mA a cut."""
    limits, kinds, layer = {}, {}, None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"no technology LEF {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:] == [layer]:
            layer = None
        elif layer and words[:1] == ["TYPE"]:
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            try:
                limits[layer] = float(words[2].rstrip(";"))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    if not limits:
        raise Unreadable(f"{path} gives no DCCURRENTDENSITY AVERAGE")
    return limits, kinds


# SHAPES
class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.count = 0
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"no shape table {path}: {error.strerror}")
        if not lines or lines[0].split("\t") != ["kind", "layer", "cut", "upper", "cuts", "x0", "y0", "x1", "y1", "owner"]:
            raise Unreadable(f"{path}: no shape table header")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                kind, layer, cut, upper, cuts = fields[:5]
                box = tuple(float(value) for value in fields[5:9])
                owner = fields[9]
                cuts = int(cuts)
            except (ValueError, IndexError):
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            if kind in ("wire", "macro", "cell"):
                self._add(self.wires, layer, (box, kind, owner))
            elif kind == "via" and cuts > 0:
                self._add(self.vias, (layer, upper), (box, cut, cuts))
            else:
                raise Unreadable(f"{path}:{number}: cannot read '{line}'")
            self.count += 1
        if not self.count:
            raise Unreadable(f"{path}: no shapes")

    @staticmethod
    def _add(index, key, entry):
        x0, y0, x1, y1 = entry[0]
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                index[key, bx, by].append(entry)

    @staticmethod
    def near(index, key, point):
        return index.get((key, int(point[0] // BUCKET), int(point[1] // BUCKET)), ())


def read_landings(path):
    """The vias that feed a grid from above: their bottom metal, cut layer and cut count."""
    if not path.exists():
        return {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["layer", "x0", "y0", "x1", "y1", "cut", "cuts"]:
        raise Unreadable(f"{path}: no landing table header")
    landings = defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            layer, box, cut, cuts = fields[0], tuple(float(value) for value in fields[1:5]), fields[5], int(fields[6])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if cuts < 1 or len(fields) != 7:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        Shapes._add(landings, layer, [box, cut, cuts, 0.0, layer])
    return landings


def inside(box, point):
    return box[0] - SLACK <= point[0] <= box[2] + SLACK and box[1] - SLACK <= point[1] <= box[3] + SLACK


def distance(box, point):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def across(box, start, end):
    """The shape's extent across the current's direction."""
    if abs(start[1] - end[1]) <= SLACK and abs(start[0] - end[0]) > SLACK:
        return box[3] - box[1]
    if abs(start[0] - end[0]) <= SLACK and abs(start[1] - end[1]) > SLACK:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


# SEGMENTS
def judge(run, net, shapes, limits, worst, feed_layer, straps):
    path = run / f"{net}.current.csv"
    try:
        handle = path.open()
    except OSError as error:
        raise Unreadable(f"no current file {path}: {error.strerror}")
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
    rows = 0
    landings = read_landings(run / f"{net}.feed.tsv")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise Unreadable(f"{path}: no current file header")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amps = row
                start, end, amps = (float(x0), float(y0)), (float(x1), float(y1)), abs(float(amps))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)}'")
            rows += 1
            if landings:
                ends = ((layer0, start), (layer1, end))
                near = {id(entry): entry for layer, point in ends for entry in Shapes.near(landings, layer, point)}
                for landing in near.values():
                    if sum(inside(landing[0], point) and layer == landing[4] for layer, point in ends) == 1:
                        landing[3] += amps
            if layer0 == layer1:
                # The solver joins each cell's pin to the rail where they overlap, so part of a rail's current
                # runs through a pin's nodes. A segment is judged at the widest shape under either end.
                entries = [entry for point in (start, end) for entry in Shapes.near(shapes.wires, layer0, point)
                           if inside(entry[0], point)]
                if not entries:
                    raise Unreadable(f"{path}:{number}: no {layer0} shape of {net} under the segment")
                box, kind, owner = max(entries, key=lambda entry: across(entry[0], start, end))
                width = across(box, start, end)
                if width <= 0 or layer0 not in limits:
                    raise Unreadable(f"{path}:{number}: {layer0} has no width or no limit")
                ratio = amps * 1e3 / width / limits[layer0]
                name = layer0 if kind == "wire" else f"{layer0} {kind} pins"
                record(worst, name, ratio, amps, f"{width:.3f} um", net, run, start, end, limits[layer0], "mA/um")
            else:
                pair = tuple(sorted((layer0, layer1), key=lambda layer: LEVELS.get(layer, 99)))
                candidates = {id(entry): entry for point in (start, end) for entry in Shapes.near(shapes.vias, pair, point)}
                if not candidates:
                    raise Unreadable(f"{path}:{number}: no via of {net} between {pair[0]} and {pair[1]} at the segment")
                box, cut, cuts = min(candidates.values(), key=lambda entry: distance(entry[0], start) + distance(entry[0], end))
                if distance(box, start) + distance(box, end) > 2 * BUCKET or cut not in limits:
                    raise Unreadable(f"{path}:{number}: no {pair[0]} to {pair[1]} via near the segment, or no limit for it")
                ratio = amps * 1e3 / cuts / limits[cut]
                record(worst, cut, ratio, amps, f"{cuts} cuts", net, run, start, end, limits[cut], "mA a cut")
                if feed_layer and pair[1] == feed_layer:
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    strap = max((entry for entry in Shapes.near(shapes.wires, feed_layer, centre) if inside(entry[0], centre)),
                                key=lambda entry: entry[0][2] - entry[0][0] + entry[0][3] - entry[0][1], default=None)
                    if strap is None:
                        raise Unreadable(f"{path}:{number}: the {feed_layer} via at {centre} lies on no {feed_layer} shape")
                    straps[net, run, strap[0]] += amps
    if not rows:
        raise Unreadable(f"{path}: no segments")
    for landing in {id(entry): entry for entries in landings.values() for entry in entries}.values():
        box, cut, cuts, amps, layer = landing
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if cut not in limits:
            raise Unreadable(f"{run / f'{net}.feed.tsv'}: no limit for {cut}")
        record(worst, f"{cut} landings", amps * 1e3 / cuts / limits[cut], amps, f"{cuts} cuts", net, run, centre, centre,
               limits[cut], "mA a cut")
    return rows


def record(worst, name, ratio, amps, size, net, run, start, end, limit, unit):
    if name not in worst or ratio > worst[name][0]:
        worst[name] = (ratio, amps, size, net, run, start, end, limit, unit)


# REPORT
def main():
    parser = argparse.ArgumentParser(description="DC current density of the supply grids against the technology LEF")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY AVERAGE per layer")
    parser.add_argument("--grid", action="append", nargs="+", required=True, metavar=("NAME", "RUN"),
                        help="a grid and its analysis folders, each with NET.current.csv and NET.shapes.tsv")
    parser.add_argument("--nets", default="VDD VSS")
    parser.add_argument("--feed-layer", action="append", default=[], metavar="NAME=LAYER",
                        help="a grid fed over whole straps of LAYER: each strap is also judged as if fed at one end")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines, failed = [], False
    try:
        limits, kinds = read_limits(args.lef)
        routing = [layer for layer, kind in kinds.items() if kind == "ROUTING"]
        LEVELS.update({layer: level for level, layer in enumerate(routing)})
        lines.append("limits " + ", ".join(f"{layer} {value:g}" for layer, value in limits.items()) + f" (from {args.lef})")
        feeds = dict(entry.split("=", 1) for entry in args.feed_layer)
        for name, *runs in args.grid:
            if not runs:
                raise Unreadable(f"grid {name} has no run")
            worst, straps, segments = {}, defaultdict(float), 0
            for run in map(Path, runs):
                for net in args.nets.split():
                    shapes = Shapes(run / f"{net}.shapes.tsv")
                    segments += judge(run, net, shapes, limits, worst, feeds.get(name), straps)
            for (net, run, box), amps in straps.items():
                width = min(box[2] - box[0], box[3] - box[1])
                layer = feeds[name]
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                record(worst, f"{layer} fed at one end", amps * 1e3 / width / limits[layer], amps, f"{width:.3f} um",
                       net, run, centre, centre, limits[layer], "mA/um")
            lines.append(f"grid {name}: {segments} segments in {len(runs)} runs")
            order = {layer: index for index, layer in enumerate(limits)}
            for layer in sorted(worst, key=lambda layer: (order.get(layer.split()[0], 99), layer)):
                ratio, amps, size, net, run, start, end, limit, unit = worst[layer]
                verdict = "FAIL" if ratio > 1 else "PASS"
                failed |= ratio > 1
                where = f"({start[0]:.2f}, {start[1]:.2f})" + ("" if start == end else f" to ({end[0]:.2f}, {end[1]:.2f})")
                lines.append(f"{verdict} {name} {layer}: ratio {ratio:.3f}, {amps * 1e3:.4f} mA over {size} "
                             f"(limit {limit:g} {unit}), {net} at {where} in {run}")
    except Unreadable as error:
        lines.append(f"FAIL {error}")
        failed = True
    lines.append("EM FAIL" if failed else "EM PASS")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
