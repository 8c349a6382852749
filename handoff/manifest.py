#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--require", nargs="*", default=[], help="files that must be in the set")
    parser.add_argument("--expect", nargs="*", default=[], help="files of the set that other targets build")
    parser.add_argument("--grade", required=True, help="speed grade in MT/s (1000 or 1066), or x16 for the 16-bit derivative")
    parser.add_argument("--period", type=float, required=True, help="the grade's core clock period in ns")
    parser.add_argument("--speed", type=int, help="the derivative's speed grade in MT/s")
    parser.add_argument("--top", help="the derivative's top module")
    parser.add_argument("--lanes", type=int, help="the derivative's lane count")
    parser.add_argument("--source", action="append", default=[], help="an input folder of the set, named in the manifest")
    arguments = parser.parse_args()
    name = os.path.join(arguments.folder, "MANIFEST")
    derivative = not arguments.grade.isdigit()
    if derivative and None in (arguments.speed, arguments.top, arguments.lanes):
        print(f"FAIL grade {arguments.grade} needs --speed, --top and --lanes")
        return 1

    missing = [path for path in arguments.require if not os.path.isfile(os.path.join(arguments.folder, path))]
    if missing:
        for path in missing:
            print(f"FAIL missing {path}")
        return 1

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=normal")
    files = []
    for root, _, names in os.walk(arguments.folder):
        for entry in names:
            path = os.path.join(root, entry)
            if path != name:
                files.append(os.path.relpath(path, arguments.folder))

    lines = [f"commit {commit}{' (tree dirty)' if changed else ''}"]
    if changed:
        lines += [f"  {line}" for line in changed.splitlines()]
    # The set is one speed grade's: its clocks, and the builds and sign-off runs it was made from.
    clocks = f"core clock {arguments.period:g} ns, control clock {2 * arguments.period:g} ns"
    if derivative:
        lines.append(f"grade {arguments.grade} (GRADE={arguments.grade}): {arguments.top} with {arguments.lanes} lanes "
                     f"at {arguments.speed:,} MT/s, {clocks}")
    else:
        lines.append(f"grade {int(arguments.grade):,} MT/s (GRADE={arguments.grade}): {clocks}")
    lines += [f"source {path}" for path in arguments.source]
    lines.append("")
    lines.append(f"{'bytes':>12}  {'sha256':64}  file")
    for path in sorted(files):
        full = os.path.join(arguments.folder, path)
        lines.append(f"{os.path.getsize(full):>12}  {sha256(full)}  {path}")
    absent = [path for path in arguments.expect if not os.path.isfile(os.path.join(arguments.folder, path))]
    if absent:
        lines.append("")
        lines += [f"not built: {path}" for path in absent]
    with open(name, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: {len(files)} files, grade {arguments.grade}, commit {commit[:12]}{' dirty' if changed else ''}"
          + (f", {len(absent)} expected files not built" if absent else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
