#!/usr/bin/env python3
"""Copy of a routed netlist and its chain file with a spare flop wired against the spare plan, as a fault
for the chain and scan checks."""
import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^ sg13g2_sdfrbpq?_\d+ (spare_\w+) \(", re.M)


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"head": line, "flops": []}
        else:
            chains[current]["flops"].append(fields[0])
    return chains


def write_chains(chains, path):
    with open(path, "w") as out:
        for number, chain in chains.items():
            words = chain["head"].split()
            words[2] = str(len(chain["flops"]))
            out.write(" ".join(words) + "\n")
            out.writelines(f"  {flop}\n" for flop in chain["flops"])


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    match = re.compile(r" \\?" + re.escape(name) + r"\s+\(").search(text)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.start()) + 1


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, start, end)
    if not match:
        raise SystemExit(f"{name} has no pin {pin} in the netlist")
    return match


def set_pin(text, name, pin, net):
    """The instance's pin moves to net, and the pin is added where the netlist leaves it open."""
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(([^)]*)\)").search(text, start, end)
    if match:
        return text[:match.start(1)] + net + text[match.end(1):]
    opening = text.index("(", start) + 1
    return text[:opening] + f".{pin}({net}),\n    " + text[opening:]


def declare(text, net):
    first = text.index("\n wire ")
    return text[:first] + f"\n wire {net};" + text[first:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("case", help="lines 'chain CHAIN POSITION' (the spare goes in after that flop, counted "
                        "from 1 at scan_in) or 'pin PIN NET'")
    parser.add_argument("output_netlist")
    parser.add_argument("output_chains")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = read_chains(args.chains)
    spares = sorted(SPARE_FLOP.findall(text))
    if not spares:
        print(f"no spare flop in {args.netlist}")
        return 1
    spare = spares[0]
    edits = 0
    for line in open(args.case):
        fields = line.split("#")[0].split()
        if fields[:1] == ["chain"] and len(fields) == 3:
            chain, position = int(fields[1]), int(fields[2])
            flops = chains[chain]["flops"]
            before, after = flops[position - 1].replace("\\", ""), flops[position].replace("\\", "")
            source = pin_net(text, before, "Q").group(1).strip()
            # An escaped name ends at white space, so it keeps one before the closing parenthesis.
            if source.startswith("\\"):
                source += " "
            text = set_pin(text, spare, "SCD", source)
            text = set_pin(text, after, "SCD", "spare_fault_q")
            text = set_pin(text, spare, "Q", "spare_fault_q")
            text = declare(text, "spare_fault_q")
            flops.insert(position, spare)
            print(f"{spare} stitched in chain {chain} between {before} and {after}")
        elif fields[:1] == ["pin"] and len(fields) == 3:
            text = set_pin(text, spare, fields[1], fields[2])
            print(f"{spare} {fields[1]} on {fields[2]}")
        elif fields:
            print(f"{args.case}: line not understood: {line.strip()}")
            return 1
        else:
            continue
        edits += 1
    if not edits:
        print(f"{args.case} holds no fault")
        return 1
    open(args.output_netlist, "w").write(text)
    write_chains(chains, args.output_chains)
    return 0


if __name__ == "__main__":
    sys.exit(main())
