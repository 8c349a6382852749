#!/usr/bin/env python3
"""Copy of a routed netlist with the scan inputs of two chained flops exchanged, as a fault for the scan test."""
import argparse
import re
import sys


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
            chains[current].append(fields[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("case", help="two lines 'CHAIN POSITION', positions counted from 1 at scan_in")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = chain_flops(args.chains)
    flops = []
    for line in open(args.case):
        fields = line.split("#")[0].split()
        if fields:
            flops.append(chains[int(fields[0])][int(fields[1]) - 1])
    if len(flops) != 2:
        print(f"{args.case}: two flops expected, {len(flops)} given")
        return 1

    # Instances are written one pin a line, so the SCD pin is found below each instance's name.
    text = open(args.netlist).read()
    spans = []
    for flop in flops:
        start = text.find("\\" + flop + " ")
        if start < 0:
            print(f"{flop} not in {args.netlist}")
            return 1
        pin = re.compile(r"\.SCD\(([^)]*)\)").search(text, start)
        spans.append(pin.span(1))
        print(f"{flop}: SCD on {pin.group(1).strip()}")

    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first = text[first_start:first_end]
    second = text[second_start:second_end]
    text = text[:first_start] + second + text[first_end:second_start] + first + text[second_end:]
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
