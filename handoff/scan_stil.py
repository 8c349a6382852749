#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

from liberty import read_cells
from netlist import read_netlist
from stil_chains import read_stil

LANE_CHAINS = 4
TOP_CHAINS = 4
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
SPARE = re.compile(r"^spare_")
SPARE_TIES = {"D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}


class TraceError(Exception):
    pass


class Level:
    """One netlist module with the cell views needed to walk its scan paths."""

    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.outputs = set(module.port_bits("output"))
        self.inputs = set(module.port_bits("input"))

    def master(self, instance):
        return self.module.instances[instance][0]

    def direction(self, instance, pin):
        master = self.master(instance)
        if master in self.cells:
            return self.cells[master].directions.get(pin)
        if master in self.partitions:
            return self.partitions[master].ports.get(pin)
        return None

    def net(self, instance, pin, bit=0):
        nets = self.module.instances[instance][1].get(pin, [])
        if bit >= len(nets):
            raise TraceError(f"{self.module.name}: {instance} has no pin {pin}[{bit}]")
        return nets[len(nets) - 1 - bit]

    def kind(self, instance):
        master = self.master(instance)
        return self.cells[master].kind() if master in self.cells else None

    def source(self, net):
        """The input port that drives net through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net, inverted
            drivers = [(instance, pin) for instance, pin, _ in self.module.connections.get(net, [])
                       if self.direction(instance, pin) == "output"]
            if len(drivers) != 1 or self.kind(drivers[0][0]) is None:
                return None, inverted
            instance = drivers[0][0]
            inverted ^= self.kind(instance) == "inverter"
            net = self.net(instance, self.cells[self.master(instance)].inputs()[0])
        return None, inverted

    def next_stops(self, net):
        """Scan inputs, scan-out gates, partition pins and output ports reached from net through buffers
        and inverters, each with the parity of the inverters passed."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for instance, pin, bit in self.module.connections.get(net, []):
                if self.direction(instance, pin) != "input":
                    continue
                master = self.master(instance)
                kind = self.kind(instance)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    stops.append(("cell", instance, inverted))
                elif kind is not None:
                    pending.append((self.net(instance, self.cells[master].outputs()[0]),
                                    inverted ^ (kind == "inverter")))
                elif master.startswith("sg13g2_and2_"):
                    other = "B" if pin == "A" else "A"
                    if self.source(self.net(instance, other)) == ("test_mode", False):
                        stops.append(("gate", instance, inverted))
                elif master in self.partitions and pin == "scan_in":
                    stops.append(("partition", instance, inverted, bit))
        return stops


def trace_chain(top, lane, bit):
    """Cells of the chain from the top's scan_in[bit], in shift order, and what it passed."""
    level = top
    prefix = ""
    returns = []
    cells = []
    passed = set()
    crossings = []
    gates = []
    net = f"scan_in[{bit}]"
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = f"after {cells[-1]}" if cells else f"from scan_in[{bit}]"
            raise TraceError(f"chain from scan_in[{bit}]: {len(stops)} continuations {where}: {stops[:4]}")
        stop = stops[0]
        if stop[2]:
            raise TraceError(f"chain from scan_in[{bit}]: an odd number of inverters before {prefix}{stop[1]}")

        if stop[0] == "cell":
            instance = stop[1]
            if SPARE.match(instance):
                raise TraceError(f"{prefix}{instance}: spare flop on the chain from scan_in[{bit}]")
            if level.source(level.net(instance, "SCE")) != ("scan_en", False):
                raise TraceError(f"{prefix}{instance}: scan enable not driven from scan_en")
            if prefix + instance in passed:
                raise TraceError(f"chain from scan_in[{bit}] returns to {prefix}{instance}")
            passed.add(prefix + instance)
            cells.append(prefix + instance)
            net = level.net(instance, "Q")
        elif stop[0] == "gate":
            gates.append(prefix + stop[1])
            net = level.net(stop[1], "X")
        elif stop[0] == "partition":
            instance, lane_bit = stop[1], stop[3]
            returns.append((level, prefix, instance, lane_bit))
            level = lane
            prefix = instance + "/"
            net = f"scan_in[{lane_bit}]"
        elif returns:
            out_bit = int(re.match(r"scan_out\[(\d+)\]$", stop[1]).group(1))
            level, prefix, instance, in_bit = returns.pop()
            crossings.append((instance, in_bit, out_bit))
            net = level.net(instance, "scan_out", out_bit)
        else:
            return {"scan_in": f"scan_in[{bit}]", "scan_out": stop[1], "cells": cells,
                    "crossings": crossings, "gates": gates}


def read_chain_file(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"stated": int(fields[2]), "cells": []}
        elif current is None or len(fields) != 1:
            raise TraceError(f"{path}:{number}: unexpected line")
        else:
            chains[current]["cells"].append(fields[0].replace("\\", ""))
    return chains


def compare_cells(label, found, expected, errors):
    if len(found) != len(expected):
        errors.append(f"{label}: {len(found)} cells against {len(expected)}")
    for position, (ours, theirs) in enumerate(zip(found, expected), 1):
        if ours != theirs:
            errors.append(f"{label}: cell {position} is {ours}, expected {theirs}")
            break


def cross_check(traced, lane_chains, top_chains, lanes):
    """Disagreements between the traced chains and the flow's chain files."""
    errors = []
    first_top = lanes * LANE_CHAINS
    for number, chain in lane_chains.items():
        if chain["stated"] != len(chain["cells"]):
            errors.append(f"lane chain file, chain {number}: stated {chain['stated']}, {len(chain['cells'])} listed")
    for number, chain in top_chains.items():
        if chain["stated"] != len(chain["cells"]):
            errors.append(f"top chain file, chain {number}: stated {chain['stated']}, {len(chain['cells'])} listed")
    if sorted(lane_chains) != list(range(LANE_CHAINS)):
        errors.append(f"lane chain file holds chains {sorted(lane_chains)}")
    if sorted(top_chains) != list(range(first_top, first_top + TOP_CHAINS)):
        errors.append(f"top chain file holds chains {sorted(top_chains)}")

    for number, chain in enumerate(traced):
        label = f"chain {number}"
        if chain["scan_out"] != f"scan_out[{number}]":
            errors.append(f"{label}: from {chain['scan_in']} to {chain['scan_out']}")
        if len(chain["gates"]) != 1:
            errors.append(f"{label}: {len(chain['gates'])} scan-out gates on test_mode, expected 1")
        if number < first_top:
            lane, local = divmod(number, LANE_CHAINS)
            expected_crossing = [(f"u_lane{lane}", local, local)]
            if chain["crossings"] != expected_crossing:
                errors.append(f"{label}: passes {chain['crossings']}, expected {expected_crossing}")
            prefix = f"u_lane{lane}/"
            expected = [prefix + cell for cell in lane_chains.get(local, {"cells": []})["cells"]]
        else:
            if chain["crossings"]:
                errors.append(f"{label}: passes {chain['crossings']}, expected no partition")
            expected = top_chains.get(number, {"cells": []})["cells"]
        compare_cells(label, chain["cells"], expected, errors)
    return errors


def coverage(level, traced, prefix_of):
    """Scan flops of a level left off every traced chain, and sequential cells that are not scan flops.
    Returns the errors and the level's spare flops, which the trace keeps off the chains."""
    on_chains = set()
    for chain in traced:
        for cell in chain["cells"]:
            on_chains.add(prefix_of(cell))
    errors = []
    spares = []
    for instance, (master, _) in level.module.instances.items():
        view = level.cells.get(master)
        if SCAN_FLOP.match(master) and SPARE.match(instance):
            errors += spare_ties(level, instance)
            spares.append(instance)
        elif SCAN_FLOP.match(master):
            if instance not in on_chains:
                errors.append(f"{level.module.name}: {instance} is on no chain")
        elif view is not None and view.sequential and not view.clock_gate:
            errors.append(f"{level.module.name}: {instance} ({master}) is not a scan flop")
    return errors, sorted(spares)


def spare_ties(level, instance):
    """A spare flop holds its value in shift: its scan, data and reset pins come from ties."""
    errors = []
    for pin, tie in SPARE_TIES.items():
        net = level.net(instance, pin)
        drivers = [level.master(other) for other, other_pin, _ in level.module.connections.get(net, [])
                   if level.direction(other, other_pin) == "output"]
        if drivers != [tie]:
            errors.append(f"{level.module.name}: spare flop {instance} {pin} not on a {tie}")
    return errors


def quoted(name):
    return '"' + name + '"'


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def commit():
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def spare_names(lane_spares, top_spares, lanes):
    """Every spare flop of the top and its lanes, by full name."""
    return [f"u_lane{lane}/{name}" for lane in range(lanes) for name in lane_spares] + top_spares


def write_stil(path, top, traced, spares, sources):
    inputs = top.module.port_bits("input")
    outputs = top.module.port_bits("output")
    scan_ins = [chain["scan_in"] for chain in traced]
    scan_outs = [chain["scan_out"] for chain in traced]
    lines = ["STIL 1.0;", "", "Header {", f'    Title "{top.module.name} scan chains";']
    for source in sources:
        lines.append(f'    Source "{source} sha256 {digest(source)}";')
    lines += [f"    Ann {{* written by handoff/scan_stil.py at commit {commit()} *}}", "}", ""]
    if spares:
        lines += ["UserKeywords SpareCells;", ""]

    # SIGNALS
    lines.append("Signals {")
    for name in inputs:
        lines.append(f"    {quoted(name)} In" + (" { ScanIn; }" if name in scan_ins else ";"))
    for name in outputs:
        lines.append(f"    {quoted(name)} Out" + (" { ScanOut; }" if name in scan_outs else ";"))
    lines += ["}", ""]

    lines.append("SignalGroups {")
    for group, names, attribute in (("_pi", inputs, ";"), ("_po", outputs, ";"),
                                    ("_si", scan_ins, " { ScanIn; }"), ("_so", scan_outs, " { ScanOut; }")):
        rows = [" + ".join(quoted(name) for name in names[start:start + 6]) for start in range(0, len(names), 6)]
        lines.append(f"    \"{group}\" = '" + " +\n        ".join(rows) + "'" + attribute)
    lines += ["}", ""]

    # CHAINS
    lines.append("ScanStructures {")
    for number, chain in enumerate(traced):
        lines += [f'    ScanChain "chain{number}" {{',
                  f"        ScanLength {len(chain['cells'])};",
                  f"        ScanIn {quoted(chain['scan_in'])};",
                  f"        ScanOut {quoted(chain['scan_out'])};",
                  '        ScanMasterClock "clk";',
                  "        ScanCells"]
        lines += [f"            {quoted(cell)}" for cell in chain["cells"]]
        lines += ["        ;", "    }"]
    lines += ["}", ""]

    # SPARE FLOPS
    # They are on no chain, tied off, so that every scan flop of the design is either listed here or on a chain.
    if spares:
        lines += ["SpareCells {", f"    Count {len(spares)};", "    Cells"]
        lines += [f"        {quoted(cell)}" for cell in spares]
        lines += ["    ;", "}", ""]

    # SHIFT TIMING
    # Inputs change 8 ns after each rising edge of clk and outputs are strobed 18 ns after it, 2 ns
    # before the next one, which keeps both within the 8 ns budgets of the shift constraints.
    lines += ["Timing {",
              '    WaveformTable "shift" {',
              "        Period '20ns';",
              "        Waveforms {",
              "            \"_pi\" { 01 { '0ns' D/U; } }",
              "            \"clk\" { P { '0ns' D; '12ns' U; } }",
              "            \"_po\" { LHX { '0ns' X; '10ns' L/H/X; '11ns' X; } }",
              "        }",
              "    }",
              "}",
              "",
              "Procedures {",
              '    "load_unload" {',
              '        W "shift";',
              '        C { "test_mode"=1; "scan_en"=1; "rst_n"=1; "s_axi_aresetn"=1; "clk"=0; }',
              '        Shift { V { "_si"=#; "_so"=#; "clk"=P; } }',
              "    }",
              "}"]

    temporary = path + ".part"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def check_stil(path, traced, spares):
    """Disagreements between a STIL file's chains and spare flops and the traced ones."""
    try:
        chains, problems, written_spares = read_stil(path)
    except (ValueError, OSError) as problem:
        return [f"{path}: {problem}"]
    errors = [f"{path}: {problem}" for problem in problems]
    if (written_spares or []) != spares:
        errors.append(f"{path}: {len(written_spares or [])} spare flops, {len(spares)} traced")
    if len(chains) != len(traced):
        errors.append(f"{path}: {len(chains)} chains, {len(traced)} traced")
    for number, (written, chain) in enumerate(zip(chains, traced)):
        label = f"{path}, chain {number} ({written['name']})"
        if written["name"] != f"chain{number}":
            errors.append(f"{label}: named out of order")
        if written["scan_in"] != chain["scan_in"] or written["scan_out"] != chain["scan_out"]:
            errors.append(f"{label}: {written['scan_in']} to {written['scan_out']}, traced "
                          f"{chain['scan_in']} to {chain['scan_out']}")
        if written["length"] != len(chain["cells"]):
            errors.append(f"{label}: ScanLength {written['length']}, traced {len(chain['cells'])}")
        compare_cells(label, written["cells"] or [], chain["cells"], errors)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", help="STIL file to write")
    parser.add_argument("--check", nargs="*", default=[], help="STIL files to compare with the netlists")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances under the top")
    parser.add_argument("--top", default="bert", help="the top's module")
    args = parser.parse_args()
    first_top = args.lanes * LANE_CHAINS

    try:
        cells = read_cells(args.liberty)
        lane_module = read_netlist(args.lane_netlist)["lane"]
        top_module = read_netlist(args.top_netlist)[args.top]
        lane = Level(lane_module, cells, {})
        top = Level(top_module, cells, {"lane": lane_module})

        traced = [trace_chain(top, lane, bit) for bit in range(first_top + TOP_CHAINS)]
        errors = cross_check(traced, read_chain_file(args.lane_chains), read_chain_file(args.top_chains), args.lanes)

        lane_errors, lane_spares = coverage(lane, traced[:LANE_CHAINS], lambda cell: cell.split("/", 1)[1])
        top_errors, top_spares = coverage(top, traced[first_top:], lambda cell: cell)
        errors += lane_errors + top_errors
        spares = spare_names(lane_spares, top_spares, args.lanes)
    except (TraceError, ValueError, OSError, KeyError) as problem:
        print(f"FAIL {problem}")
        return 1

    for number, chain in enumerate(traced):
        print(f"chain {number:2d}  {chain['scan_in']:>12} to {chain['scan_out']:<13} {len(chain['cells']):5d} cells"
              f"  through {', '.join(chain['gates'])}")
    if spares:
        print(f"spare flops on no chain: {len(lane_spares)} a lane, {len(top_spares)} in the top, {len(spares)} in all")

    if args.output and not errors:
        write_stil(args.output, top, traced, spares,
                   [args.lane_netlist, args.top_netlist, args.lane_chains, args.top_chains])
        print(f"wrote {args.output}")
    for path in args.check:
        found = check_stil(path, traced, spares)
        print(f"{path}: {'agrees with the netlists' if not found else f'{len(found)} disagreements'}")
        errors += found

    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1
    print("scan chains pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
