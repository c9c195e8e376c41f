"""Structural Verilog netlists on ASAP7 Liberty, flattened for tracing."""

import glob
import gzip
import os
import re

PLATFORM_DIR = os.environ.get("PLATFORM_DIR") or os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM_DIR, "lib", "NLDM")

# Cells differ between threshold flavours only in their suffix, so one flavour
# gives the pins and functions of all three.
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

CONST0, CONST1, CONSTX = -1, -2, -3


class NetlistError(Exception):
    pass


def base_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t", cell)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.widths = {}
        self.functions = {}
        self.clock_gate = {}
        self.ff = None
        self.latch = None
        self.integrated_clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follower(self):
        """(input, inverting) for a buffer or inverter, else None."""
        if self.ff or self.latch or self.integrated_clock_gate:
            return None
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        pin = inputs[0]
        function = self.functions[outputs[0]]
        values = [evaluate(function, {pin: value}) for value in (0, 1)]
        if values == [0, 1]:
            return pin, False
        if values == [1, 0]:
            return pin, True
        return None

    def flop(self):
        """Output pin and its inversion against D and against SI, for an edge-triggered flop."""
        if not self.ff:
            return None
        outputs = [pin for pin in self.outputs() if pin in self.functions]
        if len(outputs) != 1:
            raise NetlistError(f"{self.name}: expected one flop output, found {outputs}")
        output = outputs[0]
        names = self.ff["vars"]

        def out(values):
            state = evaluate(self.ff["next_state"], values)
            return evaluate(self.functions[output], {names[0]: state, names[1]: 1 - state})

        result = {"output": output, "clock": self.ff["clocked_on"],
                  "async": bool(self.ff.get("clear") or self.ff.get("preset"))}
        if "D" in self.pins:
            base = {"SE": 0, "SI": 0}
            result["data_inverted"] = out(base | {"D": 0}) == 1 and out(base | {"D": 1}) == 0
        if "SI" in self.pins:
            base = {"SE": 1, "D": 0}
            low, high = out(base | {"SI": 0}), out(base | {"SI": 1})
            if low == high:
                raise NetlistError(f"{self.name}: SI does not reach {output} with SE high")
            result["scan_inverted"] = low == 1
        return result


TOKEN = re.compile(r"\s*(!|'|\*|&|\+|\||\^|\(|\)|[01]|[A-Za-z_][\w\[\]\.]*)")


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values (absent pins read 0)."""
    tokens = []
    position = 0
    text = expression.strip().strip('"')
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"cannot read Liberty function {expression!r}")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            value &= parse_not()
        return value

    def parse_not():
        if peek() == "!":
            take()
            return 1 - parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {expression!r}")
            return value
        if token in ("0", "1"):
            return int(token)
        return values.get(token, 0)

    value = parse_or()
    if index != len(tokens):
        raise NetlistError(f"cannot read Liberty function {expression!r}")
    return value


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch|type)\s*\(\s*\"?([^\")]*)\"?\s*\)"
    r"|\b(direction|function|clocked_on|next_state|clear|preset|bus_type|bit_from|bit_to"
    r"|clock_gate_clock_pin|clock_gate_out_pin|clock_gate_enable_pin|clock_gate_test_pin"
    r"|clock_gating_integrated_cell|enable|data_in)\s*:\s*(\"[^\"]*\"|[^;\n]*);")


def read_liberty(path, cells, base=False):
    """Pins, functions and state groups of every cell in one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    types = {}
    cell = pin = group = None
    type_name = None
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip()
            if kind == "cell":
                cell = Cell(base_name(name) if base else name)
                cells[cell.name] = cell
                pin = group = type_name = None
            elif kind == "type":
                type_name = name
                types[type_name] = {}
            elif kind in ("pin", "bus") and cell is not None:
                pin, group = name, None
                cell.pins.setdefault(pin, None)
                cell.widths.setdefault(pin, 1)
            elif kind in ("ff", "latch") and cell is not None:
                group = {"vars": [part.strip() for part in name.split(",")]}
                if kind == "ff":
                    cell.ff = group
                else:
                    cell.latch = group
            continue
        key, value = match.group(3), match.group(4).strip().strip('"')
        if cell is None:
            if type_name is not None and key in ("bit_from", "bit_to"):
                types[type_name][key] = int(value)
            continue
        if key == "clock_gating_integrated_cell":
            cell.integrated_clock_gate = True
        elif group is not None and key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
            group[key] = value
        elif pin is None:
            continue
        elif key == "direction":
            cell.pins[pin] = value
        elif key == "function":
            cell.functions[pin] = value
        elif key == "bus_type" and value in types:
            width = abs(types[value]["bit_from"] - types[value]["bit_to"]) + 1
            cell.widths[pin] = width
        elif key.startswith("clock_gate_") and value == "true":
            cell.clock_gate[key[len("clock_gate_"):-len("_pin")]] = pin


