#!/usr/bin/env python3
import argparse
import math
import re
import sys

BITS = 8
TIE_VALUE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
TWIN_DISTANCE_UM = 5.0


class Unreadable(Exception):
    pass


def tie_name(bit):
    return f"u_registers.u_revision_tie_{bit}"


def twin_name(bit):
    return f"u_registers.u_revision_twin_{bit}"


def read_name(bit):
    return f"u_registers.u_revision_read_{bit}"


# NETLIST
TOKEN = re.compile(r"\s*(?:(//.*)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:]))")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            if line[position:].strip() == "":
                break
            match = TOKEN.match(line, position)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot read '{line[position:].strip()[:40]}'")
            comment, escaped, word, constant, mark = match.groups()
            if comment:
                pass
            elif escaped:
                yield ("name", escaped[1:], number)
            elif word:
                yield ("name", word, number)
            elif constant:
                yield ("constant", constant, number)
            else:
                yield ("mark", mark, number)
            position = match.end()


class Netlist:
    """Flat structural Verilog: one module, declarations and cell instances."""

    def __init__(self, path, top):
        self.path = path
        self.cells = {}        # instance -> cell type
        self.pins = {}         # instance -> {pin: [net bits]}
        self.nets = {}         # net bit -> [(instance, pin)]
        self.buses = {}        # name -> (msb, lsb)
        self.read(top)

    def fail(self, number, message):
        raise Unreadable(f"{self.path}:{number}: {message}")

    def read(self, top):
        stream = list(tokens(self.path))
        position = 0
        found = False

        def statement():
            nonlocal position
            start = position
            while position < len(stream) and stream[position][1] != ";":
                position += 1
            if position == len(stream):
                self.fail(stream[start][2], "statement without an end")
            position += 1
            return stream[start:position - 1]

        while position < len(stream):
            kind, word, number = stream[position]
            if word == "module":
                items = statement()
                found = found or (len(items) > 1 and items[1][1] == top)
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                self.declare(statement(), word)
            elif word == "assign":
                self.fail(number, "assign statements are not read")
            elif kind == "name":
                self.instance(statement())
            else:
                self.fail(number, f"unexpected '{word}'")
        if not found:
            raise Unreadable(f"{self.path}: no module {top}")

    def declare(self, items, direction):
        index = 1
        width = None
        if index < len(items) and items[index][1] == "[":
            if len(items) < index + 5 or items[index + 2][1] != ":" or items[index + 4][1] != "]":
                self.fail(items[0][2], "unreadable range")
            width = (int(items[index + 1][1]), int(items[index + 3][1]))
            index += 5
        for kind, word, number in items[index:]:
            if word == ",":
                continue
            if kind != "name":
                self.fail(number, f"unexpected '{word}' in a declaration")
            if width:
                self.buses[word] = width
            if direction in ("input", "output", "inout"):
                for bit in self.bits(word, None, number):
                    self.nets.setdefault(bit, []).append(("PIN", word))

    def bits(self, name, select, number):
        if select is not None:
            return [f"{name}[{index}]" for index in select]
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, items, number):
        """Net bits of one port connection, constants as None."""
        bits = []
        position = 0
        if items and items[0][1] == "{":
            if items[-1][1] != "}":
                self.fail(number, "unclosed concatenation")
            items = items[1:-1]
        while position < len(items):
            kind, word, _ = items[position]
            if word == ",":
                position += 1
                continue
            if kind == "constant":
                bits.append(None)
                position += 1
                continue
            if kind != "name":
                self.fail(number, f"unexpected '{word}' in a connection")
            select = None
            if position + 1 < len(items) and items[position + 1][1] == "[":
                if position + 3 < len(items) and items[position + 3][1] == "]":
                    select = [int(items[position + 2][1])]
                    position += 4
                elif position + 5 < len(items) and items[position + 3][1] == ":" and items[position + 5][1] == "]":
                    msb, lsb = int(items[position + 2][1]), int(items[position + 4][1])
                    step = -1 if msb >= lsb else 1
                    select = list(range(msb, lsb + step, step))
                    position += 6
                else:
                    self.fail(number, "unreadable bit select")
            else:
                position += 1
            bits.extend(self.bits(word, select, number))
        return bits

    def instance(self, items):
        number = items[0][2]
        if len(items) < 4 or items[0][0] != "name" or items[1][0] != "name" or items[2][1] != "(" \
                or items[-1][1] != ")":
            self.fail(number, "unreadable instance")
        cell, name = items[0][1], items[1][1]
        if name in self.cells:
            self.fail(number, f"instance {name} given twice")
        self.cells[name] = cell
        self.pins[name] = {}
        body = items[3:-1]
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                self.fail(number, f"instance {name}: only named connections are read")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while end < len(body):
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end == len(body):
                self.fail(number, f"instance {name}: unclosed pin {pin}")
            bits = self.expression(body[position + 3:end], number)
            self.pins[name][pin] = bits
            for offset, bit in enumerate(bits):
                if bit is not None:
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    self.nets.setdefault(bit, []).append((name, label))
            position = end + 1

    def pin_net(self, instance, pin):
        bits = self.pins.get(instance, {}).get(pin)
        if not bits:
            return None
        return bits[0] if len(bits) == 1 else None


