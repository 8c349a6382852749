#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

NUMBER = r"-?\d+\.\d+"
LINES = {
    "source": r"(flow|signoff)",
    "corner": r"(\S+)",
    "setup_wns": rf"({NUMBER})",
    "hold_wns": rf"({NUMBER})",
    "moved_pins": r"(\d+)",
    "moved_setup_wns": rf"(none|{NUMBER} \S+ \S+)",
    "moved_hold_wns": rf"(none|{NUMBER} \S+ \S+)",
}
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# The sign-off session must give the run's own worst slack of the mode and corner, to the report's
# four digits.
REPRODUCED = 0.0006


class Unreadable(Exception):
    pass


def read_report(path, source, corner):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    figures = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        key, _, value = line.partition(" ")
        match = re.fullmatch(LINES.get(key, r"(?!)"), value)
        if not match or key in figures:
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
        figures[key] = match.group(1)
    absent = [key for key in LINES if key not in figures]
    if absent:
        raise Unreadable(f"{path} has no {', '.join(absent)}")
    if figures["source"] != source or figures["corner"] != CORNERS[corner]:
        raise Unreadable(f"{path} is the {figures['source']} timing at {figures['corner']}, "
                         f"not the {source} timing at {CORNERS[corner]}")
    return figures


def moved(figures, kind):
    value = figures[f"moved_{kind}_wns"]
    if value == "none":
        return None, "no path"
    slack, start, end = value.split()
    return float(slack), f"{start} to {end}"


def signoff_figures(run, layout):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    try:
        report = json.load(open(path))
        figures = report["figures"]
        slacks = {"slow": float(figures[f"setup_slack_func_{CORNERS['slow']}_ns"]),
                  "fast": float(figures[f"hold_slack_func_{CORNERS['fast']}_ns"])}
        inputs = {os.path.normpath(name): digest for name, digest in report["inputs"].items()}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Unreadable(f"{path}: no functional setup and hold slack or no inputs ({error})")

    # The run must have read the ECO's layout as it stands.
    if not os.path.isfile(layout):
        raise Unreadable(f"{layout} is missing")
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest()
    if inputs.get(os.path.normpath(layout)) != digest:
        raise Unreadable(f"the sign-off run {run} did not read {layout} as it stands: run it again")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--layout", required=True, help="the ECO's routed DEF, which the run must have read")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    try:
        flow = {corner: read_report(path, "flow", corner) for corner, path in zip(CORNERS, args.flow)}
        signoff = {corner: read_report(path, "signoff", corner) for corner, path in zip(CORNERS, args.signoff)}
        run = signoff_figures(args.run, args.layout)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    failures = 0

    # SIGN-OFF SESSION
    for corner, kind, key in (("slow", "setup", "setup_wns"), ("fast", "hold", "hold_wns")):
        session = float(signoff[corner][key])
        if abs(session - run[corner]) > REPRODUCED:
            print(f"FAIL the sign-off run's {kind} slack at {CORNERS[corner]} is {run[corner]:+.4f} ns, "
                  f"read again {session:+.4f} ns")
            failures += 1

    pins = {figures["moved_pins"] for figures in list(flow.values()) + list(signoff.values())}
    if len(pins) != 1:
        print(f"FAIL the reports find different numbers of moved pins: {', '.join(sorted(pins))}")
        failures += 1

    # MOVED PINS
    print(f"paths through the {pins.pop() if len(pins) == 1 else '?'} moved pins, functional mode")
    print(f"{'check':<20} {'flow':>10} {'sign-off':>10} {'difference':>11}  sign-off path")
    for corner, kind in (("slow", "setup"), ("fast", "hold")):
        ours, _ = moved(flow[corner], kind)
        theirs, path = moved(signoff[corner], kind)
        label = f"{kind} ({corner})"
        if ours is None or theirs is None:
            shown = [f"{value:+.4f}" if value is not None else "none" for value in (ours, theirs)]
            print(f"{label:<20} {shown[0]:>10} {shown[1]:>10} {'':>11}  {path}")
            if (ours is None) != (theirs is None):
                print(f"FAIL {kind} through the moved pins: a path in one timing only")
                failures += 1
            continue
        difference = ours - theirs
        print(f"{label:<20} {ours:>+10.4f} {theirs:>+10.4f} {difference:>+11.4f}  {path}")
        if abs(difference) > args.limit:
            print(f"FAIL {kind} through the moved pins: the flow's {ours:+.4f} ns is {abs(difference):.4f} ns "
                  f"from the sign-off's {theirs:+.4f} ns (limit {args.limit} ns)")
            failures += 1

    if failures:
        return 1
    print(f"PASS the flow's slack through the moved pins is within {args.limit} ns of the sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
