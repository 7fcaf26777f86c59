import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<integer>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# output pins of the kit's cells and of the SRAM views
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PREFIXES = ("rd_out",)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        text = COMMENT.sub(" ", text)
        self.tokens = [match.group() for match in TOKEN.finditer(text)]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: '{expected}' expected, '{token}' found at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            size, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if any(c in "xXzZ?" for c in digits):
                return ["1'bx"] * int(size)
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += zip(left, right)
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                instance.name = self.take()
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def pin_bits(modules, instance, pin):
    # name each bit of a pin: scalar for a cell, [msb..lsb] for a partition
    nets = instance.pins.get(pin, [])
    child = modules.get(instance.cell)
    if child is None or pin not in child.widths:
        return [(pin, net) for net in nets]
    return list(zip(child.bits(pin), nets))


def is_output(modules, instance, pin):
    child = modules.get(instance.cell)
    if child is not None:
        return child.ports.get(pin) == "output"
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.alias = {}
        for left, right in self.top.aliases:
            self.alias[left] = right
        self.drivers = {}
        for instance in self.top.instances.values():
            for pin in instance.pins:
                if is_output(modules, instance, pin):
                    for bit, net in pin_bits(modules, instance, pin):
                        self.drivers[net] = (instance, bit)

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def input_net(self, instance, bit):
        pin = bit.split("[")[0]
        for name, net in pin_bits(self.modules, instance, pin):
            if name == bit:
                return self.net(net)
        return None

    def through_buffers(self, net):
        """The cell that drives net through buffers and inverters, and the
        number of inverters passed."""
        flipped = 0
        while net in self.drivers:
            instance, _ = self.drivers[net]
            if instance.cell.startswith(("BUF", "HB")):
                net = self.input_net(instance, "A")
            elif instance.cell.startswith(("INV", "CKINV")):
                flipped += 1
                net = self.input_net(instance, "A")
            else:
                return instance, flipped
        return None, flipped

    def trace(self, scan_out):
        """Follow one chain from its scan_out bit back to a scan_in bit.

        Returns a dict: flops (own flops, scan_in side first), inverters
        (inverting cells other than the flops), parts (partition chains
        passed, as (instance, bit)), start (the scan_in bit) and fault."""
        flops, parts = [], []
        inverters = 0
        net = self.net(scan_out)
        seen = set()
        result = {"flops": flops, "parts": parts, "start": None, "fault": None}
        while True:
            if net in seen:
                result["fault"] = f"loop at net {net}"
                break
            seen.add(net)
            base = net.split("[")[0]
            if self.top.ports.get(base) == "input":
                if base == "scan_in":
                    result["start"] = net
                else:
                    result["fault"] = f"reaches input {net}"
                break
            if net not in self.drivers:
                result["fault"] = f"net {net} has no driver"
                break
            instance, bit = self.drivers[net]
            cell = instance.cell
            if cell in self.modules:
                if not bit.startswith("scan_out["):
                    result["fault"] = f"driven by {instance.name}/{bit}"
                    break
                parts.append((instance.name, bit))
                net = self.input_net(instance, bit.replace("scan_out", "scan_in"))
            elif cell.startswith(("BUF", "HB")):
                net = self.input_net(instance, "A")
            elif cell.startswith(("INV", "CKINV")):
                inverters += 1
                net = self.input_net(instance, "A")
            elif cell.startswith(("SDFH", "SDFL")) and bit == "QN":
                flops.append(instance.name)
                net = self.input_net(instance, "SI")
            elif cell.startswith("DFFASRHQN") and bit == "QN":
                flops.append(instance.name)
                gate, flipped = self.through_buffers(self.input_net(instance, "D"))
                if gate is None or gate.name != instance.name + "_scan":
                    result["fault"] = f"{instance.name} has no scan gate ahead of D"
                    break
                inverters += flipped
                net = self.input_net(gate, "B1")
            else:
                result["fault"] = f"driven by {cell} {instance.name}/{bit}"
                break
            if net is None:
                result["fault"] = f"{instance.name} has an open input"
                break
        flops.reverse()
        parts.reverse()
        result["inverters"] = inverters
        return result
