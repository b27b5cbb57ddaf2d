# Reader for flat gate netlists as written by OpenROAD and Yosys, and for cell model headers

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:#=~])
  | (?P<operator>[-+*/%&|^!?<>@`"'])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value, match.start(), match.end()))
    return result


class Reader:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source
        self.span = None

    def peek(self, offset=0):
        at = self.index + offset
        return self.items[at][:2] if at < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        kind, value, start, end = self.items[self.index]
        self.span = (start, end)
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return kind, value

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def range_bits(self):
        # bit indices of a range, or None for a scalar
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


def module_ports(path):
    # port directions of every module in a model file
    with open(path) as handle:
        reader = Reader(tokens(handle.read(), path), path)
    modules = {}
    current = None
    while reader.peek()[0] is not None:
        kind, value = reader.take()
        if value == "module":
            current = reader.take()[1]
            modules[current] = {}
        elif value == "endmodule":
            current = None
        elif value in DIRECTIONS and current is not None:
            while reader.peek()[1] in ("wire", "reg", "logic", "signed"):
                reader.take()
            bits = reader.range_bits()
            while True:
                kind, name = reader.take()
                if kind != "name":
                    raise NetlistError(f"{path}: port list of {current} near {name!r}")
                if bits is None:
                    modules[current][name] = value
                else:
                    for bit in bits:
                        modules[current][f"{name}[{bit}]"] = value
                    modules[current][name] = (value, bits)
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
                if reader.peek()[1] in DIRECTIONS:
                    break
    return modules


class Netlist:
    """One flat module: ports, instances and their pin connections, nets joined through assigns."""

    def __init__(self, path, top):
        self.path = path
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}
        self.vectors = {}
        self.nets = set()
        self.instance_spans = {}
        with open(path) as handle:
            text = handle.read()
        self.text = text
        reader = Reader(tokens(text, path), path)
        found = False
        while reader.peek()[0] is not None:
            kind, value = reader.take()
            if value != "module":
                raise NetlistError(f"{path}: expected a module, found {value!r}")
            name = reader.take()[1]
            if name == top:
                self._read_module(reader)
                found = True
            else:
                reader_skip_module(reader)
        if not found:
            raise NetlistError(f"{path}: no module {top}")

    def _read_module(self, reader):
        reader.take("(")
        reader.skip_to(")")
        reader.take(";")
        while True:
            kind, value = reader.take()
            if value == "endmodule":
                return
            if value in DIRECTIONS or value == "wire":
                while reader.peek()[1] in ("wire", "reg", "signed"):
                    reader.take()
                bits = reader.range_bits()
                while True:
                    name = reader.take()[1]
                    names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
                    if bits is not None:
                        self.vectors[name] = bits
                    self.nets.update(names)
                    if value != "wire":
                        for item in names:
                            self.ports[item] = value
                            self.port_order.append(item)
                    separator = reader.take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError(f"{self.path}: declaration of {name} ends in {separator!r}")
            elif value == "assign":
                target = self._expression(reader)
                reader.take("=")
                source = self._expression(reader)
                reader.take(";")
                if target is None or source is None:
                    raise NetlistError(f"{self.path}: assign without a net")
                self.aliases.setdefault(target, []).append(source)
            elif kind == "name":
                self._read_instance(value, reader)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in the module body")

    def _expression(self, reader):
        kind, value = reader.take()
        if kind == "constant":
            return "'" + value.split("'")[1][1:]
        if kind != "name":
            raise NetlistError(f"{self.path}: connection {value!r} is not a net or constant")
        if reader.peek()[1] == "[":
            reader.take("[")
            index = reader.take()[1]
            if reader.peek()[1] != "]":
                raise NetlistError(f"{self.path}: part select of {value} is not read")
            reader.take("]")
            value = f"{value}[{index}]"
        return value

    def _read_instance(self, master, reader):
        if reader.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on a {master} instance are not read")
        name = reader.take()[1]
        self.instance_spans[name] = reader.span
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        pins = {}
        reader.take("(")
        while reader.peek()[1] != ")":
            reader.take(".")
            pin = reader.take()[1]
            reader.take("(")
            if reader.peek()[1] == ")":
                net = None
            elif reader.peek()[1] == "{":
                reader.take("{")
                net = [self._expression(reader)]
                while reader.take()[1] == ",":
                    net.append(self._expression(reader))
            else:
                net = self._expression(reader)
            reader.take(")")
            pins[pin] = net
            if reader.peek()[1] == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        self.instances[name] = (master, pins)

    def write_renamed(self, path):
        # Verilator refuses an instance named like a net, so such instances get a suffix in the
        # simulation copy. Nothing else in the text changes.
        clashes = sorted((self.instance_spans[name], name) for name in self.instances if name in self.nets)
        parts = []
        position = 0
        for (start, end), name in clashes:
            parts.append(self.text[position:start])
            parts.append("\\" + name + "__instance ")
            position = end
        parts.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(parts))
        return len(clashes)

    def split_buses(self, models):
        # a concatenation on a bus pin becomes one connection per bit, most significant first
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                if not isinstance(net, list):
                    continue
                declared = models.get(master, {}).get(pin)
                if not isinstance(declared, tuple) or len(declared[1]) != len(net):
                    raise NetlistError(f"{self.path}: {len(net)} bits on {master} {name}.{pin}")
                del pins[pin]
                for bit, item in zip(declared[1], net):
                    pins[f"{pin}[{bit}]"] = item


def reader_skip_module(reader):
    while reader.take()[1] != "endmodule":
        pass
