#!/usr/bin/env python3
"""Placed or routed timing of every mode and corner against zero slack, less the rows of signoff/pending."""
import argparse
import fnmatch
import glob
import os
import re
import sys

SRAM_SLACK = 0.3  # ns, functional paths into and out of every SRAM


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


CLASSES = ["inside_lane", "top_to_lane", "lane_to_top", "inside_top", "lane_to_lane", "input_ports", "output_ports",
           "clock_gates"]


def flat_classes(path, text, arrivals_shown, lanes):
    """Prints the flat report's violators by class and the clock arrivals by level."""
    classes = re.findall(r"^class (setup|hold) (\S+) count (\d+) worst (\S+)$", text, re.M)
    arrivals = re.findall(r"^arrival (\S+) (late|early) count (\d+) mean (\S+) min (\S+) max (\S+)$", text, re.M)
    violators = re.findall(r"^violator (setup|hold) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    found = {(check, name) for check, name, _, _ in classes}
    wanted = {(check, name) for check in ("setup", "hold") for name in CLASSES}
    levels = {level for level, _, _, _, _, _ in arrivals}
    if found != wanted or levels != {"top"} | {f"u_lane{lane}" for lane in range(lanes)}:
        print(f"FAIL {path}: violator classes or clock arrivals missing")
        return 1
    counted = sum(int(count) for _, _, count, _ in classes)
    if counted != len(violators):
        print(f"FAIL {path}: {counted} violators counted by class, {len(violators)} listed")
        return 1
    gates = dict(re.findall(r"^(gates|gate_setup_wns|gate_hold_wns) (\S+)$", text, re.M))
    if len(gates) != 3 or int(gates["gates"]) == 0:
        print(f"FAIL {path}: no clock gate enable figures")
        return 1
    failures = 0
    for kind in ("gate_setup_wns", "gate_hold_wns"):
        slack = float(gates[kind])
        verdict = "PASS" if slack >= 0.0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {path}: {kind} {slack:.3f} ns at {gates['gates']} clock gates")
    if failures:
        return 1
    for check, name, count, worst in classes:
        if int(count):
            print(f"  {check} {name}: {count} endpoints, worst {float(worst):.3f} ns")
    for level, kind, count, mean, low, high in arrivals:
        if kind == "late" and arrivals_shown:
            print(f"  clock arrival {level}: mean {mean}, min {low}, max {high} ns ({count} registers)")
    return 0


def flat_endpoints(path, text, mode):
    """Judges the flat report's endpoints without a clock: none unconstrained, held clocks in the
    memory BIST mode only, where the BIST select holds the gates of the units that BIST stops, and
    endpoints on spare cells only where the design has spare cells."""
    figures = dict(re.findall(r"^(unconstrained|held_clock|held_data|held_gates|spare|spare_cells) (\d+)\b", text, re.M))
    if len(figures) != 6:
        print(f"FAIL {path}: no endpoint figures (unconstrained, held_clock, held_data, held_gates, spare, spare_cells)")
        return 1
    counts = {key: int(value) for key, value in figures.items()}
    held = counts["held_clock"] + counts["held_data"]
    failures = 0
    if counts["unconstrained"]:
        print(f"FAIL {path}: {counts['unconstrained']} unconstrained endpoints")
        failures += 1
    if held and mode != "mbist":
        print(f"FAIL {path}: {held} endpoints on held clocks in mode {mode}")
        failures += 1
    if counts["spare"] and not counts["spare_cells"]:
        print(f"FAIL {path}: {counts['spare']} spare endpoints where the netlist has no spare cell")
        failures += 1
    if not failures:
        spares = (f"; {counts['spare']} on or behind {counts['spare_cells']} spare cells"
                  if counts["spare_cells"] else "")
        print(f"PASS {path}: no unconstrained endpoint; {counts['held_clock']} on clocks held by "
              f"{counts['held_gates']} gates and {counts['held_data']} fed only from them{spares}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--reports", default=None)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--corners", default="slow fast", help="corners with a report of each mode")
    parser.add_argument("--hold", action="store_true", help="judge hold too (behind a built clock tree)")
    parser.add_argument("--lanes", type=int, default=4, help="lane instances whose clock arrivals flat timing gives")
    args = parser.parse_args()

    reports = args.reports or f"build/{args.level}/reports/ihp-sg13g2/{args.level}/base"
    corners = args.corners.split()
    expected = [os.path.join(reports, f"timing_{args.stage}_{mode}_{corner}.rpt")
                for mode in ("func", "mbist", "shift") for corner in corners]
    files = sorted(glob.glob(os.path.join(reports, f"timing_{args.stage}_*_*.rpt")))
    if sorted(expected) != files:
        print(f"FAIL {args.level}: expected {len(expected)} timing reports (3 modes x {' '.join(corners)}) "
              f"in {reports}, found {len(files)}")
        return 1
    listed = pending_keys(args.pending)
    failures = 0
    for path in files:
        text = open(path).read()
        head = re.match(r"mode (\S+) corner (\S+) stage (\S+)", text)
        figures = dict(re.findall(r"^(setup_wns|setup_tns|hold_wns|hold_tns) (\S+)$", text, re.M))
        if not head or len(figures) != 4:
            print(f"FAIL {path}: report cannot be read")
            failures += 1
            continue
        mode, corner, _ = head.groups()
        checks = [("setup", float(figures["setup_wns"]))]
        if args.hold:
            checks.append(("hold", float(figures["hold_wns"])))
        for kind, slack in checks:
            key = f"{args.level}_{args.stage}_{kind}"
            if slack >= 0.0:
                print(f"PASS {args.level} {mode} {corner} {kind} WNS {slack:.3f} ns")
            elif any(fnmatch.fnmatch(key, pattern) for pattern in listed):
                print(f"OPEN {args.level} {mode} {corner} {kind} WNS {slack:.3f} ns (listed as {key})")
            else:
                print(f"FAIL {args.level} {mode} {corner} {kind} WNS {slack:.3f} ns")
                failures += 1
        if mode == "func":
            sram = dict(re.findall(r"^(srams|sram_output_wns|sram_input_wns) (\S+)$", text, re.M))
            if len(sram) != 3 or int(sram["srams"]) == 0:
                print(f"FAIL {path}: no SRAM path figures")
                failures += 1
            else:
                for kind in ("sram_output_wns", "sram_input_wns"):
                    slack = float(sram[kind])
                    key = f"{args.level}_{args.stage}_{kind}"
                    if slack >= SRAM_SLACK:
                        print(f"PASS {args.level} {mode} {corner} {kind} {slack:.3f} ns (at least {SRAM_SLACK})")
                    elif any(fnmatch.fnmatch(key, pattern) for pattern in listed):
                        print(f"OPEN {args.level} {mode} {corner} {kind} {slack:.3f} ns (listed as {key})")
                    else:
                        print(f"FAIL {args.level} {mode} {corner} {kind} {slack:.3f} ns (at least {SRAM_SLACK})")
                        failures += 1
        if args.stage == "flat":
            failures += flat_classes(path, text, mode == "func", args.lanes)
            failures += flat_endpoints(path, text, mode)
        if not args.hold:
            print(f"NOTE {args.level} {mode} {corner} hold WNS {float(figures['hold_wns']):.3f} ns is not judged before the clock tree")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