# DEF
class Layout:
    """Components and net connections of a DEF."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.pins = {}
        self.read()

    def read(self):
        section = None
        units = None
        buffer = []
        start = 0
        counts = {}
        with open(self.path) as channel:
            for number, line in enumerate(channel, 1):
                stripped = line.strip()
                if section is None:
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                    if match:
                        units = int(match.group(1))
                    match = re.match(r"(COMPONENTS|NETS) (\d+) ;", stripped)
                    if match:
                        section = match.group(1)
                        counts[section] = [int(match.group(2)), 0]
                    continue
                if stripped == f"END {section}":
                    if buffer:
                        raise Unreadable(f"{self.path}:{start}: statement without an end")
                    if counts[section][0] != counts[section][1]:
                        raise Unreadable(f"{self.path}: {section} holds {counts[section][1]} items, "
                                         f"its head says {counts[section][0]}")
                    section = None
                    continue
                if not buffer:
                    if not stripped.startswith("- "):
                        raise Unreadable(f"{self.path}:{number}: cannot read '{stripped[:40]}'")
                    start = number
                buffer.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(buffer)
                    buffer = []
                    counts[section][1] += 1
                    if section == "COMPONENTS":
                        self.component(text, start)
                    else:
                        self.net(text, start)
        if section is not None:
            raise Unreadable(f"{self.path}: {section} has no end")
        if units is None:
            raise Unreadable(f"{self.path}: no distance units")
        if "COMPONENTS" not in counts or "NETS" not in counts:
            raise Unreadable(f"{self.path}: no COMPONENTS or NETS")
        self.units = units

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def component(self, text, number):
        match = re.match(r"- (\S+) (\S+)((?: \+ [A-Z]+[^+]*)*) ;$", text)
        if not match:
            raise Unreadable(f"{self.path}:{number}: cannot read the component")
        name = self.unescape(match.group(1))
        self.cells[name] = match.group(2)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            self.places[name] = (int(place.group(2)), int(place.group(3)), place.group(1))

    def net(self, text, number):
        match = re.match(r"- (\S+)(.*);$", text)
        if not match:
            raise Unreadable(f"{self.path}:{number}: cannot read the net")
        name = self.unescape(match.group(1))
        connections = match.group(2).split("+")[0]
        pairs = re.findall(r"\( (\S+) (\S+) \)", connections)
        if re.sub(r"\( \S+ \S+ \)", "", connections).strip():
            raise Unreadable(f"{self.path}:{number}: cannot read the connections of net {name}")
        self.nets[name] = []
        for instance, pin in pairs:
            instance = "PIN" if instance == "PIN" else self.unescape(instance)
            self.nets[name].append((instance, pin))
            self.pins.setdefault(instance, {})[pin] = name

    def pin_net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)


# CHECKS
def check_bit(design, bit, twins_needed):
    """Problems of one bit and its value, in a netlist or a layout."""
    problems = []
    read = read_name(bit)
    if read not in design.cells:
        return [f"bit {bit}: no read gate {read}"], None, None
    if not design.cells[read].startswith("sg13g2_mux2_"):
        problems.append(f"bit {bit}: {read} is a {design.cells[read]}, not a sg13g2_mux2")

    # tie on A1
    a1 = design.pin_net(read, "A1")
    if a1 is None:
        return problems + [f"bit {bit}: A1 of {read} is on no net (a constant or open)"], None, None
    loads = design.nets.get(a1, [])
    pair = [name for name in (tie_name(bit), twin_name(bit)) if name in design.cells]
    drivers = [(name, pin) for name, pin in loads
               if name in pair and TIE_OUTPUT.get(design.cells[name]) == pin]
    if len(drivers) != 1:
        return problems + [f"bit {bit}: A1 of {read} is driven by {len(drivers)} revision ties ({a1}: "
                           f"{' '.join(f'{n}/{p}' for n, p in loads)})"], None, None
    tie = drivers[0][0]
    others = [f"{name}/{pin}" for name, pin in loads if (name, pin) not in (drivers[0], (read, "A1"))]
    if others:
        problems.append(f"bit {bit}: {tie} also drives {' '.join(others)}")
    value = TIE_VALUE[design.cells[tie]]

    # read gate output
    x = design.pin_net(read, "X")
    if x is None or not [c for c in design.nets.get(x, []) if c != (read, "X")]:
        problems.append(f"bit {bit}: X of {read} has no load")
    elif not reaches_register(design, x, bit):
        problems.append(f"bit {bit}: X of {read} does not reach u_registers.reg_rdata[{bit}]")

    # twin
    spare = twin_name(bit) if tie == tie_name(bit) else tie_name(bit)
    if twins_needed or spare in design.cells:
        if spare not in design.cells:
            problems.append(f"bit {bit}: no twin {spare}")
        else:
            if TIE_VALUE.get(design.cells[spare]) != 1 - value:
                problems.append(f"bit {bit}: twin {spare} is a {design.cells[spare]}, not the other value")
            for pin in TIE_OUTPUT.values():
                net = design.pin_net(spare, pin)
                if net is not None and [c for c in design.nets.get(net, []) if c[0] != spare]:
                    problems.append(f"bit {bit}: twin {spare} drives {net}")
    return problems, value, tie


def reaches_register(design, net, bit):
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.nets.get(current, []):
            if instance.startswith(f"u_registers.reg_rdata[{bit}]") and pin == "D":
                return True
            if instance != "PIN" and pin == "A" and BUFFER.match(design.cells.get(instance, "")):
                output = design.pin_net(instance, "X")
                if output:
                    queue.append(output)
    return False


def role(bit, name):
    return f"its {'tie' if name == tie_name(bit) else 'twin'} {name}"


# With twins, as in a layout, each tie keeps the base layers' value, and a bit that a metal revision
# changed reads its twin.
def check_base(design, bit, base, revision, driver):
    problems = []
    base_value = base >> bit & 1
    tie = tie_name(bit)
    if TIE_VALUE.get(design.cells.get(tie)) != base_value:
        problems.append(f"bit {bit}: {tie} is a {design.cells.get(tie, 'missing cell')}, "
                        f"the base layers give {base_value}")
    expected = tie if revision >> bit & 1 == base_value else twin_name(bit)
    if driver != expected:
        problems.append(f"bit {bit}: A1 of {read_name(bit)} is on {role(bit, driver)}, "
                        f"revision {revision} needs {role(bit, expected)}")
    return problems


def check_design(label, design, revision, twins_needed, base):
    problems = []
    value = 0
    twins = twins_needed or any(twin_name(bit) in design.cells for bit in range(BITS))
    for bit in range(BITS):
        found, bit_value, driver = check_bit(design, bit, twins_needed)
        if driver is not None and twins:
            found += check_base(design, bit, base, revision, driver)
        problems += [f"{label}: {problem}" for problem in found]
        if bit_value is not None:
            value |= bit_value << bit
            if not found:
                print(f"ok {label} bit {bit}: value {bit_value} from {role(bit, driver)}")
    if not problems and value != revision:
        problems.append(f"{label}: the ties give revision {value}, expected {revision}")
    return problems


def check_twins(layout):
    problems = []
    for bit in range(BITS):
        places = [layout.places.get(name) for name in (tie_name(bit), twin_name(bit))]
        if None in places:
            problems.append(f"layout: bit {bit}: tie or twin is not placed")
            continue
        (x0, y0, _), (x1, y1, _) = places
        distance = math.hypot(x1 - x0, y1 - y0) / layout.units
        if distance > TWIN_DISTANCE_UM:
            problems.append(f"layout: bit {bit}: twin {distance:.2f} um from its tie (at most {TWIN_DISTANCE_UM})")
        else:
            print(f"ok layout bit {bit}: twin {distance:.2f} um from its tie")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist of the top")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the top")
    parser.add_argument("--top", default="bert")
    parser.add_argument("--revision", type=int, default=0)
    parser.add_argument("--base-revision", type=int, default=0, help="revision of the base layers' ties")
    args = parser.parse_args()
    if not args.netlist and not args.def_file:
        parser.error("give --netlist, --def or both")
    if not 0 <= args.revision < 1 << BITS or not 0 <= args.base_revision < 1 << BITS:
        parser.error(f"--revision and --base-revision must fit {BITS} bits")

    problems = []
    try:
        if args.netlist:
            problems += check_design("netlist", Netlist(args.netlist, args.top), args.revision,
                                     bool(args.def_file), args.base_revision)
        if args.def_file:
            layout = Layout(args.def_file)
            problems += check_design("layout", layout, args.revision, True, args.base_revision)
            problems += check_twins(layout)
    except (OSError, Unreadable) as error:
        print(f"FAIL {error}")
        print("REVISION CHECK FAIL: the check could not run")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"REVISION CHECK FAIL {len(problems)} problems, expected revision {args.revision}")
        return 1
    print(f"REVISION CHECK PASS revision {args.revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
