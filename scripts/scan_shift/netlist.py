# ============================================================================
# netlist.py
# Structural Verilog reader for routed and placed netlists
# ============================================================================

import re

# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start()
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bit_name(name, index):
    return f"{name}[{index}]"


class Reader:
    """Reads the modules of one structural netlist (cells, wires, assigns)."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        kind, value, start = self.items[self.index]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} at offset {start}")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of one connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, start = self.items[self.index]
        self.index += 1
        if kind == "number":
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])(.+)", value)
            if not match:
                return [f"const:{value}"]
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
            number = int(match.group(3).replace("_", ""), base)
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [bit_name(value, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [bit_name(value, high)]
        if value in module.widths and module.widths[value] is not None:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [bit_name(value, bit) for bit in range(high, low + step, step)]
        return [value]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range_()
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                for name in names:
                    module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                continue
            if word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns += list(zip(left, right))
                continue
            start = self.items[self.index][2]
            cell = self.take()
            name = self.take()
            instance = Instance(cell, name, start)
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                instance.pins[pin] = bits
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances[name] = instance

    def modules(self):
        found = {}
        while self.index < len(self.items):
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path):
    with open(path) as stream:
        return Reader(stream.read()).modules()


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def cell_directions(paths):
    """Output pins of every module in behavioural model files."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\S+)\s*\(", re.M)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for start, name in starts:
            end = text.find("endmodule", start)
            body = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text[start:end], flags=re.S)
            body = re.sub(r"\[[^\]]*\]", " ", body)
            pins = set()
            direction = None
            for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[;)]", body):
                if word in ("input", "output", "inout"):
                    direction = word
                elif word in (";", ")"):
                    direction = None
                elif word in ("reg", "wire", "logic", "signed"):
                    continue
                elif direction == "output":
                    pins.add(word)
            outputs[name] = pins
    return outputs


# ----------------------------------------------------------------------------
# Connectivity of one module
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every bit-level net of one module."""

    def __init__(self, module, outputs, submodules):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.pin_nets = {}

        # Assigns join two names into one net
        for left, right in module.assigns:
            self.alias[left] = right

        for instance in module.instances.values():
            if instance.cell in submodules:
                sub = submodules[instance.cell]
                directions = {port: direction for port, direction in sub.ports.items()}
            else:
                directions = None
            for pin, bits in instance.pins.items():
                if directions is not None:
                    width = sub.widths.get(pin)
                    if width is None:
                        names = [pin]
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        names = [bit_name(pin, bit) for bit in range(high, low + step, step)]
                    is_output = directions.get(pin) == "output"
                else:
                    if instance.cell not in outputs:
                        raise KeyError(f"no model for cell {instance.cell} ({instance.name})")
                    names = [pin] if len(bits) <= 1 else [bit_name(pin, bit) for bit in reversed(range(len(bits)))]
                    is_output = pin in outputs[instance.cell]
                for name, net in zip(names, bits):
                    net = self.net(net)
                    self.pin_nets[(instance.name, name)] = net
                    if is_output:
                        self.driver[net] = (instance.name, name)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))

        for port, direction in module.ports.items():
            width = module.widths.get(port)
            if width is None:
                names = [port]
            else:
                high, low = width
                step = -1 if high >= low else 1
                names = [bit_name(port, bit) for bit in range(high, low + step, step)]
            for name in names:
                net = self.net(name)
                if direction == "input":
                    self.driver[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name))

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def pin_net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def port_net(self, port):
        return self.net(port)
