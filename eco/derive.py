"""Derives a functional ECO from two synthesized netlists of one level.

Every input of a register, clock gate, macro or output port (a sink) gets a signature of the
logic cone that drives it, traced back through combinational cells to registers, macros, ports
and constants, which are named. A sink whose signature differs between the old and the new
netlist has changed; its cone in the new netlist is the patch. The patch lists the cells of
those cones, the nets that enter them, and the sinks they drive. Sinks that exist in one
netlist only stop the derivation: the change would then add or remove registers.

usage: derive.py OLD.v NEW.v LIBERTY --patch PATCH.json --report REPORT.txt
"""
import argparse
import hashlib
import json
import re
import sys

from netlist import Netlist


def liberty_pins(paths):
    """Returns {cell: {pin: direction}}, the set of sequential cells, the tie cells and the
    output functions, from several Liberty files."""
    cells = {}
    sequential = set()
    ties = {}
    functions = {}
    for path in paths:
        read_liberty(path, cells, sequential, ties, functions)
    return cells, sequential, ties, functions


def read_liberty(path, cells, sequential, ties, functions):
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        stripped = line.strip()
        m = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
        if m and depth == 1:
            cell = m.group(1)
            cells[cell] = {}
            cell_depth = depth
        m = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
        if m and cell is not None:
            # A bus's bits take the bus's direction, under its name.
            name = re.sub(r"\[\d+\]$", "", m.group(2))
            if pin is None:
                pin = name
                pin_depth = depth
        m = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
        if m and cell is not None and pin is not None:
            cells[cell].setdefault(pin, m.group(1))
        if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", stripped) and cell:
            sequential.add(cell)
        m = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
        if m and cell is not None and pin is not None:
            functions[(cell, pin)] = m.group(1)
            if m.group(1) in ("0", "1"):
                ties[cell] = m.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None


def python_expression(function):
    """A Liberty function as a Python expression on integers, one bit per pattern."""
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


