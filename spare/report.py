#!/usr/bin/env python3
"""Spare cell report of a routed layout, checked against the insertion's plan."""

import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

TIE_FANOUT = 8
TIE_MASTERS = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_")
CLOCK_GATE = "sg13g2_slgcp_1"
CONTROL_GATE = "u_clock_reset.u_ctrl_gate.u_cell"
CLOCK_PORT = "clk"
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+?)(_\d+)?$")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    macro = pin = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"size": None, "pins": {}}
        elif macro and words[0] == "SIZE" and pin is None:
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
            masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif macro and pin and words[0] == "DIRECTION":
            masters[macro]["pins"][pin]["direction"] = words[1]
        elif macro and pin and words[0] == "USE":
            masters[macro]["pins"][pin]["use"] = words[1]
        elif macro and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None


# DEF
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    dbu = int(units.group(1))

    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS section")
    components = {}
    component = re.compile(r"^- (\S+) (\S+)(?: \+ (?:SOURCE \S+ \+ )?(PLACED|FIRM|FIXED|COVER|UNPLACED)"
                           r"(?: \( (-?\d+) (-?\d+) \) (\S+))?)?")
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = component.match(statement)
        if not match:
            raise InputError(f"unreadable component in {path}: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()
        components[unescape(name)] = {
            "master": master, "status": status,
            "x": int(x) / dbu if x else None, "y": int(y) / dbu if y else None, "orient": orient}
    if len(components) != int(section.group(1)):
        raise InputError(f"{path} lists {len(components)} components of {section.group(1)}")

    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no NETS section")
    nets = {}
    pin_net = {}
    name = None
    for line in section.group(2).splitlines():
        stripped = line.strip()
        if stripped.startswith("- "):
            name = unescape(stripped.split()[1])
            nets[name] = []
            collecting = True
            stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
        elif name is None:
            continue
        if not collecting:
            continue
        head, plus, _ = stripped.partition("+")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst = unescape(inst)
            nets[name].append((inst, pin))
            pin_net[(inst, pin)] = name
        if plus or stripped.endswith(";"):
            collecting = False
    if len(nets) != int(section.group(1)):
        raise InputError(f"{path} lists {len(nets)} nets of {section.group(1)}")
    return dbu, components, nets, pin_net


# PLAN
def read_plan(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read plan {path}: {error}")
    clusters, spares, areas = {}, {}, []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "area" and len(words) == 5:
                areas.append(tuple(float(word) for word in words[1:]))
                continue
            if words[0] == "cluster" and len(words) == 6:
                clusters[words[1]] = {"x": float(words[2]), "y": float(words[3]),
                                      "region": words[4].replace("_", " "), "clock": words[5]}
                continue
            if words[0] == "spare" and len(words) == 7:
                spares[words[1]] = {"master": words[2], "x": float(words[3]), "y": float(words[4]),
                                    "orient": words[5], "cluster": words[6]}
                continue
        except ValueError:
            pass
        raise InputError(f"unreadable line {number} of plan {path}: {line}")
    if not spares or not clusters or not areas:
        raise InputError(f"plan {path} names no spares, clusters or areas")
    return clusters, spares, areas


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chains {path}: {error}")
    flops = set()
    for line in lines:
        words = line.split()
        if len(words) == 1:
            flops.add(unescape(words[0]))
        elif words and words[0] != "chain":
            raise InputError(f"unreadable chain line in {path}: {line}")
    return flops


# METAL ECO MAPPING
CONNECT = re.compile(r"^metal_connect \{(\S+)\} (\S+) (inst|port) \{(\S+)\} (\S+)$")
USED = re.compile(r"^  (\S+) \((\S+)\) on (\S+) \((\S+)\)(?:, with (\S+) \((\S+)\) after it)?, "
                  r"([0-9.]+) um from its target$")
BUFFER = re.compile(r"^  (\S+) \((\S+)\) on the net of (\S+), driving (\d+) new loads$")


def read_connect(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read connections {path}: {error}")
    calls = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = CONNECT.match(line)
        if not match:
            raise InputError(f"unreadable line {number} of connections {path}: {line}")
        inst, pin, kind, driver, driver_pin = match.groups()
        calls.append((unescape(inst), pin, kind, unescape(driver), driver_pin))
    return calls


# The used spares are read from the mapping report: the count, each placed cell's spares with its
# distance, and the spare buffers put on full source nets.
def read_mapping(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read mapping {path}: {error}")

    def section(pattern, name):
        heads = [number for number, line in enumerate(lines) if re.match(pattern, line)]
        if len(heads) != 1:
            raise InputError(f"mapping {path} has {len(heads)} lines '{name}', not one")
        return heads[0], int(re.match(pattern, lines[heads[0]]).group(1))

    def body(head, count, pattern):
        matches = []
        for number in range(head + 1, head + 1 + count):
            match = pattern.match(lines[number]) if number < len(lines) else None
            if not match:
                raise InputError(f"unreadable line {number + 1} of mapping {path}: "
                                 f"{lines[number] if number < len(lines) else 'end of file'}")
            matches.append(match.groups())
        return matches

    _, total = section(r"^spares used: (\d+)(?: in \d+ clusters.*)?$", "spares used: N")
    used = {}
    head, count = section(r"^cells and registers placed: (\d+)$", "cells and registers placed: N")
    for cell, cell_master, spare, spare_master, after, after_master, distance in body(head, count, USED):
        used[unescape(spare)] = {"cell": unescape(cell), "cell_master": cell_master,
                                 "master": spare_master, "distance": float(distance)}
        if after:
            used[unescape(after)] = {"cell": unescape(cell), "cell_master": cell_master,
                                     "master": after_master, "distance": float(distance)}
    head, count = section(r"^spare buffers for the fanout limit: (\d+)$", "spare buffers for the fanout limit: N")
    for spare, spare_master, source, loads in body(head, count, BUFFER):
        used[unescape(spare)] = {"cell": f"buffer:{unescape(source)}", "cell_master": spare_master,
                                 "master": spare_master, "distance": 0.0}
    if len(used) != total:
        raise InputError(f"mapping {path} lists {len(used)} used spares, its count says {total}")
    return used


class Layout:
    def __init__(self, components, nets, pin_net, masters):
        self.components = components
        self.nets = nets
        self.pin_net = pin_net
        self.masters = masters

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        master = self.masters.get(self.components[inst]["master"])
        if master is None or pin not in master["pins"]:
            raise InputError(f"no LEF pin {pin} of {self.components[inst]['master']} ({inst})")
        return master["pins"][pin]["direction"]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.nets[net]
                   if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.nets[net]
                if inst == "PIN" or self.direction(inst, pin) != "OUTPUT"]

    def master(self, inst):
        return self.components[inst]["master"]

    def centre(self, inst):
        component = self.components[inst]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2


# CLOCK TRACE
# From a flop's clock pin up to the port: the leaf buffer, the cells on
# the way and any clock gate among them
def trace_clock(layout, net):
    path = []
    for _ in range(64):
        ports = [pin for inst, pin in layout.nets[net] if inst == "PIN"]
        if ports:
            return path, f"port {ports[0]}"
        driver = layout.driver(net)
        if driver is None:
            return path, "no driver"
        inst, _ = driver
        master = layout.master(inst)
        path.append((inst, master, net))
        if master == CLOCK_GATE:
            input_pin = "CLK"
        elif CLOCK_CELL.match(master):
            input_pin = "A"
        else:
            return path, f"stops at {inst} ({master})"
        if (inst, input_pin) not in layout.pin_net:
            return path, f"{inst} has no input net"
        net = layout.pin_net[(inst, input_pin)]
    return path, "too deep"


def kind_of(name):
    match = SPARE_NAME.match(name)
    if not match:
        return None, None
    cluster, kind, _ = match.groups()
    return cluster, kind


def eco_section(layout, plan, used, calls, failures, moved_twins):
    lines = []
    components, nets, pin_net = layout.components, layout.nets, layout.pin_net

    # USED SPARES
    for name, entry in sorted(used.items()):
        if name not in plan:
            failures.append(f"the mapping uses {name}, which is no planned spare")
        elif name in components and components[name]["master"] != entry["master"]:
            failures.append(f"the mapping takes {name} for a {entry['master']}, the layout has a "
                            f"{components[name]['master']}")
    used_plan = sorted(name for name in used if name in plan and name in components)
    by_kind = defaultdict(list)
    by_cluster = defaultdict(list)
    for name in used_plan:
        cluster, kind = kind_of(name)
        by_kind[kind].append(name)
        by_cluster[cluster].append(name)
    lines.append("")
    lines.append(f"used by the ECO {len(used_plan)} spares in {len(by_cluster)} clusters")
    lines.append("used_kind count")
    for kind in sorted(by_kind):
        lines.append(f"{kind} {len(by_kind[kind])}")
    lines.append("used_cluster count spares")
    for cluster in sorted(by_cluster):
        lines.append(f"{cluster} {len(by_cluster[cluster])} {','.join(by_cluster[cluster])}")
    lines.append("used_spare kind cluster cell distance_um")
    for name in used_plan:
        cluster, kind = kind_of(name)
        lines.append(f"{name} {kind} {cluster} {used[name]['cell']} {used[name]['distance']:.1f}")

    # CONNECTIONS
    # Every call of the mapping must hold in the layout: the pin on the net of its source.
    driven = set()
    for inst, pin, kind, driver, driver_pin in calls:
        net = pin_net.get((inst, pin))
        source = ("PIN", driver) if kind == "port" else (driver, driver_pin)
        if inst not in components:
            failures.append(f"the mapping connects {inst}/{pin}, which is not in the layout")
        elif net is None or source not in nets[net]:
            failures.append(f"{inst}/{pin} is on {net or 'no net'}, the mapping puts it on {driver}/{driver_pin}")
        if inst.startswith("spare_") and inst not in used:
            failures.append(f"the mapping connects {inst}/{pin}, but lists {inst} as no used spare")
        if driver in used:
            driven.add(driver)
        twin = re.match(r"^u_registers\.u_revision_twin_(\d+)$", driver)
        if twin and inst == f"u_registers.u_revision_read_{twin.group(1)}" and pin == "A1":
            moved_twins.append(driver)

    # Inputs of a used spare that the mapping leaves out stay on a tie of the spare's own cluster.
    for name in used_plan:
        cluster = plan[name]["cluster"]
        master = layout.masters.get(components[name]["master"])
        if master is None:
            raise InputError(f"no LEF view of {components[name]['master']}")
        listed = {pin for inst, pin, _, _, _ in calls if inst == name}
        outputs = 0
        for pin, view in master["pins"].items():
            if view["use"] in ("POWER", "GROUND") or pin in listed:
                continue
            net = pin_net.get((name, pin))
            if view["direction"] == "OUTPUT":
                outputs += 1 if net is not None and len(nets[net]) > 1 else 0
                continue
            if view["use"] == "CLOCK" or pin == "CLK":
                continue
            driver = layout.driver(net) if net else None
            if driver is None or layout.master(driver[0]) not in TIE_MASTERS \
                    or not driver[0].startswith(f"spare_{cluster}_tie"):
                failures.append(f"input {name}/{pin} of a used spare is on {net}, neither the mapping's "
                                f"source nor a tie of cluster {cluster}")
        if not outputs:
            failures.append(f"used spare {name} drives no net")
    for name in used_plan:
        if name not in driven:
            failures.append(f"the mapping takes no output of used spare {name}")

    lines.append("moved_twin read_gate")
    for twin in moved_twins:
        lines.append(f"{twin} u_registers.u_revision_read_{twin.rsplit('_', 1)[1]}")
    if not moved_twins:
        lines.append("none")
    return lines


def check(args):
    failures = []
    lines = []
    masters = {}
    for lef in args.lef:
        read_lef(lef, masters)
    dbu, components, nets, pin_net = read_def(args.def_file)
    clusters, plan, areas = read_plan(args.plan)
    chains = read_chains(args.chains) if args.chains else None
    layout = Layout(components, nets, pin_net, masters)
    eco = args.connect is not None
    calls = read_connect(args.connect) if eco else []
    used = read_mapping(args.mapping) if eco else {}

    # PLAN AGAINST LAYOUT
    spares = {name for name in components if name.startswith("spare_")}
    for name, spare in sorted(plan.items()):
        component = components.get(name)
        if component is None:
            failures.append(f"planned spare {name} is not in the layout")
            continue
        placed = (component["master"], component["x"], component["y"], component["orient"])
        planned = (spare["master"], spare["x"], spare["y"], spare["orient"])
        if component["master"] != spare["master"]:
            failures.append(f"{name} is a {component['master']}, planned {spare['master']}")
        if (component["x"] is None or abs(component["x"] - spare["x"]) > 0.0005
                or abs(component["y"] - spare["y"]) > 0.0005 or component["orient"] != spare["orient"]):
            failures.append(f"{name} stands at {placed[1:]}, planned {planned[1:]}")
        # DEF has no FIRM: the database writes it as FIXED
        if component["status"] != "FIXED":
            failures.append(f"{name} is {component['status']}, planned FIRM (FIXED in DEF)")
    for name in sorted(spares - set(plan)):
        failures.append(f"{name} is in the layout but not in the plan")

    # COUNTS
    kinds = defaultdict(list)
    for name in sorted(spares & set(plan)):
        cluster, kind = kind_of(name)
        if cluster is None or cluster != plan[name]["cluster"]:
            failures.append(f"{name} does not carry the name of its cluster {plan[name]['cluster']}")
            continue
        kinds[kind].append(name)
    area = sum(masters[plan[name]["master"]]["size"][0] * masters[plan[name]["master"]]["size"][1]
               for name in plan)
    lines.append(f"level {args.level}")
    lines.append(f"spares {len(plan)} in {len(clusters)} clusters, {area:.1f} um2")

    # METAL ECO
    # The spares that the mapping used, checked against the layout's connections; the others stay free.
    moved_twins = []
    if eco:
        lines += eco_section(layout, plan, used, calls, failures, moved_twins)
        kinds = {kind: [name for name in names if name not in used] for kind, names in kinds.items()}
        lines.append("")
        lines.append(f"free spares {sum(len(names) for names in kinds.values())}")
    lines.append("")
    lines.append("kind count")
    for kind in sorted(kinds):
        lines.append(f"{kind} {len(kinds[kind])}")

    # CLUSTERS
    lines.append("")
    lines.append("cluster x y region clock")
    for cluster, place in sorted(clusters.items()):
        lines.append(f"{cluster} {place['x']:.2f} {place['y']:.2f} {place['region'].replace(' ', '_')} {place['clock']}")

    # TIES
    for name in sorted(spares & set(plan) - set(used)):
        cluster = plan[name]["cluster"]
        master = masters.get(components[name]["master"])
        if master is None:
            raise InputError(f"no LEF view of {components[name]['master']}")
        for pin, view in master["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if view["direction"] == "OUTPUT":
                if net is not None and len(nets[net]) > 1 and components[name]["master"] not in TIE_MASTERS:
                    failures.append(f"output {name}/{pin} drives net {net}")
                continue
            if view["use"] == "CLOCK" or pin == "CLK":
                continue
            if net is None:
                failures.append(f"input {name}/{pin} is on no net")
                continue
            driver = layout.driver(net)
            tie = driver[0] if driver else None
            if tie is None or layout.master(tie) not in TIE_MASTERS or not tie.startswith(f"spare_{cluster}_tie"):
                failures.append(f"input {name}/{pin} is on {net}, not on a tie of cluster {cluster}")
    for name in sorted(spares & set(plan)):
        if components[name]["master"] in TIE_MASTERS:
            net = pin_net.get((name, TIE_MASTERS[components[name]["master"]]))
            loads = len(layout.sinks(net)) if net else 0
            if loads > TIE_FANOUT:
                failures.append(f"tie {name} drives {loads} pins, more than {TIE_FANOUT}")

    # SPARE FLOPS
    lines.append("")
    lines.append("flop clock_net leaf leaf_sinks cells_to_port gate")
    for name in sorted(set(kinds.get("flop", [])) | {name for name in used if kind_of(name)[1] == "flop"}):
        cluster = plan[name]["cluster"]
        net = pin_net.get((name, "CLK"))
        if net is None:
            failures.append(f"{name}/CLK is on no net")
            continue
        path, end = trace_clock(layout, net)
        leaf = path[0][0] if path else "-"
        sinks = len(layout.sinks(net))
        gates = [inst for inst, master, _ in path if master == CLOCK_GATE]
        lines.append(f"{name} {net} {leaf} {sinks} {len(path)} {','.join(gates) or '-'}")
        if end != f"port {CLOCK_PORT}":
            failures.append(f"the clock of {name} does not reach port {CLOCK_PORT}: {end}")
        if not path or not CLOCK_CELL.match(path[0][1]):
            failures.append(f"{name} is not on a clock buffer leaf (driver {leaf})")
        if sinks > TIE_FANOUT:
            failures.append(f"leaf {net} of {name} has {sinks} sinks, more than {TIE_FANOUT}")
        allowed = {CONTROL_GATE} if clusters[cluster]["region"] == "control port" else set()
        for gate in gates:
            if gate not in allowed:
                failures.append(f"{name} is clocked behind the clock gate {gate}")
        if chains is not None and name in chains:
            failures.append(f"{name} is in a scan chain")

    # DISTANCE
    # From every logic cell's centre to the nearest spare of each kind's
    # centre, in x plus y, for the cells of the areas that the clusters serve
    # and for all
    cells = [name for name, component in components.items()
             if not name.startswith("spare_") and component["x"] is not None
             and component["master"] in masters and masters[component["master"]]["size"]
             and component["master"].startswith("sg13g2_") and not NOT_LOGIC.match(component["master"])]
    points = numpy.array([layout.centre(name) for name in cells])
    inside = numpy.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in areas:
        inside |= ((points[:, 0] >= x0) & (points[:, 0] < x1) & (points[:, 1] >= y0) & (points[:, 1] < y1))
    logic_area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
                     for name in cells)
    lines.append("")
    lines.append(f"logic cells {len(cells)}, {logic_area:.0f} um2, spares {100 * area / logic_area:.2f}% of it")
    lines.append(f"cells {len(cells)}, {int(inside.sum())} in the served areas")
    lines.append(f"{'free spares: ' if eco else ''}kind largest_distance_um farthest_cell all_cells_um farthest_of_all")
    for kind in sorted(kinds):
        if not kinds[kind]:
            failures.append(f"no free spare of kind {kind} is left")
            continue
        spots = numpy.array([layout.centre(name) for name in kinds[kind]])
        nearest = numpy.full(len(points), numpy.inf)
        for spot in spots:
            nearest = numpy.minimum(nearest, numpy.abs(points - spot).sum(axis=1))
        served = numpy.where(inside, nearest, -1.0)
        worst = int(numpy.argmax(served))
        overall = int(numpy.argmax(nearest))
        lines.append(f"{kind} {served[worst]:.1f} {cells[worst]} {nearest[overall]:.1f} {cells[overall]}")

    # REVISION TIES
    ties = sorted(name for name in components if re.match(r"^u_registers\.u_revision_tie_\d+$", name))
    if args.revision_bits is not None and len(ties) != args.revision_bits:
        failures.append(f"{len(ties)} revision ties in the layout, expected {args.revision_bits}")
    if ties:
        lines.append("")
        lines.append("revision_tie master read_gate twin twin_master twin_distance_um read_distance_um"
                     f"{' read_from' if eco else ''}")
    for tie in ties:
        bit = tie.rsplit("_", 1)[1]
        read = f"u_registers.u_revision_read_{bit}"
        twin = f"u_registers.u_revision_twin_{bit}"
        master = layout.master(tie)
        net = pin_net.get((tie, TIE_MASTERS.get(master, "")))
        if master not in TIE_MASTERS:
            failures.append(f"revision tie {tie} is a {master}")
            continue
        if twin not in components:
            failures.append(f"revision tie {tie} has no twin {twin}")
            continue
        twin_master = layout.master(twin)
        if twin_master not in TIE_MASTERS or twin_master == master:
            failures.append(f"twin {twin} is a {twin_master}, not the other tie value")
        twin_net = pin_net.get((twin, TIE_MASTERS.get(twin_master, "")))
        driving, open_cell = (twin, tie) if twin in moved_twins else (tie, twin)
        driving_net = twin_net if driving == twin else net
        open_net = net if driving == twin else twin_net
        if driving_net is None or (read, "A1") not in nets[driving_net]:
            failures.append(f"revision {'twin' if driving == twin else 'tie'} {driving} does not drive {read}/A1")
        elif len(nets[driving_net]) > 2:
            failures.append(f"{driving} drives more than {read}/A1 on {driving_net}")
        if open_net is not None and len(nets[open_net]) > 1:
            failures.append(f"{'tie' if open_cell == tie else 'twin'} {open_cell} drives net {open_net}")
        distance = math.dist(layout.centre(tie), layout.centre(twin))
        if distance > 5.0:
            failures.append(f"twin {twin} stands {distance:.2f} um from its tie, more than 5")
        read_distance = math.dist(layout.centre(tie), layout.centre(read)) if read in components else math.inf
        lines.append(f"{tie} {master} {read} {twin} {twin_master} {distance:.2f} {read_distance:.2f}"
                     f"{(' twin' if twin in moved_twins else ' tie') if args.connect else ''}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"{'FAIL' if failures else 'PASS'} {args.level} spares: {len(plan)} planned, "
                 f"{len(spares & set(plan))} in place, "
                 f"{f'{len(used)} used by the ECO, {len(moved_twins)} twins moved, ' if eco else ''}"
                 f"{len(failures)} failures")
    return lines, not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--level", default="lane")
    parser.add_argument("--revision-bits", type=int)
    parser.add_argument("--report")
    parser.add_argument("--connect", help="a metal ECO's connections (connect.tcl)")
    parser.add_argument("--mapping", help="a metal ECO's mapping report (mapping.rpt)")
    args = parser.parse_args()
    if (args.connect is None) != (args.mapping is None):
        parser.error("--connect and --mapping go together")
    try:
        lines, passed = check(args)
    except InputError as error:
        lines, passed = [f"FAIL {error}"], False
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
