"""Reads a flat gate-level Verilog netlist of one module into instances, nets and ports.

Only what synthesis and the layout flow write is understood: one module, wire/input/output
declarations, cell instances with named pin connections (bits, bit selects, whole buses,
concatenations and constants) and plain assigns. Anything else stops the reader.
"""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for tok in TOKEN.findall(text):
        yield tok


def name_of(tok):
    # Escaped identifiers keep their text without the backslash; plain ones as they are.
    return tok[1:] if tok.startswith("\\") else tok


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}        # name -> (direction, width or None)
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bit nets]})
        self.assigns = []      # (lhs bit, rhs bit)
        self.module = None
        self._read(path)

    def _const(self, tok):
        size, value = tok.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        width = int(size)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(width))]

    def _expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def _expr(self, toks, i):
        """Parses one expression from toks[i]; returns (bits, next index)."""
        tok = toks[i]
        if tok == "{":
            bits = []
            i += 1
            while toks[i] != "}":
                sub, i = self._expr(toks, i)
                bits += sub
                if toks[i] == ",":
                    i += 1
            return bits, i + 1
        if "'" in tok:
            return self._const(tok), i + 1
        name = name_of(tok)
        i += 1
        if toks[i] == "[":
            index = toks[i + 1]
            if toks[i + 2] != "]":
                raise ValueError("%s: part select of %s is not read" % (self.path, name))
            return ["%s[%s]" % (name, index)], i + 3
        if tok.startswith("\\") and re.search(r"\[\d+\]$", name):
            return [name], i
        return self._expand(name), i

    def _read(self, path):
        toks = list(tokens(open(path).read()))
        i = 0
        n = len(toks)
        while i < n:
            tok = toks[i]
            if tok == "module":
                if self.module is not None:
                    raise ValueError("%s: more than one module" % path)
                self.module = name_of(toks[i + 1])
                while toks[i] != ";":
                    i += 1
                i += 1
            elif tok in ("input", "output", "inout", "wire"):
                i += 1
                msb = lsb = None
                if toks[i] == "[":
                    msb, lsb = int(toks[i + 1]), int(toks[i + 3])
                    i += 5
                while True:
                    name = name_of(toks[i])
                    if msb is not None:
                        self.widths[name] = (msb, lsb)
                    if tok != "wire":
                        self.ports[name] = (tok, None if msb is None else (msb, lsb))
                    i += 1
                    if toks[i] == ",":
                        i += 1
                        continue
                    if toks[i] != ";":
                        raise ValueError("%s: unread declaration near %s" % (path, name))
                    i += 1
                    break
            elif tok == "assign":
                lhs, i = self._expr(toks, i + 1)
                if toks[i] != "=":
                    raise ValueError("%s: unread assign" % path)
                rhs, i = self._expr(toks, i + 1)
                if len(lhs) != len(rhs) or toks[i] != ";":
                    raise ValueError("%s: assign of unequal widths" % path)
                self.assigns += list(zip(lhs, rhs))
                i += 1
            elif tok == "endmodule":
                i += 1
            elif re.match(r"[A-Za-z_\\]", tok):
                cell = tok
                name = name_of(toks[i + 1])
                if toks[i + 2] != "(":
                    raise ValueError("%s: unread statement at %s %s" % (path, cell, name))
                i += 3
                pins = {}
                while toks[i] != ")":
                    if toks[i] != ".":
                        raise ValueError("%s: %s has a connection by order" % (path, name))
                    pin = toks[i + 1]
                    if toks[i + 2] != "(":
                        raise ValueError("%s: unread pin %s of %s" % (path, pin, name))
                    if toks[i + 3] == ")":
                        bits, i = [], i + 4
                    else:
                        bits, i = self._expr(toks, i + 3)
                        if toks[i] != ")":
                            raise ValueError("%s: unread pin %s of %s" % (path, pin, name))
                        i += 1
                    pins[pin] = bits
                    if toks[i] == ",":
                        i += 1
                i += 1
                if toks[i] != ";":
                    raise ValueError("%s: no ';' after %s" % (path, name))
                i += 1
                self.instances[name] = (cell, pins)
            else:
                raise ValueError("%s: unread token %r" % (path, tok))
        if self.module is None:
            raise ValueError("%s: no module" % path)