BUFFER = re.compile(r"sg13g2_buf_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def register_name(name):
    """A register's name without the suffix that tells its flop type ($_DFF_PP0_, $_DFFE_PP0P_),
    which changes when an enable is added."""
    return REGISTER_SUFFIX.sub("", name)


class Cones:
    def __init__(self, netlist, lib):
        self.n = netlist
        self.canonical = {register_name(name): name for name in netlist.instances}
        self.pins, self.sequential, self.ties, functions = lib
        self.functions = {key: compile(python_expression(f), str(key), "eval") for key, f in functions.items()
                          if key[0] not in self.sequential}
        self.driver = {}      # bit net -> (instance, pin) or ('PORT', name)
        self.alias = {}
        for lhs, rhs in netlist.assigns:
            self.alias[lhs] = rhs
        for name, (direction, width) in netlist.ports.items():
            if direction == "input":
                for bit in netlist._expand(name):
                    self.driver[bit] = ("PORT", bit)
        for name, (cell, conns) in netlist.instances.items():
            for pin, bits in conns.items():
                if self.direction(cell, pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
        self.memo = {}
        self.values = {}
        self.reused = {}

    def direction(self, cell, pin):
        if cell in self.pins:
            if pin not in self.pins[cell]:
                raise ValueError("%s has no pin %s in the Liberty" % (cell, pin))
            return self.pins[cell][pin]
        return None  # a macro: its directions come from the macro list

    def combinational(self, instance):
        """A cell whose every output has a Liberty function and that holds no state; macros and
        timing views have none."""
        cell = self.n.instances[instance][0]
        if cell not in self.pins or cell in self.sequential or cell in self.ties:
            return False
        outputs = [pin for pin, direction in self.pins[cell].items() if direction == "output"]
        return bool(outputs) and all((cell, pin) in self.functions for pin in outputs)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias:
            bit = self.alias[bit]
            seen += 1
            if seen > 1000:
                raise ValueError("assign loop at %s" % bit)
        return bit

    def signature(self, bit):
        """A hash of the cone that drives one bit net."""
        bit = self.resolve(bit)
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top.startswith("1'b"):
                self.memo[top] = "C" + top[-1]
                stack.pop()
                continue
            if top not in self.driver:
                self.memo[top] = "UNDRIVEN"
                stack.pop()
                continue
            inst, pin = self.driver[top]
            if inst == "PORT":
                self.memo[top] = "P:" + pin
                stack.pop()
                continue
            cell, conns = self.n.instances[inst]
            if cell in self.ties:
                self.memo[top] = "C" + self.ties[cell]
                stack.pop()
                continue
            if not self.combinational(inst):
                self.memo[top] = "B:%s/%s" % (register_name(inst), pin)
                stack.pop()
                continue
            inputs = [(p, self.resolve(b[0])) for p, b in sorted(conns.items())
                      if self.direction(cell, p) == "input"]
            if BUFFER.match(cell):
                # A buffer passes its input's cone: buffering is no change of function.
                if inputs[0][1] not in self.memo:
                    stack.append(inputs[0][1])
                    continue
                self.memo[top] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            missing = [b for p, b in inputs if b not in self.memo]
            if missing:
                if len(stack) > 100000:
                    raise ValueError("combinational loop near %s" % top)
                stack.extend(missing)
                continue
            text = cell + "/" + pin + "(" + ",".join("%s=%s" % (p, self.memo[b]) for p, b in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def value(self, bit, patterns, width):
        """The values of one bit net over the patterns: registers, macros and ports take random
        values drawn from their names, so that both netlists see the same ones."""
        mask = (1 << width) - 1
        bit = self.resolve(bit)
        memo = self.values
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top.startswith("1'b"):
                memo[top] = mask if top[-1] == "1" else 0
            elif top not in self.driver:
                memo[top] = 0
            else:
                inst, pin = self.driver[top]
                cell = None if inst == "PORT" else self.n.instances[inst][0]
                if inst == "PORT":
                    memo[top] = patterns("P:" + pin)
                elif cell in self.ties:
                    memo[top] = mask if self.ties[cell] == "1" else 0
                elif not self.combinational(inst):
                    memo[top] = patterns("B:%s/%s" % (register_name(inst), pin))
                else:
                    conns = self.n.instances[inst][1]
                    inputs = {p: self.resolve(b[0]) for p, b in conns.items() if self.direction(cell, p) == "input"}
                    missing = [b for b in inputs.values() if b not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    v = {p: memo[b] for p, b in inputs.items()}
                    memo[top] = eval(self.functions[(cell, pin)], {}, {"v": v}) & mask
            stack.pop()
        return memo[bit]

    def sinks(self):
        """{key: bit net} for every input of a non-combinational cell and every output port bit."""
        result = {}
        for name, (cell, conns) in self.n.instances.items():
            if self.combinational(name) or cell in self.ties:
                continue
            for pin, bits in conns.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    continue
                if direction is None and all(b in self.driver and self.driver[self.resolve(b)][0] == name
                                             for b in bits if not b.startswith("1'b")) and bits:
                    continue  # a macro's output pin
                for index, bit in enumerate(bits):
                    key = "%s/%s" % (register_name(name), pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
                    result[key] = bit
        for name, (direction, width) in self.n.ports.items():
            if direction == "output":
                for bit in self.n._expand(name):
                    result["PORT/" + bit] = bit
        return result

    def cone(self, bit, reuse=None):
        """The combinational instances that drive a bit net, and the boundary nets they read.
        A net whose values are found in reuse (values -> old instance and pin) is read from there."""
        cells = set()
        inputs = set()
        stack = [self.resolve(bit)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b") or net not in self.driver:
                inputs.add(net)
                continue
            inst, pin = self.driver[net]
            if inst == "PORT" or not self.combinational(inst):
                inputs.add(net)
                continue
            if reuse is not None and self.values.get(net) in reuse:
                self.reused[net] = reuse[self.values[net]]
                inputs.add(net)
                continue
            cells.add(inst)
            cell, conns = self.n.instances[inst]
            for p, b in conns.items():
                if self.direction(cell, p) == "input":
                    stack.append(self.resolve(b[0]))
        return cells, inputs


def layout_name(name):
    """An instance's name as the layout keeps it: bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise ValueError("name %r cannot be written as one Tcl word" % text)
    return "{%s}" % text


def new_name(name):
    """A new cell's name in the layout, from its name in the new netlist."""
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_source(src):
    kind = src["kind"]
    if kind == "inst":
        return "inst %s %s" % (tcl_word(layout_name(src["inst"])), src["pin"])
    if kind == "cell":
        return "cell %s %s" % (tcl_word(new_name(src["inst"])), src["pin"])
    if kind == "port":
        return "port %s -" % tcl_word(src["name"])
    return "const %s -" % src["value"]


def write_tcl(patch, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/derive.py from %s and %s: the ECO's cells, their inputs and\n"
                  "# the sinks they drive, read by the netlist step of eco/eco.tcl.\n" % (patch["old"], patch["new"]))
        for cell in patch["cells"]:
            if len(cell["output"]) != 1:
                raise ValueError("%s has %d outputs" % (cell["name"], len(cell["output"])))
            out.write("eco_cell %s %s %s\n" % (tcl_word(new_name(cell["name"])), cell["cell"], cell["output"][0]))
        for cell in patch["cells"]:
            for pin, src in sorted(cell["inputs"].items()):
                out.write("eco_input %s %s %s\n" % (tcl_word(new_name(cell["name"])), pin, tcl_source(src)))
        for sink in patch["sinks"]:
            if sink["inst"] == "PORT":
                raise ValueError("the patch changes output port %s, which the ECO step does not do" % sink["pin"])
            out.write("eco_sink %s %s %s\n" % (tcl_word(layout_name(sink["inst"])), sink["pin"], tcl_source(sink["source"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("liberty", nargs="+", help="the cells' Liberty, then the macros' and views'")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", help="the patch as calls of the layout's ECO step")
    parser.add_argument("--layout", help="netlist of the layout the patch goes into, whose logic it may read")
    parser.add_argument("--patterns", type=int, default=16384, help="random patterns a sink is simulated with")
    args = parser.parse_args()

    lib = liberty_pins(args.liberty)
    old = Cones(Netlist(args.old), lib)
    new = Cones(Netlist(args.new), lib)
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    only_old = sorted(set(old_sinks) - set(new_sinks))
    only_new = sorted(set(new_sinks) - set(old_sinks))
    # A sink has changed where its cone gives other values in the new netlist. Structure is not
    # compared, since synthesis restructures logic far from a change; the final netlist's proof
    # against the new netlist (sign-off equiv) is what shows that the unchanged sinks are equal.
    # The patterns come in eight sets, the same for every variable, in which a bit is 1 with
    # probability 1/2, 1/2, 1/4, 3/4, 1/16, 15/16, 1/256 and 255/256, so that wide compares and
    # decodes see both values too.
    width = args.patterns
    segment = width // 8
    def patterns(key):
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
    changed = sorted(k for k in set(old_sinks) & set(new_sinks)
                     if old.value(old_sinks[k], patterns, width) != new.value(new_sinks[k], patterns, width))

    report = open(args.report, "w")
    def say(text):
        print(text)
        report.write(text + "\n")

    say("old netlist %s: %d instances, %d sinks" % (args.old, len(old.n.instances), len(old_sinks)))
    say("new netlist %s: %d instances, %d sinks" % (args.new, len(new.n.instances), len(new_sinks)))
    if only_old or only_new:
        for key in only_old:
            say("FAIL sink only in the old netlist: %s" % key)
        for key in only_new:
            say("FAIL sink only in the new netlist: %s" % key)
        sys.exit(1)
    if not changed:
        say("FAIL no sink changed: the netlists are the same function")
        sys.exit(1)

    # Logic that the layout holds, by its values: the patch reads such a net where the new cone
    # has one with the same values, instead of copying its cone. The layout's own netlist is
    # simulated, since its repair may have rebuilt logic under the old names. Nets that are nearly
    # constant over the patterns are not matched, since their values tell little. The stage's
    # equivalence check proves the result.
    reuse = {}
    if args.layout:
        layout = Cones(Netlist(args.layout), lib)
        floor = args.patterns // 256
        for name, (cell, conns) in sorted(layout.n.instances.items()):
            if not layout.combinational(name) or name.startswith("clk") or "clk" in cell:
                continue
            for pin, bits in conns.items():
                if layout.direction(cell, pin) != "output" or not bits:
                    continue
                values = layout.value(bits[0], patterns, width)
                if floor <= bin(values).count("1") <= width - floor:
                    reuse.setdefault(values, {"kind": "inst", "inst": name, "pin": pin})
    cells = set()
    boundary = set()
    for key in changed:
        c, b = new.cone(new_sinks[key], reuse if args.layout else None)
        cells |= c
        boundary |= b
    say("changed sinks: %d" % len(changed))
    for key in changed:
        say("  %s" % key)
    say("cone cells of the new netlist: %d" % len(cells))

    def source(bit):
        bit = new.resolve(bit)
        if bit in new.reused:
            return dict(new.reused[bit])
        if bit.startswith("1'b"):
            return {"kind": "const", "value": bit[-1]}
        if bit not in new.driver:
            raise ValueError("undriven net %s enters the patch" % bit)
        inst, pin = new.driver[bit]
        if inst == "PORT":
            return {"kind": "port", "name": pin}
        cell = new.n.instances[inst][0]
        if cell in new.ties:
            return {"kind": "const", "value": new.ties[cell]}
        if inst in cells:
            return {"kind": "cell", "inst": inst, "pin": pin}
        if register_name(inst) not in old.canonical:
            raise ValueError("boundary instance %s is not in the old netlist" % inst)
        return {"kind": "inst", "inst": old.canonical[register_name(inst)], "pin": pin}

    patch = {"old": args.old, "new": args.new, "cells": [], "sinks": []}
    for inst in sorted(cells):
        cell, conns = new.n.instances[inst]
        pins = {}
        for pin, bits in sorted(conns.items()):
            if new.direction(cell, pin) == "input":
                pins[pin] = source(bits[0])
        patch["cells"].append({"name": inst, "cell": cell, "inputs": pins,
                               "output": [p for p in conns if new.direction(cell, p) == "output"]})
    for key in changed:
        inst, pin = key.rsplit("/", 1) if not key.startswith("PORT/") else ("PORT", key[5:])
        if inst != "PORT":
            inst = old.canonical[inst]
        patch["sinks"].append({"sink": key, "inst": inst, "pin": pin, "source": source(new_sinks[key])})
    json.dump(patch, open(args.patch, "w"), indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(patch, args.tcl)
    say("boundary nets read by the patch: %d, of them %d from old logic matched by value" %
        (len(boundary), len([b for b in boundary if b in new.reused])))
    kinds = {}
    for cell in patch["cells"]:
        kinds[cell["cell"]] = kinds.get(cell["cell"], 0) + 1
    for kind in sorted(kinds):
        say("  %-20s %d" % (kind, kinds[kind]))


if __name__ == "__main__":
    main()
