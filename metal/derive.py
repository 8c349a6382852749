import argparse
import copy
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from derive import Cones, liberty_pins, python_expression, register_name  # noqa: E402
from netlist import Netlist  # noqa: E402

# Functional mode: the scan enable and the test mode are held at 0 in both netlists.
HELD = {"scan_en": 0, "test_mode": 0}
SYNTHESIZED = re.compile(r"^_\d+_$|\$|^(clknet|net|split|rebuffer|hold|place|wire|clkbuf|max_length|fanout)")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def clock_pins(paths):
    """{(cell, pin)} of the pins that Liberty marks as clocks."""
    pins = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            m = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if m:
                cell = m.group(1)
            m = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if m:
                pin = re.sub(r"\[\d+\]$", "", m.group(1))
            if re.match(r"\s*clock\s*:\s*true", line) and cell and pin:
                pins.add((cell, pin))
    return pins


def pattern_source(width):
    """Random values for every register, macro and port, drawn from their names, in eight sets of
    bias (1/2, 1/2, 1/4, 3/4, 1/16, 15/16, 1/256, 255/256) as in release 1.1's derivation."""
    segment = width // 8
    mask = (1 << width) - 1

    def patterns(key):
        if key.startswith("P:") and key[2:] in HELD:
            return mask if HELD[key[2:]] else 0
        stream = hashlib.shake_256(key.encode()).digest(segment // 8 * 8 * 8)
        words = [int.from_bytes(stream[i * segment // 8:(i + 1) * segment // 8], "little") for i in range(64)]
        value = 0
        for index, (ands, invert) in enumerate([(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (8, 0), (8, 1)]):
            bits = (1 << segment) - 1
            for word in words[index * 8:index * 8 + ands]:
                bits &= word
            if invert:
                bits ^= (1 << segment) - 1
            value |= bits << (index * segment)
        return value
    return patterns


class Design:
    """One netlist with its cones, the loads of each net, and the sinks by a name that both netlists share."""

    def __init__(self, netlist, lib, clocks, patterns, width):
        self.cones = Cones(netlist, lib)
        self.n = netlist
        self.clocks = clocks
        self.patterns = patterns
        self.width = width
        self.loads = {}
        for name, (cell, conns) in netlist.instances.items():
            for pin, bits in conns.items():
                if self.cones.direction(cell, pin) == "input":
                    for bit in bits:
                        self.loads.setdefault(self.cones.resolve(bit), []).append((name, pin))

    def value(self, bit):
        return self.cones.value(bit, self.patterns, self.width)

    def cell(self, name):
        return self.n.instances[name][0]

    def is_gate(self, name):
        return self.cell(name) == "sg13g2_slgcp_1"

    def is_register(self, name):
        cell = self.cell(name)
        return cell in self.cones.sequential and not self.is_gate(name) and cell.startswith("sg13g2_")

    def clock_root(self, name, pin="CLK"):
        """The port or cell output that clocks a pin, through buffers and inverters, and the number
        of inversions on the way."""
        bit = self.cones.resolve(self.n.instances[name][1][pin][0])
        inversions = 0
        for _ in range(200):
            driver = self.cones.driver.get(bit)
            if driver is None:
                return ("undriven", bit), inversions
            inst, out = driver
            if inst == "PORT":
                return ("port", out), inversions
            cell, conns = self.n.instances[inst]
            if not BUFFER.match(cell):
                return ("cell", register_name(inst)), inversions
            inversions += cell.startswith("sg13g2_inv")
            bit = self.cones.resolve(conns["A"][0])
        raise ValueError("clock path of %s/%s does not end" % (name, pin))

    def gate_key(self, name):
        """A clock gate that synthesis made goes by the first register that it clocks (spares aside),
        since such gates are numbered anew by each synthesis and copied by the layout."""
        conns = self.n.instances[name][1]
        stack = [self.cones.resolve(conns["GCLK"][0])]
        registers = []
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for inst, pin in self.loads.get(bit, []):
                cell, inst_conns = self.n.instances[inst]
                if BUFFER.match(cell):
                    for out in inst_conns:
                        if self.cones.direction(cell, out) == "output":
                            stack.append(self.cones.resolve(inst_conns[out][0]))
                elif (cell, pin) in self.clocks and not inst.startswith("spare_"):
                    registers.append(register_name(inst))
        return "GATE<%s>" % (min(registers) if registers else name)

    def sinks(self):
        """{key: (instance, pin, bit)} for every data input of a register, clock gate or macro and
        every output port; clock pins are left out."""
        result = {}
        for key, bit in self.cones.sinks().items():
            if key.startswith("PORT/"):
                result[key] = ("PORT", key[5:], bit)
                continue
            short, pin = key.rsplit("/", 1)
            name = self.cones.canonical[short]
            cell = self.cell(name)
            if (cell, re.sub(r"\[\d+\]$", "", pin)) in self.clocks:
                continue
            if self.is_gate(name) and SYNTHESIZED.search(name):
                key = self.gate_key(name) + "/" + pin
            result[key] = (name, pin, bit)
        return result


class Derivation:
    def __init__(self, layout, new, limit):
        self.layout = layout
        self.new = new
        self.limit = limit
        self.registers = {}
        self.reuse = {}
        self.floor = layout.width // 256
        self.whole = False
        self.added = 0

    def cone(self, bit, cells):
        """The source of one net, with at most limit new cells added to cells."""
        self.added = 0
        return self.source(bit, cells)

    def index_layout(self):
        """Nets of the layout by their values, so that the patch reads existing logic where it can.
        Terms of an OR or AND may be rare (an address decode), so every net goes into every."""
        self.reuse = {}
        self.every = {}
        cones = self.layout.cones
        mask = (1 << self.layout.width) - 1
        for name, (cell, conns) in sorted(self.layout.n.instances.items()):
            if name.startswith("spare_") or not cones.combinational(name) or "clk" in name or "clk" in cell:
                continue
            for pin, bits in conns.items():
                if cones.direction(cell, pin) != "output" or not bits:
                    continue
                values = self.layout.value(bits[0])
                if values not in (0, mask):
                    self.every.setdefault(values, []).append([name, pin])
                if self.floor <= bin(values).count("1") <= self.layout.width - self.floor:
                    self.reuse.setdefault(values, []).append([name, pin])

    def term(self, present, new):
        """A layout net t with new = present | t (an OR term) or new = present & t (an AND term), and
        every driver of its values: the narrowest such t for an OR, the widest for an AND."""
        mask = (1 << self.layout.width) - 1
        if present == new:
            return None
        if present & ~new & mask == 0:
            kind, need, allow = "or", new & ~present, new
        elif new & ~present & mask == 0:
            kind, need, allow = "and", new, mask & ~(present & ~new)
        else:
            return None
        found = [v for v in self.every if v & need == need and v & ~allow & mask == 0]
        if not found:
            return None
        best = min(found, key=lambda v: bin(v).count("1") * (1 if kind == "or" else -1))
        return kind, self.every[best]

    def is_named(self, name):
        """A kit cell that the RTL instantiates has the same name and master in both netlists."""
        if SYNTHESIZED.search(name) or name not in self.layout.n.instances:
            return False
        return self.layout.cell(name) == self.new.cell(name) and self.new.cones.combinational(name)

    def source(self, bit, cells):
        """Where the layout finds the values of one net of the new netlist: a net it has, a port, a
        constant, a new register's output, or a new cell, which is added to cells with its inputs."""
        new = self.new
        bit = new.cones.resolve(bit)
        if bit.startswith("1'b"):
            return {"kind": "const", "value": bit[-1]}
        if bit not in new.cones.driver:
            raise ValueError("undriven net %s enters the patch" % bit)
        inst, pin = new.cones.driver[bit]
        if inst == "PORT":
            return {"kind": "port", "name": pin}
        cell = new.cell(inst)
        if cell in new.cones.ties:
            return {"kind": "const", "value": new.cones.ties[cell]}
        if inst in self.registers:
            return {"kind": "register", "name": inst, "pin": pin}
        if not new.cones.combinational(inst):
            short = register_name(inst)
            if short not in self.layout.cones.canonical:
                raise ValueError("%s of the new netlist is not in the layout" % inst)
            # Buffered copies of a register's output serve too, where the register's own net is full.
            drivers = [[self.layout.cones.canonical[short], pin]]
            drivers += [d for d in self.reuse.get(new.value(bit), []) if d != drivers[0]][:7]
            return {"kind": "net", "drivers": drivers}
        if self.is_named(inst):
            return {"kind": "net", "drivers": [[inst, pin]]}
        values = new.value(bit)
        if values in self.reuse and not self.whole:
            return {"kind": "net", "drivers": self.reuse[values][:8]}
        if values == 0 or values == (1 << new.width) - 1:
            return {"kind": "const", "value": "1" if values else "0"}
        if inst not in cells:
            self.added += 1
            if self.added > self.limit:
                raise OverflowError
            cells[inst] = None
            conns = new.n.instances[inst][1]
            inputs = {}
            for p, bits in sorted(conns.items()):
                if new.cones.direction(cell, p) == "input":
                    inputs[p] = self.source(bits[0], cells)
            outputs = [p for p in conns if new.cones.direction(cell, p) == "output"]
            cells[inst] = {"name": inst, "kind": cell, "inputs": inputs, "output": outputs}
        return {"kind": "cell", "name": inst, "pin": pin}


def verilog_function(function):
    """A Liberty function as a Verilog expression on its pin names."""
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def source_key(source):
    return json.dumps(source, sort_keys=True)


class Logic:
    """The patch's logic as a Verilog module of its own: the layout nets, ports and new registers
    that it reads are inputs, and the nets that pins of the layout are moved to are outputs."""

    def __init__(self, functions):
        self.functions = functions
        self.wires = set()
        self.inputs = {}
        self.outputs = []
        self.lines = []
        self.count = 0

    def word(self, source, cells, suffix, forced):
        kind = source["kind"]
        if kind == "const":
            return "1'b" + source["value"]
        if kind == "cell":
            self.cell(cells[source["name"]], cells, suffix, forced)
            return "w%s_%s_%s" % (suffix, clean(source["name"]), source["pin"])
        key = source_key(source)
        if key in forced:
            return forced[key]
        if key not in self.inputs:
            self.inputs[key] = ("i%d" % len(self.inputs), source)
        return self.inputs[key][0]

    def cell(self, cell, cells, suffix, forced):
        wire = "w%s_%s_%s" % (suffix, clean(cell["name"]), cell["output"][0])
        if wire in self.wires:
            return
        self.wires.add(wire)
        pins = {p: self.word(s, cells, suffix, forced) for p, s in cell["inputs"].items()}
        function = self.functions[(cell["kind"], cell["output"][0])]
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], verilog_function(function))
        self.lines.append("  wire %s = %s;" % (wire, text))

    def output(self, expression, use):
        name = "o%d" % len(self.outputs)
        self.outputs.append((name, use))
        self.lines.append("  assign %s = %s;" % (name, expression))
        return name

    def text(self):
        ports = [name for name, _ in sorted(self.inputs.values())] + [name for name, _ in self.outputs]
        head = ["module metal_patch (%s);" % ", ".join(ports)]
        head += ["  input %s;" % name for name, _ in sorted(self.inputs.values())]
        head += ["  output %s;" % name for name, _ in self.outputs]
        return "\n".join(head + self.lines + ["endmodule", ""])


def clean(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def patched(layout_netlist, edits, cells, registers):
    """A copy of the layout netlist with the patch applied, for the final comparison."""
    n = copy.copy(layout_netlist)
    n.instances = dict(layout_netlist.instances)

    def net(source):
        kind = source["kind"]
        if kind == "const":
            return "1'b" + source["value"]
        if kind == "port":
            return source["name"]
        if kind == "net":
            inst, pin = source["drivers"][0]
            return n.instances[inst][1][pin][0]
        return "metal_net_%s_%s" % (source["name"], source["pin"])

    for cell in cells.values():
        conns = {p: [net(s)] for p, s in cell["inputs"].items()}
        for p in cell["output"]:
            conns[p] = ["metal_net_%s_%s" % (cell["name"], p)]
        n.instances["metal_cell_" + cell["name"]] = (cell["kind"], conns)
    for name, register in registers.items():
        conns = {p: [net(s)] for p, s in register["inputs"].items()}
        for p in register["output"]:
            conns[p] = ["metal_net_%s_%s" % (name, p)]
        n.instances[name] = (register["kind"], conns)
    for edit in edits:
        cell, conns = n.instances[edit["inst"]]
        conns = dict(conns)
        conns[edit["pin"]] = [net(edit["source"])]
        n.instances[edit["inst"]] = (cell, conns)
    return n


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["logic", "patch"])
    parser.add_argument("liberty", nargs="+", help="the cells' Liberty, then the macros' and views'")
    parser.add_argument("--layout", help="netlist of the routed layout")
    parser.add_argument("--new", help="netlist of the patched RTL")
    parser.add_argument("--logic", help="the patch's logic as Verilog, written by step logic")
    parser.add_argument("--logic-json", required=True, help="its inputs and outputs")
    parser.add_argument("--mapped", help="the patch's logic built from spare kinds, read by step patch")
    parser.add_argument("--kinds", help="the spare kinds, one a line")
    parser.add_argument("--patch", help="the patch, written by step patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--limit", type=int, default=40, help="most cells of the new netlist a sink's cone may take")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    if args.step == "patch":
        mapped_patch(args, say)
        return
    lib = liberty_pins(args.liberty)
    clocks = clock_pins(args.liberty)
    patterns = pattern_source(args.patterns)
    layout = Design(Netlist(args.layout), lib, clocks, patterns, args.patterns)
    new = Design(Netlist(args.new), lib, clocks, patterns, args.patterns)
    derivation = Derivation(layout, new, args.limit)
    layout_sinks = layout.sinks()
    new_sinks = new.sinks()
    say("layout netlist %s: %d instances, %d sinks" % (args.layout, len(layout.n.instances), len(layout_sinks)))
    say("new netlist %s: %d instances, %d sinks" % (args.new, len(new.n.instances), len(new_sinks)))

    # NEW REGISTERS
    # A register of the new netlist alone goes onto a spare flop, which is clocked by the free-running
    # clock. Its reset pin is moved from the tie to the register's reset net; a register that resets
    # to 1 comes from synthesis as a reset flop with inverters at D and Q, which join the patch logic.
    failures = []
    for key in sorted(set(new_sinks) - set(layout_sinks)):
        name, pin, bit = new_sinks[key]
        if name == "PORT" or not new.is_register(name):
            failures.append("a sink only in the new netlist that is no register: %s" % key)
            continue
        if name in derivation.registers:
            continue
        cell, conns = new.n.instances[name]
        root, inversions = new.clock_root(name)
        if root[0] != "port" or inversions:
            failures.append("new register %s is clocked by %s, not by a clock port" % (name, root[1]))
        derivation.registers[name] = {"name": name, "kind": cell, "clock": root[1], "inputs": {},
                                      "output": [p for p in conns if new.cones.direction(cell, p) == "output"
                                                 and new.loads.get(new.cones.resolve(conns[p][0]))]}
    for key in sorted(set(layout_sinks) - set(new_sinks)):
        name = layout_sinks[key][0]
        if name != "PORT" and layout.is_register(name) and not name.startswith("spare_") \
                and not key.endswith(("/SCD", "/SCE")):
            say("note: register input only in the layout, left as it is: %s" % key)
    if failures:
        for line in failures:
            say("FAIL " + line)
        sys.exit(1)

    # NAMED CELLS
    # Kit cells that the RTL instantiates keep their names: an input whose values differ is moved.
    edits = []
    cells = {}
    named = []
    for name in sorted(new.n.instances):
        if name in layout.n.instances and not SYNTHESIZED.search(name):
            if layout.cell(name) != new.cell(name):
                say("note: %s is %s in the layout and %s in the new netlist; a metal change keeps it" %
                    (name, layout.cell(name), new.cell(name)))
            elif new.cones.combinational(name):
                named.append(name)
    derivation.index_layout()
    for name in named:
        cell, conns = new.n.instances[name]
        layout_conns = layout.n.instances[name][1]
        for pin, bits in sorted(conns.items()):
            if new.cones.direction(cell, pin) != "input":
                continue
            if new.value(bits[0]) != layout.value(layout_conns[pin][0]):
                edits.append({"inst": name, "pin": pin, "why": "named cell",
                              "source": derivation.cone(bits[0], cells)})

    # CHANGED SINKS
    # On the layout with the named cells' inputs moved, each sink whose values still differ is moved
    # to the patch's logic for it.
    staged = Design(patched(layout.n, edits, cells, derivation.registers), lib, clocks, patterns, args.patterns)
    derivation.layout = staged
    derivation.index_layout()
    staged_sinks = staged.sinks()
    changed = sorted(k for k in set(staged_sinks) & set(new_sinks)
                     if staged.value(staged_sinks[k][2]) != new.value(new_sinks[k][2]))
    say("named cells: %d, inputs moved: %d" % (len(named), len(edits)))
    say("changed sinks: %d" % len(changed))
    logic = Logic(lib[3])
    for edit in edits:
        edit["output"] = logic.output(logic.word(edit.pop("source"), cells, "", {}), edit)
    for key in changed:
        name, pin, old_bit = staged_sinks[key]
        if name == "PORT":
            say("FAIL output port %s changes; the flow moves cell pins only" % pin)
            sys.exit(1)
        new_bit = new_sinks[key][2]
        edit = {"inst": name, "pin": pin, "why": "sink"}
        # A sink whose new values are its present net's ORed or ANDed with a net that the layout
        # has (the identification under its register's select) takes one gate on that net.
        term = derivation.term(staged.value(old_bit), new.value(new_bit))
        if term:
            kind, drivers = term
            present = layout_source(staged, old_bit)
            term_source = {"kind": "net", "drivers": drivers}
            edit["form"] = {"kind": kind, "present": present, "term": term_source}
            edit["output"] = logic.output("%s %s %s" % (logic.word(present, cells, "", {}), "|" if kind == "or" else "&",
                                                        logic.word(term_source, cells, "", {})), edit)
            edits.append(edit)
            say("  %s: present net %s %s/%s (%d drivers of its values)" % (
                key, "ORed with" if kind == "or" else "ANDed with", drivers[0][0], drivers[0][1], len(drivers)))
            continue
        # A sink that one new register joins, and whose values with that register at rest are its
        # present net's, changes only where the register's value reaches it: the new values are the
        # present net's, flipped where the register leaves its rest value and its cone passes it on. Synthesis of that form
        # keeps the old logic and builds only the condition, where the cone alone would copy it. The
        # condition is built from the whole cone back to registers and ports, so that synthesis sees
        # how its inputs depend on each other; the patch step then reads layout nets for its parts
        # where their values agree.
        derivation.whole = True
        derivation.limit = 20 * args.limit
        whole_cells = {}
        try:
            whole = derivation.cone(new_bit, whole_cells)
        except OverflowError:
            whole = None
        derivation.whole = False
        derivation.limit = args.limit
        reads = sorted({source["name"] for cell in whole_cells.values() for source in cell["inputs"].values()
                        if source["kind"] == "register"}) if whole else []
        form = None
        if len(reads) == 1:
            # A register that resets to 1 holds its value inverted, so its rest value is 1.
            register = reads[0]
            q_key = "B:%s/%s" % (register_name(register), "Q")
            base = pattern_source(args.patterns)
            mask = (1 << args.patterns) - 1
            for rest in (0, mask):
                def held(key, register_key=q_key, value=rest):
                    return value if key == register_key else base(key)
                cofactor = Design(new.n, lib, clocks, held, args.patterns)
                if cofactor.value(new_bit) != staged.value(old_bit):
                    continue
                cells.update(whole_cells)
                q_source = {"kind": "register", "name": register, "pin": "Q"}
                q = logic.word(q_source, cells, "", {})
                one = logic.word(whole, cells, "1", {source_key(q_source): "1'b1"})
                nought = logic.word(whole, cells, "0", {source_key(q_source): "1'b0"})
                present = logic.word(layout_source(staged, old_bit), cells, "", {})
                edit["output"] = logic.output("%s ^ (%s%s & (%s ^ %s))" % (present, "~" if rest else "", q, one, nought),
                                              edit)
                form = "present net flipped where %s passes (%d cells back to registers%s)" % (
                    register, len(whole_cells), ", the register at rest at 1" if rest else "")
                break
        if form is None:
            sink_cells = {}
            try:
                direct = derivation.cone(new_bit, sink_cells)
            except OverflowError:
                say("FAIL %s needs more than %d new cells" % (key, args.limit))
                sys.exit(1)
            cells.update(sink_cells)
            edit["output"] = logic.output(logic.word(direct, cells, "", {}), edit)
            form = "new cone of %d cells" % len(sink_cells)
        edits.append(edit)
        say("  %s: %s" % (key, form))

    # NEW REGISTERS' INPUTS
    # A spare flop's clock is already in place; D is wired, and the reset pin where the register has a
    # reset. The reset net's every buffered copy is offered, so that the mapping takes the nearest
    # with room.
    for name, register in sorted(derivation.registers.items()):
        conns = new.n.instances[name][1]
        use = {"register": name, "pin": "D"}
        use["output"] = logic.output(logic.word(derivation.cone(conns["D"][0], cells), cells, "", {}), use)
        register["use"] = use
        register["inputs"]["CLK"] = {"kind": "port", "name": register["clock"]}
        if "RESET_B" in conns:
            reset = derivation.cone(conns["RESET_B"][0], cells)
            if reset["kind"] == "net":
                copies = derivation.reuse.get(new.value(conns["RESET_B"][0]), [])
                reset["drivers"] += [d for d in copies if d not in reset["drivers"]]
            if reset["kind"] == "const" and reset["value"] == "1":
                register["inputs"]["RESET_B"] = reset
            else:
                register["reset_use"] = {"register": name, "pin": "RESET_B"}
                register["reset_use"]["output"] = logic.output(logic.word(reset, cells, "", {}),
                                                               register["reset_use"])

    with open(args.logic, "w") as out:
        out.write(logic.text())
    json.dump({"inputs": {name: source for name, source in logic.inputs.values()},
               "edits": edits, "registers": sorted(derivation.registers.values(), key=lambda r: r["name"]),
               "layout": args.layout, "new": args.new},
              open(args.logic_json, "w"), indent=1, sort_keys=True)
    say("patch logic: %d inputs, %d outputs, %d cells of the new netlist" %
        (len(logic.inputs), len(logic.outputs), len(cells)))
    for edit in edits:
        say("  %s: %s/%s (%s)" % (edit["output"], edit["inst"], edit["pin"], edit["why"]))
    for name, register in sorted(derivation.registers.items()):
        say("  %s: %s/D" % (register["use"]["output"], name))
        if "reset_use" in register:
            say("  %s: %s/RESET_B" % (register["reset_use"]["output"], name))


def reuse_cells(cells, edits, registers, present, reuse, lib, patterns, width):
    """The cells that the moved pins and new registers still need once each cell whose values a layout
    net has is replaced by that net."""
    functions = {key: compile(python_expression(f), str(key), "eval") for key, f in lib[3].items()}
    mask = (1 << width) - 1
    values = {}

    def value(source):
        kind = source["kind"]
        if kind == "const":
            return mask if source["value"] == "1" else 0
        if kind == "port":
            return present.value(source["name"])
        if kind == "net":
            inst, pin = source["drivers"][0]
            return present.value(present.n.instances[inst][1][pin][0])
        if kind == "register":
            return patterns("B:%s/%s" % (register_name(source["name"]), source["pin"]))
        name = source["name"]
        if name not in values:
            cell = cells[name]
            v = {p: value(s) for p, s in cell["inputs"].items()}
            values[name] = eval(functions[(cell["kind"], cell["output"][0])], {}, {"v": v}) & mask
        return values[name]

    kept = {}

    def walk(source):
        if source["kind"] != "cell":
            return source
        v = value(source)
        if v in reuse:
            return {"kind": "net", "drivers": reuse[v][:8]}
        if v in (0, mask):
            return {"kind": "const", "value": "1" if v else "0"}
        name = source["name"]
        if name not in kept:
            cell = dict(cells[name])
            kept[name] = cell
            cell["inputs"] = {p: walk(s) for p, s in cell["inputs"].items()}
        return source

    for edit in edits:
        edit["source"] = walk(edit["source"])
    for register in registers.values():
        for pin in ("D", "RESET_B"):
            if pin in register["inputs"]:
                register["inputs"][pin] = walk(register["inputs"][pin])
    return kept


def mapped_patch(args, say):
    """The patch from the synthesized patch logic: its cells, and the sources of every moved pin and
    new register, checked on the layout against the new netlist."""
    logic = json.load(open(args.logic_json))
    kinds = [line.strip() for line in open(args.kinds) if line.strip() and not line.startswith("#")]
    lib = liberty_pins(args.liberty)
    clocks = clock_pins(args.liberty)
    patterns = pattern_source(args.patterns)
    mapped = Netlist(args.mapped)
    mapped_cones = Cones(mapped, lib)
    cells = {}

    def source(bit):
        bit = mapped_cones.resolve(bit)
        if bit.startswith("1'b"):
            return {"kind": "const", "value": bit[-1]}
        if bit in logic["inputs"]:
            return logic["inputs"][bit]
        driver = mapped_cones.driver.get(bit)
        if driver is None:
            raise ValueError("net %s of the patch logic is undriven" % bit)
        inst, pin = driver
        cell = mapped.instances[inst][0]
        if cell in mapped_cones.ties:
            return {"kind": "const", "value": mapped_cones.ties[cell]}
        name = "metal_" + clean(inst)
        if name not in cells:
            conns = mapped.instances[inst][1]
            cells[name] = {"name": name, "kind": cell, "output": [pin], "inputs": {}}
            for p, bits in sorted(conns.items()):
                if mapped_cones.direction(cell, p) == "input":
                    cells[name]["inputs"][p] = source(bits[0])
        return {"kind": "cell", "name": name, "pin": pin}

    # OR AND AND TERMS
    # Each is one spare multiplexer with a tie on a data input (a | t is t ? 1 : a, and a & t is
    # t ? a : 0), whatever synthesis made of it; the mapping may still split it where no
    # multiplexer lies near.
    def term_cell(edit):
        form = edit["form"]
        name = "metal_%s_%s_%s" % (form["kind"], clean(edit["inst"]), clean(edit["pin"]))
        inputs = {"S": form["term"]}
        if form["kind"] == "or":
            inputs.update(A0=form["present"], A1={"kind": "const", "value": "1"})
        else:
            inputs.update(A0={"kind": "const", "value": "0"}, A1=form["present"])
        cells[name] = {"name": name, "kind": "sg13g2_mux2_1", "output": ["X"], "inputs": inputs, "term": form["kind"]}
        return {"kind": "cell", "name": name, "pin": "X"}

    edits = []
    for edit in logic["edits"]:
        edits.append({"inst": edit["inst"], "pin": edit["pin"], "why": edit["why"],
                      "source": term_cell(edit) if "form" in edit else source(edit["output"])})
    registers = {}
    for register in logic["registers"]:
        register = dict(register)
        register["inputs"] = dict(register["inputs"])
        register["inputs"]["D"] = source(register["use"]["output"])
        if "reset_use" in register:
            register["inputs"]["RESET_B"] = source(register["reset_use"]["output"])
        registers[register["name"]] = register

    # REUSE
    # A cell of the built logic whose values a layout net has already is left out, and the net read.
    layout = Netlist(logic["layout"])
    present = Design(layout, lib, clocks, patterns, args.patterns)
    index = Derivation(present, None, 0)
    index.index_layout()
    built = len(cells)
    cells = reuse_cells(cells, edits, registers, present, index.reuse, lib, patterns, args.patterns)
    say("patch logic built from spare kinds: %d cells, %d of them left out for layout nets of the same values" %
        (built, built - len(cells)))

    # CHECK
    # The layout with the whole patch must give the new netlist's values at every sink.
    new = Design(Netlist(logic["new"]), lib, clocks, patterns, args.patterns)
    final = Design(patched(layout, edits, cells, registers), lib, clocks, patterns, args.patterns)
    final_sinks = final.sinks()
    new_sinks = new.sinks()
    differ = sorted(k for k in set(final_sinks) & set(new_sinks)
                    if final.value(final_sinks[k][2]) != new.value(new_sinks[k][2]))
    missing = sorted(set(new_sinks) - set(final_sinks))
    for key in differ:
        say("FAIL the patched layout differs at %s" % key)
    for key in missing:
        say("FAIL the patched layout has no sink %s" % key)
    odd = sorted("%s (%s)" % (c["name"], c["kind"]) for c in cells.values() if c["kind"] not in kinds)
    for line in odd:
        say("FAIL %s is of no spare kind" % line)
    if differ or missing or odd:
        sys.exit(1)
    counts = {}
    for cell in cells.values():
        counts[cell["kind"]] = counts.get(cell["kind"], 0) + 1
    say("new registers: %d" % len(registers))
    for name, register in sorted(registers.items()):
        reset = register["inputs"].get("RESET_B", {"kind": "const", "value": "1"})
        say("  %s (%s, clock %s, reset %s)" % (name, register["kind"], register["clock"],
                                              "none" if reset["kind"] == "const" else describe(reset)))
    say("new cells: %d" % len(cells))
    for kind in sorted(counts):
        say("  %-20s %d" % (kind, counts[kind]))
    say("pins moved: %d" % len(edits))
    for edit in edits:
        say("  %s/%s (%s)" % (edit["inst"], edit["pin"], edit["why"]))
    json.dump({"cells": sorted(cells.values(), key=lambda c: c["name"]), "edits": edits,
               "registers": sorted(registers.values(), key=lambda r: r["name"])},
              open(args.patch, "w"), indent=1, sort_keys=True)
    say("PASS the patched layout equals the new netlist at all %d shared sinks" % len(set(final_sinks) & set(new_sinks)))


def describe(source):
    if source["kind"] == "net":
        return "%s/%s and %d more drivers" % (source["drivers"][0][0], source["drivers"][0][1], len(source["drivers"]) - 1)
    return source.get("name", source.get("value"))


def layout_source(design, bit):
    """The driver of a layout net as a source of the patch."""
    driver = design.cones.driver.get(design.cones.resolve(bit))
    if driver is None:
        raise ValueError("the sink's present net %s has no driver" % bit)
    if driver[0] == "PORT":
        return {"kind": "port", "name": driver[1]}
    return {"kind": "net", "drivers": [list(driver)]}


if __name__ == "__main__":
    main()
