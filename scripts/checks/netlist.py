import gzip
import re
import sys

# The AND gate of a clamp bit, by instance name
CLAMP = re.compile(r"(^|[/.])g_bit\[\d+\][./]u_and$")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def verdict(check, misses):
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL {check}: {len(misses)} misses")
        sys.exit(1)
    print(f"PASS {check}")


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LEF PIN DIRECTIONS

def read_lef_pins(paths):
    """Cell name to {pin: direction} and cell name to class, from LEF macros."""
    pins = {}
    classes = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = words[1]
                    pins[cell] = {}
                    pin = None
                elif cell and words[0] == "CLASS" and pin is None and len(words) > 1:
                    classes[cell] = " ".join(w for w in words[1:] if w != ";")
                elif cell and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[cell][pin] = "inout"
                elif cell and pin and words[0] == "DIRECTION" and len(words) > 1:
                    pins[cell][pin] = words[1].lower()
                elif cell and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif cell and words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return pins, classes


# TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{};:,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: cannot parse '{value}'")
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                # An escaped name that is a plain identifier is that identifier. Layout
                # tools escape the brackets inside names as well, which are dropped.
                value = value[1:].replace("\\", "")
                plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value)
                value = value if plain else "\\" + value
                kind = "name"
            result.append((kind, value, line))
        line += value.count("\n")
    result.append(("end", "", line))
    return result


def constant_bits(text):
    size, _, rest = text.partition("'")
    if not rest:
        return None
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


# MODULES

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []       # (cell, name, {pin: [bits]}, line)
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        return self.items[self.index + offset]

    def take(self, expected=None):
        kind, value, line = self.items[self.index]
        if expected is not None and value != expected:
            self.error(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def error(self, message):
        line = self.items[self.index][2]
        raise CheckError(f"{self.path}:{line}: {message}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                self.error(f"unexpected '{word}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                    continue
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, word, line = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if kind == "end":
                self.error(f"module {module.name} has no endmodule")
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                self.error(f"cannot parse '{word}'")

    def declaration(self, module, kind, ansi=False):
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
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
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if self.peek()[1] == ",":
                if ansi and self.peek(1)[1] in ("input", "output", "inout"):
                    self.take(",")
                    return
                self.take(",")
                continue
            if ansi:
                if self.peek()[1] != ")":
                    self.error("cannot parse a port declaration")
                return
            self.take(";")
            return

    def expression(self, module):
        kind, word, line = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            bits = constant_bits(self.take())
            if bits is None:
                self.error(f"unsized constant '{word}'")
            return bits
        if kind != "name":
            self.error(f"cannot parse '{word}' in a connection")
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.error("assignment of unequal widths")
            module.assigns.append((left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        line = self.peek()[2]
        cell = self.take()
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {cell}")
        name = self.take().lstrip("\\")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections, line))


def read_port_directions(path, name):
    """Port directions of one module, from a netlist, an RTL header or a LEF."""
    if path.endswith(".lef"):
        pins, _ = read_lef_pins([path])
        return {re.sub(r"\[\d+\]$", "", pin): d for pin, d in pins.get(name, {}).items()}
    with open_text(path) as source:
        text = source.read()
    try:
        modules = Parser(text, path).modules()
        return modules[name].directions if name in modules else {}
    except CheckError:
        pass
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    header = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(?:\s*import\s+[\w:*,\s]+;)*"
                       r"(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        return {}
    directions = {}
    current = None
    for piece in header.group(1).split(","):
        words = re.findall(r"\b(input|output|inout)\b", piece)
        if words:
            current = words[0]
        names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
        if current and names:
            directions[names[-1]] = current
    return directions


def read_modules(paths):
    modules = {}
    for path in paths:
        with open_text(path) as source:
            modules.update(Parser(source.read(), path).modules())
    return modules


# FLAT VIEW

class Flat:
    """A flattened netlist: leaf instances, pin bits and nets joined by assignments."""

    def __init__(self, modules, top, boxes=()):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.parent = {}
        self.cells = {}           # instance path to cell name
        self.pins = {}            # instance path to {pin bit: net}
        self.top = modules[top]
        self.modules = modules
        self.boxes = set(boxes)
        self.expand(self.top, "", {})
        self.port_bits = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_bits[self.find(bit)] = self.port_bits.get(self.find(bit), []) + [(bit, self.top.directions.get(port, "inout"))]
        self.loads = {}
        for path, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((path, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # Constants and the outer name win, so a net keeps its top-level name.
        if b.startswith("1'b") or (not a.startswith("1'b") and b.count("/") < a.count("/")):
            a, b = b, a
        self.parent[b] = a

    def expand(self, module, prefix, outer):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            base = bit.split("[")[0]
            if base in module.directions and prefix:
                return outer.get(bit, prefix + bit)
            return prefix + bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for cell, name, connections, line in module.instances:
            path = prefix + name
            if cell in self.modules and cell not in self.boxes:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in connections.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise CheckError(f"{path}: pin {pin} has {len(bits)} bits for {len(inner)}")
                    for a, b in zip(inner, bits):
                        mapping[a] = net(b)
                self.expand(child, path + "/", mapping)
                continue
            self.cells[path] = cell
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = net(bits[0])
                else:
                    for i, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - i}]"] = net(bit)
            self.pins[path] = pins

    def net_of(self, path, pin):
        return self.find(self.pins[path][pin])


# DRIVERS AND WALKS

def pin_directions(flat, cell_pins, box_ports):
    """The direction of an instance pin, from the cells' LEF pins or a box's declared ports, and
    the driver of each net."""
    unknown = sorted({cell for cell in flat.cells.values() if cell not in flat.boxes and cell not in cell_pins})
    if unknown:
        fail(f"no LEF for cells {' '.join(unknown[:10])}")

    def direction(path, pin):
        cell = flat.cells[path]
        if cell in flat.boxes:
            return box_ports.get(pin.split("[")[0])
        return cell_pins.get(cell, {}).get(pin)

    drivers = {}
    for path, pins in flat.pins.items():
        for pin, net in pins.items():
            if direction(path, pin) == "output":
                drivers[flat.find(net)] = (path, pin)
    return direction, drivers


def walk(frontier, key=lambda item: item):
    """Items taken off the end of a frontier that the caller extends meanwhile, each key once."""
    seen = set()
    while frontier:
        item = frontier.pop()
        if key(item) in seen:
            continue
        seen.add(key(item))
        yield item
