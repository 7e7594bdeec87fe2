import re

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        value = int(size)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(32))]
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in (list(format(int(digit, 16), "04b")) if digit not in "xz?" else [digit] * 4)]
    elif base == "o":
        bits = [b for digit in digits for b in (list(format(int(digit, 8), "03b")) if digit not in "xz?" else [digit] * 3)]
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                # in header order
        self.directions = {}           # port name -> input, output, inout
        self.ranges = {}               # bus name -> (msb, lsb)
        self.instances = []            # (cell, instance, {pin: [bits, msb first]})
        self.aliases = []              # (bit, bit) from assign statements

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions.get(port))
                for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word not in (",",) + DIRECTIONS:
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in DIRECTIONS:
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokenize(handle.read())).modules())
    return modules


def pin_bits(modules, cell, pin, connected):
    """Names of the bits of an instance pin, in the order of its connection."""
    definition = modules.get(cell)
    if definition is None or pin not in definition.ranges:
        return [pin] if len(connected) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(connected)))]
    return definition.bits(pin)
