import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|^\s*`[^\n]*", re.S | re.M)
DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"wire", "reg", "logic", "supply0", "supply1", "tri", "signed"}


def tokens(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def identifier(token):
    # An escaped name that is also a plain identifier is the same net.
    if token.startswith("\\"):
        name = token[1:]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            return name
    return token


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return ["1'b" + bit.replace("?", "z") for bit in bits[-width:]]


class Netlist:
    """One flat structural module, resolved to single-bit nets."""

    def __init__(self, path, top=None):
        with open(path) as handle:
            text = handle.read()
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.parent = {}
        self.top = None
        self._parse(tokens(text), top)

    # NETS
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports stay the name of their net.
        if second.startswith("1'b") or (second in self.port_bits and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # PARSER
    def _expression(self, items, position):
        token = items[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", items[position]) and items[position + 1] == "{":
                count = int(items[position])
                inner, position = self._expression(items, position + 1)
                position += 1
                return inner * count, position
            bits = []
            while True:
                part, position = self._expression(items, position)
                bits += part
                if items[position] == ",":
                    position += 1
                    continue
                return bits, position + 1
        if "'" in token:
            return constant_bits(token), position + 1
        name = identifier(token)
        position += 1
        if position < len(items) and items[position] == "[":
            high = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position
            return [f"{name}[{high}]"], position + 3
        return self.bits(name), position

    def _parse(self, items, top):
        statements = []
        current = []
        for token in items:
            if token == ";":
                statements.append(current)
                current = []
            elif token in ("endmodule", "endprimitive"):
                statements.append([token])
            else:
                current.append(token)
        inside = False
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                name = identifier(statement[1])
                inside = top is None or name == top
                if inside:
                    if self.top is not None:
                        raise ValueError(f"more than one module in the netlist ({self.top}, {name})")
                    self.top = name
                continue
            if head == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if head in DIRECTIONS or head in KEYWORDS:
                self._declaration(statement)
            elif head == "assign":
                equals = statement.index("=")
                left, _ = self._expression(statement, 1)
                right, _ = self._expression(statement, equals + 1)
                if len(right) < len(left):
                    right = ["1'b0"] * (len(left) - len(right)) + right
                for first, second in zip(left, right[-len(left):]):
                    self.union(first, second)
            elif head not in ("timescale", "`timescale", "`celldefine", "`endcelldefine"):
                self._instance(statement)
        if self.top is None:
            raise ValueError("no module found" + (f" named {top}" if top else ""))

    def _declaration(self, statement):
        direction = statement[0] if statement[0] in DIRECTIONS else None
        position = 1
        while position < len(statement) and statement[position] in KEYWORDS:
            position += 1
        span = None
        if position < len(statement) and statement[position] == "[":
            span = (int(statement[position + 1]), int(statement[position + 3]))
            position += 5
        for token in statement[position:]:
            if token == ",":
                continue
            name = identifier(token)
            if span:
                self.ranges[name] = span
            if direction:
                self.ports[name] = direction

    def _instance(self, statement):
        master = identifier(statement[0])
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = identifier(statement[position])
        position += 2
        pins = {}
        while position < len(statement) and statement[position] == ".":
            pin = statement[position + 1]
            position += 3
            if statement[position] == ")":
                bits = []
            else:
                bits, position = self._expression(statement, position)
            pins[pin] = bits
            position += 1
            if statement[position] == ",":
                position += 1
        self.instances.append((master, name, pins))

    @property
    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for name in self.ports for bit in self.bits(name)}
        return self._port_bits

    # CONNECTIVITY
    def connectivity(self, outputs):
        """Drivers and loads of every net; outputs maps a master to its output pins."""
        drivers = {}
        loads = {}
        for master, name, pins in self.instances:
            if master not in outputs:
                raise KeyError(f"no model gives the pins of {master} ({name})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", master)
                    if pin in outputs[master]:
                        drivers.setdefault(net, []).append(key)
                    else:
                        loads.setdefault(net, []).append(key)
        return drivers, loads


def model_ports(paths):
    """Output pins of every module in the model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            items = tokens(handle.read())
        module = None
        direction = None
        for position, token in enumerate(items):
            if token in ("module", "primitive"):
                module = identifier(items[position + 1]) if token == "module" else None
                if module:
                    outputs[module] = set()
                direction = None
            elif module is None:
                continue
            elif token in DIRECTIONS:
                direction = token
            elif token in (";", ")"):
                direction = None
            elif direction and token not in KEYWORDS and re.fullmatch(r"\\?[A-Za-z_][A-Za-z0-9_$]*", token) \
                    and items[position - 1] != "[":
                if direction == "output":
                    outputs[module].add(identifier(token))
            elif token == "endmodule":
                module = None
    return outputs
