#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ZERO = "1'b0"
ONE = "1'b1"


class EcoError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# BOOLEAN FUNCTIONS
# Liberty binds inversion first, then XOR, then AND, then OR, so XOR is
# tighter than AND here, unlike in Python. The result is fully bracketed.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'*&+|^()]))")


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.rstrip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise EcoError(f"cannot read the function {self.text!r}")
            self.tokens.append(match.group(1) or match.group(2) or match.group(3))
            position = match.end()
        self.position = 0
        self.names = []

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        source = self.parse_or()
        if self.peek() is not None:
            raise EcoError(f"cannot read the function {self.text!r}")
        return source

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.parse_unary() + ")"
        source = self.parse_primary()
        while self.peek() == "'":
            self.take()
            source = "(~" + source + ")"
        return source

    def parse_primary(self):
        token = self.take()
        if token == "(":
            source = self.parse_or()
            if self.take() != ")":
                raise EcoError(f"unbalanced brackets in the function {self.text!r}")
            return source
        if token == "0":
            return "0"
        if token == "1":
            return "-1"
        if token is None or not (token[0].isalpha() or token[0] == "_"):
            raise EcoError(f"cannot read the function {self.text!r}")
        if token not in self.names:
            self.names.append(token)
        return f"p{self.names.index(token)}"


def compile_function(text):
    """Returns the pins that the function reads and a callable over bit vectors in that order."""
    parser = FunctionParser(text)
    source = parser.parse()
    arguments = ", ".join(f"p{index}" for index in range(len(parser.names)))
    return parser.names, eval(f"lambda {arguments}: {source}")


def function_names(text):
    parser = FunctionParser(text)
    parser.parse()
    return parser.names


# LIBRARY
class CellType:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind                # comb, tie, register, clock_gate, macro
        self.directions = {}
        self.functions = {}             # output pin: (argument pins, callable)
        self.clock_pins = set()
        self.data_pins = set()
        self.enable_pin = None
        self.buses = {}                 # macro bus: bit indices, most significant first


CELL_START = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
STORAGE = re.compile(r"\b(ff|latch|statetable)\s*\(")


def attribute(name, text):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def read_liberty(path, wanted, library, macro=False):
    text = read_text(path)
    starts = list(CELL_START.finditer(text))
    for index, start in enumerate(starts):
        name = start.group(1)
        if name not in wanted or name in library:
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        pins = list(PIN_START.finditer(body))
        storage = STORAGE.search(body)
        if macro:
            kind = "macro"
        elif "clock_gating_integrated_cell" in body[:pins[0].start() if pins else len(body)]:
            kind = "clock_gate"
        elif storage and storage.group(1) in ("ff", "latch"):
            kind = "register"
        elif storage:
            kind = "sequential"
        else:
            kind = "comb"
        cell = CellType(name, kind)
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = DIRECTION.search(pin_body)
            if not direction or direction.group(1) not in ("input", "output", "inout"):
                continue
            pin_name = pin.group(1)
            cell.directions[pin_name] = direction.group(1)
            function = FUNCTION.search(pin_body)
            if kind == "comb" and direction.group(1) == "output":
                if not function:
                    raise EcoError(f"{path}: output {pin_name} of {name} has no function")
                cell.functions[pin_name] = compile_function(function.group(1))
            if kind == "clock_gate":
                if re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                    cell.clock_pins.add(pin_name)
                if re.search(r"\bclock_gate_enable_pin\s*:\s*true", pin_body):
                    cell.enable_pin = pin_name
        if kind == "register":
            group = body[storage.start():]
            clock = attribute("clocked_on", group) or attribute("enable", group)
            data = attribute("next_state", group) or attribute("data_in", group)
            if clock is None or data is None:
                raise EcoError(f"{path}: cannot tell the clock and data pins of {name}")
            cell.clock_pins = set(function_names(clock))
            cell.data_pins = set(function_names(data))
        if kind == "comb" and not cell.functions:
            continue
        if kind == "comb" and all(not arguments for arguments, _ in cell.functions.values()):
            cell.kind = "tie"
        macro_buses(cell)
        library[name] = cell


def read_lef(path, wanted, library):
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                cell = CellType(fields[1], "macro") if fields[1] in wanted else None
            elif cell and fields[0] == "PIN":
                pin = fields[1]
            elif cell and pin and fields[0] == "DIRECTION":
                cell.directions[pin] = fields[1].lower()
            elif cell and fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == cell.name:
                    macro_buses(cell)
                    library[cell.name] = cell
                    cell = None


def macro_buses(cell):
    for pin in cell.directions:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            cell.buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for indices in cell.buses.values():
        indices.sort(reverse=True)


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*"
                           r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1")
