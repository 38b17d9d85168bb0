import argparse
import gzip
import itertools
import json
import random
import re
import sys
import time
from pathlib import Path


class PatchError(Exception):
    pass


# liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_expression(text):
    tokens = []
    for name, constant, operator in EXPRESSION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", int(constant)))
        elif operator.strip():
            tokens.append(("operator", operator))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else (None, None)

    def parse_or():
        terms = [parse_and()]
        while peek() in (("operator", "+"), ("operator", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("|", terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            kind, value = peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                take()
            elif not (kind in ("name", "constant") or (kind, value) in (("operator", "("), ("operator", "!"))):
                break
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ("operator", "^"):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def parse_unary():
        if peek() == ("operator", "!"):
            take()
            return ("!", parse_unary())
        kind, value = take()
        if (kind, value) == ("operator", "("):
            node = parse_or()
            if take() != ("operator", ")"):
                raise PatchError(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "constant":
            node = ("const", value)
        else:
            raise PatchError(f"cannot read function '{text}'")
        while peek() == ("operator", "'"):
            take()
            node = ("!", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise PatchError(f"cannot read function '{text}'")
    return node


def to_python(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "!":
        return f"(M ^ {to_python(node[1], names)})"
    joiner = {"&": " & ", "|": " | ", "^": " ^ "}[kind]
    return "(" + joiner.join(to_python(term, names) for term in node[1]) + ")"


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.buses = set()
        self.clocks = set()
        self.state = None
        self.next_state = None
        self.flop_attributes = {}
        self.asynchronous = False
        self.enable_pins = []
        self.latch = False

    @property
    def kind(self):
        if self.enable_pins:
            return "gate"
        if self.state:
            return "flop"
        if self.buses or None in self.outputs.values():
            return "macro"
        return "logic"


CELL_START = re.compile(r'(?m)^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
CELL_ITEM = re.compile(
    r'\b(pin|bus|ff|latch|statetable)\s*\(\s*"?([^)"]*)"?\s*\)'
    r'|\b(direction|function|next_state|clear|preset|clock|clock_gate_enable_pin|clock_gate_test_pin)'
    r'\s*:\s*("[^"]*"|[^;\n]+)\s*;')


def read_liberty(directory, wanted):
    files = sorted(path for path in Path(directory).iterdir()
                   if re.search(r"\.lib(\.gz)?$", path.name)
                   and not re.search(r"_(TT|FF)_|SRAM", path.name))
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[start.end():end])
    return cells


def read_cell(name, text):
    cell = Cell(name)
    group = None
    attributes = {}
    pins = []
    for match in CELL_ITEM.finditer(text):
        if match.group(1):
            group = (match.group(1), match.group(2).strip())
            attributes = {}
            if group[0] in ("pin", "bus"):
                pins.append((group, attributes))
            elif group[0] == "ff":
                cell.state = [part.strip() for part in group[1].split(",")]
                cell.flop_attributes = attributes
            elif group[0] == "latch":
                cell.latch = True
            continue
        attributes[match.group(3)] = match.group(4).strip().strip('"')
    for (kind, pin), values in pins:
        if kind == "bus":
            cell.buses.add(pin)
        direction = values.get("direction")
        if direction == "input":
            cell.inputs.add(pin)
        elif direction == "output" and "function" in values:
            cell.outputs[pin] = parse_expression(values["function"])
        elif direction == "output":
            cell.outputs[pin] = None
        if values.get("clock") == "true":
            cell.clocks.add(pin)
        if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true":
            cell.enable_pins.append(pin)
    if cell.state:
        cell.next_state = parse_expression(cell.flop_attributes["next_state"])
        cell.asynchronous = "clear" in cell.flop_attributes or "preset" in cell.flop_attributes
    return cell


# structural verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def def_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []
        tokens = VERILOG_TOKEN.findall(COMMENTS.sub(" ", Path(path).read_text()))
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: unexpected end of the netlist")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise PatchError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.name = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                if "module" in self.tokens[self.position:]:
                    raise PatchError(f"{self.path} holds more than one module; only flat netlists are read")
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    raise PatchError(f"{self.path}: assignment of {len(source)} bits to {len(target)}")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = def_name(self.take())
            if width:
                self.buses[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            try:
                number = int(value[1:].replace("_", ""), base)
            except ValueError:
                raise PatchError(f"{self.path}: constant {token} has unknown bits") from None
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = def_name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, cell):
        name = def_name(self.take())
        self.take("(")
        connections = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise PatchError(f"{self.path}: instance {name} connects by order, not by name")
            pin = self.take()
            self.take("(")
            if self.peek() == ")":
                self.take()
                continue
            connections[pin] = self.expression()
            self.take(")")
        self.take(";")
        self.instances.append((name, cell, connections))


def read_def_nets(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                names.add(line.split()[1])
    if not names:
        raise PatchError(f"{path} has no NETS section")
    return names


# designs for simulation

SPARE = re.compile(r"spare_\d\d_")

ASSIGN = Cell("assign")
ASSIGN.inputs.add("A")
ASSIGN.outputs["Y"] = ("var", "A")


# one netlist as straight-line code over bit-parallel words
class Design:
    def __init__(self, netlist, cells, label, constants):
        self.label = label
        self.netlist = netlist
        self.slots = {}
        self.free = {}
        self.points = {}
        self.targets = {}
        self.drivers = {}
        self.gates = {}
        self.level = {}
        self.floating = []
        self.constants = constants
        self.cells = cells
        self.build()

    def slot(self, net):
        if net not in self.slots:
            self.slots[net] = len(self.slots)
        return self.slots[net]

    def variable(self, name):
        if name not in self.free:
            self.free[name] = self.slot(("free", name))
        return self.free[name]

    def build(self):
        netlist = self.netlist
        cells = self.cells
        missing = sorted({cell for _, cell, connections in netlist.instances
                          if cell not in cells and connections})
        if missing:
            raise PatchError(f"{netlist.path}: no Liberty function for {', '.join(missing[:8])}")

        # drivers of every net
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drivers[bit] = ("port", bit)
        instances = {}
        members = list(netlist.instances)
        members += [(f"assign {target}", "assign", {"A": [source], "Y": [target]})
                    for target, source in netlist.aliases]
        for name, cell_name, connections in members:
            cell = ASSIGN if cell_name == "assign" else cells.get(cell_name)
            if cell is None or not (cell.outputs or cell.inputs):
                continue
            if cell.latch or cell.asynchronous:
                raise PatchError(f"{name}: {cell_name} is a latch or has an asynchronous clear or preset")
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif len(bits) != 1:
                    raise PatchError(f"{name}.{pin} carries {len(bits)} bits")
                else:
                    pins[pin] = bits[0]
            instances[name] = (cell, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.drivers:
                        raise PatchError(f"{net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
        self.instances = instances
        code = []

        def value(net):
            if net in ("1'b0", "1'b1"):
                return "M" if net.endswith("1") else "0"
            if net not in self.drivers:
                self.floating.append(net)
                return f"v[{self.variable(('undriven', self.label, net))}]"
            return f"v[{self.slot(net)}]"

        # free variables
        for port, direction in netlist.ports.items():
            if direction != "input":
                continue
            for bit in netlist.bits(port):
                if bit in self.constants:
                    code.append(f"v[{self.slot(bit)}] = {'M' if self.constants[bit] else '0'}")
                else:
                    code.append(f"v[{self.slot(bit)}] = v[{self.variable(('port', bit))}]")
                self.level[bit] = 0
        logic = {}
        for name, (cell, pins) in instances.items():
            if cell.kind == "logic":
                logic[name] = (cell, pins)
            else:
                self.sequential(name, cell, pins, code)

        # combinational cells in topological order
        pending = {}
        waiting = {}
        for name, (cell, pins) in logic.items():
            inputs = {net for pin, net in pins.items() if pin in cell.inputs
                      and self.drivers.get(net, ("port",))[0] in logic}
            pending[name] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(name)
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            cell, pins = logic[name]
            names = {pin: value(net) for pin, net in pins.items() if pin in cell.inputs}
            for pin in cell.inputs:
                if pin not in names:
                    self.floating.append(f"{name}/{pin}")
                    names[pin] = f"v[{self.variable(('floating', self.label, name, pin))}]"
            depth = 1 + max((self.level.get(net, 0) for pin, net in pins.items() if pin in cell.inputs), default=0)
            for pin, function in cell.outputs.items():
                net = pins.get(pin)
                if net is None:
                    continue
                if function is None:
                    raise PatchError(f"{name}: {cell.name}.{pin} has no function")
                code.append(f"v[{self.slot(net)}] = {to_python(function, names)}")
                self.gates[net] = (name, pin)
                self.level[net] = depth
                for reader in waiting.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
        stuck = sorted(name for name, count in pending.items() if count > 0)
        if stuck:
            raise PatchError(f"{netlist.path}: combinational loop through {', '.join(stuck[:5])}")

        # compare points after the logic
        for name, (cell, pins) in instances.items():
            if cell.kind != "logic":
                self.compare_point(name, cell, pins, code, value)
        for port, direction in netlist.ports.items():
            if direction != "output":
                continue
            for bit in netlist.bits(port):
                if bit in self.drivers:
                    key = ("port", bit)
                    code.append(f"v[{self.slot(('point', key))}] = {value(bit)}")
                    self.points[key] = self.slots[("point", key)]
        source = "def simulate(v, M):\n" + "".join(f"    {line}\n" for line in code) + "    return v\n"
        scope = {}
        exec(compile(source, f"<{self.label}>", "exec"), scope)
        self.simulate_code = scope["simulate"]

    def sequential(self, name, cell, pins, code):
        kind = cell.kind
        if kind == "flop":
            if SPARE.match(name):
                key = ("spare", name)
            else:
                key = ("reg", name)
            state = f"v[{self.variable(key)}]"
            polarity = self.polarity(cell, name)
            stored = f"(M ^ {state})" if polarity else state
            names = {cell.state[0]: stored, cell.state[1]: f"(M ^ {stored})"}
        elif kind == "gate":
            names = {}
        for pin, function in cell.outputs.items():
            for net_pin, net in pins.items():
                if net_pin.split("[")[0] != pin:
                    continue
                if kind == "flop":
                    code.append(f"v[{self.slot(net)}] = {to_python(function, names)}")
                elif kind == "gate":
                    code.append(f"v[{self.slot(net)}] = v[{self.variable(('gate', name))}]")
                else:
                    code.append(f"v[{self.slot(net)}] = v[{self.variable(('macro', name, net_pin))}]")
                self.level[net] = 0

    def polarity(self, cell, name):
        inputs = {pin: 0 for pin in cell.inputs}
        if "D" not in inputs:
            raise PatchError(f"{name}: {cell.name} has no D pin")
        samples = []
        for data in (0, 1):
            inputs["D"] = data
            samples.append(evaluate(cell.next_state, inputs))
        if samples == [0, 1]:
            return 0
        if samples == [1, 0]:
            return 1
        raise PatchError(f"{name}: {cell.name} does not capture D with its test pins low")

    def compare_point(self, name, cell, pins, code, value):
        kind = cell.kind
        if kind == "flop":
            if SPARE.match(name):
                return
            names = {pin: value(pins[pin]) if pin in pins else "0" for pin in cell.inputs}
            polarity = self.polarity(cell, name)
            function = to_python(cell.next_state, names)
            key = ("reg", name)
            code.append(f"v[{self.slot(('point', key))}] = {'(M ^ ' + function + ')' if polarity else function}")
            self.points[key] = self.slots[("point", key)]
            if "D" in pins:
                self.targets[key] = (name, "D", pins["D"])
        elif kind == "gate":
            terms = [value(pins[pin]) for pin in cell.enable_pins if pin in pins]
            key = ("gate", name)
            code.append(f"v[{self.slot(('point', key))}] = {' | '.join(terms) if terms else '0'}")
            self.points[key] = self.slots[("point", key)]
            enable = [pin for pin in cell.enable_pins if pin in pins]
            if enable:
                self.targets[key] = (name, enable[0], pins[enable[0]])
        else:
            for pin, net in pins.items():
                if pin.split("[")[0] in cell.inputs and pin.split("[")[0] not in cell.clocks:
                    key = ("macro", name, pin)
                    code.append(f"v[{self.slot(('point', key))}] = {value(net)}")
                    self.points[key] = self.slots[("point", key)]

    def run(self, assignment, mask):
        values = [0] * len(self.slots)
        for name, slot in self.free.items():
            values[slot] = assignment(name)
        return self.simulate_code(values, mask)


def evaluate(node, inputs):
    kind = node[0]
    if kind == "var":
        return inputs[node[1]]
    if kind == "const":
        return node[1]
    if kind == "!":
        return 1 - evaluate(node[1], inputs)
    values = [evaluate(term, inputs) for term in node[1]]
    if kind == "&":
        return int(all(values))
    if kind == "|":
        return int(any(values))
    return sum(values) & 1


# random vectors

# Uniform vectors almost never decode a wide field to one value (a 12-bit register address to 0, say), so
# the words come in segments where most bits are 0, most are 1, or either, each variable drawing its own.
class Vectors:
    SEGMENT = 512
    DENSITIES = ["half", "half", "low", "high", "low", "high", "mixed", "quarter"]

    def __init__(self, seed, width):
        self.seed = seed
        self.width = width
        self.mask = (1 << width) - 1
        self.cache = {}

    def word(self, generator, density):
        bits = self.SEGMENT
        if density == "mixed":
            density = generator.choice(["low", "high", "half"])
        if density == "half":
            return generator.getrandbits(bits)
        if density == "quarter":
            return generator.getrandbits(bits) & generator.getrandbits(bits)
        value = generator.getrandbits(bits) & generator.getrandbits(bits) & generator.getrandbits(bits) \
            & generator.getrandbits(bits)
        return value if density == "low" else value ^ ((1 << bits) - 1)

    def __call__(self, name):
        if name not in self.cache:
            generator = random.Random(f"{self.seed}/{name}")
            value = 0
            for index in range(self.width // self.SEGMENT):
                density = self.DENSITIES[index % len(self.DENSITIES)]
                value |= self.word(generator, density) << (index * self.SEGMENT)
            self.cache[name] = value
        return self.cache[name]


# patch logic over the cut nets

# two-input logic over nets of the final netlist
class Logic:
    def __init__(self):
        self.nodes = []
        self.index = {}
        self.inputs = {}

    def make(self, kind, *arguments):
        if kind == "not":
            (a,) = arguments
            node = self.nodes[a]
            if node[0] == "not":
                return node[1]
            if node[0] == "const":
                return self.const(1 - node[1])
        elif kind in ("and", "or", "xor"):
            a, b = sorted(arguments)
            constants = [self.nodes[x][1] if self.nodes[x][0] == "const" else None for x in (a, b)]
            for constant, other in ((constants[0], b), (constants[1], a)):
                if constant is None:
                    continue
                if kind == "and":
                    return other if constant else self.const(0)
                if kind == "or":
                    return self.const(1) if constant else other
                return self.make("not", other) if constant else other
            if a == b:
                return self.const(0) if kind == "xor" else a
            if self.nodes[a] == ("not", b) or self.nodes[b] == ("not", a):
                return {"and": self.const(0), "or": self.const(1), "xor": self.const(1)}[kind]
            arguments = (a, b)
        key = (kind,) + tuple(arguments)
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]

    def const(self, value):
        return self.make("const", value)

    def net(self, name):
        if name not in self.inputs:
            self.inputs[name] = self.make("in", name)
        return self.inputs[name]

    def tree(self, kind, terms):
        if len(terms) == 1:
            return terms[0]
        middle = len(terms) // 2
        return self.make(kind, self.tree(kind, terms[:middle]), self.tree(kind, terms[middle:]))

    def from_function(self, node, names):
        kind = node[0]
        if kind == "var":
            return names[node[1]]
        if kind == "const":
            return self.const(node[1])
        if kind == "!":
            return self.make("not", self.from_function(node[1], names))
        terms = [self.from_function(term, names) for term in node[1]]
        return self.tree({"&": "and", "|": "or", "^": "xor"}[kind], terms)

    def support(self, root):
        found = set()
        seen = set()
        stack = [root]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            entry = self.nodes[node]
            if entry[0] == "in":
                found.add(entry[1])
            elif entry[0] != "const":
                stack.extend(entry[1:])
        return sorted(found)

    def table(self, root, order):
        size = 1 << len(order)
        full = (1 << size) - 1
        patterns = {name: variable_pattern(index, len(order)) for index, name in enumerate(order)}
        memo = {}

        def walk(node):
            if node in memo:
                return memo[node]
            entry = self.nodes[node]
            if entry[0] == "in":
                result = patterns[entry[1]]
            elif entry[0] == "const":
                result = full if entry[1] else 0
            elif entry[0] == "not":
                result = full ^ walk(entry[1])
            elif entry[0] == "and":
                result = walk(entry[1]) & walk(entry[2])
            elif entry[0] == "or":
                result = walk(entry[1]) | walk(entry[2])
            else:
                result = walk(entry[1]) ^ walk(entry[2])
            memo[node] = result
            return result

        return walk(root)

    def from_cover(self, cover, order):
        terms = []
        for cube in cover:
            literals = [self.net(order[index]) if value else self.make("not", self.net(order[index]))
                        for index, value in sorted(cube.items())]
            terms.append(self.tree("and", literals) if literals else self.const(1))
        return self.tree("or", terms) if terms else self.const(0)


def variable_pattern(index, count):
    size = 1 << count
    block = 1 << index
    unit = ((1 << block) - 1) << block
    pattern = 0
    for start in range(0, size, 2 * block):
        pattern |= unit << start
    return pattern


def cofactors(table, index, count):
    pattern = variable_pattern(index, count)
    shift = 1 << index
    high = table & pattern
    low = table & ~pattern & ((1 << (1 << count)) - 1)
    return low | (low << shift), high | (high >> shift)


# irredundant sum of products between two tables (Minato-Morreale)
def isop(lower, upper, count):
    full = (1 << (1 << count)) - 1
    if lower == 0:
        return [], 0
    if upper == full:
        return [{}], full
    for index in reversed(range(count)):
        low_0, low_1 = cofactors(lower, index, count)
        up_0, up_1 = cofactors(upper, index, count)
        if low_0 != low_1 or up_0 != up_1:
            break
    pattern = variable_pattern(index, count)
    cover_0, table_0 = isop(low_0 & ~up_1 & full, up_0, count)
    cover_1, table_1 = isop(low_1 & ~up_0 & full, up_1, count)
    rest = (low_0 & ~table_0 & full) | (low_1 & ~table_1 & full)
    cover_2, table_2 = isop(rest, up_0 & up_1, count)
    cover = [{**cube, index: 0} for cube in cover_0] + [{**cube, index: 1} for cube in cover_1] + cover_2
    table = (table_0 & ~pattern & full) | (table_1 & pattern) | table_2
    return cover, table


# mapping onto the spare kinds

SPARE_CELLS = {
    "inv": ("INVx1_ASAP7_75t_R", ["A"]),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"]),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"]),
    "aoi21": ("AOI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "oai21": ("OAI21x1_ASAP7_75t_R", ["A1", "A2", "B"]),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"]),
    "buf": ("BUFx2_ASAP7_75t_R", ["A"]),
}
SPARES_PER_GROUP = {"inv": 2, "nand2": 2, "nor2": 2, "aoi21": 1, "oai21": 1, "xor2": 1, "buf": 1}
GROUPS = 50
UNMAPPED = (10 ** 9, 10 ** 9)


class Mapper:
    def __init__(self, logic, complement):
        self.logic = logic
        self.complement = complement
        self.complements = {}
        self.shared = {}
        self.direct_memo = {}
        self.best_memo = {}

    def share(self, shared):
        self.shared = shared
        self.direct_memo = {}
        self.best_memo = {}

    def literal(self, node, polarity):
        entry = self.logic.nodes[node]
        while entry[0] == "not":
            node, polarity = entry[1], 1 - polarity
            entry = self.logic.nodes[node]
        return node, polarity

    def split(self, literal, kind):
        node, polarity = literal
        entry = self.logic.nodes[node]
        if entry[0] not in ("and", "or", "xor"):
            return None
        a, b = entry[1], entry[2]
        if entry[0] == "xor":
            return (self.literal(a, polarity), self.literal(b, 1)) if kind == "xor" else None
        if (entry[0], polarity) == (kind, 1):
            return self.literal(a, 1), self.literal(b, 1)
        if entry[0] != kind and kind != "xor" and polarity == 0:
            return self.literal(a, 0), self.literal(b, 0)
        return None

    def cost(self, kind, children):
        costs = [self.best(child)[0] for child in children]
        if any(cost == UNMAPPED for cost in costs):
            return UNMAPPED, None
        return (1 + sum(cost[0] for cost in costs), 1 + max((cost[1] for cost in costs), default=0)), \
            (kind, children)

    def direct(self, literal):
        if literal in self.direct_memo:
            return self.direct_memo[literal]
        node, polarity = literal
        entry = self.logic.nodes[node]
        options = []
        if entry[0] == "in":
            if polarity:
                options.append(((0, 0), ("net", entry[1])))
            else:
                if entry[1] not in self.complements:
                    self.complements[entry[1]] = self.complement(entry[1])
                other = self.complements[entry[1]]
                if other:
                    options.append(((0, 0), ("net", other)))
        elif entry[0] == "const":
            if (entry[1] if polarity else 1 - entry[1]) == 0:
                options.append(((0, 0), ("zero",)))
        else:
            inverse = (node, 1 - polarity)
            flip = lambda item: (item[0], 1 - item[1])
            parts = self.split(literal, "and")
            if parts:
                options.append(self.cost("nor2", [flip(parts[0]), flip(parts[1])]))
            parts = self.split(inverse, "and")
            if parts:
                options.append(self.cost("nand2", list(parts)))
                for first, second in (parts, parts[::-1]):
                    inner = self.split(first, "or")
                    if inner:
                        options.append(self.cost("oai21", [inner[0], inner[1], second]))
            parts = self.split(literal, "or")
            if parts:
                options.append(self.cost("nand2", [flip(parts[0]), flip(parts[1])]))
            parts = self.split(inverse, "or")
            if parts:
                options.append(self.cost("nor2", list(parts)))
                for first, second in (parts, parts[::-1]):
                    inner = self.split(first, "and")
                    if inner:
                        options.append(self.cost("aoi21", [inner[0], inner[1], second]))
            parts = self.split(literal, "xor")
            if parts:
                options.append(self.cost("xor2", list(parts)))
                options.append(self.cost("xor2", [flip(parts[0]), flip(parts[1])]))
        result = min(options, key=lambda option: option[0]) if options else (UNMAPPED, None)
        self.direct_memo[literal] = result
        return result

    def best(self, literal):
        literal = self.literal(*literal)
        if literal in self.shared:
            signal, depth = self.shared[literal]
            return (0, depth), ("built", signal)
        if literal in self.best_memo:
            return self.best_memo[literal]
        own = self.direct(literal)
        inverse = self.direct((literal[0], 1 - literal[1]))
        if inverse[0] != UNMAPPED and (inverse[0][0] + 1, inverse[0][1] + 1) < own[0]:
            own = ((inverse[0][0] + 1, inverse[0][1] + 1), ("inv", [(literal[0], 1 - literal[1])]))
        self.best_memo[literal] = own
        return own


# spare gates for one or more registers, shared where they can be
class Patch:
    def __init__(self, mapper, prefix="eco_"):
        self.mapper = mapper
        self.prefix = prefix
        self.gates = []
        self.index = {}
        self.built = {}
        self.depths = {}
        mapper.share({})

    def add(self, literal):
        signal = self.build(literal)
        self.mapper.share({literal: (signal, self.depths.get(signal, 0)) for literal, signal in self.built.items()})
        return signal

    def build(self, literal):
        literal = self.mapper.literal(*literal)
        if literal in self.built:
            return self.built[literal]
        cost, plan = self.mapper.best(literal)
        if plan is None:
            raise PatchError("a patch function cannot be put together from the spare kinds")
        if plan[0] in ("net", "built"):
            signal = plan[1]
        elif plan[0] == "zero":
            signal = "0"
        else:
            kind, children = plan
            inputs = [self.build(child) for child in children]
            if kind in ("nand2", "nor2", "xor2"):
                inputs.sort()
            elif kind in ("aoi21", "oai21"):
                inputs = sorted(inputs[:2]) + inputs[2:]
            key = (kind, tuple(inputs))
            if key not in self.index:
                output = f"{self.prefix}net_{len(self.gates)}"
                self.index[key] = output
                self.gates.append({"id": f"{self.prefix[4:]}g{len(self.gates)}", "kind": kind,
                                   "pins": dict(zip(SPARE_CELLS[kind][1], inputs)), "output": output})
                self.depths[output] = 1 + max(self.depths.get(signal, 0) for signal in inputs)
            signal = self.index[key]
        self.built[literal] = signal
        return signal

    def depth(self, signal):
        return self.depths.get(signal, 0)

    def inputs(self, signal):
        by_output = {gate["output"]: gate for gate in self.gates}
        found = set()
        stack = [signal]
        while stack:
            name = stack.pop()
            if name in by_output:
                stack.extend(by_output[name]["pins"].values())
            else:
                found.add(name)
        return sorted(found)

    def cone(self, signal):
        by_output = {gate["output"]: gate for gate in self.gates}
        found = []
        stack = [signal]
        while stack:
            name = stack.pop()
            if name in by_output and by_output[name]["id"] not in found:
                found.append(by_output[name]["id"])
                stack.extend(by_output[name]["pins"].values())
        return sorted(found, key=lambda gate: int(gate[1:]))


def assemble(mapper, changed, nodes):
    orders = itertools.permutations(changed) if len(changed) <= 5 else [changed]
    best = None
    for order in orders:
        patch = Patch(mapper)
        signals = {key: patch.add((nodes[key], 1)) for key in order}
        score = (len(patch.gates), max(patch.depth(signal) for signal in signals.values()))
        if best is None or score < best[0]:
            best = (score, order)
    patch = Patch(mapper)
    signals = {key: patch.add((nodes[key], 1)) for key in best[1]}
    return patch, signals


# changed registers

def describe(key):
    if key[0] == "macro":
        return f"{key[1]}/{key[2]}"
    return key[1]


def compare_designs(design_a, design_b, skip_ports):
    points = {}
    unmatched = []
    for key in design_a.points.keys() | design_b.points.keys():
        if key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in skip_ports:
            continue
        if key not in design_a.points or key not in design_b.points:
            side = "final" if key in design_a.points else "new"
            unmatched.append(f"{key[0]} {describe(key)} (only in the {side} netlist)")
            continue
        points[key] = (design_a.points[key], design_b.points[key])
    if unmatched:
        raise PatchError(f"{len(unmatched)} unmatched compare points: " + "; ".join(sorted(unmatched)[:10]))
    return points


def simulate_rounds(design_a, design_b, points, seed, rounds, width, hook=None):
    differences = {}
    for round_index in range(rounds):
        vectors = Vectors(f"{seed}/{round_index}", width)
        values_a = design_a.run(vectors, vectors.mask)
        values_b = design_b.run(vectors, vectors.mask)
        for key, (slot_a, slot_b) in points.items():
            difference = values_a[slot_a] ^ values_b[slot_b]
            if difference:
                differences[key] = differences.get(key, 0) + difference.bit_count()
        if hook:
            hook(round_index, values_a, values_b)
    return differences


def fan_in(design, nets):
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        if net in design.gates:
            cell, pins = design.instances[design.gates[net][0]]
            stack.extend(pins[pin] for pin in cell.inputs if pin in pins)
    return found


class Samples:
    def __init__(self, design, nets, width):
        self.design = design
        self.width = width
        self.values = {net: 0 for net in nets if net in design.slots}
        self.full = 0

    def add(self, round_index, values):
        shift = round_index * self.width
        slots = self.design.slots
        for net in self.values:
            self.values[net] |= values[slots[net]] << shift
        self.full |= ((1 << self.width) - 1) << shift


# nets of the final netlist by sampled value, in either sense
class Index:
    def __init__(self, samples, level):
        self.full = samples.full
        self.values = samples.values
        self.by_value = {}
        for net, value in samples.values.items():
            if value in (0, self.full):
                continue
            for candidate, sense in ((value, 1), (self.full ^ value, 0)):
                rank = (1 - sense, level.get(net, 0), net)
                if candidate not in self.by_value or rank < self.by_value[candidate][0]:
                    self.by_value[candidate] = (rank, net, sense)

    def find(self, value):
        if value == 0:
            return ("const", 0)
        if value == self.full:
            return ("const", 1)
        if value in self.by_value:
            _, net, sense = self.by_value[value]
            return ("net", net, sense)
        return None

    def literal(self, logic, match):
        if match[0] == "const":
            return logic.const(match[1])
        node = logic.net(match[1])
        return node if match[2] else logic.make("not", node)


# candidate patches of one register

# accept, where given, may refuse a match that the samples offer, and the cone is then followed further back
def cut_cone(design_b, samples_b, index, target, logic, accept=None):
    nodes = {}
    cuts = {}
    replaced = set()

    def visit(net):
        if net in nodes:
            return nodes[net]
        if net in ("1'b0", "1'b1"):
            nodes[net] = logic.const(int(net[-1]))
            return nodes[net]
        match = index.find(samples_b.values[net])
        if match is not None and (accept is None or accept(net, match)):
            nodes[net] = index.literal(logic, match)
            if match[0] == "net":
                cuts[net] = (match[1], match[2])
            return nodes[net]
        if net not in design_b.gates:
            driver = design_b.drivers.get(net, ("nothing",))[0]
            raise PatchError(f"net {net} of the new netlist, driven by {driver}, has no counterpart in the final "
                             "netlist, so no spare cell can rebuild it")
        instance, pin = design_b.gates[net]
        cell, pins = design_b.instances[instance]
        names = {}
        for input_pin in sorted(cell.inputs):
            if input_pin not in pins:
                raise PatchError(f"{instance}/{input_pin} of the new netlist is unconnected")
            names[input_pin] = visit(pins[input_pin])
        replaced.add(instance)
        nodes[net] = logic.from_function(cell.outputs[pin], names)
        return nodes[net]

    return visit(target), cuts, replaced


# greedy OR of literals, each low wherever off is set, that together cover on
def cover(on, off, literals, limit, first=0):
    usable = [(net, value, sense) for net, value, sense in literals if not value & off]
    chosen = []
    rest = on
    while rest and len(chosen) < limit:
        scored = sorted(usable, key=lambda item: -(item[1] & rest).bit_count())
        pick = scored[first] if not chosen and first < len(scored) else scored[0] if scored else None
        if pick is None or not pick[1] & rest:
            return None
        chosen.append(pick)
        rest &= ~pick[1]
    return None if rest else [(net, sense) for net, _, sense in chosen]


# The target is sought as the register's present D net combined with a few divisor nets. Where the D net
# decides the target the divisors are free, so a fit on the samples is only a candidate until it is proven.
# Divisors come from the D net's own cone and the cut, because nets from anywhere in the block fit the few
# samples that matter by chance.
def resubstitutions(target, base, divisors, index, logic, limit=4, tries=3):
    full = index.full
    found = []
    values = [(net, index.values[net]) for net in sorted(divisors)
              if net in index.values and index.values[net] not in (0, full)]
    literals = [(net, value, 1) for net, value in values] + [(net, full ^ value, 0) for net, value in values]

    def node(net, sense):
        return logic.net(net) if sense else logic.make("not", logic.net(net))

    forms = [(None, "and", target, full & ~target)]
    base_value = index.values[base]
    for base_sense in (1, 0):
        value = base_value if base_sense else full ^ base_value
        if not target & ~value:
            forms.append(((base, base_sense), "and", target, value & ~target))
        if not value & ~target:
            forms.append(((base, base_sense), "or", target & ~value, full & ~target))
    for base_literal, form, on, off in forms:
        for first in range(tries):
            for inner in ("or", "and"):
                terms = cover(on, off, literals, limit, first) if inner == "or" else \
                    cover(off, on, literals, limit, first)
                if not terms:
                    continue
                nodes = [node(net, sense) for net, sense in terms]
                function = logic.tree("or", nodes) if inner == "or" else \
                    logic.make("not", logic.tree("or", nodes))
                if base_literal:
                    function = logic.make(form, node(*base_literal), function)
                if function not in found:
                    found.append(function)
    return found


# proof by reduced ordered BDDs

class Diagrams:
    def __init__(self, limit):
        self.limit = limit
        self.levels = {}
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.steps = 0

    def variable(self, name):
        if name not in self.levels:
            self.levels[name] = len(self.levels)
        return self.make(self.levels[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        if key not in self.unique:
            if len(self.nodes) >= self.limit:
                raise OverflowError
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.memo:
            return self.memo[key]
        self.steps += 1
        level = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        parts = []
        for side in (1, 2):
            parts.append(self.ite(*[self.nodes[x][side] if self.nodes[x][0] == level else x for x in (f, g, h)]))
        result = self.make(level, parts[0], parts[1])
        self.memo[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def function(self, node, names):
        kind = node[0]
        if kind == "var":
            return names[node[1]]
        if kind == "const":
            return node[1]
        if kind == "!":
            return self.negate(self.function(node[1], names))
        terms = [self.function(term, names) for term in node[1]]
        result = terms[0]
        for term in terms[1:]:
            if kind == "&":
                result = self.ite(result, term, 0)
            elif kind == "|":
                result = self.ite(result, 1, term)
            else:
                result = self.ite(result, self.negate(term), term)
        return result


# diagrams of one design's nets and compare points
class Prover:
    def __init__(self, diagrams, design):
        self.diagrams = diagrams
        self.design = design
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        diagrams = self.diagrams
        design = self.design
        driver = design.drivers.get(net)
        if driver is None:
            result = diagrams.variable(("undriven", design.label, net))
        elif driver[0] == "port":
            result = design.constants[net] if net in design.constants else diagrams.variable(("port", net))
        else:
            instance, pin = driver
            cell, pins = design.instances[instance]
            kind = cell.kind
            if kind == "logic":
                names = {}
                for input_pin in sorted(cell.inputs):
                    names[input_pin] = self.net(pins[input_pin]) if input_pin in pins else \
                        diagrams.variable(("floating", design.label, instance, input_pin))
                result = diagrams.function(cell.outputs[pin], names)
            elif kind == "flop":
                state = diagrams.variable(("spare" if SPARE.match(instance) else "reg", instance))
                stored = diagrams.negate(state) if design.polarity(cell, instance) else state
                result = diagrams.function(cell.outputs[pin], {cell.state[0]: stored,
                                                               cell.state[1]: diagrams.negate(stored)})
            elif kind == "gate":
                result = diagrams.variable(("gate", instance))
            else:
                result = diagrams.variable(("macro", instance, pin))
        self.memo[net] = result
        return result

    def point(self, key, override=None):
        diagrams = self.diagrams
        kind = key[0]
        if kind == "port":
            return self.net(key[1])
        cell, pins = self.design.instances[key[1]]

        def pin_value(pin):
            if override and pin in override:
                return override[pin]
            return self.net(pins[pin]) if pin in pins else 0

        if kind == "reg":
            result = diagrams.function(cell.next_state, {pin: pin_value(pin) for pin in sorted(cell.inputs)})
            return diagrams.negate(result) if self.design.polarity(cell, key[1]) else result
        if kind == "gate":
            result = 0
            for pin in cell.enable_pins:
                if pin in pins or (override and pin in override):
                    result = diagrams.ite(result, 1, pin_value(pin))
            return result
        return self.net(pins[key[2]])

    def logic(self, logic, node, memo):
        if node in memo:
            return memo[node]
        entry = logic.nodes[node]
        diagrams = self.diagrams
        if entry[0] == "in":
            result = self.net(entry[1])
        elif entry[0] == "const":
            result = entry[1]
        elif entry[0] == "not":
            result = diagrams.negate(self.logic(logic, entry[1], memo))
        else:
            a = self.logic(logic, entry[1], memo)
            b = self.logic(logic, entry[2], memo)
            if entry[0] == "and":
                result = diagrams.ite(a, b, 0)
            elif entry[0] == "or":
                result = diagrams.ite(a, 1, b)
            else:
                result = diagrams.ite(a, diagrams.negate(b), b)
        memo[node] = result
        return result


# True where equal, False where different, None past the node limit of a point
# The budget counts ITE steps, not seconds, so that a run gives the same figures on a busy machine.
def prove(design_a, design_b, keys, node_limit, budget=None, manager_limit=600000):
    outcome = {}
    spent = 0
    diagrams = None
    for key in keys:
        if budget is not None and spent + (diagrams.steps if diagrams else 0) > budget:
            break
        if diagrams is None or len(diagrams.nodes) > manager_limit:
            spent += diagrams.steps if diagrams else 0
            diagrams = Diagrams(0)
            left = Prover(diagrams, design_a)
            right = Prover(diagrams, design_b)
        diagrams.limit = len(diagrams.nodes) + node_limit
        try:
            outcome[key] = left.point(key) == right.point(key)
        except OverflowError:
            outcome[key] = None
            spent += diagrams.steps
            diagrams = None
    prove.steps = spent + (diagrams.steps if diagrams else 0)
    return outcome


def cone_level(design, key):
    if key[0] == "port":
        return design.level.get(key[1], 0)
    cell, pins = design.instances[key[1]]
    if key[0] == "macro":
        return design.level.get(pins[key[2]], 0)
    return max((design.level.get(pins[pin], 0) for pin in cell.inputs if pin in pins), default=0)


# main

def options():
    parser = argparse.ArgumentParser(description="Logic patch of a metal-only ECO onto spare cells")
    parser.add_argument("--final", required=True, help="netlist of the final layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new stepping")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--def", dest="def_path", help="DEF of the final layout, by default next to --final")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist-out", help="the final netlist with the patch, as Verilog")
    parser.add_argument("--constant", action="append", default=["scan_en=0"],
                        help="input port held in functional mode, as PORT=VALUE")
    # the synthesized netlist ties scan_out low, and the layout's scan chains drive it
    parser.add_argument("--skip-port", action="append", default=["scan_out"],
                        help="output port left out of the comparison")
    parser.add_argument("--seed", default="tomato-sra")
    parser.add_argument("--width", type=int, default=8192, help="vectors a simulation round")
    parser.add_argument("--find-rounds", type=int, default=8)
    parser.add_argument("--sample-rounds", type=int, default=4)
    parser.add_argument("--check-rounds", type=int, default=16)
    parser.add_argument("--proof-nodes", type=int, default=500000, help="BDD node limit at a changed register")
    parser.add_argument("--point-nodes", type=int, default=8000, help="BDD node limit at any other point")
    parser.add_argument("--proof-steps", type=int, default=12000000, help="BDD steps for the proof of other points")
    return parser.parse_args()


def log(message):
    print(f"eco: {message}", flush=True)


def main():
    arguments = options()
    if arguments.width % Vectors.SEGMENT:
        raise PatchError(f"--width must be a multiple of {Vectors.SEGMENT}")
    started = time.time()
    sys.setrecursionlimit(20000)

    final = Netlist(arguments.final)
    new = Netlist(arguments.new)
    wanted = {cell for _, cell, _ in final.instances + new.instances} | {cell for cell, _ in SPARE_CELLS.values()}
    cells = read_liberty(arguments.liberty_dir, wanted)
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    design_a = Design(final, cells, "final", constants)
    design_b = Design(new, cells, "new", constants)
    for design in (design_a, design_b):
        if design.floating:
            log(f"{design.netlist.path}: {len(design.floating)} undriven inputs, each a free variable "
                f"({', '.join(sorted(set(map(str, design.floating)))[:4])})")
    skip_ports = set(arguments.skip_port)
    points = compare_designs(design_a, design_b, skip_ports)
    registers = sum(1 for key in points if key[0] == "reg")
    spares = free_spares(final, cells)
    log(f"read in {time.time() - started:.1f} s: {len(final.instances)} and {len(new.instances)} instances, "
        f"{sum(spares.values())} free spare cells, {len(points)} compare points ({registers} registers)")

    # changed registers
    differences = simulate_rounds(design_a, design_b, points, f"{arguments.seed}/find", arguments.find_rounds,
                                  arguments.width)
    vectors_found = arguments.find_rounds * arguments.width
    changed = sorted(differences, key=describe)
    for key in changed:
        log(f"changed: {describe(key)} differs on {differences[key]} of {vectors_found} vectors")
    if not changed:
        raise PatchError(f"no register differs on {vectors_found} vectors, so there is nothing to patch")
    wrong = [key for key in changed if key not in design_a.targets or key not in design_b.targets]
    if wrong:
        raise PatchError("these points differ but are not register or clock gate inputs, so no spare rewiring "
                         "can serve them: " + ", ".join(describe(key) for key in wrong[:10]))

    # samples of the final nets and the new cones
    spare_nets = {net for net, driver in design_a.drivers.items() if SPARE.match(driver[0])}
    nets_a = [net for net in design_a.drivers if net not in spare_nets and not re.match(r"spare_\d\d_low$", net)]
    nets_b = fan_in(design_b, [design_b.targets[key][2] for key in changed])
    samples_a = Samples(design_a, nets_a, arguments.width)
    samples_b = Samples(design_b, nets_b, arguments.width)
    simulate_rounds(design_a, design_b, {}, f"{arguments.seed}/sample", arguments.sample_rounds, arguments.width,
                    hook=lambda index, a, b: (samples_a.add(index, a), samples_b.add(index, b)))
    index = Index(samples_a, design_a.level)

    def complement(name):
        match = index.find(index.full ^ index.values[name]) if name in index.values else None
        return match[1] if match and match[0] == "net" and match[2] else None

    # candidates, smallest first, each proven
    logic = Logic()
    mapper = Mapper(logic, complement)
    candidates = {}
    summary = {}
    for key in changed:
        target = design_b.targets[key][2]
        roots = []
        cuts, replaced, reason = {}, set(), None
        try:
            root, cuts, replaced = cut_cone(design_b, samples_b, index, target, logic)
        except PatchError as error:
            reason = str(error)
        else:
            roots.append((root, "cut"))
            order = logic.support(root)
            if len(order) <= 12:
                table = logic.table(root, order)
                full = (1 << (1 << len(order))) - 1
                for function, inverted in ((table, False), (full ^ table, True)):
                    node = logic.from_cover(isop(function, function, len(order))[0], order)
                    roots.append((logic.make("not", node) if inverted else node, "cut"))
        base = design_a.targets[key][2]
        if base in index.values:
            divisors = fan_in(design_a, [base]) | {name for name, _ in cuts.values()}
            roots += [(node, "resubstitution") for node in
                      resubstitutions(samples_b.values[target], base, divisors, index, logic)]
        ranked = []
        for position, (node, method) in enumerate(roots):
            if mapper.best((node, 1))[0] == UNMAPPED:
                continue
            trial = Patch(mapper)
            signal = trial.add((node, 1))
            ranked.append(((len(trial.gates), trial.depth(signal)), position, node, method))
        if not ranked:
            raise PatchError(f"{describe(key)}: no candidate patch, {reason or 'none maps onto the spare kinds'}")
        ranked.sort()

        diagrams = Diagrams(arguments.proof_nodes)
        verdicts = []
        try:
            right = Prover(diagrams, design_b).point(key)
            left = Prover(diagrams, design_a)
            memo = {}
            pin = design_a.targets[key][1]
            for cost, _, node, method in ranked:
                diagrams.limit = len(diagrams.nodes) + arguments.proof_nodes
                try:
                    verdict = left.point(key, {pin: left.logic(logic, node, memo)}) == right
                except OverflowError:
                    verdict = None
                verdicts.append(verdict)
        except OverflowError:
            verdicts = [None] * len(ranked)
        usable = [(verdict is not True, position) for position, verdict in enumerate(verdicts) if verdict is not False]
        if not usable:
            raise PatchError(f"{describe(key)}: each of the {len(ranked)} candidates differs from the new netlist")
        candidates[key] = [(ranked[position], verdicts[position]) for _, position in sorted(usable)]
        cut_gates = min((cost[0] for cost, _, _, method in ranked if method == "cut"), default=None)
        best, verdict = candidates[key][0]
        summary[key] = {"cut_nets": len(cuts), "cut_cells_replaced": len(replaced), "cut_gates": cut_gates,
                        "candidates": len(ranked), "disproven": verdicts.count(False)}
        cut = f"cut cone of {len(replaced)} cells at {len(cuts)} nets, {cut_gates} spare gates" if reason is None \
            else f"no cut ({reason})"
        log(f"{describe(key)}: {cut}; {len(ranked)} candidates, {verdicts.count(False)} disproven; chosen "
            f"{best[0][0]} gates, depth {best[0][1]}, by {best[3]}, {'proven' if verdict else 'not proven'}")

    def_path = arguments.def_path or str(Path(arguments.final).with_suffix(".def"))
    if not Path(def_path).exists():
        raise PatchError(f"no DEF at {def_path} to check the net names against (give --def)")
    def_nets = read_def_nets(def_path)

    # a layout without spares is held to the spare cell convention
    if spares:
        available, source = spares, "the layout has free"
    else:
        available = {kind: count * GROUPS for kind, count in SPARES_PER_GROUP.items()}
        source = f"{GROUPS} groups of spare cells hold"

    # patched netlist against the new one
    choice = {key: 0 for key in changed}
    while True:
        nodes = {key: candidates[key][choice[key]][0][2] for key in changed}
        patch, signals = assemble(mapper, changed, nodes)
        connect = []
        report = []
        for key in changed:
            (cost, _, node, method), _ = candidates[key][choice[key]]
            instance, pin, _ = design_a.targets[key]
            signal = signals[key]
            order = logic.support(node)
            connect.append({"instance": instance, "pin": pin, "net": signal})
            report.append(dict({"instance": instance, "pin": pin, "net": signal, "method": method,
                                "gates": patch.cone(signal), "depth": patch.depth(signal),
                                "inputs": patch.inputs(signal)},
                               **summary[key]))
            if len(order) <= 16:
                names = {name: logic.net(name) for name in order}
                for name in order:
                    if mapper.complements.get(name):
                        names[mapper.complements[name]] = logic.make("not", logic.net(name))
                mapped = patch_logic(patch, signal, logic, names)
                if logic.table(mapped, order) != logic.table(node, order):
                    raise PatchError(f"{describe(key)}: the mapped gates differ from the chosen function")
        usage = {}
        for gate in patch.gates:
            usage[gate["kind"]] = usage.get(gate["kind"], 0) + 1
        short = [f"{count} {kind} against {available.get(kind, 0)}" for kind, count in sorted(usage.items())
                 if count > available.get(kind, 0)]
        if short:
            raise PatchError(f"the patch needs more spare cells than {source}: {', '.join(short)}")
        named = {value for gate in patch.gates for value in gate["pins"].values()} | {item["net"] for item in connect}
        absent = sorted(name for name in named if name != "0" and not name.startswith("eco_net_")
                        and name not in def_nets)
        if absent:
            raise PatchError(f"nets not in {def_path}: {', '.join(absent[:10])}")

        patched = apply_patch(final, patch.gates, connect)
        design_p = Design(patched, cells, "patched", constants)
        points_p = compare_designs(design_p, design_b, skip_ports)
        proofs = prove(design_p, design_b, changed, arguments.proof_nodes)
        if any(proofs[key] is False for key in changed):
            mismatches = {}
        else:
            mismatches = simulate_rounds(design_p, design_b, points_p, f"{arguments.seed}/check",
                                         arguments.check_rounds, arguments.width)
        others = [key for key in mismatches if key not in changed]
        if others:
            raise PatchError("the patched netlist differs from the new netlist at points the patch does not "
                             "touch: " + ", ".join(describe(key) for key in sorted(others)[:10]))
        failed = [key for key in changed if proofs[key] is False or key in mismatches]
        if not failed:
            break
        for key in failed:
            log(f"{describe(key)}: candidate {choice[key] + 1} fails the check, next candidate")
            choice[key] += 1
            if choice[key] >= len(candidates[key]):
                raise PatchError(f"{describe(key)}: every candidate fails the check")

    # other points, as time allows
    remaining = sorted((key for key in points_p if key not in proofs),
                       key=lambda key: (cone_level(design_b, key), key))
    outcome = prove(design_p, design_b, remaining, arguments.point_nodes, arguments.proof_steps)
    disproven = [key for key, verdict in outcome.items() if verdict is False]
    if disproven:
        raise PatchError("the proof finds the patched netlist different from the new netlist, where simulation "
                         "did not, at " + ", ".join(describe(key) for key in disproven[:10]))
    proven_points = sum(1 for verdict in list(outcome.values()) + [proofs[key] for key in changed] if verdict)
    over_limit = sum(1 for verdict in outcome.values() if verdict is None)
    log(f"proof: {proven_points} of {len(points_p)} compare points proven in {prove.steps} steps, {over_limit} over "
        f"the node limit and {len(remaining) - len(outcome)} past the step budget")

    vectors_checked = arguments.check_rounds * arguments.width
    proven = [describe(key) for key in changed if proofs[key]]
    result = {
        "changed_registers": [design_a.targets[key][0] for key in changed],
        "gates": patch.gates,
        "connect": connect,
        "check": {
            "vectors": vectors_checked,
            "mismatches": sum(mismatches.values()),
            "method": "random simulation of the patched final netlist against the new netlist at every "
                      "compare point; BDD proof at every changed register and at other points as time allows",
            "points_compared": len(points_p),
            "points_mismatched": len(mismatches),
            "proven": proven,
            "not_proven": [describe(key) for key in changed if not proofs[key]],
            "points_proven": proven_points,
            "points_over_node_limit": over_limit,
            "points_past_step_budget": len(remaining) - len(outcome),
            "ports_not_compared": sorted(skip_ports),
            "constants": constants,
            "vectors_to_find_changes": vectors_found,
            "free_spares_in_layout": spares,
            "spare_kinds_used": usage,
        },
        "registers": report,
    }
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=2) + "\n")
    if arguments.netlist_out:
        write_patched(arguments.final, arguments.netlist_out, patch.gates, connect)
    for entry in report:
        log(f"{entry['instance']}/{entry['pin']} <- {entry['net']}: gates {', '.join(entry['gates']) or 'none'}, "
            f"depth {entry['depth']}, inputs {', '.join(entry['inputs'])}")
    log(f"{len(patch.gates)} spare gates ({', '.join(f'{count} {kind}' for kind, count in sorted(usage.items()))})")
    log(f"check: {vectors_checked} vectors at {len(points_p)} points, {sum(mismatches.values())} mismatches; "
        f"proven {len(proven)} of {len(changed)} changed registers")
    log(f"patch written to {arguments.out} in {time.time() - started:.1f} s")


def verilog_name(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if plain == name and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{plain} "


def verilog_net(name):
    return "1'b0" if name == "0" else verilog_name(name)


# the final netlist's text with the patch, so that other tools can read it
def write_patched(source, target, gates, connect):
    text = Path(source).read_text()
    for item in connect:
        header = re.search(re.escape(verilog_name(item["instance"])) + r"\s*\(", text)
        if not header:
            raise PatchError(f"{item['instance']} is not in {source}")
        end = text.index(";", header.end())
        pin = re.compile(r"\.\s*" + item["pin"] + r"\s*\(\s*([^()]*?)\s*\)")
        found = pin.search(text, header.end(), end)
        if not found:
            raise PatchError(f"{item['instance']} has no connection on {item['pin']} in {source}")
        text = text[:found.start(1)] + verilog_net(item["net"]) + text[found.end(1):]
    # new wires go ahead of every instance, because a strict reader refuses a net declared after its use
    wires = "".join(f" wire {gate['output']};\n" for gate in gates)
    cells = []
    for gate in gates:
        cell, pins = SPARE_CELLS[gate["kind"]]
        connections = [f".{pin}({verilog_net(gate['pins'][pin])})" for pin in pins] + [f".Y({gate['output']})"]
        cells.append(f" {cell} eco_{gate['id']} ({', '.join(connections)});\n")
    first_wire = re.search(r"^[ \t]*wire\b", text, re.M)
    if first_wire:
        start = first_wire.start()
    else:
        start = list(re.finditer(r"^[ \t]*(input|output|inout)\b[^;]*;[^\n]*\n", text, re.M))[-1].end()
    end = text.rindex("endmodule")
    Path(target).write_text(text[:start] + wires + text[start:end] + "".join(cells) + text[end:])


def free_spares(netlist, cells):
    read = set()
    outputs = {}
    for name, cell_name, connections in netlist.instances:
        cell = cells.get(cell_name)
        for pin, bits in connections.items():
            if cell and pin in cell.inputs:
                read.update(bits)
            elif SPARE.match(name) and cell and pin in cell.outputs:
                outputs[name] = bits
    free = {}
    for name, cell_name, _ in netlist.instances:
        match = re.match(r"spare_\d\d_([a-z0-9]+)_\d+$", name)
        if match and match.group(1) in SPARE_CELLS and not read.intersection(outputs.get(name, [])):
            free[match.group(1)] = free.get(match.group(1), 0) + 1
    return free


def patch_logic(patch, signal, logic, names):
    by_output = {gate["output"]: gate for gate in patch.gates}
    functions = {
        "inv": lambda a: logic.make("not", a),
        "buf": lambda a: a,
        "nand2": lambda a, b: logic.make("not", logic.make("and", a, b)),
        "nor2": lambda a, b: logic.make("not", logic.make("or", a, b)),
        "xor2": lambda a, b: logic.make("xor", a, b),
        "aoi21": lambda a1, a2, b: logic.make("not", logic.make("or", logic.make("and", a1, a2), b)),
        "oai21": lambda a1, a2, b: logic.make("not", logic.make("and", logic.make("or", a1, a2), b)),
    }

    def walk(name):
        if name == "0":
            return logic.const(0)
        if name in by_output:
            gate = by_output[name]
            return functions[gate["kind"]](*[walk(gate["pins"][pin]) for pin in SPARE_CELLS[gate["kind"]][1]])
        if name not in names:
            raise PatchError(f"the mapped gates read {name}, which the chosen function does not")
        return names[name]

    return walk(signal)


def apply_patch(netlist, gates, connect):
    patched = Netlist.__new__(Netlist)
    patched.path = f"{netlist.path} with the patch"
    patched.name = netlist.name
    patched.ports = netlist.ports
    patched.buses = netlist.buses
    patched.aliases = netlist.aliases
    moves = {(item["instance"], item["pin"]): item["net"] for item in connect}
    instances = []
    for name, cell, connections in netlist.instances:
        connections = dict(connections)
        for pin in connections:
            if (name, pin) in moves:
                net = moves.pop((name, pin))
                connections[pin] = ["1'b0" if net == "0" else net]
        instances.append((name, cell, connections))
    if moves:
        raise PatchError(f"no such pins in the final netlist: {sorted(moves)}")
    for gate in gates:
        cell, _ = SPARE_CELLS[gate["kind"]]
        connections = {pin: ["1'b0" if net == "0" else net] for pin, net in gate["pins"].items()}
        connections["Y"] = [gate["output"]]
        instances.append((f"eco_{gate['id']}", cell, connections))
    patched.instances = instances
    return patched


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
