import argparse
import os
import subprocess
import sys

import odb
from openroad import Design, Tech


def settings(config, names):
    command = ["make", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=" + os.path.abspath(config)] + ["print-" + name for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def chain_flops(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = []
        else:
            chains[current].append(fields[0])
    return chains


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit("no instance %s in the layout" % name)
    return inst


# FAULTS
def stitch_in(block, spare, chains, chain, position):
    """The spare flop goes into the chain after the flop at position, counted from 1 at scan_in."""
    before = find(block, chains[chain][position - 1])
    after = find(block, chains[chain][position])
    spare.findITerm("SCD").disconnect()
    spare.findITerm("SCD").connect(before.findITerm("Q").getNet())
    after.findITerm("SCD").disconnect()
    net = spare.findITerm("Q").getNet()
    if net is None:
        net = odb.dbNet_create(block, "spare_fault_q")
        spare.findITerm("Q").connect(net)
    after.findITerm("SCD").connect(net)
    print("%s stitched in chain %d between %s and %s" % (spare.getName(), chain, before.getName(), after.getName()))


def gate_clock(block, spare):
    """The spare flop's clock moves behind the first enable gate of the level."""
    gates = sorted((i for i in block.getInsts() if i.getName().startswith("clockgate")
                    and i.getMaster().getName() == "sg13g2_slgcp_1"), key=lambda i: i.getName())
    if not gates:
        raise SystemExit("no enable gate in the layout")
    spare.findITerm("CLK").disconnect()
    spare.findITerm("CLK").connect(gates[0].findITerm("GCLK").getNet())
    print("%s clocked behind %s" % (spare.getName(), gates[0].getName()))


def main():
    parser = argparse.ArgumentParser(description="Copy of a placed DEF with a spare flop wired against the "
                                     "spare plan, as a fault for the floorplan check.")
    parser.add_argument("level", choices=["lane", "bert"])
    parser.add_argument("case", help="lines 'chain CHAIN POSITION' or 'clock'")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--chains", help="the level's chain file, for a chain case")
    parser.add_argument("--config")
    args = parser.parse_args()

    values = settings(args.config or os.path.join("flow", args.level, "config.mk"),
                      ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"])
    tech = Tech()
    for lef in [values["TECH_LEF"], values["SC_LEF"]] + values["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()

    spares = sorted((i for i in block.getInsts() if i.getName().startswith("spare_")
                     and i.getMaster().getName().startswith("sg13g2_sdfrbp")), key=lambda i: i.getName())
    if not spares:
        print("no spare flop in %s" % args.def_file)
        return 1
    faults = 0
    for line in open(args.case):
        fields = line.split("#")[0].split()
        if fields[:1] == ["chain"] and len(fields) == 3:
            if not args.chains:
                print("a chain case needs --chains")
                return 1
            stitch_in(block, spares[0], chain_flops(args.chains), int(fields[1]), int(fields[2]))
        elif fields == ["clock"]:
            gate_clock(block, spares[0])
        elif fields:
            print("%s: line not understood: %s" % (args.case, line.strip()))
            return 1
        else:
            continue
        faults += 1
    if not faults:
        print("%s holds no fault" % args.case)
        return 1
    design.writeDef(args.output)
    return 0


sys.exit(main())
