import argparse
import sys


def routed_lengths(path, names):
    """{net: routed length in DEF units} of the named nets, from the wire segments of a DEF's NETS
    section; patches (RECT) and vias add no length."""
    lengths = {}
    section = False
    statement = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if not section:
                section = words[0] == "NETS"
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and statement[1].replace("\\", "") in names:
                lengths[statement[1].replace("\\", "")] = segment_length(statement)
            statement = []
    return lengths


def segment_length(words):
    total = 0
    last = None
    index = 0
    routed = False
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routed = True
            last = None
        elif word == "+":
            routed = False
        elif routed and word == "RECT":
            index += 6
        elif routed and word == "(":
            end = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            x = last[0] if x == "*" and last else int(x)
            y = last[1] if y == "*" and last else int(y)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end
        index += 1
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the ECO's routed DEF")
    parser.add_argument("nets", help="the nets that the ECO routed again, one a line")
    parser.add_argument("--start", help="the start's routed DEF, for the length that these nets had")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = [line.strip().replace("\\", "") for line in open(args.nets) if line.strip()]
    after = routed_lengths(args.def_file, set(names))
    before = routed_lengths(args.start, set(names)) if args.start else {}
    missing = [name for name in names if name not in after]
    with open(args.report, "w") as report:
        def say(text):
            print(text)
            report.write(text + "\n")
        for name in missing:
            say("FAIL net %s is not in %s" % (name, args.def_file))
        if missing:
            sys.exit(1)
        say("nets routed again: %d" % len(names))
        say("their wire in the ECO: %.1f um" % (sum(after.values()) / 1000.0))
        if args.start:
            say("their wire in the start: %.1f um (%d of them there)" % (sum(before.values()) / 1000.0, len(before)))
            say("wire added: %.1f um" % ((sum(after.values()) - sum(before.values())) / 1000.0))
        for name in sorted(names, key=lambda n: (-after[n], n)):
            say("  %-50s %9.1f um%s" % (name, after[name] / 1000.0,
                                        " (start %.1f um)" % (before[name] / 1000.0) if name in before else ""))


if __name__ == "__main__":
    main()
