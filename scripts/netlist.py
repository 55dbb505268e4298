"""Gate-level netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.S | re.X)

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")


class ParseError(ValueError):
    pass


def tokens(text):
    line = 1
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        value = found.group()
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    """One flat module: its ports, nets, instances and assignments, bit by bit."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._stream = list(tokens(text))
        self._at = 0
        self._parse()
        del self._stream

    # Token stream

    def _peek(self, offset=0):
        if self._at + offset >= len(self._stream):
            return ("end", "", self._stream[-1][2] if self._stream else 0)
        return self._stream[self._at + offset]

    def _take(self, value=None, kind=None):
        token = self._peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise ParseError(f"{self.path} line {token[2]}: expected {wanted}, found {token[1]!r}")
        self._at += 1
        return token

    # Module items

    def _parse(self):
        self._take("module")
        self.module = self._take(kind="name")[1]
        if self._peek()[1] == "(":
            self._take("(")
            while self._peek()[1] != ")":
                self._take(kind="name")
                if self._peek()[1] == ",":
                    self._take(",")
            self._take(")")
        self._take(";")

        while True:
            kind, value, line = self._peek()
            if value == "endmodule":
                self._take()
                break
            if kind == "end":
                raise ParseError(f"{self.path}: no endmodule")
            if value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                raise ParseError(f"{self.path} line {line}: unknown statement at {value!r}")
        if self._peek()[0] != "end":
            raise ParseError(f"{self.path} line {self._peek()[2]}: more than one module")

    def _range(self):
        self._take("[")
        high = int(self._take(kind="number")[1])
        self._take(":")
        low = int(self._take(kind="number")[1])
        self._take("]")
        return high, low

    def _declaration(self):
        direction = self._take()[1]
        bounds = self._range() if self._peek()[1] == "[" else None
        while True:
            name = self._take(kind="name")[1]
            if bounds:
                self.ranges[name] = bounds
            if direction != "wire":
                self.ports[name] = direction
            if self._peek()[1] != ",":
                break
            self._take(",")
        self._take(";")

    def _assign(self):
        self._take("assign")
        left = self._expression()
        self._take("=")
        right = self._expression()
        self._take(";")
        if len(left) != len(right):
            raise ParseError(f"{self.path}: assignment of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def _instance(self):
        master = self._take(kind="name")[1]
        name = self._take(kind="name")[1]
        instance = Instance(name, master)
        self._take("(")
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take(kind="name")[1]
            self._take("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                # bus pins are listed most significant bit first
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if name in self.instances:
            raise ParseError(f"{self.path}: instance {name} twice")
        self.instances[name] = instance

    def _expression(self):
        kind, value, line = self._peek()
        if value == "{":
            self._take("{")
            bits = []
            while True:
                bits.extend(self._expression())
                if self._peek()[1] != ",":
                    break
                self._take(",")
            self._take("}")
            return bits
        if kind == "number":
            self._take()
            found = re.fullmatch(r"(\d*)'[sS]?([bBhH])([0-9a-fA-FxXzZ_]+)", value)
            if not found:
                raise ParseError(f"{self.path} line {line}: constant {value} not understood")
            width, base, digits = found.groups()
            digits = digits.replace("_", "")
            binary = (digits if base in "bB" else
                      "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                              for digit in digits))
            width = int(width) if width else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"1'b{bit}" for bit in binary]
        name = self._take(kind="name")[1]
        if self._peek()[1] == "[":
            self._take("[")
            high = int(self._take(kind="number")[1])
            low = high
            if self._peek()[1] == ":":
                self._take(":")
                low = int(self._take(kind="number")[1])
            self._take("]")
            return [f"{name}[{index}]" for index in spread(high, low)]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in spread(*self.ranges[name])]
        return [name]

    # Views

    def port_bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in spread(*self.ranges[name])]
        return [name]


def spread(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def kind_of(master):
    if master.startswith(BUFFERS):
        return "buffer"
    if master.startswith(INVERTERS):
        return "inverter"
    return "other"
