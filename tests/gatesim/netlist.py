# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONSTANTS = {"1'b0": "1'b0", "1'b1": "1'b1"}


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError("cannot read the end of the netlist")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def net(self, pin, bit=0):
        return self.pins[pin][bit]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        # A list of bit names, most significant first
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if word in CONSTANTS:
            return [CONSTANTS[word]]
        if re.match(r"\d*'", word):
            raise ValueError(f"wide constant {word} in {module.name}")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                high = int(index)
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{index}]"]
        return module.bits(word)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.take()
                    if word != "wire":
                        module.directions[name] = word
                    if declared is not None:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


# Nets of one module, with assigns folded in, and the pins on each
class Connectivity:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                for bit, net in enumerate(bits):
                    net = self.find(net)
                    entry = (instance, pin, len(bits) - 1 - bit)
                    if self.is_output(instance, pin):
                        self.drivers[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.port_loads = {}
        for bit in module.port_bits("output"):
            self.port_loads.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_output(self, instance, pin):
        block = self.blocks.get(instance.cell)
        if block is not None:
            return block.directions.get(pin) == "output"
        return pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))

    def pin_net(self, instance, pin, index=0):
        bits = instance.pins[pin]
        return self.find(bits[len(bits) - 1 - index])


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate\w*|inv)_?\d*", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv")


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdfr", cell) is not None


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None
