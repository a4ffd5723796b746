"""Flat gate netlists and the Liberty facts that the own checks need."""

import gzip
import re


class NetlistError(Exception):
    pass


# liberty

LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|bus|direction|function|next_state|ff|latch|statetable|clock_gating_integrated_cell)'
    r'\s*[(:]\s*"?([^";]*?)"?\s*\)?\s*;?\s*\{?\s*$')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.next_state = None

    def is_buffer(self):
        return self._single_input_function() == self.inputs[0] if len(self.inputs) == 1 else False

    def is_inverter(self):
        return self._single_input_function() == "!" + self.inputs[0] if len(self.inputs) == 1 else False

    def _single_input_function(self):
        if self.sequential or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        return None if function is None else re.sub(r"[\s()]", "", function)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            cell = None
            pin = None
            direction = None
            for line in source:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                key, value = match.groups()
                value = value.strip()
                if key == "cell":
                    cell = cells.setdefault(value, Cell(value))
                    pin = None
                elif cell is None:
                    continue
                elif key in ("pin", "bus"):
                    pin = value
                    direction = None
                elif key == "direction" and pin is not None:
                    direction = value
                    if value == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif key == "function" and pin is not None and direction == "output":
                    cell.outputs[pin] = value
                elif key == "next_state":
                    cell.next_state = value
                elif key in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
                    cell.sequential = True
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


# verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_$][\w$]*) |
    (?P<symbol>.)
""", re.S | re.X)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """The top module, with every net bit named as name or name[i]."""

    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def _expression_bits(netlist, items):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if value in "{},":
            position += 1
            continue
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", value)
            if not match:
                raise NetlistError(f"unsized constant {value}")
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                bits.extend(["const:x"] * width)
            else:
                number = int(digits, base)
                bits.extend(f"const:{(number >> index) & 1}" for index in range(width - 1, -1, -1))
            position += 1
            continue
        name = value
        if position + 1 < len(items) and items[position + 1][1] == "[":
            close = position + 1
            while items[close][1] != "]":
                close += 1
            inside = "".join(item[1] for item in items[position + 2:close])
            if ":" in inside:
                high, low = (int(part) for part in inside.split(":"))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(f"{name}[{int(inside)}]")
            position = close + 1
        else:
            bits.extend(netlist.bits(name))
            position += 1
    return bits


def read_verilog(path, top, cells):
    with open(path) as source:
        text = source.read()
    stream = list(tokens(text))
    netlist = Netlist()
    netlist.top = top

    # the top module's body
    position = 0
    while position < len(stream):
        if stream[position] == ("name", "module") and stream[position + 1][1] == top:
            break
        position += 1
    else:
        raise NetlistError(f"no module {top} in {path}")
    while stream[position][1] != ";":
        position += 1
    position += 1

    statement = []
    while position < len(stream):
        token = stream[position]
        position += 1
        if token == ("name", "endmodule"):
            break
        if token[1] != ";":
            statement.append(token)
            continue
        _statement(netlist, statement, cells)
        statement = []
    else:
        raise NetlistError(f"module {top} has no end in {path}")

    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        for pin, bits in instance.pins.items():
            if pin in cell.outputs:
                for index, bit in enumerate(bits):
                    netlist.drivers[bit] = (instance, pin, index)
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.bits(name):
                netlist.drivers[bit] = ("port", bit, 0)
    return netlist


def _statement(netlist, statement, cells):
    if not statement:
        return
    keyword = statement[0][1]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
        rest = statement[1:]
        width = None
        if rest and rest[0][1] == "wire":
            rest = rest[1:]
        if rest and rest[0][1] == "[":
            close = next(index for index, item in enumerate(rest) if item[1] == "]")
            high, low = "".join(item[1] for item in rest[1:close]).split(":")
            width = (int(high), int(low))
            rest = rest[close + 1:]
        for kind, value in rest:
            if value == ",":
                continue
            if width is not None:
                netlist.widths[value] = width
            if keyword in ("input", "output", "inout"):
                netlist.ports[value] = keyword
        return
    if keyword == "assign":
        equals = next(index for index, item in enumerate(statement) if item[1] == "=")
        left = _expression_bits(netlist, statement[1:equals])
        right = _expression_bits(netlist, statement[equals + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(item[1] for item in statement)}")
        for target, source in zip(left, right):
            netlist.aliases[target] = source
        return
    if keyword in ("timeunit", "timeprecision", "`timescale"):
        return
    cell_name = keyword
    if cell_name not in cells:
        raise NetlistError(f"cell {cell_name} is in no Liberty file")
    position = 1
    if statement[position][1] == "#":
        raise NetlistError(f"parameters on an instance of {cell_name}")
    instance = Instance(statement[position][1], cell_name)
    position += 1
    if statement[position][1] != "(":
        raise NetlistError(f"unparsed instance of {cell_name}")
    position += 1
    while position < len(statement) and statement[position][1] != ")":
        if statement[position][1] == ",":
            position += 1
            continue
        if statement[position][1] != ".":
            raise NetlistError(f"connection by order in {instance.name}")
        pin = statement[position + 1][1]
        depth = 0
        start = position + 3
        end = start
        while True:
            value = statement[end][1]
            if value == "(":
                depth += 1
            elif value == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        instance.pins[pin] = _expression_bits(netlist, statement[start:end])
        position = end + 1
    netlist.instances[instance.name] = instance