NUMBER = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")
EMPTY_INSTANCE = re.compile(r"^[ \t]*[A-Za-z_\\][^\s(]*[ \t]+[^\s(]+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n", re.M)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}            # port: input, output or inout
        self.ranges = {}                # vector: (most significant, least significant)
        self.order = []                 # ports in declaration order
        self.assigns = []               # (target, source) expressions
        self.instances = []             # (cell, name, {pin: expression})


class VerilogParser:
    def __init__(self, path, skip_empty=False):
        self.path = path
        text = read_text(path)
        # Fillers and taps of a layout netlist connect nothing and make up
        # most of its lines, so they are dropped before the tokens are cut.
        if skip_empty:
            text = EMPTY_INSTANCE.sub("", text)
        text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("`"))
        self.tokens = [token for token in VERILOG_TOKEN.findall(text)
                       if not token.startswith(("//", "/*", "(*"))]
        self.position = 0

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise EcoError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.position -= 1
            self.fail(f"expected '{token}'")

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not (token[0].isalpha() or token[0] == "_"):
            self.position -= 1
            self.fail("expected a name")
        return token

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def integer(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a constant index")
        return int(token)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() not in ("module", "macromodule"):
                self.position -= 1
                self.fail("expected a module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.declaration(module, (")",))
                else:
                    self.take()
            self.take()
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module, (";",))
                self.expect(";")
            elif token == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.expect("=")
                    module.assigns.append((target, self.expression()))
                    if self.take() == ";":
                        break
            elif token in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                self.fail(f"'{token}' is not expected in a structural netlist")
            else:
                self.instance(module)

    def declaration(self, module, ends):
        kind = self.take()
        direction = kind if kind in ("input", "output", "inout") else None
        while self.peek() in ("wire", "reg", "tri", "signed", "logic"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            high = self.integer()
            self.expect(":")
            low = self.integer()
            self.expect("]")
            span = (high, low)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction and name not in module.directions:
                module.order.append(name)
            if direction:
                module.directions[name] = direction
            if self.peek() == "=":
                self.take()
                module.assigns.append((("ref", name, None, None), self.expression()))
            if self.peek() != ",":
                return
            self.take()
            if self.peek() in DECLARATIONS or self.peek() in ends:
                return

    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take()
            self.skip_group()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            connections = {}
            while self.peek() != ")":
                if self.take() != ".":
                    self.position -= 1
                    self.fail("only named connections are supported")
                pin = self.name()
                self.expect("(")
                if self.peek() != ")":
                    connections[pin] = self.expression()
                self.expect(")")
                if self.peek() == ",":
                    self.take()
            self.take()
            module.instances.append((cell, name, connections))
            if self.take() == ";":
                return

    def expression(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if token == "{":
            self.take()
            first = self.expression()
            if self.peek() == "{" and first[0] == "const":
                count = int(first[1], 2) if first[1] else 0
                inner = self.expression()
                self.expect("}")
                return ("repeat", count, inner)
            items = [first]
            while self.peek() == ",":
                self.take()
                items.append(self.expression())
            self.expect("}")
            return ("concat", items)
        if token[0].isdigit() or token[0] == "'":
            self.take()
            return ("const", constant_bits(token, self))
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.integer()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.integer()
            self.expect("]")
            return ("ref", name, high, low)
        return ("ref", name, None, None)


def constant_bits(token, parser):
    """Returns the bits of a constant as a string of 0 and 1, most significant first."""
    match = NUMBER.fullmatch(token)
    if not match:
        return format(int(token), "032b")
    size, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        parser.fail(f"the constant {token} has x or z bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else max(32, value.bit_length())
    return format(value & ((1 << width) - 1), f"0{width}b")


def expand(expression, module):
    """Returns the bit names of an expression, most significant first."""
    kind = expression[0]
    if kind == "const":
        return [ONE if bit == "1" else ZERO for bit in expression[1]]
    if kind == "concat":
        return [bit for item in expression[1] for bit in expand(item, module)]
    if kind == "repeat":
        return expand(expression[2], module) * expression[1]
    _, name, high, low = expression
    if high is None:
        if name not in module.ranges:
            return [name]
        high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# NETLIST
class Instance:
    __slots__ = ("name", "cell", "inputs", "outputs")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = {}
        self.outputs = {}


class Netlist:
    def __init__(self, path, modules, library):
        self.path = path
        tops = [name for name in modules
                if not any(cell == name for other in modules.values() for cell, _, _ in other.instances)]
        if len(tops) != 1:
            raise EcoError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
        module = modules[tops[0]]

        # ASSIGNS
        alias = {}
        for target, source in module.assigns:
            targets = expand(target, module)
            sources = expand(source, module)
            if len(sources) < len(targets):
                sources = [ZERO] * (len(targets) - len(sources)) + sources
            for bit, value in zip(targets, sources[len(sources) - len(targets):]):
                if bit in alias or bit in (ZERO, ONE):
                    raise EcoError(f"{path}: {bit} is assigned twice or is a constant")
                alias[bit] = value
        self.alias = alias

        # PORTS
        self.inputs = []
        self.outputs = []
        for port in module.order:
            bits = expand(("ref", port, None, None), module)
            direction = module.directions[port]
            if direction == "inout":
                raise EcoError(f"{path}: inout port {port} is not supported")
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        input_nets = {self.resolve(bit) for bit in self.inputs}

        # INSTANCES
        self.instances = {}
        self.driver = {}
        for cell_name, name, connections in module.instances:
            if cell_name not in library:
                raise EcoError(f"{path}: no library cell or block view for {cell_name} ({name})")
            cell = library[cell_name]
            if cell.kind == "sequential":
                raise EcoError(f"{path}: {name} is a {cell_name}, a sequential cell that is neither a flop, "
                               "a latch nor a clock gate")
            if name in self.instances:
                raise EcoError(f"{path}: instance {name} appears twice")
            instance = Instance(name, cell)
            for pin, expression in connections.items():
                bits = expand(expression, module)
                if pin in cell.buses:
                    pins = [f"{pin}[{index}]" for index in cell.buses[pin]]
                else:
                    pins = [pin]
                if pin not in cell.directions and pin not in cell.buses:
                    raise EcoError(f"{path}: {cell_name} has no pin {pin} ({name})")
                if len(bits) != len(pins):
                    if expression[0] != "const":
                        raise EcoError(f"{path}: {name}/{pin} takes {len(pins)} bits, given {len(bits)}")
                    bits = ([ZERO] * len(pins) + bits)[-len(pins):]
                for pin_bit, bit in zip(pins, bits):
                    net = self.resolve(bit)
                    direction = cell.directions[pin_bit]
                    if direction == "input":
                        instance.inputs[pin_bit] = net
                    elif direction == "output":
                        if net in self.driver or net in (ZERO, ONE) or net in input_nets:
                            raise EcoError(f"{path}: net {net} has more than one driver ({name}/{pin_bit})")
                        instance.outputs[pin_bit] = net
                        self.driver[net] = (instance, pin_bit)
                    else:
                        raise EcoError(f"{path}: {name}/{pin_bit} is an inout pin")
            self.instances[name] = instance

        # LEAVES
        self.leaves = {ZERO: ("const", 0), ONE: ("const", 1)}
        for bit in self.inputs:
            self.leaves[self.resolve(bit)] = ("port", bit)
        for instance in self.instances.values():
            kind = instance.cell.kind
            for pin, net in instance.outputs.items():
                if kind == "tie":
                    value = instance.cell.functions[pin][1]()
                    self.leaves[net] = ("const", 1 if value & 1 else 0)
                elif kind in ("register", "clock_gate", "macro"):
                    self.leaves[net] = (kind, instance.name, pin)

        # ORDER
        # Combinational cells in topological order, so that one pass evaluates
        # every net.
        self.order = []
        waiting = {}
        readers = {}
        ready = []
        undriven = set()
        for instance in self.instances.values():
            for net in instance.inputs.values():
                if net not in self.leaves and net not in self.driver:
                    undriven.add(net)
            if instance.cell.kind != "comb":
                continue
            sources = {self.driver[net][0].name for net in instance.inputs.values()
                       if net in self.driver and self.driver[net][0].cell.kind == "comb"}
            waiting[instance.name] = len(sources)
            for source in sources:
                readers.setdefault(source, []).append(instance)
            if not sources:
                ready.append(instance)
        for bit in self.outputs:
            net = self.resolve(bit)
            if net not in self.leaves and net not in self.driver:
                undriven.add(net)
        if undriven:
            shown = ", ".join(sorted(undriven, key=natural)[:5])
            raise EcoError(f"{path}: {len(undriven)} nets are read but not driven, such as {shown}")
        while ready:
            instance = ready.pop()
            self.order.append(instance)
            for reader in readers.get(instance.name, ()):
                waiting[reader.name] -= 1
                if waiting[reader.name] == 0:
                    ready.append(reader)
        if len(self.order) != len(waiting):
            looped = sorted(name for name, count in waiting.items() if count)
            raise EcoError(f"{path}: combinational loop through {len(looped)} cells, such as {looped[0]}")

        # ROOTS
        # Every place where a cone ends: register and clock gate inputs, block
        # inputs and output ports, each with its role.
        self.roots = {}
        for instance in self.instances.values():
            cell = instance.cell
            if cell.kind in ("comb", "tie"):
                continue
            for pin, net in instance.inputs.items():
                if cell.kind == "register" and pin in cell.data_pins:
                    role = "data"
                elif cell.kind == "clock_gate" and pin == cell.enable_pin:
                    role = "enable"
                else:
                    role = "other"
                self.roots[f"{instance.name}/{pin}"] = (role, net)
        for bit in self.outputs:
            self.roots[bit] = ("output", self.resolve(bit))
        self.registers = {name for name, instance in self.instances.items() if instance.cell.kind == "register"}

    def resolve(self, bit):
        seen = []
        while bit in self.alias:
            seen.append(bit)
            bit = self.alias[bit]
            if len(seen) > len(self.alias):
                raise EcoError(f"{self.path}: assign loop through {seen[0]}")
        return bit

    def count(self, kind):
        return sum(1 for instance in self.instances.values() if instance.cell.kind == kind)

    def evaluate(self, leaf_value):
        values = {net: leaf_value(leaf) for net, leaf in self.leaves.items()}
        for instance in self.order:
            inputs = instance.inputs
            for pin, net in instance.outputs.items():
                names, function = instance.cell.functions[pin]
                try:
                    values[net] = function(*[values[inputs[name]] for name in names])
                except KeyError as missing:
                    raise EcoError(f"{self.path}: input {missing} of {instance.name} is open")
        return values

    def tainted(self, foreign):
        """Returns the nets that depend on a leaf in foreign."""
        tainted = {net for net, leaf in self.leaves.items() if leaf in foreign}
        for instance in self.order:
            if any(net in tainted for net in instance.inputs.values()):
                tainted.update(instance.outputs.values())
        return tainted

    def cone(self, nets, cuts=()):
        """Returns the combinational instances and the leaf nets behind the nets, which end at
        the cuts as well, though never at one of the nets themselves."""
        cells = set()
        leaves = set()
        stack = list(nets)
        roots = set(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.leaves or (net in cuts and net not in roots):
                leaves.add(net)
                continue
            instance = self.driver[net][0]
            if instance.name not in cells:
                cells.add(instance.name)
                stack.extend(instance.inputs.values())
        return cells, leaves


# STIMULUS
# Uniform vectors seldom match a decode of a dozen address bits (mapped_q of
# the AXI slave differed on 3 of 65536), so the rounds alternate two kinds.
# A weighted round makes every leaf a 1 with one probability: a weight of -k
# ANDs k + 1 random words and +k ORs them. A bus round gives every bus a
# random small integer, whose length goes on past each bit with probability
# 1 - 2^-(k+1). The kit's flops have QN only, so a register leaf gets the
# inverse of its state.
PLAN = (("weight", 0), ("bus", 1), ("weight", -1), ("bus", 2), ("weight", 1), ("bus", 3),
        ("weight", -2), ("bus", 1), ("weight", 2), ("bus", 2), ("weight", -3), ("bus", 3),
        ("weight", 3), ("bus", 1), ("weight", 0), ("bus", 2))
BIT = re.compile(r"(.*)\[(\d+)\](\$\w*)?")


def random_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), "little")


def weighted_word(key, weight):
    word = random_word(key)
    for extra in range(abs(weight)):
        if weight < 0:
            word &= random_word(f"{key}|{extra}")
        else:
            word |= random_word(f"{key}|{extra}")
    return word


def bus_bit(leaf):
    name = leaf[1] if leaf[0] in ("port", "register") else f"{leaf[1]}/{leaf[2]}"
    match = BIT.fullmatch(name)
    if not match:
        return name, 0
    return match.group(1), int(match.group(2))


def leaf_values(seed, round_index):
    kind, strength = PLAN[round_index % len(PLAN)]
    prefix = f"{seed}|{round_index}"
    cache = {}
    lengths = {}

    def length_mask(bus, index):
        masks = lengths.setdefault(bus, [])
        while len(masks) <= index:
            previous = masks[-1] if masks else MASK
            masks.append(previous & weighted_word(f"{prefix}|{bus}|{len(masks)}", strength))
        return masks[index]

    def value(leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] else 0
        if leaf not in cache:
            key = f"{prefix}|{'|'.join(map(str, leaf))}"
            if kind == "weight":
                cache[leaf] = weighted_word(key, strength)
            else:
                bus, index = bus_bit(leaf)
                word = random_word(key) & length_mask(bus, index)
                cache[leaf] = ~word & MASK if leaf[0] == "register" else word
        return cache[leaf]
    return value


def leaf_json(leaf):
    kind = leaf[0]
    if kind == "const":
        return {"const": leaf[1]}
    if kind == "port":
        return {"port": leaf[1]}
    if kind == "layout_net":
        return {"layout_net": leaf[1], "invert": True} if leaf[2] else {"layout_net": leaf[1]}
    return {kind: leaf[1], "pin": leaf[2]}


def json_leaf(entry):
    if "layout_net" in entry:
        return ("layout_net", entry["layout_net"], bool(entry.get("invert", False)))
    if "const" in entry:
        return ("const", entry["const"])
    if "port" in entry:
        return ("port", entry["port"])
    for kind in ("register", "macro", "clock_gate"):
        if kind in entry:
            return (kind, entry[kind], entry["pin"])
    raise EcoError(f"unknown leaf {entry}")


# COMPARISON
def compare(old, new, seed, rounds):
    """Returns the roots whose function differs, by role, and the count of vectors on which each differs."""
    old_leaves = set(old.leaves.values())
    new_leaves = set(new.leaves.values())
    old_tainted = old.tainted(old_leaves - new_leaves)
    new_tainted = new.tainted(new_leaves - old_leaves)
    changed = {}
    pairs = []
    for key in set(old.roots) | set(new.roots):
        owner = key.rsplit("/", 1)[0] if "/" in key else None
        if owner and (owner in new.registers) != (owner in old.registers):
            continue
        if key not in old.roots or key not in new.roots:
            changed[key] = "other"
            continue
        old_net = old.roots[key][1]
        new_net = new.roots[key][1]
        if old_net in old_tainted or new_net in new_tainted:
            changed[key] = new.roots[key][0]
        pairs.append((key, old_net, new_net))
    hits = dict.fromkeys(changed, 0)
    for round_index in range(rounds):
        value = leaf_values(seed, round_index)
        old_values = old.evaluate(value)
        new_values = new.evaluate(value)
        for key, old_net, new_net in pairs:
            difference = (old_values[old_net] ^ new_values[new_net]) & MASK
            if difference:
                changed[key] = new.roots[key][0]
                hits[key] = hits.get(key, 0) + difference.bit_count()
    return changed, hits


def analyze(old, new, seed, rounds, match=None):
    changed, hits = compare(old, new, seed, rounds)
    unsupported = sorted((key for key, role in changed.items() if role == "other"), key=natural)
    if unsupported:
        raise EcoError(f"{len(unsupported)} cones changed that the edits cannot carry (register clocks and resets, "
                       f"clock gate clocks and test pins, block inputs): {', '.join(unsupported[:8])}")

    # NEW REGISTERS
    new_registers = []
    for name in sorted(new.registers - old.registers, key=natural):
        instance = new.instances[name]
        clocks = [net for pin, net in instance.inputs.items() if pin in instance.cell.clock_pins]
        data = [net for pin, net in instance.inputs.items() if pin in instance.cell.data_pins]
        if len(clocks) != 1 or clocks[0] not in new.leaves:
            raise EcoError(f"the clock of new register {name} is not a port or a clock gate output")
        if len(data) != 1 or len(instance.inputs) != 2:
            raise EcoError(f"new register {name} is a {instance.cell.name}, not a plain flop")
        new_registers.append({"name": name, "cell": instance.cell.name,
                              "clock": leaf_json(new.leaves[clocks[0]]), "d": data[0]})

    # CHANGED ROOTS
    changed_registers = []
    changed_outputs = []
    changed_enables = []
    for key in sorted(changed, key=natural):
        role = changed[key]
        net = new.roots[key][1]
        if role == "output":
            changed_outputs.append({"port": key, "net": net})
            continue
        name = key.rsplit("/", 1)[0]
        if role == "enable":
            changed_enables.append({"inst": name, "net": net})
        elif len(new.instances[name].cell.data_pins) != 1:
            raise EcoError(f"changed register {name} has more than one data pin")
        else:
            changed_registers.append({"name": name, "d": net})

    # CONES
    # A changed output or enable brings its cone too, so that every net that
    # the edits name has a driver or a leaf.
    roots = [entry["d"] for entry in new_registers + changed_registers]
    roots += [entry["net"] for entry in changed_outputs + changed_enables]
    cuts = match.choose_cuts(roots) if match else {}
    cells, leaves = new.cone(roots, cuts)
    cell_entries = []
    for name in sorted(cells, key=natural):
        instance = new.instances[name]
        cell_entries.append({"name": name, "cell": instance.cell.name,
                             "inputs": dict(sorted(instance.inputs.items())),
                             "outputs": dict(sorted(instance.outputs.items()))})
    return {"new_registers": new_registers,
            "changed_registers": changed_registers,
            "changed_outputs": changed_outputs,
            "changed_enables": changed_enables,
            "cells": cell_entries,
            "nets": {net: leaf_json(new.leaves[net] if net in new.leaves else cuts[net])
                     for net in sorted(leaves, key=natural)},
            "removed_registers": sorted(old.registers - new.registers, key=natural),
            "hits": hits}


# LAYOUT MATCH
# A cone can read a net that the routed layout already has in place of its
# own logic. The two nets must agree on every vector of every round and read
# exactly the same leaves, since a false match would only come to light in the
# equivalence check of sign-off. Scan enable is held low in the layout, so
# that every scan flop acts as a plain flop. The layout nets that read it are
# then constant or read a leaf that no new net reads, and match nothing.
HELD_LOW = ("port", "scan_en")


def held(value):
    return lambda leaf: 0 if leaf == HELD_LOW else value(leaf)


def is_buffer(cell):
    if cell.kind != "comb" or len(cell.functions) != 1:
        return False
    names, function = next(iter(cell.functions.values()))
    return len(names) == 1 and function(0) & MASK == 0 and function(MASK) & MASK == MASK


def supports(netlist, index):
    """Returns the leaves that each net reads, as a bit mask over the leaf index."""
    support = {}
    for net, leaf in netlist.leaves.items():
        support[net] = 0 if leaf[0] == "const" else 1 << index.setdefault(leaf, len(index))
    for instance in netlist.order:
        mask = 0
        for net in instance.inputs.values():
            mask |= support[net]
        for net in instance.outputs.values():
            support[net] = mask
    return support


class LayoutMatch:
    def __init__(self, new, layout, seed, rounds):
        self.new = new
        self.layout = layout
        index = {}
        self.new_support = supports(new, index)
        self.support = supports(layout, index)

        # SIGNATURES
        # Each net is taken in the polarity that makes its first vector 0, so
        # that a net and its complement share a digest.
        digests = ({}, {})
        flips = ({}, {})
        for round_index in range(rounds):
            value = leaf_values(seed, round_index)
            for netlist, leaf_value, digest, flip in ((new, value, digests[0], flips[0]),
                                                      (layout, held(value), digests[1], flips[1])):
                for net, word in netlist.evaluate(leaf_value).items():
                    if round_index == 0:
                        flip[net] = word & 1
                        digest[net] = hashlib.blake2b(digest_size=20)
                    if flip[net]:
                        word = ~word
                    digest[net].update((word & MASK).to_bytes(WIDTH // 8, "little"))
        constant = hashlib.blake2b(digest_size=20)
        for _ in range(rounds):
            constant.update(bytes(WIDTH // 8))
        constant = constant.digest()
        new_digest = {net: state.digest() for net, state in digests[0].items()}
        layout_digest = {net: state.digest() for net, state in digests[1].items()}
        self.new_flip, self.flip = flips

        # LAYOUT NETS
        # Among equal nets the one nearest the source wins: a leaf or a gate
        # output before a buffer output, then the first by name.
        best = {}
        self.constant_layout_nets = 0
        for net, digest in layout_digest.items():
            if digest == constant:
                self.constant_layout_nets += 1
                continue
            driver = layout.driver.get(net)
            rank = (1 if net not in layout.leaves and is_buffer(driver[0].cell) else 0, natural(net))
            key = (digest, self.support[net], self.flip[net])
            if key not in best or rank < best[key][0]:
                best[key] = (rank, net)

        # CANDIDATES
        # Every new net that is not a leaf: a tie where it is constant and reads
        # no leaf, else the equal layout net, else its complement.
        self.equal = {}
        self.complement = {}
        for net, digest in new_digest.items():
            if net in new.leaves:
                continue
            support = self.new_support[net]
            if digest == constant:
                if not support:
                    self.equal[net] = ("const", self.new_flip[net])
                continue
            found = best.get((digest, support, self.new_flip[net]))
            if found:
                layout_net = found[1]
                self.equal[net] = layout.leaves.get(layout_net, ("layout_net", layout_net, False))
                continue
            found = best.get((digest, support, 1 - self.new_flip[net]))
            if found:
                self.complement[net] = ("layout_net", found[1], True)
        self.inverted = {}

    def choose_cuts(self, roots):
        """Returns the cuts of the cones behind the roots. A complement is cut only where it
        takes out at least two cells, since the layout needs an inverter for it."""
        cuts = dict(self.equal)
        cells, _ = self.new.cone(roots, cuts)
        while True:
            inside = {net for name in cells for net in self.new.instances[name].outputs.values()}
            saving = 1
            chosen = None
            for net in sorted(inside & set(self.complement) - set(roots), key=natural):
                trial, _ = self.new.cone(roots, {**cuts, net: self.complement[net]})
                if len(cells) - len(trial) - 1 > saving:
                    saving = len(cells) - len(trial) - 1
                    chosen = (net, trial)
            if chosen is None:
                break
            net, cells = chosen
            cuts[net] = self.complement[net]
            self.inverted[net] = cuts[net]
        return cuts

    def check_leaf(self, net, leaf):
        """Returns a problem with a leaf that stands at a new net that is not a leaf itself, or None."""
        if net not in self.new_support:
            return f"leaf {net} is no net of the new netlist"
        if leaf[0] == "const":
            return f"leaf {net} is a constant but reads leaves of the new netlist" if self.new_support[net] else None
        if leaf[0] == "layout_net":
            layout_net = leaf[1]
        else:
            layout_net = next((name for name, own in self.layout.leaves.items() if own == leaf), None)
        if layout_net not in self.support:
            return f"leaf {net} is {leaf_json(leaf)}, which the layout does not have"
        if self.support[layout_net] != self.new_support[net]:
            return f"leaf {net} reads other leaves than layout net {layout_net}"
        return None


# SELF-CHECK
def check(edits, expected, new, library, seed, rounds, match=None):
    """Returns the differences between the edits and the new netlist."""
    problems = []

    # LISTS
    for kind, field in (("new_registers", "name"), ("changed_registers", "name"),
                        ("changed_outputs", "port"), ("changed_enables", "inst")):
        given = {entry[field]: entry for entry in edits.get(kind, [])}
        wanted = {entry[field]: entry for entry in expected[kind]}
        for name in sorted(set(wanted) - set(given), key=natural):
            problems.append(f"{kind}: {name} is missing")
        for name in sorted(set(given) - set(wanted), key=natural):
            problems.append(f"{kind}: {name} is listed but not changed")
        for name in sorted(set(given) & set(wanted), key=natural):
            if given[name] != wanted[name]:
                problems.append(f"{kind}: {name} is {given[name]}, the netlist gives {wanted[name]}")

    # ASSEMBLY
    drivers = {}
    for entry in edits.get("cells", []):
        cell = library.get(entry["cell"])
        if cell is None or cell.kind != "comb":
            problems.append(f"cell {entry['name']}: {entry['cell']} is not a combinational library cell")
            continue
        if set(entry["outputs"]) != set(cell.functions):
            problems.append(f"cell {entry['name']}: outputs {sorted(entry['outputs'])} do not match {cell.name}")
            continue
        for pin, net in entry["outputs"].items():
            if net in drivers:
                problems.append(f"net {net} is driven by {drivers[net][0]['name']} and {entry['name']}")
            drivers[net] = (entry, pin)
    leaves = {}
    for net, entry in edits.get("nets", {}).items():
        leaf = json_leaf(entry)
        leaves[net] = leaf
        if net in drivers:
            problems.append(f"net {net} is a leaf and is driven by {drivers[net][0]['name']}")
        if match and net not in new.leaves:
            problem = match.check_leaf(net, leaf)
            if problem:
                problems.append(problem)
        elif new.leaves.get(net) != leaf:
            problems.append(f"leaf {net} is {entry}, the netlist has {new.leaves.get(net)}")

    # SIMULATION
    # The cones as the edits give them and the new netlist, on vectors of
    # their own seed.
    roots = [(entry["name"] + "/D", entry["d"], new.roots.get(entry["name"] + "/D"))
             for entry in edits.get("new_registers", []) + edits.get("changed_registers", [])]
    roots += [(entry["port"], entry["net"], new.roots.get(entry["port"])) for entry in edits.get("changed_outputs", [])]
    roots += [(entry["inst"] + "/ENA", entry["net"], new.roots.get(entry["inst"] + "/ENA"))
              for entry in edits.get("changed_enables", [])]
    for key, root, reference in roots:
        if reference is None:
            problems.append(f"{key} is not in the new netlist")
        elif reference[1] != root:
            problems.append(f"{key} reads net {reference[1]} in the new netlist, not {root}")
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    used_cells = set()
    used_leaves = set()
    differing = set()

    def assembled(net, key, values, active):
        if net in values:
            if net in leaves:
                used_leaves.add(net)
            return values[net]
        if net not in drivers:
            problems.append(f"{key}: net {net} has neither a cell nor a leaf")
            return 0
        if net in active:
            problems.append(f"{key}: loop through net {net}")
            return 0
        active.add(net)
        entry, pin = drivers[net]
        names, function = library[entry["cell"]].functions[pin]
        arguments = []
        for name in names:
            if name in entry["inputs"]:
                arguments.append(assembled(entry["inputs"][name], key, values, active))
            else:
                problems.append(f"cell {entry['name']}: input {name} is open")
                arguments.append(0)
        active.discard(net)
        used_cells.add(entry["name"])
        values[net] = function(*arguments)
        return values[net]

    # A layout net takes its value from the layout netlist.
    layout_leaves = {net: leaf for net, leaf in leaves.items() if leaf[0] == "layout_net"}
    for round_index in range(rounds):
        value = leaf_values(seed, round_index)
        netlist_values = new.evaluate(value)
        values = {net: value(leaf) for net, leaf in leaves.items() if leaf[0] != "layout_net"}
        if layout_leaves:
            layout_values = match.layout.evaluate(held(value)) if match else {}
            for net, (_, layout_net, invert) in layout_leaves.items():
                word = layout_values.get(layout_net, 0)
                values[net] = ~word & MASK if invert else word
        for key, root, reference in roots:
            if reference and (assembled(root, key, values, set()) ^ netlist_values[reference[1]]) & MASK:
                differing.add(key)
    for key in sorted(differing, key=natural):
        problems.append(f"{key}: the assembled cone differs from the new netlist")
    for entry in edits.get("cells", []):
        if entry["name"] not in used_cells:
            problems.append(f"cell {entry['name']} feeds no listed register")
    for net in sorted(set(leaves) - used_leaves, key=natural):
        problems.append(f"leaf {net} is read by no listed cone")
    return list(dict.fromkeys(problems))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Registers changed between two synthesized netlists, "
                                                 "and the cones to copy from the new one.")
    parser.add_argument("--old", required=True, help="netlist of the routed release")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="kit Liberty files, plain or gzipped")
    parser.add_argument("--block-lef", nargs="+", default=[], help="LEF of the hardened blocks")
    parser.add_argument("--block-lib", nargs="+", default=[], help="Liberty of the hardened blocks")
    parser.add_argument("--out", required=True, help="edits to write, or to verify with --check")
    parser.add_argument("--check", action="store_true", help="verify the edits in --out against the netlists")
    parser.add_argument("--match", metavar="LAYOUT.v",
                        help="netlist of the routed release, whose nets end the cones where they match")
    parser.add_argument("--seed", default="eco", help="seed of the random leaf values")
    parser.add_argument("--rounds", type=int, default=len(PLAN), help=f"rounds of {WIDTH} random vectors")
    arguments = parser.parse_args()
    started = time.time()

    try:
        # READ
        old_modules = VerilogParser(arguments.old).modules()
        new_modules = VerilogParser(arguments.new).modules()
        layout_modules = VerilogParser(arguments.match, skip_empty=True).modules() if arguments.match else {}
        wanted = {cell for modules in (old_modules, new_modules, layout_modules) for module in modules.values()
                  for cell, _, _ in module.instances} - set(old_modules) - set(new_modules) - set(layout_modules)
        library = {}
        for path in arguments.block_lef:
            read_lef(path, wanted, library)
        for path in arguments.block_lib:
            read_liberty(path, wanted, library, macro=True)
        for path in arguments.lib:
            read_liberty(path, wanted, library)
        missing = sorted(wanted - set(library))
        if missing:
            raise EcoError(f"no library cell or block view for {', '.join(missing)}")
        old = Netlist(arguments.old, old_modules, library)
        new = Netlist(arguments.new, new_modules, library)
        layout = Netlist(arguments.match, layout_modules, library) if arguments.match else None
        match = LayoutMatch(new, layout, arguments.seed, arguments.rounds) if layout else None
        edits = analyze(old, new, arguments.seed, arguments.rounds, match)
        removed = edits.pop("removed_registers")
        hits = edits.pop("hits")

        # CHECK
        if arguments.check:
            with open(arguments.out) as handle:
                given = json.load(handle)
            problems = check(given, edits, new, library, arguments.seed + "|check", arguments.rounds, match)
            for problem in problems[:40]:
                print(f"FAIL {problem}")
            if len(problems) > 40:
                print(f"FAIL and {len(problems) - 40} more")
            print(f"check: {len(given.get('new_registers', []))} new and "
                  f"{len(given.get('changed_registers', []))} changed registers, {len(given.get('cells', []))} cells, "
                  f"{len(problems)} problems, {time.time() - started:.1f} s")
            return 1 if problems else 0

        # WRITE
        with open(arguments.out, "w") as handle:
            json.dump(edits, handle, indent=1)
            handle.write("\n")
    except EcoError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        return 1

    # SUMMARY
    for label, netlist in (("old", old), ("new", new)):
        print(f"{label}: {len(netlist.registers)} registers, {netlist.count('comb')} combinational cells, "
              f"{netlist.count('clock_gate')} clock gates")
    print(f"registers: {len(new.registers & old.registers)} in both, {len(edits['new_registers'])} new, "
          f"{len(removed)} removed, {len(edits['changed_registers'])} changed")
    print(f"changed outputs: {len(edits['changed_outputs'])}, "
          f"changed clock gate enables: {len(edits['changed_enables'])}")
    print(f"cone cells: {len(edits['cells'])}, leaf nets: {len(edits['nets'])}")
    if match:
        kinds = {}
        for entry in edits["nets"].values():
            kind = "layout_net inverted" if entry.get("invert") else next(iter(entry))
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"layout: {len(layout.registers)} registers, {layout.count('comb')} combinational cells, "
              f"{len(match.support)} nets, {match.constant_layout_nets} constant")
        print(f"matched new nets: {len(match.equal)} equal, {len(match.complement)} complementary only, "
              f"{len(match.inverted)} complements cut")
        print("leaf nets by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    vectors = arguments.rounds * WIDTH
    for entry in edits["changed_registers"]:
        count = hits[entry["name"] + "/" + next(iter(new.instances[entry["name"]].cell.data_pins))]
        reason = f"differs on {count} of {vectors} vectors" if count else "reads a new leaf"
        print(f"changed {entry['name']}, {reason}")
    for name in removed:
        print(f"removed {name}")
    for entry in edits["changed_outputs"]:
        print(f"WARNING output {entry['port']} changed")
    for entry in edits["changed_enables"]:
        print(f"WARNING clock gate enable {entry['inst']} changed")
    print(f"edits: {arguments.out}, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
