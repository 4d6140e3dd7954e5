import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*|\d+"
    r"|[()\[\]{}.,;:=#@*+\-~&|^!?<>/%])",
    re.S,
)
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")


class ParseError(Exception):
    pass


class Instance:
    __slots__ = ("kind", "name", "pins")

    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bits of a port or net, most significant first, as the netlist names them."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else f"{int(c, 16):04b}" for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else f"{int(c, 8):03b}" for c in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.tokens = [match for match in TOKEN.findall(text) if match]
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}: expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] == "\\":
            return token
        if not (token[0].isalpha() or token[0] == "_"):
            raise ParseError(f"{self.path}: expected a name but found '{token}' at token {self.position}")
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self, ports_only):
        found = []
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                found.append(self.module(ports_only))
        return found

    def module(self, ports_only):
        module = Module(self.name(), self.path)
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise ParseError(f"{self.path}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS:
                self.declaration(module)
            elif token in NET_KINDS:
                self.declaration(module)
            elif ports_only:
                self.take()
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def header(self, module):
        self.take("(")
        if self.peek() == ")":
            self.take(")")
            return
        direction = None
        width = None
        while True:
            token = self.peek()
            if token in DIRECTIONS:
                direction = self.take()
                width = None
                while self.peek() in NET_KINDS or self.peek() == "signed":
                    self.take()
                width = self.range()
            elif token in NET_KINDS or token == "signed":
                self.take()
                width = self.range()
            name = self.name()
            module.port_order.append(name)
            if direction:
                module.directions[name] = direction
                if width:
                    module.ranges[name] = width
            if self.take() == ")":
                return

    def declaration(self, module):
        kind = self.take()
        while self.peek() in NET_KINDS or self.peek() == "signed":
            self.take()
        width = self.range()
        while True:
            name = self.name()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            while self.peek() == "[":
                self.skip_balanced("[", "]")
            if self.peek() == "=":
                while self.peek() not in (",", ";"):
                    self.take()
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            self.take()
            return constant_bits(token if "'" in token else f"32'd{token}")
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.port_bits(name)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        kind = self.name()
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced("(", ")")
        name = self.name()
        pins = {}
        self.take("(")
        if self.peek() != ")":
            while True:
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.take() == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        module.instances.append(Instance(kind, name, pins))


def read_modules(path, ports_only=False):
    path = Path(path)
    return Parser(path.read_text(), str(path)).modules(ports_only)


def plain(name):
    """A netlist name without its escape, for messages and matching."""
    return name[1:] if name.startswith("\\") else name
