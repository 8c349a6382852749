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
# Charges in database units (nm) against a spare's distance: a stand-in kind, a term built of two
# cells, and a cluster that the ECO opens.
STAND_IN_CHARGE = 5000
PAIR_CHARGE = 10000
CLUSTER_CHARGE = 30000
# Spare kinds that stand in for a cell of the fix: (spare, fix pin -> spare pins, spare pins on a
# tie, spare output). A spare gate's inputs are tied low, so a pin to be held low stays on its tie.
STAND_INS = {
    "inv": [("inv", None, {}, None), ("nand2", {"A": ["A", "B"]}, {}, "Y"), ("nor2", {"A": ["A", "B"]}, {}, "Y"),
            ("xnor2", {"A": ["A"]}, {"B": "0"}, "Y")],
    "nand2": [("nand2", None, {}, None), ("a21oi", {"A": ["A1"], "B": ["A2"]}, {"B1": "0"}, "Y"),
              ("o21ai", {"A": ["A1"], "B": ["B1"]}, {"A2": "0"}, "Y")],
    "nor2": [("nor2", None, {}, None), ("o21ai", {"A": ["A1"], "B": ["A2"]}, {"B1": "1"}, "Y"),
             ("a21oi", {"A": ["A1"], "B": ["B1"]}, {"A2": "1"}, "Y")],
}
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
        items[cell["name"]] = {"name": cell["name"], "cell": cell["kind"], "inputs": cell["inputs"], "flop": False,
                               "term": cell.get("term")}
    for register in patch["registers"]:
        inputs = {pin: register["inputs"][pin] for pin in ("D", "RESET_B") if pin in register["inputs"]}
        items[register["name"]] = {"name": register["name"], "cell": register["kind"], "inputs": inputs,
                                   "flop": True, "clock": register["clock"]}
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
        for pin, source in items[name]["inputs"].items():
            other = item_of(source)
            if other:
                if other in assigned:
                    points.append(places[assigned[other]])
                elif other in targets:
                    points.append(targets[other])
            elif pin != "RESET_B":
                # A reset net has copies all over the level, and the nearest is taken once placed.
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
    # Flops first, since each cluster has one; then the cell with the most fixed neighbours. Each goes
    # onto the free spare that costs least: its distance from the mean place of the pins it joins, a
    # charge for a stand-in kind (a NAND2 as an AOI21 with B1 low) and one for opening a cluster that
    # the ECO does not use yet, so that a chain of gates stays in few clusters. An OR or AND term is
    # one multiplexer, or a NOR2 or NAND2 with an inverter in one cluster where that costs less.
    used = {}
    out_of = {}
    bound = []
    clusters = set()
    lines = []
    reach = []
    failures = []

    def cluster(spare):
        return re.match(r"spare_(c\d+)_", spare).group(1)

    def options(cell):
        """(spare, stand-in) pairs that can be the cell: (spare, logic pin -> spare pins, constant
        spare pins, output pin, charge)."""
        base = re.sub(r"^sg13g2_|_\d+$", "", cell)
        result = []
        for spare_base, pins, constants, out in STAND_INS.get(base, []) or [(base, None, {}, None)]:
            for spare in free_spares(spare_base):
                result.append((spare, pins, constants, out, 0 if spare_base == base else STAND_IN_CHARGE))
        return result

    def free_spares(base):
        return [s for names in free.values() for s in names
                if s not in used and re.sub(r"^sg13g2_|_\d+$", "", layout.n.instances[s][0]) == base]

    def cost(spare, target, charge, opened=()):
        new = {cluster(spare)} - clusters - set(opened)
        return distance(places[spare], target) + charge + CLUSTER_CHARGE * len(new)

    def take(spare, item, pins, constants, out, inputs):
        used[spare] = item
        clusters.add(cluster(spare))
        spare_inputs = {}
        for pin, source in inputs.items():
            for spare_pin in (pins or {}).get(pin, [pin]):
                spare_inputs[spare_pin] = source
        for spare_pin, value in constants.items():
            spare_inputs[spare_pin] = {"kind": "const", "value": value}
        bound.append((spare, spare_inputs))
        return out

    while len(assigned) < len(items):
        targets = targets_now()
        remaining = [n for n in items if n not in assigned]
        remaining.sort(key=lambda n: (not items[n]["flop"], -len(neighbour_places(n, {})), n))
        name = remaining[0]
        item = items[name]
        if name not in targets:
            failures.append("%s is wired to nothing placed" % name)
            break
        target = targets[name]
        if item["flop"]:
            candidates = [s for k, names in free.items() for s in names
                          if FLOP.match(layout.n.instances[s][0]) and s not in used]
            candidates = [s for s in candidates if layout.clock_root(s) == (item["clock"], False)]
            if not candidates:
                failures.append("no free spare flop on clock %s for %s" % (item["clock"], name))
                break
            spare = min(candidates, key=lambda s: (cost(s, target, 0), s))
            assigned[name] = spare
            out = take(spare, name, None, {}, None, item["inputs"])
            out_of[name] = {"Q": (spare, "Q")}
            note = ""
        else:
            choices = [(cost(s, target, charge), s, pins, constants, out) for s, pins, constants, out, charge
                       in options(item["cell"])]
            pairs = []
            if item["term"]:
                # The term as a gate of the inverted function and an inverter, both in one cluster.
                gate = "nor2" if item["term"] == "or" else "nand2"
                present = item["inputs"]["A0" if item["term"] == "or" else "A1"]
                inverters = {}
                for s, pins, constants, out, charge in options("sg13g2_inv_2"):
                    inverters.setdefault(cluster(s), []).append((s, pins, constants, out, charge))
                for s, pins, constants, out, charge in options("sg13g2_%s_1" % gate):
                    for i, i_pins, i_constants, i_out, i_charge in inverters.get(cluster(s), []):
                        if i != s:
                            pairs.append((cost(s, target, charge + i_charge + PAIR_CHARGE), s, pins, constants, out,
                                          i, i_pins, i_constants, i_out))
                choices += [(p[0], p[1], "pair", p) for p in pairs]
            if not choices:
                failures.append("no free spare for %s (%s)" % (name, item["cell"]))
                break
            best = min(choices, key=lambda c: (c[0], c[1]))
            spare = best[1]
            assigned[name] = spare
            if best[2] == "pair":
                _, s, pins, constants, out, i, i_pins, i_constants, i_out = best[3]
                gate_out = take(s, name, pins, constants, out,
                                {"A": present, "B": item["inputs"]["S"]})
                inverter_out = take(i, name, i_pins, i_constants, i_out,
                                    {"A": {"kind": "spare", "name": s, "pin": gate_out or "Y"}})
                out_of[name] = {pin: (i, inverter_out or "Y") for pin in ("X",)}
                note = ", with %s (%s) after it" % (i, layout.n.instances[i][0])
            else:
                _, s, pins, constants, out = best
                spare_out = take(s, name, pins, constants, out, item["inputs"])
                cell_out = [p for p, d in layout.pins[item["cell"]].items() if d == "output"][0]
                out_of[name] = {cell_out: (s, spare_out or cell_out)}
                note = "" if pins is None else " standing in"
        reach.append(distance(places[spare], target))
        lines.append("  %s (%s) on %s (%s)%s, %.1f um from its target" % (
            name, item["cell"], spare, layout.n.instances[spare][0], note, reach[-1] / dbu))
    if failures:
        for line in failures:
            say("FAIL " + line)
        sys.exit(1)

    # CONNECTIONS
    # Each input of a used spare and each moved pin gets its source: the nearest driver of the values
    # with room under the fanout limit, the used spare's output, or a tie of the value. Where the
    # drivers of a source lack room for its new loads, a spare buffer takes one load on the net and
    # drives the loads farthest from it.
    added = {}
    calls = []

    # A tie for a constant: the twin of the pin's present tie where the layout has one (the tie of
    # the other value placed beside it, named with twin for tie), else for a spare's pin a tie of its
    # own cluster, else the nearest tie that is no spare, each with room under the fanout limit.
    def tie_for(value, place, pin_inst, present):
        pin = "L_LO" if value == "0" else "L_HI"
        room = [t for t in ties[value] if layout.fanout(layout.net(t, pin)) + added.get(t, 0) < MAX_FANOUT]
        driver = layout.drivers.get(present, ("", ""))[0] if present else ""
        twin = re.sub(r"_tie_(\d+)$", r"_twin_\1", driver)
        own_cluster = re.match(r"(spare_c\d+)_", pin_inst)
        if twin != driver and twin in room:
            tie = twin
        else:
            own = [t for t in room if own_cluster and t.startswith(own_cluster.group(1) + "_")]
            plain = [t for t in room if not t.startswith("spare_")]
            if not (own or plain or room):
                say("FAIL no tie of value %s has room for %s" % (value, pin_inst))
                sys.exit(1)
            tie = min(own or plain or room, key=lambda t: (distance(places[t], place), t))
        added[tie] = added.get(tie, 0) + 1
        return tie, pin

    def room(driver):
        return MAX_FANOUT - layout.fanout(layout.net(*driver)) - added.get(tuple(driver), 0)

    # Pins that leave a net free a place on it.
    for edit in patch["edits"]:
        present = layout.net(edit["inst"], edit["pin"])
        if present in layout.drivers:
            key = layout.drivers[present]
            added[key] = added.get(key, 0) - 1

    demands = []
    for spare, inputs in bound:
        for pin, source in sorted(inputs.items()):
            demands.append((spare, pin, source, places[spare], layout.net(spare, pin)))
    for edit in patch["edits"]:
        demands.append((edit["inst"], edit["pin"], edit["source"], places[edit["inst"]],
                        layout.net(edit["inst"], edit["pin"])))

    # Net sources by their drivers, for the fanout limit.
    by_net = {}
    for index, (inst, pin, source, place, present) in enumerate(demands):
        if source["kind"] == "net":
            by_net.setdefault(tuple(tuple(d) for d in source["drivers"]), []).append(index)
    net_driver = {}
    buffers = []
    for drivers, indices in sorted(by_net.items()):
        capacity = sum(max(room(d), 0) for d in drivers)
        count = 0
        while capacity - count < len(indices) - MAX_FANOUT * count:
            count += 1
            if capacity - count < 0:
                say("FAIL the drivers of the values for %s have room for %d loads, too few for %d new loads "
                    "through spare buffers: %s" % ("/".join(demands[indices[0]][:2]), capacity, len(indices),
                                                   ", ".join("/".join(d) for d in drivers)))
                sys.exit(1)
        nearest = lambda i: min(distance(places.get(d[0], demands[i][3]), demands[i][3]) for d in drivers)
        order = sorted(indices, key=lambda i: (nearest(i), i))
        direct = order[:min(len(order), capacity - count)]
        rest = [i for i in order if i not in direct]
        for index in direct:
            inst, pin, source, place, present = demands[index]
            choice = min([d for d in drivers if room(d) > 0], key=lambda d: (distance(places.get(d[0], place), place), d[0]))
            added[tuple(choice)] = added.get(tuple(choice), 0) + 1
            net_driver[index] = tuple(choice)
        rest.sort(key=lambda i: demands[i][3])
        for group in [rest[k:k + MAX_FANOUT] for k in range(0, len(rest), MAX_FANOUT)]:
            point = mean([demands[i][3] for i in group])
            candidates = free_spares("buf")
            if not candidates:
                say("FAIL the drivers of the values for %s have no room for %d loads and no spare buffer is free" %
                    ("/".join(demands[group[0]][:2]), len(group)))
                sys.exit(1)
            buffer = min(candidates, key=lambda s: (distance(places[s], point), s))
            used[buffer] = "fanout"
            clusters.add(cluster(buffer))
            choice = min([d for d in drivers if room(d) > 0],
                         key=lambda d: (distance(places.get(d[0], places[buffer]), places[buffer]), d[0]))
            added[tuple(choice)] = added.get(tuple(choice), 0) + 1
            calls.append("metal_connect {%s} A inst {%s} %s" % (escape(buffer), escape(choice[0]), choice[1]))
            for index in group:
                net_driver[index] = (buffer, "X")
            buffers.append("  %s (%s) on the net of %s/%s, driving %d new loads" % (
                buffer, layout.n.instances[buffer][0], choice[0], choice[1], len(group)))

    def output(source):
        kind = source["kind"]
        if kind == "spare":
            return source["name"], source["pin"]
        spare, pin = out_of[source["name"]][source["pin"]]
        return spare, pin

    for index, (inst, pin, source, place, present) in enumerate(demands):
        kind = source["kind"]
        if kind == "const":
            if present in layout.drivers and layout.n.instances[layout.drivers[present][0]][0] in layout.ties and \
                    layout.ties[layout.n.instances[layout.drivers[present][0]][0]] == source["value"]:
                continue
            line = ("inst",) + tie_for(source["value"], place, inst, present)
        elif kind == "port":
            line = ("port", source["name"], "-")
        elif kind == "net":
            line = ("inst",) + net_driver[index]
        else:
            line = ("inst",) + output(source)
        calls.append("metal_connect {%s} %s %s {%s} %s" % (escape(inst), pin, line[0], escape(line[1]), line[2]))

    # A used spare flop's scan pins stay on their ties, and its reset too where the register has none.
    for name, item in items.items():
        if not item["flop"]:
            continue
        spare = assigned[name]
        conns = layout.n.instances[spare][1]
        for pin, value in (("RESET_B", "1"), ("SCE", "0"), ("SCD", "0")):
            if pin in item["inputs"] and not (item["inputs"][pin]["kind"] == "const"
                                              and item["inputs"][pin]["value"] == value):
                continue
            net = conns[pin][0]
            tie = layout.drivers.get(net, ("", ""))[0]
            if layout.n.instances.get(tie, ("",))[0] not in layout.ties or \
                    layout.ties[layout.n.instances[tie][0]] != value:
                say("FAIL %s/%s is not tied to %s" % (spare, pin, value))
                sys.exit(1)

    # SUMMARY
    say("spares used: %d in %d clusters (%s)" % (len(used), len(clusters), ", ".join(sorted(clusters))))
    kinds = {}
    for spare in used:
        kinds.setdefault(layout.n.instances[spare][0], []).append(cluster(spare))
    for kind in sorted(kinds):
        say("  %-18s %2d  %s" % (kind, len(kinds[kind]), " ".join(sorted(kinds[kind]))))
    say("cells and registers placed: %d" % len(assigned))
    for line in lines:
        say(line)
    say("farthest spare from its target: %.1f um" % (max(reach or [0]) / dbu))
    say("spare buffers for the fanout limit: %d" % len(buffers))
    for line in buffers:
        say(line)
    with open(args.tcl, "w") as out:
        for call in calls:
            out.write(call + "\n")
    json.dump({"spares": assigned, "used": used}, open(os.path.splitext(args.tcl)[0] + ".json", "w"),
              indent=1, sort_keys=True)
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
