# ------------------------------------------------------------------
# netlist.py
# Reader for flat gate-level Verilog netlists
# ------------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


# ------------------------------------------------------------------
# Statement parsing
# ------------------------------------------------------------------
class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}' at token {self.position}")
        self.position += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # One bit or a list of bits, most significant first
    def expression(self, widths):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(widths))
                if self.take() == "}":
                    return bits
        item = self.take()
        if "'" in item:
            size, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [f"1'b{digits[-1].lower()}"] * int(size)
            number = int(digits, base)
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(int(size)))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(item, k) for k in range(high, low + step, step)]
            self.take("]")
            return [bit_name(item, high)]
        if item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            return [bit_name(item, k) for k in range(high, low + step, step)]
        return [bit_name(item)]


def read(path):
    with open(path) as handle:
        parser = Parser(tokens(handle.read()))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        widths = {}
        while parser.take() != ";":
            pass
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if span:
                        widths[name] = span
                    if keyword != "wire":
                        key = bit_name(name)
                        module.direction[key] = keyword
                        module.width[key] = span
                        module.ports.append(key)
                    if parser.take() == ";":
                        break
                continue
            if keyword == "assign":
                target = parser.expression(widths)
                parser.take("=")
                source = parser.expression(widths)
                parser.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.aliases.extend(zip(target, source))
                continue
            instance = Instance(keyword, bit_name(parser.take()))
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                bits = [] if parser.peek() == ")" else parser.expression(widths)
                parser.take(")")
                instance.pins[pin] = bits
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.instances.append(instance)
        modules[module.name] = module
    return modules


# ------------------------------------------------------------------
# Cell pin directions from Verilog models
# ------------------------------------------------------------------
def cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);",
                                           match.group(3), re.M):
                for name in declaration.group(3).split(","):
                    pins[name.strip()] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------
class Connectivity:
    """Pins on each bit net of one module, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        for target, source in module.aliases:
            parent[find(target)] = find(source)
        self.find = find

        self.loads = {}
        self.driver = {}
        self.net_of = {}
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                count = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if count == 1 else f"{pin}[{count - 1 - position}]"
                    net = find(bit)
                    self.net_of[(instance.name, pin_bit)] = net
                    if pins[pin] == "output":
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def port_bits(self, name):
        span = self.module.width.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)]

    def net(self, name):
        return self.find(name)