class Library:
    """Standard cells of the kit (one flavour, by base name) and macros on demand."""

    def __init__(self):
        self.cells = {}
        self.macros = {}
        files = []
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")))
            if not found:
                raise NetlistError(f"no {group} Liberty under {LIB_DIR}")
            files.append(found[0])
        files.append(os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"))
        for path in files:
            if not os.path.isfile(path):
                raise NetlistError(f"cannot read {path}")
            read_liberty(path, self.cells, base=True)

    def get(self, name):
        if VT_SUFFIX.search(name):
            return self.cells.get(base_name(name))
        if name not in self.macros:
            path = os.path.join(LIB_DIR, f"{name}.lib")
            found = {}
            if os.path.isfile(path):
                read_liberty(path, found)
            self.macros[name] = found.get(name)
        return self.macros[name]


# Verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped:
            tokens.append(("id", escaped[1:]))
        elif name:
            tokens.append(("id", name))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


def number_bits(text):
    """Bits of a sized constant, most significant first."""
    if "'" not in text:
        value = int(text)
        return [CONST1 if value >> bit & 1 else CONST0 for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit:
        for digit in digits:
            if digit in "xz?":
                bits.extend([CONSTX] * per_digit)
            else:
                value = int(digit, 16)
                bits.extend(CONST1 if value >> bit & 1 else CONST0 for bit in range(per_digit - 1, -1, -1))
    else:
        value = int(digits)
        bits = [CONST1 if value >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]
    bits = bits[-width:] if len(bits) >= width else [CONST0] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.bits = {}
        self.names = []
        self.assigns = []
        self.instances = []

    def declare(self, name, msb=None, lsb=None):
        if name in self.ranges and self.ranges[name] is not None:
            return
        self.ranges[name] = None if msb is None else (msb, lsb)
        for index in self.indices(name):
            self.local(name, index)

    def indices(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [None]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def local(self, name, index):
        key = (name, index)
        if key not in self.bits:
            self.bits[key] = len(self.names)
            self.names.append(key)
        return self.bits[key]

    def port_bits(self, name):
        return [self.local(name, index) for index in self.indices(name)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def error(self, message):
        near = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise NetlistError(f"{self.path}: {message} near '{near}'")

    def peek(self, offset=0):
        position = self.position + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            self.position -= 1
            self.error(f"expected '{value}'")

    def identifier(self):
        kind, value = self.take()
        if kind != "id":
            self.position -= 1
            self.error("expected a name")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "num" or "'" in value:
            self.position -= 1
            self.error("expected a number")
        return int(value)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value in ("`timescale",):
                continue
            else:
                self.position -= 1
                self.error("expected 'module'")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.error("ANSI port lists are not read")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            kind, value = self.peek()
            if value is None:
                self.error("missing 'endmodule'")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                self.assignment(module)
            elif kind == "id":
                self.instance(module)
            else:
                self.error("unexpected text")
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def span(self):
        if self.peek()[1] != "[":
            return None, None
        self.take()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        msb, lsb = self.span()
        while True:
            name = self.identifier()
            module.declare(name, msb, lsb)
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind in ("supply0", "supply1"):
                module.assigns.append(([module.local(name, None)], [CONST0 if kind == "supply0" else CONST1]))
            separator = self.take()[1]
            if separator == ";":
                break
            if separator != ",":
                self.position -= 1
                self.error("expected ',' or ';'")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            separator = self.take()[1]
            if separator == ";":
                break
            if separator != ",":
                self.position -= 1
                self.error("expected ',' or ';'")

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take()
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.position -= 1
                    self.error("expected ',' or '}'")
        if kind == "num":
            self.take()
            return number_bits(value)
        if kind == "id":
            name = self.take()[1]
            if name not in module.ranges:
                module.declare(name)
            if self.peek()[1] == "[":
                self.take()
                msb = self.integer()
                lsb = msb
                if self.peek()[1] == ":":
                    self.take()
                    lsb = self.integer()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                if module.ranges[name] is None:
                    self.error(f"{name} is not a vector")
                return [module.local(name, index) for index in range(msb, lsb + step, step)]
            return [module.local(name, index) for index in module.indices(name)]
        self.error("expected an expression")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.error("parameterised instances are not read")
        name = self.identifier()
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"instance {name} connects by position")
            self.take()
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        module.instances.append((name, cell, pins))


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"cannot read {path}")
    with open(path) as handle:
        tokens = tokenize(handle.read())
    return Parser(tokens, path).modules()


# Flattened design

class Design:
    """Leaf instances and nets of one top module, every hierarchy level flattened.

    Instance names join the hierarchy with '/'. A net is the root of a
    union-find over module bits; constants are the negative roots."""

    def __init__(self, modules, top, library, leaves=()):
        if top not in modules:
            raise NetlistError(f"module {top} not found")
        self.modules = modules
        self.library = library
        self.leaves = set(leaves)
        self.parent = []
        self.names = []
        self.instances = []
        self.pins = []
        self.top = modules[top]
        self.unknown = {}
        base = self._allocate(self.top, "")
        self.ports = {}
        for port in self.top.ports:
            self.ports[port] = (self.top.directions[port], self.top.ranges[port],
                                [base + local for local in self.top.port_bits(port)])
        self._elaborate(self.top, "", base)
        self._index()

    def _allocate(self, module, path):
        base = len(self.parent)
        self.parent.extend(range(base, base + len(module.names)))
        prefix = f"{path}/" if path else ""
        self.names.extend(f"{prefix}{name}" if index is None else f"{prefix}{name}[{index}]"
                          for name, index in module.names)
        return base

    def find(self, node):
        parent = self.parent
        root = node
        while root >= 0 and parent[root] != root:
            root = parent[root]
        while node >= 0 and node != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 0 and second < 0:
            raise NetlistError(f"constants {first} and {second} are joined")
        if first < 0:
            first, second = second, first
        self.parent[first] = second

    def _global(self, base, element):
        return element if element < 0 else base + element

    def _connect(self, base, bits, path, pin, width):
        bits = [self._global(base, element) for element in bits]
        if len(bits) != width:
            raise NetlistError(f"{path}: pin {pin} has {width} bits, {len(bits)} connected")
        return bits

    def _elaborate(self, module, path, base):
        for left, right in module.assigns:
            if len(left) != len(right):
                right = ([CONST0] * (len(left) - len(right)) + right)[-len(left):]
            for target, source in zip(left, right):
                self.union(self._global(base, target), self._global(base, source))
        prefix = f"{path}/" if path else ""
        for name, cell, pins in module.instances:
            full = prefix + name
            if cell in self.modules and cell not in self.leaves:
                child = self.modules[cell]
                child_base = self._allocate(child, full)
                for pin, bits in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{full}: {cell} has no port {pin}")
                    ports = child.port_bits(pin)
                    bits = self._connect(base, bits, full, pin, len(ports))
                    for port_bit, bit in zip(ports, bits):
                        self.union(child_base + port_bit, bit)
                self._elaborate(child, full, child_base)
                continue
            index = len(self.instances)
            self.instances.append((full, cell))
            library_cell = self.library.get(cell) if self.library else None
            for pin, bits in pins.items():
                if not bits:
                    continue
                if library_cell is not None:
                    if pin not in library_cell.pins:
                        raise NetlistError(f"{full}: {cell} has no pin {pin}")
                    width = library_cell.widths.get(pin, 1)
                    names = [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
                elif cell in self.modules:
                    child = self.modules[cell]
                    if pin not in child.directions:
                        raise NetlistError(f"{full}: {cell} has no port {pin}")
                    names = [pin if bit is None else f"{pin}[{bit}]" for bit in child.indices(pin)]
                else:
                    self.unknown.setdefault(cell, full)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                bits = self._connect(base, bits, full, pin, len(names))
                for pin_name, bit in zip(names, bits):
                    self.pins.append((bit, index, pin_name))

    def _index(self):
        self.net_pins = {}
        for bit, index, pin in self.pins:
            self.net_pins.setdefault(self.find(bit), []).append((index, pin))
        self.instance_pins = [dict() for _ in self.instances]
        for bit, index, pin in self.pins:
            self.instance_pins[index][pin] = self.find(bit)
        self.port_nets = {}
        for port, (direction, span, bits) in self.ports.items():
            for position, bit in enumerate(bits):
                index = None if span is None else (span[0] - position if span[0] >= span[1] else span[0] + position)
                self.port_nets.setdefault(self.find(bit), []).append((port, index, direction))
        del self.pins

    def port_net(self, port, index=None):
        direction, span, bits = self.ports[port]
        if span is None:
            return self.find(bits[0])
        msb, lsb = span
        position = msb - index if msb >= lsb else index - msb
        return self.find(bits[position])

    def port_width(self, port):
        if port not in self.ports:
            return 0
        span = self.ports[port][1]
        return 1 if span is None else abs(span[0] - span[1]) + 1

    def cell(self, index):
        return self.library.get(self.instances[index][1]) if self.library else None

    def direction(self, index, pin):
        """Pin direction, or None for a cell that is neither in Liberty nor a read module."""
        cell = self.cell(index)
        name = pin.split("[")[0]
        if cell is not None:
            return cell.pins.get(name)
        module = self.modules.get(self.instances[index][1])
        if module is not None:
            return module.directions.get(name)
        return None

    def net_name(self, net):
        return "constant" if net < 0 else self.names[net]

    def drivers(self, net):
        """Driving instance pins and input ports of a net, and pins of unknown direction."""
        found, unknown = [], []
        for index, pin in self.net_pins.get(net, []):
            direction = self.direction(index, pin)
            if direction in ("output", "inout"):
                found.append(("pin", index, pin))
            elif direction is None:
                unknown.append((index, pin))
        for port, bit, direction in self.port_nets.get(net, []):
            if direction in ("input", "inout"):
                found.append(("port", port, bit))
        return found, unknown

    def loads(self, net):
        found = []
        for index, pin in self.net_pins.get(net, []):
            if self.direction(index, pin) in ("input", "inout"):
                found.append(("pin", index, pin))
        for port, bit, direction in self.port_nets.get(net, []):
            if direction in ("output", "inout"):
                found.append(("port", port, bit))
        return found
