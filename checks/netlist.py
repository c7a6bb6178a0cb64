"""Reader of flat gate-level Verilog as the layout tools write it."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        elif kind == "other":
            raise ValueError(f"unexpected character {value!r} at offset {match.start()}")
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # union of nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        if re.match(r"\d", first) or re.match(r"\d", second):
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a port's name as the root, so that port lookups stay direct.
            if second in self.port_bits:
                first, second = second, first
            self.parent[second] = first


class Reader:
    def __init__(self, items):
        self.items = list(items)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise ValueError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def expression(self, module):
        """A connection or assign side as a list of bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value in (")", ","):
            return []
        self.take()
        if kind == "number":
            return [value]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read(paths):
    """Return every module in the files by name."""
    modules = {}
    for path in paths:
        reader = Reader(tokens(open(path).read()))
        while reader.peek()[0] is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek()[1] == "(":
                reader.take()
                while True:
                    value = reader.take()
                    if value == ")":
                        break
                    if value != ",":
                        module.port_order.append(value)
            reader.take(";")
            while True:
                keyword = reader.take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    width = None
                    if reader.peek()[1] == "[":
                        reader.take()
                        msb = int(reader.take())
                        reader.take(":")
                        lsb = int(reader.take())
                        reader.take("]")
                        width = (msb, lsb)
                    while True:
                        name = reader.take()
                        if width:
                            module.ranges[name] = width
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if reader.take() == ";":
                            break
                elif keyword == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise ValueError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    cell = keyword
                    if reader.peek()[1] == "#":
                        reader.take()
                        reader.take("(")
                        depth = 1
                        while depth:
                            value = reader.take()
                            depth += {"(": 1, ")": -1}.get(value, 0)
                    name = reader.take()
                    reader.take("(")
                    pins = {}
                    while True:
                        value = reader.take()
                        if value == ")":
                            break
                        if value == ",":
                            continue
                        if value != ".":
                            raise ValueError(f"{module.name}/{name}: connection by position is not supported")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.expression(module)
                        reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
            modules[module.name] = module

    for module in modules.values():
        module.port_bits = {bit for port in module.ports for bit in module.bits(port)}
        for left, right in module.assigns:
            module.join(left, right)
    return modules
