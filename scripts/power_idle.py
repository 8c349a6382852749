#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

LANES = 4
FLOP = re.compile(r"sg13g2_s?dfr")


class Unreadable(Exception):
    pass


# FLOPS OF THE LANE
def read_flops(path):
    """{bit name as the trace gives it: group} of every flop in a sign-off run's instance table."""
    if not path.is_file():
        raise Unreadable(f"no instance table {path}")
    flops = {}
    with path.open() as table:
        if not table.readline().startswith("instance\tcell\t"):
            raise Unreadable(f"{path}: the first line is not the instance table's header")
        for number, line in enumerate(table, 2):
            fields = line.split("\t")
            if len(fields) < 3:
                raise Unreadable(f"{path}:{number}: not an instance row")
            if FLOP.match(fields[1]):
                stem = fields[0].split("$")[0]
                flops[stem] = re.sub(r"\[\d+\]", "[*]", stem)
    if not flops:
        raise Unreadable(f"{path}: no flip-flops")
    return flops


# TRACE
def changed_bits(path, from_ns, to_ns):
    """{lane: {bit name: changed}} for the four lanes, over the window of the trace."""
    if not path.exists():
        raise Unreadable(f"no trace {path}")
    scale, names, scopes = None, collections.defaultdict(list), []
    baseline, changed, time_ns, started = {}, collections.defaultdict(int), 0.0, False
    with open(path) as trace:
        for line in trace:
            if line[0] in " $":
                line = line.lstrip()
            if line.startswith("$timescale"):
                unit = line if "$end" in line else line + next(trace)
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", unit)
                scale = int(match[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match[2]]
            elif line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                words = line.split()
                width, code, name = int(words[2]), words[3], words[4]
                low = int(re.match(r"\[(\d+)(?::(\d+))?\]", words[5])[2] or words[5][1:-1]) if words[5].startswith("[") else 0
                names[code].append((scopes[:], name, width, low))
            elif line.startswith("#"):
                if scale is None:
                    raise Unreadable(f"{path}: no timescale")
                time_ns = int(line[1:]) * scale
                if time_ns > to_ns:
                    break
                started = started or time_ns >= from_ns
            elif line[0] in "01xzXZb":
                if line[0] == "b":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:].strip()
                number = int(re.sub(r"[xzXZ]", "0", value), 2)
                if not started or code not in baseline:
                    baseline[code] = number
                else:
                    changed[code] |= number ^ baseline[code]
    if scale is None or not names:
        raise Unreadable(f"{path}: no declarations")
    if time_ns < to_ns and to_ns != float("inf"):
        raise Unreadable(f"{path}: the trace ends at {time_ns:g} ns, before the window's end at {to_ns:g} ns")
    lanes = {lane: {} for lane in range(LANES)}
    for code, declared in names.items():
        for scope, name, width, low in declared:
            lane_scope = next((index for index, part in enumerate(scope) if re.fullmatch(r"u_lane\d", part)), None)
            if lane_scope is None:
                continue
            lane = int(scope[lane_scope][-1])
            path_name = ".".join(scope[lane_scope + 1:] + [name])
            for bit in range(width):
                bit_name = f"{path_name}[{low + bit}]" if width > 1 else path_name
                lanes[lane][bit_name] = bool(changed.get(code, 0) >> bit & 1)
    return lanes


def matched(flop, bits):
    """The trace's bit for a flop of the netlist, whose generate scopes and arrays may be written either way."""
    for name in (flop, re.sub(r"\[(\d+)\]\.", r"(\1).", flop), flop + "[0]"):
        if name in bits:
            return bits[name]
    return None


def main():
    parser = argparse.ArgumentParser(description="Flops that never change on any of the four lanes, by register group")
    parser.add_argument("instances", help="a lane sign-off run's power/instances.tsv")
    parser.add_argument("scenarios", nargs="+", metavar="NAME=TRACE[:FROM_NS:TO_NS]")
    parser.add_argument("--out", required=True, help="the idle table, tab separated")
    args = parser.parse_args()
    try:
        flops = read_flops(Path(args.instances))
        scenarios = {}
        for entry in args.scenarios:
            name, _, rest = entry.partition("=")
            trace, *window = rest.split(":")
            if not trace or len(window) not in (0, 2):
                raise Unreadable(f"{entry!r} is not NAME=TRACE[:FROM_NS:TO_NS]")
            from_ns, to_ns = (float(window[0]), float(window[1])) if window else (0.0, float("inf"))
            scenarios[name] = changed_bits(Path(trace), from_ns, to_ns)
    except (Unreadable, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    groups = collections.defaultdict(list)
    for flop, group in flops.items():
        groups[group].append(flop)
    heading = ["group", "flops"]
    for name in scenarios:
        heading += [f"{name}_lane{lane}" for lane in range(LANES)] + [f"{name}_untraced", f"{name}_idle_all"]
    rows, untraced = [], 0
    for group in sorted(groups):
        row = [group, str(len(groups[group]))]
        for name, lanes in scenarios.items():
            missing = 0
            for lane in range(LANES):
                states = [matched(flop, lanes[lane]) for flop in groups[group]]
                missing = max(missing, states.count(None))
                row.append(str(states.count(False)))
            idle_all = missing == 0 and all(row[-1 - lane] == str(len(groups[group])) for lane in range(LANES))
            row += [str(missing), "yes" if idle_all else ("unknown" if missing else "no")]
            untraced += missing
        rows.append(row)
    with open(args.out, "w") as out:
        for row in [heading] + rows:
            print("\t".join(row), file=out)
    for name in scenarios:
        column = heading.index(f"{name}_idle_all")
        idle = [row for row in rows if row[column] == "yes"]
        print(f"{name}: {len(idle)} groups idle on all four lanes, {sum(int(row[1]) for row in idle)} flops")
    if untraced:
        print(f"FAIL {untraced} flops of the netlist have no bit in a trace")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
