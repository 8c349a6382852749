import argparse
import fnmatch
import os
import re
import subprocess
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0  # percentage points, at the floorplan
KEEPOUT_SIZE = 250.0
CHAIN_BALANCE = 0.10  # of the level's mean length
SYNCHRONIZER_STAGES = ["*stage1*", "*stage2*"]
MAX_ROUTING_LAYER = {"lane": "Metal5", "bert": "TopMetal2", "bert_x16": "TopMetal2"}
LANE_SUPPLY_LAYER = "TopMetal1"
SCAN_ENABLE_FANOUT = 16
CHAINS = {"lane": [0, 1, 2, 3], "bert": [16, 17, 18, 19], "bert_x16": [8, 9, 10, 11]}
LANES = {"bert": 4, "bert_x16": 2}
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# A top also keeps its own signals off the top metals over the keep-out, where only its straps cross.
TOP_KEEPOUT_LAYERS = ["TopMetal1", "TopMetal2"]
PASSING_CELLS = re.compile(r"^sg13g2_(buf|inv|dly)\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
SPARE = re.compile(r"^\\?spare_")
ENABLE_GATE = re.compile(r"^\\?clockgate")
SPARE_TIES = {"D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}
ROTATED = {"R90", "R270", "MXR90", "MYR90"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)
    return condition


# SETTINGS
def settings(config, names):
    flow_home = os.environ["FLOW_HOME"]
    command = ["make", "-s", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=" + os.path.abspath(config)]
    command += ["print-" + name for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def numbers(text):
    return [float(word) for word in text.split()]


# GEOMETRY
def union_area(rects):
    """Area covered by rectangles (x0, y0, x1, y1) that may overlap."""
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Level:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return (self.um(rect.xMin()), self.um(rect.yMin()), self.um(rect.xMax()), self.um(rect.yMax()))


# UTILIZATION
def netlist_masters(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and not SPARE.match(match.group(2)):
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters


def check_utilization(level, db, netlist, name):
    if not netlist or not os.path.exists(netlist):
        check(False, "utilization: synthesized netlist %s is missing" % netlist)
        return
    cells = 0.0
    macros = 0.0
    count = 0
    for master_name, number in netlist_masters(netlist).items():
        master = db.findMaster(master_name)
        if master is None:
            continue
        area = level.um(master.getWidth()) * level.um(master.getHeight())
        if master.isBlock():
            macros += area * number
        else:
            cells += area * number
            count += number
    # Spares go in at global placement, after the floorplan, so they are counted from the placed database.
    spares = [i for i in level.block.getInsts() if SPARE.match(i.getName())]
    spare_area = sum(level.um(i.getMaster().getWidth()) * level.um(i.getMaster().getHeight()) for i in spares)
    core = level.box(level.block.getCoreArea())
    blocked = []
    for blockage in level.block.getBlockages():
        if blockage.isSoft():
            continue
        b = level.box(blockage.getBBox())
        clipped = (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
        if clipped[0] < clipped[2] and clipped[1] < clipped[3]:
            blocked.append(clipped)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    utilization = 100.0 * (cells + spare_area + macros) / free
    spare_text = ", %d spare cells %.0f um2" % (len(spares), spare_area) if spares else ""
    summary = ("utilization %.2f%% (%d cells %.0f um2%s, macros %.0f um2, core less blockages %.0f um2)"
               % (utilization, count, cells, spare_text, macros, free))
    if name == "lane":
        check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
              summary + ", target %.0f%% +/- %.0f" % (UTILIZATION, UTILIZATION_TOLERANCE))
    else:
        density = 100.0 * (cells + spare_area) / (free - macros)
        print("INFO cells take %.1f%% of the top's free core (%d cells %.0f um2%s)" % (density, count, cells, spare_text))


# KEEP-OUT
def wire_shapes(wire):
    """The segments and vias of a routed net's wire."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape


def via_layers(via):
    """Layer names of a via, its metals first and its cut last."""
    layers = {box.getTechLayer().getName(): box.getTechLayer().getType()
              for box in via.getBoxes() if box.getTechLayer() is not None}
    return sorted(layers, key=lambda name: (layers[name] == "CUT", name))


def shape_layers(shape):
    """Layer names of a wire segment or a via."""
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via_layers(via) if via else []
    return [shape.getTechLayer().getName()] if shape.getTechLayer() else []


def check_keepout(level, keepout, tech, signal_layers=KEEPOUT_LAYERS, routed=False):
    width = keepout[2] - keepout[0]
    height = keepout[3] - keepout[1]
    check(abs(width - KEEPOUT_SIZE) < 0.01 and abs(height - KEEPOUT_SIZE) < 0.01,
          "keep-out is %.2f x %.2f um" % (width, height))
    check(abs(keepout[0]) < 0.01, "keep-out starts at the west edge (x = %.2f)" % keepout[0])

    hard = [level.box(b.getBBox()) for b in level.block.getBlockages() if not b.isSoft()]
    check(any(covers(b, keepout) for b in hard), "keep-out has a hard placement blockage")
    # The flow's last stage removes every routing obstruction, so a routed layout is judged by its
    # wires alone.
    for layer in KEEPOUT_LAYERS if not routed else []:
        shapes = [level.box(o.getBBox()) for o in level.block.getObstructions()
                  if o.getBBox().getTechLayer() is not None
                  and o.getBBox().getTechLayer().getName() == layer]
        check(any(covers(s, keepout) for s in shapes), "keep-out blocks %s" % layer)
    # On the top metals the straps cross the keep-out and obstructions fill the gaps between them, a
    # spacing away. Each shape is widened by the layer's spacing: what is then still open could take
    # a wire.
    for layer in [name for name in signal_layers if name not in KEEPOUT_LAYERS and not routed]:
        spacing = level.um(tech.findLayer(layer).getSpacing())
        shapes = [level.box(o.getBBox()) for o in level.block.getObstructions()
                  if o.getBBox().getTechLayer() is not None
                  and o.getBBox().getTechLayer().getName() == layer]
        shapes += [level.box(wire) for net in level.block.getNets() if net.getSigType() in ("POWER", "GROUND")
                   for swire in net.getSWires() for wire in swire.getWires()
                   if not wire.isVia() and wire.getTechLayer().getName() == layer]
        widened = [(r[0] - spacing, r[1] - spacing, r[2] + spacing, r[3] + spacing) for r in shapes]
        clipped = [(max(r[0], keepout[0]), max(r[1], keepout[1]), min(r[2], keepout[2]), min(r[3], keepout[3]))
                   for r in widened if overlaps(r, keepout)]
        open_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) - union_area(clipped)
        check(open_area < 0.01, "keep-out blocks %s between the straps (%.2f um2 open)" % (layer, open_area))

    rows = [r for r in level.block.getRows() if overlaps(level.box(r.getBBox()), keepout)]
    check(not rows, "no row enters the keep-out (%d do)" % len(rows))
    cells = [i.getName() for i in level.block.getInsts()
             if i.isPlaced() and not i.getMaster().isBlock() and overlaps(level.box(i.getBBox()), keepout)]
    check(not cells, "no cell lies in the keep-out (%d do%s)" % (len(cells), ", " + cells[0] if cells else ""))

    # Supply nets may cross on the top metals only, signal nets not at all. A via counts on its cut.
    intruders = {}
    listed = []
    for net in level.block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        judged = KEEPOUT_LAYERS if supply else signal_layers
        found = []
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    names = via_layers(via) if via else []
                else:
                    names = [wire.getTechLayer().getName()] if wire.getTechLayer() else []
                found.append((names, level.box(wire)))
        wire = net.getWire()
        if wire is not None and not supply:
            for shape in wire_shapes(wire):
                rect = (level.um(shape.xMin()), level.um(shape.yMin()), level.um(shape.xMax()), level.um(shape.yMax()))
                found.append((shape_layers(shape), rect))
        for names, rect in found:
            if any(n in judged for n in names) and overlaps(rect, keepout):
                intruders[net.getName()] = intruders.get(net.getName(), 0) + 1
                listed.append((names[-1], net.getName(), rect))
    layers = {}
    for layer, net_name, rect in listed:
        layers[layer] = layers.get(layer, 0) + 1
        print("INFO keep-out shape on %s of %s at (%.2f, %.2f) to (%.2f, %.2f)" % ((layer, net_name) + rect))
    if listed:
        print("INFO keep-out shapes by layer: %s" % ", ".join("%s %d" % item for item in sorted(layers.items())))
    check(not intruders, "no %s to %s shape in the keep-out (%s)"
          % (signal_layers[0], signal_layers[-1],
             ", ".join("%s: %d" % item for item in sorted(intruders.items())) or "none"))


# PINS
def pin_side(level, bterm):
    die = level.box(level.block.getDieArea())
    boxes = [level.box(pin.getBBox()) for pin in bterm.getBPins()]
    if not boxes:
        return None, None
    b = boxes[0]
    if abs(b[0] - die[0]) < 1.0:
        side = "west"
    elif abs(b[2] - die[2]) < 1.0:
        side = "east"
    elif abs(b[3] - die[3]) < 1.0:
        side = "north"
    elif abs(b[1] - die[1]) < 1.0:
        side = "south"
    else:
        side = "inside"
    return side, b


def bit(name):
    match = re.search(r"\\?\[(\d+)\\?\]$", name)
    return int(match.group(1)) if match else 0


def base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def check_pins(level, name, keepout):
    wrong = []
    inside_keepout = []
    for bterm in level.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = bterm.getName()
        if name == "lane":
            expected = "west" if pin.startswith("phy_") else "east"
        else:
            expected = "west" if pin.startswith("phy_") or pin == "clk" else "north"
        side, box = pin_side(level, bterm)
        if side != expected:
            wrong.append("%s on %s, not %s" % (pin, side, expected))
        elif side == "west" and box[1] < keepout[3] and box[3] > keepout[1]:
            inside_keepout.append(pin)
    check(not wrong, "every pin on its edge (%s)" % ("; ".join(wrong[:5]) or "all"))
    check(not inside_keepout, "no west pin beside the keep-out (%s)" % (", ".join(inside_keepout[:5]) or "none"))

    # The PHY's bit order runs from south to north
    if name == "lane":
        for bus in ("phy_wr_data", "phy_rd_data", "phy_dq_delay"):
            bits = sorted((bit(b.getName()), pin_side(level, b)[1][1]) for b in level.block.getBTerms()
                          if base(b.getName()) == bus)
            ordered = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
            check(ordered, "%s runs from bit 0 in the south upwards" % bus)
    else:
        misaligned = []
        for bterm in level.block.getBTerms():
            pin = bterm.getName()
            if not pin.startswith("phy_") or pin.startswith("phy_ca") or bterm.getNet() is None:
                continue
            box = pin_side(level, bterm)[1]
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getMaster().getName() == "lane":
                    lane_box = level.box(iterm.getBBox())
                    if abs((box[1] + box[3]) / 2 - (lane_box[1] + lane_box[3]) / 2) > 0.5:
                        misaligned.append(pin)
        check(not misaligned, "every PHY pin faces its lane pin (%s)" % (", ".join(misaligned[:5]) or "all"))


# MACROS
def check_macros(level, name):
    core = level.box(level.block.getCoreArea())
    macros = [i for i in level.block.getInsts() if i.getMaster().isBlock()]
    for inst in macros:
        orient = inst.getOrient()
        master = inst.getMaster().getName()
        box = level.box(inst.getBBox())
        check(inst.isPlaced() and covers(core, box), "%s is placed in the core" % inst.getName())
        check(orient not in ROTATED, "%s is not rotated (%s)" % (inst.getName(), orient))
        if name == "lane" and master.startswith("RM_IHPSG13_1P_512x64"):
            check(orient == "MX" and abs(box[1] - core[1]) < 1.0,
                  "pattern SRAM %s on the south edge at MX, pins north (%s)" % (inst.getName(), orient))
        elif master.startswith("RM_IHPSG13_"):
            check(orient == "R0" and abs(box[3] - core[3]) < 1.0,
                  "SRAM %s on the north edge at R0, pins south (%s)" % (inst.getName(), orient))
        elif master == "lane":
            check(orient == "R0", "lane %s at R0 (%s)" % (inst.getName(), orient))
    if name in LANES:
        lanes = sorted((i for i in macros if i.getMaster().getName() == "lane"), key=lambda i: i.getName())
        check(len(lanes) == LANES[name], "%s lanes (%d)" % ({4: "four", 2: "two"}[LANES[name]], len(lanes)))
        boxes = [level.box(i.getBBox()) for i in lanes]
        check(all(abs(b[0] - boxes[0][0]) < 0.01 for b in boxes), "lanes in one column")
        channels = [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]
        check(all(0 <= c <= 40.0 for c in channels),
              "lanes in order from the south, channels %s um" % ", ".join("%.2f" % c for c in channels))


# SCAN
def driven_sinks(net, seen=None):
    """Input pins reached from a net through buffers and inverters."""
    seen = seen if seen is not None else set()
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if PASSING_CELLS.match(master):
            output = iterm.getInst().getFirstOutput()
            if output is not None and output.getNet() is not None:
                out_net = output.getNet()
                if out_net.getName() not in seen:
                    seen.add(out_net.getName())
                    sinks += driven_sinks(out_net, seen)
        else:
            sinks.append(iterm)
    return sinks


def reaches_port(net, port, seen=None):
    seen = seen if seen is not None else set()
    if any(b.getName() == port.getName() for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and PASSING_CELLS.match(iterm.getInst().getMaster().getName()):
            output = iterm.getInst().getFirstOutput()
            if output is not None and output.getNet() is not None and output.getNet().getName() not in seen:
                seen.add(output.getNet().getName())
                if reaches_port(output.getNet(), port, seen):
                    return True
    return False


def port_of(level, name):
    bterm = level.block.findBTerm(name)
    if bterm is None:
        bterm = level.block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    return bterm


def trace_chain(level, index, test_net_names):
    scan_in = port_of(level, "scan_in[%d]" % index)
    scan_out = port_of(level, "scan_out[%d]" % index)
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        return None, "ports missing"
    net = scan_in.getNet()
    flops = []
    visited = set()
    while True:
        sinks = driven_sinks(net)
        heads = [s for s in sinks if s.getMTerm().getName() == "SCD" and SCAN_FLOP.match(s.getInst().getMaster().getName())]
        if len(heads) > 1:
            return flops, "forks after %d flops" % len(flops)
        if not heads:
            break
        inst = heads[0].getInst()
        if inst.getName() in visited:
            return flops, "loops after %d flops" % len(flops)
        visited.add(inst.getName())
        flops.append(inst)
        net = inst.findITerm("Q").getNet()
        if net is None:
            break
    if not flops:
        return flops, "has no flop"
    gated = False
    for sink in driven_sinks(net):
        gate = sink.getInst()
        output = gate.getFirstOutput()
        if output is None or output.getNet() is None or not reaches_port(output.getNet(), scan_out):
            continue
        others = [i for i in gate.getITerms() if i.isInputSignal() and i.getNet() is not None
                  and i.getMTerm().getName() != sink.getMTerm().getName()]
        gated = any(i.getNet().getName() in test_net_names for i in others)
    if not gated:
        return flops, "does not reach scan_out[%d] through a gate on test_mode" % index
    return flops, None


def buffered_names(level, port_name):
    """Nets of a port and of the buffers that repeat it."""
    port = port_of(level, port_name)
    names = set()
    if port is None or port.getNet() is None:
        return names
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in names:
            continue
        names.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and PASSING_CELLS.match(iterm.getInst().getMaster().getName()):
                output = iterm.getInst().getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return names


def clock_root(level, iterm):
    """The port behind a clock pin through buffers, inverters and clock gates, and the enable gates passed."""
    gates = []
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gates
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None, gates
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master == "sg13g2_slgcp_1":
            if ENABLE_GATE.match(inst.getName()):
                gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif PASSING_CELLS.match(master):
            inputs = [i for i in inst.getITerms() if i.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return None, gates
    return None, gates


def check_spares(level, spares):
    """Each spare flop's scan, data and reset pins on ties of the planned value, its clock on the clock
    port behind no enable gate."""
    wrong = []
    for inst in spares:
        for pin, tie in SPARE_TIES.items():
            net = inst.findITerm(pin).getNet()
            drivers = [i.getInst().getMaster().getName() for i in net.getITerms() if i.isOutputSignal()] \
                if net is not None else []
            if drivers != [tie]:
                wrong.append("%s %s not on a %s" % (inst.getName(), pin, tie))
        root, gates = clock_root(level, inst.findITerm("CLK"))
        if root != "clk" or gates:
            wrong.append("%s CLK %s" % (inst.getName(), "behind %s" % gates[0] if gates else "not from clk"))
    check(not wrong, "spare flops tied off and clocked from clk (%s)" % ("; ".join(wrong[:5]) or "all %d" % len(spares)))


def check_scan(level, name):
    test_nets = buffered_names(level, "test_mode")
    spares = [i for i in level.block.getInsts() if SCAN_FLOP.match(i.getMaster().getName()) and SPARE.match(i.getName())]
    lengths = {}
    spares_chained = []
    for index in CHAINS[name]:
        flops, problem = trace_chain(level, index, test_nets)
        spares_chained += ["%s on chain %d" % (f.getName(), index) for f in flops if SPARE.match(f.getName())]
        if check(problem is None, "scan chain %d %s" % (index, problem or "is stitched, %d flops" % len(flops))):
            lengths[index] = len(flops)
            last = flops[-1].getName()
            check(not any(fnmatch.fnmatch(last, p) for p in SYNCHRONIZER_STAGES),
                  "scan chain %d does not end on a synchronizer stage (%s)" % (index, last))
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        spread = max(abs(n - mean) / mean for n in lengths.values())
        check(len(lengths) == len(CHAINS[name]) and spread <= CHAIN_BALANCE,
              "chains within %d%% of their mean of %.1f (%s, worst %.1f%%)"
              % (CHAIN_BALANCE * 100, mean, ", ".join(str(lengths[i]) for i in sorted(lengths)), spread * 100))
    flops = [i for i in level.block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())]
    plain = [i for i in level.block.getInsts() if re.match(r"^sg13g2_dfrbp", i.getMaster().getName())]
    chained = sum(lengths.values()) - len(spares_chained)
    if spares:
        check(not plain and chained == len(flops) - len(spares),
              "every flop but the %d spare flops is a scan flop on a chain (%d of %d on chains, %d plain)"
              % (len(spares), chained, len(flops) - len(spares), len(plain)))
        check(not spares_chained, "no spare flop on a chain (%s)" % ("; ".join(spares_chained[:5]) or "none"))
        check_spares(level, spares)
    else:
        check(not plain and chained == len(flops),
              "every flop is a scan flop on a chain (%d of %d on chains, %d plain)" % (chained, len(flops), len(plain)))

    if name in LANES:
        for lane in range(LANES[name]):
            inst = level.block.findInst("u_lane%d" % lane)
            for chain in range(4):
                top = 4 * lane + chain
                ok = inst is not None
                if ok:
                    for pin, port in (("scan_in[%d]" % chain, "scan_in[%d]" % top),
                                      ("scan_out[%d]" % chain, "scan_out[%d]" % top)):
                        iterm = inst.findITerm(pin)
                        bterm = port_of(level, port)
                        ok = ok and iterm is not None and iterm.getNet() is not None and bterm is not None \
                            and (iterm.getNet().getName() in buffered_names(level, port)
                                 or reaches_port(iterm.getNet(), bterm))
                check(ok, "lane %d chain %d reaches scan_in[%d] and scan_out[%d]" % (lane, chain, top, top))

    enable_nets = buffered_names(level, "scan_en")
    fanout = 0
    for net_name in enable_nets:
        net = level.block.findNet(net_name)
        fanout = max(fanout, sum(1 for i in net.getITerms() if i.isInputSignal()))
    check(fanout <= SCAN_ENABLE_FANOUT,
          "scan_en is buffered as a tree (%d nets, largest fanout %d)" % (len(enable_nets), fanout))


# ROUTING LAYERS
def check_layers(level, name, tech, max_layer):
    limit = MAX_ROUTING_LAYER[name]
    check(max_layer == limit, "MAX_ROUTING_LAYER is %s (%s)" % (limit, max_layer))
    top = tech.findLayer(limit).getRoutingLevel()
    high = set()
    for bterm in level.block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getRoutingLevel() <= top:
                    continue
                supply = bterm.getSigType() in ("POWER", "GROUND")
                if not (supply and (name == "bert" or layer.getName() == LANE_SUPPLY_LAYER)):
                    high.add("%s on %s" % (bterm.getName(), layer.getName()))
    for net in level.block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        for shape in wire_shapes(wire):
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add("%s on %s" % (net.getName(), layer.getName()))
                break
    check(not high, "no signal above %s (%s)" % (limit, ", ".join(sorted(high)[:5]) or "none"))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed level to its floorplan and scan targets. Run from the repository "
        "root as: openroad -python -exit scripts/check_floorplan.py LEVEL. The settings are the "
        "level's config.mk as make reads it, or a file that includes it and overrides some.")
    parser.add_argument("level", choices=["lane", "bert", "bert_x16"])
    parser.add_argument("--config")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed layout, whose routing obstructions the flow has removed")
    args = parser.parse_args()
    name = args.level
    config = args.config or os.path.join("flow", name, "config.mk")
    wanted = ["KEEPOUT_AREA", "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS",
              "RESULTS_DIR", "SYNTH_NETLIST_FILES", "LANE_ORIGINS", "DIE_AREA"]
    values = settings(config, wanted)
    def_file = args.def_file or os.path.join(values["RESULTS_DIR"], "3_place.def")
    netlist = args.netlist or values["SYNTH_NETLIST_FILES"]
    print("INFO checking %s from %s with %s" % (name, def_file, config))

    tech = Tech()
    for lef in [values["TECH_LEF"], values["SC_LEF"]] + values["ADDITIONAL_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_file)
    level = Level(design.getBlock())
    db = tech.getDB()

    keepout = numbers(values["KEEPOUT_AREA"])
    if name == "bert":
        die = level.box(level.block.getDieArea())
        centre = (keepout[1] + keepout[3]) / 2
        check(abs(centre - die[3] / 3) < 0.5,
              "keep-out centred a third of the die height up (%.2f against %.2f um)" % (centre, die[3] / 3))
        lane_values = settings(os.path.join("flow", "lane", "config.mk"), ["KEEPOUT_AREA"])
        lane_keepout = numbers(lane_values["KEEPOUT_AREA"])
        lane1 = level.block.findInst("u_lane1")
        if check(lane1 is not None, "lane 1 is present"):
            x, y = (level.um(v) for v in lane1.getLocation())
            shifted = (lane_keepout[0] + x, lane_keepout[1] + y, lane_keepout[2] + x, lane_keepout[3] + y)
            lane_box = level.box(lane1.getBBox())
            overlap = (max(keepout[0], lane_box[0]), keepout[1], keepout[2], keepout[3])
            check(covers(shifted, overlap),
                  "lane 1's blockage covers the die's keep-out (%.2f to %.2f against %.2f to %.2f um)"
                  % (shifted[1], shifted[3], keepout[1], keepout[3]))

    elif name == "bert_x16":
        # The reused lane fixes the keep-out: it must lie on lane 1's own blockage.
        lane_values = settings(os.path.join("flow", "lane", "config.mk"), ["KEEPOUT_AREA"])
        lane_keepout = numbers(lane_values["KEEPOUT_AREA"])
        lane1 = level.block.findInst("u_lane1")
        if check(lane1 is not None, "lane 1 is present"):
            x, y = (level.um(v) for v in lane1.getLocation())
            shifted = (lane_keepout[0] + x, lane_keepout[1] + y, lane_keepout[2] + x, lane_keepout[3] + y)
            lane_box = level.box(lane1.getBBox())
            overlap = (max(keepout[0], lane_box[0]), keepout[1], keepout[2], keepout[3])
            check(covers(shifted, overlap) and abs(shifted[1] - keepout[1]) < 0.01 and abs(shifted[3] - keepout[3]) < 0.01,
                  "lane 1's blockage covers the die's keep-out (%.2f to %.2f against %.2f to %.2f um)"
                  % (shifted[1], shifted[3], keepout[1], keepout[3]))

    else:
        top_values = settings(os.path.join("flow", "bert", "config.mk"), ["KEEPOUT_AREA", "LANE_ORIGINS"])
        top_keepout = numbers(top_values["KEEPOUT_AREA"])
        lane1_x, lane1_y = numbers(top_values["LANE_ORIGINS"])[2:4]
        check(abs(keepout[1] + lane1_y - top_keepout[1]) < 0.01 and abs(keepout[3] + lane1_y - top_keepout[3]) < 0.01,
              "keep-out lies where the die's falls on lane 1 (%.2f to %.2f um up the lane)"
              % (top_keepout[1] - lane1_y, top_keepout[3] - lane1_y))

    check_utilization(level, db, netlist, name)
    check_keepout(level, keepout, tech.getDB().getTech(),
                  KEEPOUT_LAYERS + TOP_KEEPOUT_LAYERS if name in LANES else KEEPOUT_LAYERS, args.routed)
    check_pins(level, name, keepout)
    check_macros(level, name)
    check_scan(level, name)
    check_layers(level, name, db.getTech(), values["MAX_ROUTING_LAYER"])

    if failures:
        print("%s floorplan check: %d failed" % (name, len(failures)))
        sys.exit(1)
    print("%s floorplan check: all passed" % name)


main()
