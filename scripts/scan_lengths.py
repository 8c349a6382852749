#!/usr/bin/env python3
"""Chain lengths, balance and chain ends from the layout flow's chain files."""
import argparse
import re
import sys

BALANCE = 0.10  # allowed deviation from the level's mean length

# A chain must not end on these, because the crossing check then fails after layout.
LANE_ENDS = [r"^u_reset\.rst_q\b"]
TOP_ENDS = [r"^u_clock_reset\..*stage[12]\b"]

# Spare flops stay off the chains, free for a later ECO.
SPARE = re.compile(r"^spare_")


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"stated": int(fields[2]), "flops": []}
        else:
            chains[current]["flops"].append(fields[0].replace("\\", ""))
    return chains


def check_level(name, chains, expected_ids, forbidden_ends):
    errors = []
    if sorted(chains) != expected_ids:
        errors.append(f"{name}: chains {sorted(chains)}, expected {expected_ids}")
    seen = {}
    for number, chain in sorted(chains.items()):
        if chain["stated"] != len(chain["flops"]):
            errors.append(f"{name} chain {number}: stated length {chain['stated']}, {len(chain['flops'])} flops listed")
        for flop in chain["flops"]:
            if SPARE.match(flop):
                errors.append(f"{name} chain {number} holds the spare flop {flop}")
            if flop in seen:
                errors.append(f"{name}: {flop} in chains {seen[flop]} and {number}")
            seen[flop] = number
        last = chain["flops"][-1] if chain["flops"] else ""
        for pattern in forbidden_ends:
            if re.search(pattern, last):
                errors.append(f"{name} chain {number} ends on the reset flop {last}")

    lengths = [chain["stated"] for chain in chains.values()]
    mean = sum(lengths) / len(lengths) if lengths else 0
    for number, chain in sorted(chains.items()):
        if abs(chain["stated"] - mean) > BALANCE * mean:
            errors.append(f"{name} chain {number}: {chain['stated']} flops, more than 10% from the mean {mean:.1f}")
    return mean, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane_chains")
    parser.add_argument("top_chains")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances under the top")
    parser.add_argument("--top", default="bert", help="the top's module")
    args = parser.parse_args()
    lanes = args.lanes

    lane = read_chains(args.lane_chains)
    top = read_chains(args.top_chains)
    lane_mean, lane_errors = check_level("lane", lane, list(range(4)), LANE_ENDS)
    top_mean, top_errors = check_level(args.top, top, list(range(4 * lanes, 4 * lanes + 4)), TOP_ENDS)
    errors = lane_errors + top_errors

    # Chain 4k + c of the top is chain c of lane k.
    expected = {}
    for number in range(4 * lanes):
        if number % 4 in lane:
            expected[number] = lane[number % 4]["stated"]
    for number, chain in top.items():
        expected[number] = chain["stated"]

    print(f"lane mean {lane_mean:.1f}, top mean {top_mean:.1f}")
    for number in sorted(expected):
        chains = lane if number < 4 * lanes else top
        source = chains[number % 4 if number < 4 * lanes else number]
        print(f"chain {number:2d} {expected[number]:5d} ends on {source['flops'][-1]}")

    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1
    print("chain files pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
