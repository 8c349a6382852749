"""Holds the [frozen] exceptions of the top's sign-off configuration to the cells that the ECO
removed: each removed cell must be listed, and nothing else.

usage: check_frozen.py CONFIG REMOVED_CELLS [--write]
--write puts the removed cells into the configuration's except list instead.
"""
import re
import sys
import tomllib

config, removed_file = sys.argv[1:3]
frozen = tomllib.load(open(config, "rb")).get("frozen")
if frozen is None:
    sys.exit("FAIL %s has no [frozen] table" % config)
listed = set(frozen.get("except", []))
removed = {line.split()[0].replace("\\[", "[").replace("\\]", "]") for line in open(removed_file) if line.strip()}
if sys.argv[3:] == ["--write"]:
    lines = []
    line = "   "
    for name in sorted(removed):
        item = ' "%s",' % name
        if len(line) + len(item) > 100:
            lines.append(line)
            line = "   "
        line += item
    lines.append(line.rstrip(","))
    text = open(config).read()
    text, count = re.subn(r"^except = \[\n.*?^\]\n", "except = [\n" + "\n".join(lines) + "\n]\n", text,
                          flags=re.M | re.S)
    if count != 1:
        sys.exit("FAIL %s has no except list to write" % config)
    open(config, "w").write(text)
    print("wrote %d names into the except list of %s" % (len(removed), config))
    sys.exit(0)
failures = 0
for name in sorted(removed - listed):
    print("FAIL %s removed by the ECO but not listed under [frozen] except" % name)
    failures += 1
for name in sorted(listed - removed):
    print("FAIL %s listed under [frozen] except but not removed by the ECO" % name)
    failures += 1
if failures:
    sys.exit(1)
print("PASS the %d cells that the ECO removed are the %d listed under [frozen] except" % (len(removed), len(listed)))
