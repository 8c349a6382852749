#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def header(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            found = re.match(r"\*(DESIGN|C_UNIT|R_UNIT)\s+(.*)", line)
            if found:
                fields[found.group(1)] = found.group(2).strip().strip('"')
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--input", action="append", default=[], help="a file that the run must have read as it is now")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=RUN_CORNER")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    errors = []

    # The parasitics belong to the layout that the sign-off run read. That must be the layout handed off.
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    print(f"{arguments.level}: sign-off verdict {report['verdict']}")
    if report["verdict"] not in ("PASS", "OPEN"):
        errors.append(f"sign-off verdict {report['verdict']}")
    for path in arguments.input:
        recorded = report["inputs"].get(path)
        if recorded is None:
            errors.append(f"{path}: not an input of the sign-off run")
        elif recorded != sha256(path):
            errors.append(f"{path}: changed since the sign-off run")
        else:
            print(f"{path}: as read by the sign-off run")

    for entry in arguments.corner:
        name, run_corner = entry.split("=", 1)
        source = os.path.join(arguments.signoff, "parasitics", f"{run_corner}.spef")
        if not os.path.exists(source):
            errors.append(f"{source}: missing")
            continue
        fields = header(source)
        if fields.get("DESIGN") != arguments.level:
            errors.append(f"{source}: design {fields.get('DESIGN')}, expected {arguments.level}")
            continue
        target = os.path.join(arguments.out, f"{arguments.level}_{name}.spef")
        if not errors:
            shutil.copyfile(source, target)
        print(f"{name}: {source}, C unit {fields.get('C_UNIT')}, R unit {fields.get('R_UNIT')}")

    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
