"""Gate-level netlist reader"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# Output pins of the cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF)")


def plain(name):
    """Drop the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        high, low = self.widths[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ""

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def width(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Return the bits of an expression, most significant first."""
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in item:
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        name = plain(item)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name) if name in module.widths else [name]

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if item != ",":
                    module.ports.append(plain(item))
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            item = self.take()
            if item in ("input", "output", "inout", "wire"):
                span = self.width()
                while True:
                    name = plain(self.take())
                    if item != "wire":
                        module.directions[name] = item
                    if span is not None:
                        module.widths[name] = span
                    if self.take() == ";":
                        break
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(item, plain(self.take()))
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance
        self.take("endmodule")
        return module


def read(path):
    """Return the modules of a netlist file by name."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek():
        if reader.peek() == "module":
            module = reader.module()
            modules[module.name] = module
        else:
            reader.take()
    return modules


class Flat:
    """Connectivity of one module, with hard blocks opened one level down."""

    def __init__(self, top, blocks=None):
        self.top = top
        self.blocks = blocks or {}
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.alias = {}
        self.add(top, "")
        self.resolve()

    def add(self, module, prefix):
        for left, right in module.assigns:
            self.alias[prefix + left] = right if right.startswith("1'b") else prefix + right
        for instance in module.instances.values():
            name = prefix + instance.name
            if instance.master in self.blocks:
                block = self.blocks[instance.master]
                for pin, bits in instance.pins.items():
                    for inner, outer in zip(block.port_bits(pin), bits):
                        inner_name = f"{name}/{inner}"
                        outer_name = outer if outer.startswith("1'b") else prefix + outer
                        if block.directions[pin] == "input":
                            self.alias[inner_name] = outer_name
                        else:
                            self.alias[outer_name] = inner_name
                self.add(block, name + "/")
                continue
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = bits[0] if bits[0].startswith("1'b") else prefix + bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit if bit.startswith("1'b") else prefix + bit
            self.cells[name] = (instance.master, pins)

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 64:
            name = self.alias[name]
            seen += 1
        return name

    def resolve(self):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if pin in OUTPUT_PINS or re.match(r"^(rdata_out|rd_out)", pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def trace_back(self, net, limit=64):
        """Follow a net back through buffers and inverters.

        Return the source (cell and pin, a port bit or a constant) and the
        number of inverters passed."""
        inversions = 0
        for _ in range(limit):
            if net.startswith("1'b"):
                return ("constant", net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net), inversions
            cell, pin = driver
            master = self.cells[cell][0]
            if BUFFERS.match(master) or INVERTERS.match(master):
                if INVERTERS.match(master):
                    inversions += 1
                net = self.cells[cell][1]["A"]
                continue
            if master.startswith("TIEHI"):
                return ("constant", "1'b1"), inversions
            if master.startswith("TIELO"):
                return ("constant", "1'b0"), inversions
            return ("cell", cell, pin), inversions
        return ("loop", net), inversions

    def gated_by_test_mode(self, cell, pin):
        """Tell whether the other input of an AND gate is test_mode."""
        pins = self.cells[cell][1]
        other = pins["B" if pin == "A" else "A"]
        source, inversions = self.trace_back(other)
        return source == ("port", "test_mode") and inversions % 2 == 0

    def trace_forward(self, net, accept, outputs, limit=64):
        """Follow a net forward through buffers, inverters and AND gates.

        Return every load that accept() takes and every output port bit
        reached, each with the number of inverters passed."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, depth = pending.pop()
            if net in outputs:
                found.append((("port", net), inversions))
            if depth > limit:
                continue
            for cell, pin in self.loads.get(net, []):
                master = self.cells[cell][0]
                if accept(cell, pin):
                    found.append((("cell", cell, pin), inversions))
                elif pin == "A" and (BUFFERS.match(master) or INVERTERS.match(master)):
                    step = 1 if INVERTERS.match(master) else 0
                    pending.append((self.cells[cell][1]["Y"], inversions + step, depth + 1))
                elif master.startswith("AND2") and self.gated_by_test_mode(cell, pin):
                    pending.append((self.cells[cell][1]["Y"], inversions, depth + 1))
        return found
