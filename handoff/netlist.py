import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # port name -> direction
        self.ranges = {}        # vector name -> list of bit indices, most significant first
        self.instances = {}     # instance name -> (master, {pin: [bit nets]})
        self.connections = {}   # net -> [(instance, pin, bit)]

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]

    def port_bits(self, direction):
        return [bit for name, way in self.ports.items() if way == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise ValueError(f"expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if kind == "number":
            return ["<constant>"]
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        while self.take() != ";":
            pass

        while self.peek()[1] != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                indices = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if indices is not None:
                        module.ranges[name] = indices
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                raise ValueError(f"{module.name}: assign statements are not handled")
            else:
                instance = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance] = (keyword, pins)
        self.take("endmodule")

        for instance, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    module.connections.setdefault(net, []).append((instance, pin, bit))
        return module


def read_netlist(path):
    parser = Parser(open(path).read())
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    return modules
