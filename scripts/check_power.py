#!/usr/bin/env python3
"""Power of each level and scenario from its sign-off run against power/targets.txt.

A target line holds the level, the scenario, release 1.2's power (- for a design that release 1.2 did
not have), the most allowed and, where a revision must stay near release 1.3, release 1.3's power, which
the run may exceed by --growth percent. A top's scenario file must count each lane at the power of the
lane's run of the same scenario (in --lane-runs, by default the same folder).
"""
import argparse
import json
import os
import re
import sys


def targets(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (4, 5):
            raise SystemExit(f"FAIL {path}:{number}: 4 or 5 fields expected")
        level, scenario, before, most = fields[:4]
        previous = float(fields[4]) if len(fields) == 5 else None
        rows.append((level, scenario, None if before == "-" else float(before), float(most), previous))
    if not rows:
        raise SystemExit(f"FAIL {path} names no target")
    return rows


def figure(run, name):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"FAIL no report {path}")
    value = json.load(open(path)).get("figures", {}).get(name)
    if value is None:
        raise SystemExit(f"FAIL {path} has no figure {name}")
    return float(value)


def lane_power_of(config):
    text = open(config).read()
    found = re.findall(r"^macro_mw\.lane\s*=\s*(\S+)", text, re.M)
    if len(found) != 1:
        raise SystemExit(f"FAIL {config} gives no single macro_mw.lane")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="folder of the runs LEVEL_SCENARIO")
    parser.add_argument("--targets", default="power/targets.txt")
    parser.add_argument("--scenarios", default="signoff/power")
    parser.add_argument("--growth", type=float, default=2.0, help="percent above release 1.3 allowed")
    parser.add_argument("--lane-runs", help="folder of the lane's runs lane_SCENARIO")
    args = parser.parse_args()

    failures = 0
    for level, scenario, before, most, previous in targets(args.targets):
        run = os.path.join(args.runs, f"{level}_{scenario}")
        power = figure(run, "power_mw")
        drop = figure(run, "ir_drop_pct")
        verdict = "PASS" if power <= most else "FAIL"
        failures += verdict == "FAIL"
        if before is None:
            print(f"{verdict} {level} {scenario} {power:.3f} mW (at most {most}), IR drop {drop:.3f}%")
        else:
            cut = 100.0 * (before - power) / before
            print(f"{verdict} {level} {scenario} {power:.3f} mW (at most {most}), {cut:.1f}% below release 1.2's "
                  f"{before}, IR drop {drop:.3f}%")
        if previous is not None:
            growth = 100.0 * (power - previous) / previous
            verdict = "PASS" if growth <= args.growth else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level} {scenario} {growth:+.2f}% against release 1.3's {previous} mW "
                  f"(at most {args.growth:+.1f}%)")
        if level != "lane":
            lane = figure(os.path.join(args.lane_runs or args.runs, f"lane_{scenario}"), "power_mw")
            config = "bert_1066" if level == "bert" else level
            stated = lane_power_of(os.path.join(args.scenarios, f"{config}.{scenario}.toml"))
            verdict = "PASS" if abs(stated - lane) <= 0.01 else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {level} {scenario} counts each lane at {stated} mW, the lane's run gave {lane:.3f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
