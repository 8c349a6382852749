#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|("[^"]*")|('[^']*')|([\w.\[\]:+-]+)|(.)""", re.S)
PIN = re.compile(r"^scan_(in|out)\[(\d+)\]$")
SPARE = re.compile(r"(^|/)spare_")


def tokens(text):
    for match in TOKEN.finditer(text):
        text_string, expression, word, symbol = match.groups()
        if text_string is not None:
            yield text_string[1:-1]
        elif expression is not None:
            yield expression
        elif word is not None:
            yield word
        elif symbol is not None:
            yield symbol


def parse_block(items, position):
    """Statements up to the closing brace: (words, children) where children is None for a plain statement."""
    statements = []
    words = []
    while position < len(items):
        item = items[position]
        position += 1
        if item == ";":
            statements.append((words, None))
            words = []
        elif item == "{":
            children, position = parse_block(items, position)
            statements.append((words, children))
            words = []
        elif item == "}":
            if words:
                raise ValueError(f"statement {' '.join(words[:3])} not ended by ';'")
            return statements, position
        else:
            words.append(item)
    if words:
        raise ValueError("file ends inside a statement")
    return statements, position


def read_spares(statements, problems):
    """The spare flops of the SpareCells block, or None without one."""
    blocks = [children for words, children in statements if words[:1] == ["SpareCells"]]
    if not blocks:
        return None
    declared = any(words[:2] == ["UserKeywords", "SpareCells"] for words, _ in statements)
    if not declared:
        problems.append("SpareCells is not declared by UserKeywords")
    if len(blocks) > 1 or blocks[0] is None:
        problems.append("SpareCells not given once as a block")
        return []
    count = None
    cells = None
    for statement, _ in blocks[0]:
        keyword, values = statement[0], statement[1:]
        if keyword == "Count" and len(values) == 1 and values[0].isdigit():
            count = int(values[0])
        elif keyword == "Cells":
            cells = values
        else:
            problems.append(f"SpareCells: statement {keyword} not understood")
    if count is None or cells is None:
        problems.append("SpareCells: no Count or no Cells")
        return cells or []
    if count != len(cells):
        problems.append(f"SpareCells: Count {count}, {len(cells)} cells listed")
    return cells


def read_stil(path, top=None):
    """Chains of a STIL file in the order written, the problems found in them, and the spare flops that
    the file states apart (None where it states none). With top, the header must name that module."""
    items = list(tokens(open(path).read()))
    statements, position = parse_block(items, 0)
    if position != len(items):
        raise ValueError(f"{path}: unmatched '}}'")
    problems = []
    if not statements or statements[0][0][:1] != ["STIL"]:
        problems.append("no STIL version statement")
    if top is not None:
        titles = [" ".join(statement[1:]) for words, children in statements if words[:1] == ["Header"]
                  for statement, _ in children or [] if statement[:1] == ["Title"]]
        if titles != [f"{top} scan chains"]:
            problems.append(f"header titles {titles}, expected '{top} scan chains' alone")

    signals = {}
    for words, children in statements:
        if words[:1] == ["Signals"]:
            for signal, attributes in children:
                if len(signal) != 2:
                    problems.append(f"signal statement {' '.join(signal)} not understood")
                    continue
                scan = [entry[0][0] for entry in attributes or [] if entry[0]]
                signals[signal[0]] = (signal[1], scan)

    chains = []
    for words, children in statements:
        if words[:1] != ["ScanStructures"]:
            continue
        for chain_words, body in children:
            if chain_words[:1] != ["ScanChain"] or len(chain_words) != 2 or body is None:
                problems.append(f"statement {' '.join(chain_words[:2])} in ScanStructures not understood")
                continue
            chain = {"name": chain_words[1], "length": None, "scan_in": None, "scan_out": None, "cells": None}
            for statement, _ in body:
                keyword, values = statement[0], statement[1:]
                if keyword == "ScanLength" and len(values) == 1 and values[0].isdigit():
                    chain["length"] = int(values[0])
                elif keyword in ("ScanIn", "ScanOut") and len(values) == 1:
                    chain["scan_in" if keyword == "ScanIn" else "scan_out"] = values[0]
                elif keyword == "ScanCells":
                    if "!" in values:
                        problems.append(f"{chain['name']}: inverted cells are not handled")
                    chain["cells"] = [value for value in values if value != "!"]
                elif keyword not in ("ScanMasterClock", "ScanSlaveClock", "ScanInversion"):
                    problems.append(f"{chain['name']}: statement {keyword} not understood")
            chains.append(chain)

    spares = read_spares(statements, problems)
    used = {spare: "SpareCells" for spare in spares or []}
    for chain in chains:
        name = chain["name"]
        for key in ("length", "scan_in", "scan_out", "cells"):
            if chain[key] is None:
                problems.append(f"{name}: no {key}")
        if chain["cells"] is not None and chain["length"] != len(chain["cells"]):
            problems.append(f"{name}: ScanLength {chain['length']}, {len(chain['cells'])} cells listed")
        for key, direction, attribute in (("scan_in", "In", "ScanIn"), ("scan_out", "Out", "ScanOut")):
            pin = chain[key]
            if pin is None:
                continue
            if signals.get(pin, (None, []))[0] != direction or attribute not in signals[pin][1]:
                problems.append(f"{name}: {pin} is not a signal of direction {direction} with {attribute}")
            if pin in used:
                problems.append(f"{name}: {pin} also used by {used[pin]}")
            used[pin] = name
        for cell in chain["cells"] or []:
            if SPARE.search(cell):
                problems.append(f"{name}: spare flop {cell} on the chain")
            if cell in used:
                problems.append(f"{name}: cell {cell} also in {used[cell]}")
            used[cell] = name
    if not chains:
        problems.append("no scan chain")
    return chains, problems, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--plusargs", required=True, help="file for the scan testbench's chain pins and lengths")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances under the top")
    parser.add_argument("--top", default="bert", help="the top's module")
    args = parser.parse_args()

    try:
        chains, problems, spares = read_stil(args.stil, args.top)
    except (ValueError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    if len(chains) != 4 * args.lanes + 4:
        problems.append(f"{len(chains)} chains, {args.top} with {args.lanes} lanes has {4 * args.lanes + 4}")

    lines = [f"+chains={len(chains)}"]
    for number, chain in enumerate(chains):
        scan_in = PIN.match(chain["scan_in"] or "")
        scan_out = PIN.match(chain["scan_out"] or "")
        if not scan_in or scan_in.group(1) != "in" or not scan_out or scan_out.group(1) != "out":
            problems.append(f"{chain['name']}: pins {chain['scan_in']} and {chain['scan_out']} not scan_in[N], scan_out[N]")
            continue
        lines += [f"+chain{number}_in={scan_in.group(2)}", f"+chain{number}_out={scan_out.group(2)}",
                  f"+chain{number}_length={chain['length']}"]
        print(f"{chain['name']:8} {chain['scan_in']:>12} to {chain['scan_out']:<13} {chain['length']:5d}")

    if spares:
        print(f"{len(spares)} spare flops on no chain")
    for problem in problems:
        print(f"FAIL {args.stil}: {problem}")
    if problems:
        return 1
    with open(args.plusargs, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
