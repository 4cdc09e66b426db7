import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class NetlistError(Exception):
    pass


# CELL PINS
def read_cell_pins(model_files):
    """Pin directions of the kit's RVT models, keyed by the cell name without its Vt suffix."""
    cells = {}
    for path in model_files:
        text = path.read_text()
        for match in CELL_MODULE.finditer(text):
            end = text.index("endmodule", match.end())
            pins = {}
            for direction, names in PORT_DECLARATION.findall(text[match.end():end]):
                for name in names.split(","):
                    pins[name.strip()] = direction
            order = [name.strip() for name in match.group(2).split(",")]
            if set(order) != set(pins):
                raise NetlistError(f"cannot read the pins of {match.group(1)} in {path}")
            cells[match.group(1)] = (order, pins)
    return cells


def cell_base(cell):
    return VT_SUFFIX.sub("", cell)


def cell_flavour(cell):
    match = VT_SUFFIX.search(cell)
    return match.group(1) if match else None


# NETLIST
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.assigns = []


class Parser:
    def __init__(self, text, path):
        self.tokens = [token[1:] if token.startswith("\\") else token
                       for token in TOKEN.findall(COMMENT.sub(" ", text))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def bounds(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """A list of single-bit nets, most significant first. Constants are kept as written."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            return [token]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return [token]

    def module(self):
        netlist = Netlist()
        while self.peek() not in (None, "module"):
            self.take()
        self.take("module")
        netlist.name = self.take()
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return netlist
            if token in ("input", "output", "inout"):
                bounds = self.bounds()
                while True:
                    name = self.take()
                    netlist.ports[name] = (token, bounds)
                    if self.take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1"):
                self.skip_statement()
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                netlist.assigns.extend(zip(left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances[name] = (token, pins)


def read_netlist(path):
    return Parser(path.read_text(), path).module()


def port_bits(netlist, name):
    direction, bounds = netlist.ports[name]
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
