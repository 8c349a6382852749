#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN = re.compile(r'^\s*ScanChain "([^"]+)" \{$')


def chain_blocks(lines):
    """Line numbers of each chain's ScanLength, ScanOut, and first and last cell."""
    blocks = {}
    current = None
    for number, line in enumerate(lines):
        opened = CHAIN.match(line)
        if opened:
            current = blocks.setdefault(opened.group(1), {})
        elif current is None:
            continue
        elif line.strip().startswith("ScanLength"):
            current["length"] = number
        elif line.strip().startswith("ScanOut"):
            current["out"] = number
        elif line.strip() == "ScanCells":
            current["first"] = number + 1
        elif line.strip() == ";":
            current["last"] = number - 1
            current = None
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("case", help="one line: 'drop CHAIN POSITION', 'move CHAIN FROM TO', 'exchange_out CHAIN CHAIN' "
                        "or 'spare CHAIN POSITION'")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.stil).read().split("\n")
    blocks = chain_blocks(lines)
    steps = [line.split("#")[0].split() for line in open(args.case)]
    steps = [step for step in steps if step]
    if len(steps) != 1:
        print(f"{args.case}: one edit expected, {len(steps)} given")
        return 1
    action, chain, *numbers = steps[0]
    if chain not in blocks:
        print(f"{args.stil}: no chain {chain}")
        return 1
    block = blocks[chain]

    # Positions count from 1 at the scan input.
    if action == "drop":
        del lines[block["first"] + int(numbers[0]) - 1]
        length = block["last"] - block["first"]
        lines[block["length"]] = re.sub(r"\d+", str(length), lines[block["length"]])
    elif action == "move":
        cell = lines.pop(block["first"] + int(numbers[0]) - 1)
        lines.insert(block["first"] + int(numbers[1]) - 1, cell)
    elif action == "exchange_out":
        other = blocks[numbers[0]]
        lines[block["out"]], lines[other["out"]] = lines[other["out"]], lines[block["out"]]
    elif action == "spare":
        # The first spare flop leaves the SpareCells block for the chain, at the position given
        count = next((number for number, line in enumerate(lines) if re.match(r"^\s*Count \d+;$", line)), None)
        if count is None:
            print(f"{args.stil}: no spare flops")
            return 1
        cell = lines.pop(count + 2)
        lines[count] = re.sub(r"\d+", lambda found: str(int(found.group()) - 1), lines[count])
        if count < block["first"]:
            print(f"{args.stil}: spare flops stated before the chains")
            return 1
        lines.insert(block["first"] + int(numbers[0]) - 1, " " * 4 + cell)
        lines[block["length"]] = re.sub(r"\d+", lambda found: str(int(found.group()) + 1), lines[block["length"]])
    else:
        print(f"{args.case}: unknown edit {action}")
        return 1

    open(args.output, "w").write("\n".join(lines))
    print(f"{args.output}: {' '.join(steps[0])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
