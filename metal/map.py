import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from derive import liberty_pins  # noqa: E402
from netlist import Netlist  # noqa: E402

# The kit's and the sign-off's fanout limit.
MAX_FANOUT = 8
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d$")


def def_places(path):
    """{instance: (x, y)} of the components and {port: (x, y)} of the pins of a DEF, in its units."""
    places = {}
    ports = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        if statement[0] == "-":
            name = statement[1].replace("\\", "")
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in statement:
                    i = statement.index(key)
                    (places if section == "COMPONENTS" else ports)[name] = (int(statement[i + 2]), int(statement[i + 3]))
                    break
        statement = []
    return places, ports


class Layout:
    def __init__(self, netlist, lib, places, ports):
        self.n = netlist
        self.pins, self.sequential, self.ties, self.functions = lib
        self.places = places
        self.ports = ports
        self.drivers = {}
        self.loads = {}
        for name, (cell, conns) in netlist.instances.items():
            for pin, bits in conns.items():
                direction = self.pins.get(cell, {}).get(pin)
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, pin))

    def net(self, inst, pin):
        bits = self.n.instances[inst][1].get(pin, [])
        return bits[0] if bits else None

    def fanout(self, net):
        return len(self.loads.get(net, [])) if net else 0

    def kind(self, cell):
        """Cells with the same pins and functions serve alike (inv_2 and inv_4)."""
        return tuple(sorted((pin, direction, self.functions.get((cell, pin), "")) for pin, direction in
                            self.pins[cell].items()))

    def clock_root(self, inst):
        """The port or cell that clocks a flop through buffers and inverters, and whether the edge is
        inverted on the way."""
        bit = self.net(inst, "CLK")
        inverted = False
        for _ in range(200):
            if bit in self.n.ports or bit not in self.drivers:
                return bit, inverted
            driver, pin = self.drivers[bit]
            cell, conns = self.n.instances[driver]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                return driver, inverted
            inverted ^= cell.startswith("sg13g2_inv")
            bit = conns["A"][0]
        return None, inverted


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("netlist", help="the layout's netlist")
    parser.add_argument("def_file", help="the layout's DEF, for places")
    parser.add_argument("liberty")
    parser.add_argument("--tcl", required=True, help="the connections, as calls of the connect stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    patch = json.load(open(args.patch))
    lib = liberty_pins([args.liberty])
    places, ports = def_places(args.def_file)
    layout = Layout(Netlist(args.netlist), lib, places, ports)
    dbu = 1000.0

    # SPARES
    # A spare is free while none of its outputs has a load.
    free = {}
    for name, (cell, conns) in sorted(layout.n.instances.items()):
        if not name.startswith("spare_") or cell in layout.ties or name not in places:
            continue
        outputs = [pin for pin, d in layout.pins[cell].items() if d == "output"]
        if any(layout.fanout(layout.net(name, pin)) for pin in outputs):
            continue
        free.setdefault(layout.kind(cell), []).append(name)
    ties = {"0": [], "1": []}
    for name, (cell, conns) in layout.n.instances.items():
        if cell in layout.ties and name in places:
            ties[layout.ties[cell]].append(name)
    say("free spares: %d of %d kinds; ties: %d low, %d high" %
        (sum(len(v) for v in free.values()), len(free), len(ties["0"]), len(ties["1"])))

    # ITEMS
    # New cells and new registers, each with the places it is wired to.
    items = {}
    for cell in patch["cells"]:
        items[cell["name"]] = {"name": cell["name"], "cell": cell["kind"], "inputs": cell["inputs"], "flop": False}
    for register in patch["registers"]:
        items[register["name"]] = {"name": register["name"], "cell": register["kind"],
                                   "inputs": {"D": register["inputs"]["D"]}, "flop": True,
                                   "clock": register["clock"]}
    loads = {name: [] for name in items}

    def item_of(source):
        if source["kind"] in ("cell", "register"):
            return source["name"]
        return None

    for name, item in items.items():
        for source in item["inputs"].values():
            if item_of(source):
                loads[item_of(source)].append(("item", name))
    for edit in patch["edits"]:
        if item_of(edit["source"]):
            loads[item_of(edit["source"])].append(("inst", edit["inst"]))

    def source_places(source):
        kind = source["kind"]
        if kind == "net":
            return [places[d[0]] for d in source["drivers"] if d[0] in places]
        if kind == "port":
            return [ports[source["name"]]] if source["name"] in ports else []
        return []

    assigned = {}

    def neighbour_places(name, targets):
        points = []
        for source in items[name]["inputs"].values():
            other = item_of(source)
            if other:
                if other in assigned:
                    points.append(places[assigned[other]])
                elif other in targets:
                    points.append(targets[other])
            else:
                points.extend(source_places(source)[:1])
        for kind, other in loads[name]:
            if kind == "inst" and other in places:
                points.append(places[other])
            elif kind == "item":
                if other in assigned:
                    points.append(places[assigned[other]])
                elif other in targets:
                    points.append(targets[other])
        return points

    def targets_now():
        targets = {}
        for _ in range(10):
            for name in items:
                if name in assigned:
                    continue
                points = neighbour_places(name, targets)
                if points:
                    targets[name] = mean(points)
        return targets

    # ASSIGNMENT
    # Flops first, since each cluster has one; then the cell with the most fixed neighbours, each to the
    # free spare of its kind nearest its target.
    used = {}
    lines = []
    failures = []
    while len(assigned) < len(items):
        targets = targets_now()
        remaining = [n for n in items if n not in assigned]
        remaining.sort(key=lambda n: (not items[n]["flop"], -len(neighbour_places(n, {})), n))
        name = remaining[0]
        item = items[name]
        if name not in targets:
            failures.append("%s is wired to nothing placed" % name)
            break
        if item["flop"]:
            candidates = [s for k, names in free.items() for s in names
                          if FLOP.match(layout.n.instances[s][0]) and s not in used]
            candidates = [s for s in candidates if layout.clock_root(s) == (item["clock"], False)]
        else:
            candidates = [s for s in free.get(layout.kind(item["cell"]), []) if s not in used]
        if not candidates:
            failures.append("no free spare for %s (%s)" % (name, item["cell"]))
            break
        spare = min(candidates, key=lambda s: (distance(places[s], targets[name]), s))
        assigned[name] = spare
        used[spare] = name
        lines.append("  %s (%s) on %s (%s), %.1f um from its target" % (
            name, item["cell"], spare, layout.n.instances[spare][0], distance(places[spare], targets[name]) / dbu))
    if failures:
        for line in failures:
            say("FAIL " + line)
        sys.exit(1)
    say("spares used: %d" % len(assigned))
    for line in lines:
        say(line)

    # CONNECTIONS
    # Each input of a used spare and each moved pin gets its source: the nearest driver of the values,
    # the used spare's output, or the nearest tie of the value with room under the fanout limit.
    added = {}
    calls = []
    wire = []

    # A tie for a constant: the twin of the pin's present tie where the layout has one (the tie of
    # the other value placed beside it, named with twin for tie), else for a spare's pin a tie of its
    # own cluster, else the nearest tie that is no spare, each with room under the fanout limit.
    def tie_for(value, place, pin_inst, present):
        pin = "L_LO" if value == "0" else "L_HI"
        room = [t for t in ties[value] if layout.fanout(layout.net(t, pin)) + added.get(t, 0) < MAX_FANOUT]
        driver = layout.drivers.get(present, ("", ""))[0] if present else ""
        twin = re.sub(r"_tie_(\d+)$", r"_twin_\1", driver)
        cluster = re.match(r"(spare_c\d+)_", pin_inst)
        if twin != driver and twin in room:
            tie = twin
        else:
            own = [t for t in room if cluster and t.startswith(cluster.group(1) + "_")]
            plain = [t for t in room if not t.startswith("spare_")]
            tie = min(own or plain or room, key=lambda t: (distance(places[t], place), t))
        added[tie] = added.get(tie, 0) + 1
        return tie, pin

    def driver(source, place, pin_inst, present):
        kind = source["kind"]
        if kind == "const":
            return ("inst",) + tie_for(source["value"], place, pin_inst, present)

        if kind == "port":
            return ("port", source["name"], "-")
        if kind == "net":
            room = [d for d in source["drivers"]
                    if layout.fanout(layout.net(*d)) + added.get(tuple(d), 0) < MAX_FANOUT]
            if not room:
                say("FAIL every driver of the values for %s has %d loads: %s" %
                    (pin_inst, MAX_FANOUT, ", ".join("/".join(d) for d in source["drivers"])))
                sys.exit(1)
            inst, pin = min(room, key=lambda d: (distance(places.get(d[0], place), place), d[0]))
            added[(inst, pin)] = added.get((inst, pin), 0) + 1
            return ("inst", inst, pin)
        return ("inst", assigned[source["name"]], source["pin"])

    for name, item in sorted(items.items()):
        spare = assigned[name]
        for pin, source in sorted(item["inputs"].items()):
            present = layout.net(spare, pin)
            if source["kind"] == "const" and present in layout.drivers and \
                    layout.n.instances[layout.drivers[present][0]][0] in layout.ties and \
                    layout.ties[layout.n.instances[layout.drivers[present][0]][0]] == source["value"]:
                continue
            kind, inst, out = driver(source, places[spare], spare, present)
            calls.append("metal_connect {%s} %s %s {%s} %s" % (escape(spare), pin, kind, escape(inst), out))
            wire.append(places[spare])
        if item["flop"]:
            conns = layout.n.instances[spare][1]
            for pin, value in (("RESET_B", "1"), ("SCE", "0"), ("SCD", "0")):
                net = conns[pin][0]
                tie = layout.drivers.get(net, ("", ""))[0]
                if layout.n.instances.get(tie, ("",))[0] not in layout.ties or \
                        layout.ties[layout.n.instances[tie][0]] != value:
                    say("FAIL %s/%s is not tied to %s" % (spare, pin, value))
                    sys.exit(1)
    for edit in patch["edits"]:
        kind, inst, out = driver(edit["source"], places[edit["inst"]], edit["inst"],
                                 layout.net(edit["inst"], edit["pin"]))
        calls.append("metal_connect {%s} %s %s {%s} %s" % (escape(edit["inst"]), edit["pin"], kind, escape(inst), out))
    with open(args.tcl, "w") as out:
        for call in calls:
            out.write(call + "\n")
    json.dump({"spares": assigned}, open(os.path.splitext(args.tcl)[0] + ".json", "w"), indent=1, sort_keys=True)
    say("connections: %d" % len(calls))
    for call in calls:
        say("  " + call)
    ties_used = sorted(t for t in added if isinstance(t, str))
    say("ties given new loads: %d (%s)" % (len(ties_used), ", ".join(ties_used)))


def escape(name):
    """An instance's name as the database keeps it: bus brackets escaped."""
    if re.search(r"[{}\s]", name):
        raise ValueError("name %r cannot be written as one Tcl word" % name)
    return name.replace("[", "\\[").replace("]", "\\]")


if __name__ == "__main__":
    main()
