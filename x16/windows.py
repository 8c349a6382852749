#!/usr/bin/env python3
"""Power windows of the derivative from the probe's lines, against its scenario files."""
import argparse
import re
import sys

SWEEP_LEAD_CYCLES = 2
SWEEP_CYCLES = 65


def marks(path, name):
    found = [(int(value), float(time)) for value, time in
             re.findall(rf"^POWER {name} ([01]) (\S+)", open(path).read(), re.M)]
    if not found:
        sys.exit(f"FAIL {path}: no POWER {name} line")
    return found


def window_of(config):
    text = open(config).read()
    found = dict(re.findall(r"^(from_ns|to_ns)\s*=\s*(\S+)", text, re.M))
    if len(found) != 2:
        sys.exit(f"FAIL {config}: no from_ns and to_ns")
    return float(found["from_ns"]), float(found["to_ns"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map_log")
    parser.add_argument("mbist_log")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--scenarios", required=True, help="prefix of the scenario files")
    args = parser.parse_args()

    sweep_start = next(time for value, time in marks(args.map_log, "sweep_running") if value == 1)
    sweep = (sweep_start + SWEEP_LEAD_CYCLES * args.period,
             sweep_start + (SWEEP_LEAD_CYCLES + SWEEP_CYCLES) * args.period)
    bist = marks(args.mbist_log, "bist_active")
    rise = next(time for value, time in bist if value == 1)
    fall = next(time for value, time in bist if value == 0 and time > rise)
    failures = 0
    for scenario, window in (("sweep", sweep), ("mbist", (rise, fall))):
        stated = window_of(f"{args.scenarios}.{scenario}.toml")
        verdict = "PASS" if stated == window else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {scenario} window {window[0]} to {window[1]} ns "
              f"({(window[1] - window[0]) / args.period:.0f} cycles), scenario file {stated[0]} to {stated[1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
