#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import threading
from collections import Counter, defaultdict

# Spare kinds and their masters, as the spare clusters hold them. Only the
# logic kinds are mapped to. The flop kind takes new registers.
KINDS = {
    "nand2": "sky130_fd_sc_hd__nand2_2",
    "nor2": "sky130_fd_sc_hd__nor2_2",
    "inv": "sky130_fd_sc_hd__inv_2",
    "a21oi": "sky130_fd_sc_hd__a21oi_2",
    "o21ai": "sky130_fd_sc_hd__o21ai_2",
    "mux2": "sky130_fd_sc_hd__mux2_2",
    "buf": "sky130_fd_sc_hd__buf_8",
}
FLOP_KIND = "dff"
FLOP_MASTER = "sky130_fd_sc_hd__dfrtp_2"
KIND_OF_MASTER = {master: kind for kind, master in KINDS.items()}

# Scan is held off, and the scan outputs are not compared.
CONSTANT_INPUTS = {"scan_en": 0}
DROPPED_OUTPUTS = ("scan_out",)

BDD_NODE_LIMIT = 2_000_000


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.state = None
        self.state_negated = None
        self.latch = False
        self.clock_gate = False
        self.gate_enables = []

    @property
    def macro(self):
        """Outputs without a function, on no flop, latch or clock gate: a macro."""
        return bool(self.outputs) and not self.functions and self.next_state is None \
            and not self.latch and not self.clock_gate


def read_liberty(paths):
    """Cells by name. Groups below a cell's pins (test_cell and tables) are skipped."""
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.groups()
                    names = [part.strip().strip('"') for part in name.split(",")]
                    name = names[0]
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell and len(stack) == 3 and kind in ("pin", "bus"):
                        pin = name
                    elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.state = name
                        cell.state_negated = names[1] if len(names) > 1 else None
                        cell.latch = kind == "latch"
                        pin = None
                    elif len(stack) == 3:
                        pin = None
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if line.strip().startswith("}"):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell" and len(stack) == 1:
                            cell = None
                        if len(stack) <= 2:
                            pin = None
                    continue
                if cell is None:
                    continue
                found = attribute.match(line)
                if not found:
                    continue
                key, value = found.groups()
                value = value.strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                if len(stack) == 3 and pin is None:
                    if key == "next_state":
                        cell.next_state = value
                    elif key == "clocked_on":
                        cell.clocked_on = value
                    elif key == "clear":
                        cell.clear = value
                    elif key == "preset":
                        cell.preset = value
                if len(stack) == 3 and pin is not None:
                    if key == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.append(pin)
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                        cell.gate_enables.append(pin)
    return cells


def write_liberty_subset(source, target, masters):
    """Copy of a Liberty file with only the named cells, as the kit writes its groups."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    header, kept, found = [], [], []
    seen = keep = False
    for line in lines:
        start = re.match(r'^    cell \("?([A-Za-z0-9_]+)"?\)', line)
        if start:
            seen = True
            keep = start.group(1) in masters
            if keep:
                found.append(start.group(1))
        if not seen:
            header.append(line)
        elif keep:
            kept.append(line)
            if line == "    }":
                keep = False
    missing = sorted(set(masters) - set(found))
    if missing:
        sys.exit(f"metal_patch: {source} has no cell {', '.join(missing)}")
    first = re.sub(r'^library \("?([A-Za-z0-9_]+)"?\)', r'library ("\1_spare")', header[0])
    if first == header[0]:
        sys.exit(f"metal_patch: {source} does not start with a library group")
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join([first] + header[1:]) + "\n")
        handle.write("\n".join(kept) + "\n}\n")
    print(f"metal_patch: {len(found)} cells written to {target}")


# BOOLEAN EXPRESSIONS
# Trees of tuples: ("v", name), ("c", 0 or 1), ("!", a), ("&", a, b),
# ("|", a, b), ("^", a, b). Liberty binds ! tightest, then ^, then & (also
# * and a space), then | (also +).

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            node = ("!", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("c", int(token))
        else:
            node = ("v", token)
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("^", node, unary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("&", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("|", node, both())
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(f"cannot read function {text}")
    return tree


def simplify(tree, constants):
    """The tree with known inputs put in and constants folded."""
    kind = tree[0]
    if kind == "v":
        value = constants.get(tree[1])
        return ("c", value) if value is not None else tree
    if kind == "c":
        return tree
    if kind == "!":
        inner = simplify(tree[1], constants)
        if inner[0] == "c":
            return ("c", 1 - inner[1])
        if inner[0] == "!":
            return inner[1]
        return ("!", inner)
    left = simplify(tree[1], constants)
    right = simplify(tree[2], constants)
    for one, other in ((left, right), (right, left)):
        if one[0] == "c":
            if kind == "&":
                return other if one[1] else ("c", 0)
            if kind == "|":
                return ("c", 1) if one[1] else other
            return simplify(("!", other), {}) if one[1] else other
    return (kind, left, right)


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "v":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "c":
        for branch in tree[1:]:
            variables(branch, found)
    return found


def evaluate(tree, values, operations):
    """Evaluate with values of any type: operations gives not, and, or, xor."""
    kind = tree[0]
    if kind == "v":
        return values[tree[1]]
    if kind == "c":
        return operations["const"](tree[1])
    if kind == "!":
        return operations["not"](evaluate(tree[1], values, operations))
    return operations[kind](evaluate(tree[1], values, operations), evaluate(tree[2], values, operations))


def truth_table(tree, names):
    """Bit i of the result is the value for input pattern i (bit k of i is names[k])."""
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    for index, name in enumerate(names):
        pattern = 0
        for row in range(size):
            if row >> index & 1:
                pattern |= 1 << row
        values[name] = pattern
    operations = {
        "const": lambda value: mask if value else 0,
        "not": lambda a: mask ^ a,
        "&": lambda a, b: a & b,
        "|": lambda a, b: a | b,
        "^": lambda a, b: a ^ b,
    }
    return evaluate(tree, values, operations)


def verilog_expression(tree, rename):
    kind = tree[0]
    if kind == "v":
        return rename(tree[1])
    if kind == "c":
        return f"1'b{tree[1]}"
    if kind == "!":
        return f"~{verilog_expression(tree[1], rename)}"
    operator = {"&": "&", "|": "|", "^": "^"}[kind]
    return f"({verilog_expression(tree[1], rename)} {operator} {verilog_expression(tree[2], rename)})"


# NETLIST

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(.)",
    re.S,
)


class Instance:
    def __init__(self, name, master, pins, start, end):
        self.name = name
        self.master = master
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    """One flat module: ports, vectors, instances and assigns, by bit."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.escaped = set()
        self._parse()

    def _tokens(self):
        for found in VERILOG_TOKEN.finditer(self.text):
            escaped, number, word, digits, other = found.groups()
            if escaped is not None:
                self.escaped.add(escaped)
                yield ("id", escaped, found.start(), found.end())
            elif number is not None:
                yield ("const", number, found.start(), found.end())
            elif word is not None:
                yield ("id", word, found.start(), found.end())
            elif digits is not None:
                yield ("num", digits, found.start(), found.end())
            elif other is not None:
                yield ("op", other, found.start(), found.end())

    def _parse(self):
        tokens = list(self._tokens())
        self.tokens = tokens
        position = 0

        def value(offset=0):
            return tokens[position + offset][1]

        def expect(text):
            nonlocal position
            if value() != text:
                raise ValueError(f"{self.path}: expected {text} at offset {tokens[position][2]}, found {value()}")
            position += 1

        def bit_range():
            nonlocal position
            expect("[")
            high = int(value())
            position += 1
            expect(":")
            low = int(value())
            position += 1
            expect("]")
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))

        def reference():
            """The bits of one connection, most significant first."""
            nonlocal position
            kind, text = tokens[position][0], tokens[position][1]
            if text == "{":
                position += 1
                bits = []
                while value() != "}":
                    bits += reference()
                    if value() == ",":
                        position += 1
                expect("}")
                return bits
            if kind == "const":
                position += 1
                width, digits = text.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
                number = int(digits[1:].replace("_", ""), base)
                width = int(width) if width else 32
                return [f"1'b{number >> bit & 1}" for bit in range(width - 1, -1, -1)]
            position += 1
            if value() == "[":
                if value(2) == ":":
                    return [f"{text}[{bit}]" for bit in bit_range()]
                position += 1
                index = value()
                position += 1
                expect("]")
                return [f"{text}[{index}]"]
            if text in self.ranges:
                return [f"{text}[{bit}]" for bit in self.ranges[text]]
            return [text]

        expect("module")
        position += 1
        while value() != ";":
            position += 1
        position += 1
        while value() != "endmodule":
            word = value()
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bits = bit_range() if value() == "[" else None
                while True:
                    name = value()
                    position += 1
                    if bits is not None:
                        self.ranges[name] = bits
                    names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                    if word == "input":
                        self.inputs += names
                    elif word == "output":
                        self.outputs += names
                    if value() == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif word == "assign":
                position += 1
                left = reference()
                expect("=")
                right = reference()
                expect(";")
                self.assigns += list(zip(left, right))
            else:
                start = tokens[position][2]
                master = word
                position += 1
                if value() == "#":
                    raise ValueError(f"{self.path}: parameters on instance of {master}")
                name = value()
                position += 1
                expect("(")
                pins = {}
                while value() != ")":
                    expect(".")
                    pin = value()
                    position += 1
                    expect("(")
                    pins[pin] = reference() if value() != ")" else []
                    expect(")")
                    if value() == ",":
                        position += 1
                expect(")")
                end = tokens[position][3]
                expect(";")
                self.instances.append(Instance(name, master, pins, start, end))
        del self.tokens

    def written(self, net):
        """How a net is written in Verilog text."""
        if net.startswith("1'b"):
            return net
        bit = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", net)
        if bit and bit.group(1) in self.ranges and net not in self.escaped:
            return net
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net) and net not in self.escaped:
            return net
        return f"\\{net} "


def register_name(instance):
    """A register's RTL name: the instance name without synthesis' suffix."""
    return re.sub(r"\$_.*$", "", instance)


# LOGIC
# Each netlist becomes a graph of signals over leaves: register outputs
# (q:NAME), inputs (i:NAME), macro outputs (mo:INSTANCE/PIN), latch and
# clock gate outputs. Constants are folded on the way, so scan muxes fall
# away with scan_en at 0. Compared points are register next states
# (d:NAME), clock gate enables (e:INSTANCE), macro inputs (mi:...) and
# outputs (o:NAME).

CONST0, CONST1 = 0, 1


class Logic:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kind = ["const", "const"]
        self.data = [0, 1]
        self.leaf = {}
        self.leaf_net = {}
        self.origin = {}
        self.hashed = {}
        self.memo = {}
        self.driver = {}
        self.flops = {}
        self.input_set = set(netlist.inputs)
        self.parsed = {}
        for instance in netlist.instances:
            cell = cells.get(instance.master)
            if cell is None:
                raise ValueError(f"{netlist.path}: no library has {instance.master}")
            for pin, bits in instance.pins.items():
                if pin not in cell.outputs:
                    continue
                for index, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    if net in self.driver:
                        raise ValueError(f"{netlist.path}: net {net} has several drivers")
                    self.driver[net] = (instance, pin, len(bits) - 1 - index)
        for left, right in netlist.assigns:
            if left in self.driver:
                raise ValueError(f"{netlist.path}: net {left} has several drivers")
            self.driver[left] = ("assign", right)

    def function(self, master, text):
        key = (master, text)
        if key not in self.parsed:
            self.parsed[key] = parse_function(text)
        return self.parsed[key]

    def make_leaf(self, name, net):
        if name not in self.leaf:
            self.kind.append("leaf")
            self.data.append(name)
            self.leaf[name] = len(self.kind) - 1
        if net is not None and self.leaf_net.get(name) is None:
            self.leaf_net[name] = net
        return self.leaf[name]

    def make_node(self, tree, binding):
        """A signal for tree, whose variables are bound to signals."""
        constants = {name: signal for name, signal in binding.items() if signal in (CONST0, CONST1)}
        tree = simplify(tree, constants)
        if tree[0] == "c":
            return tree[1]
        if tree[0] == "v":
            return binding[tree[1]]
        names = variables(tree)
        inputs = tuple(binding[name] for name in names)
        key = (repr(tree), inputs)
        if key not in self.hashed:
            self.kind.append("node")
            self.data.append((tree, names, inputs))
            self.hashed[key] = len(self.kind) - 1
        return self.hashed[key]

    def resolve(self, net):
        if net == "1'b0":
            return CONST0
        if net == "1'b1":
            return CONST1
        if net in self.memo:
            return self.memo[net]
        signal = self._resolve(net)
        self.memo[net] = signal
        return signal

    def _resolve(self, net):
        if net in CONSTANT_INPUTS and net in self.input_set:
            return CONSTANT_INPUTS[net]
        if net in self.input_set:
            return self.make_leaf(f"i:{net}", net)
        source = self.driver.get(net)
        if source is None:
            return self.make_leaf(f"u:{net}", net)
        if source[0] == "assign":
            return self.resolve(source[1])
        instance, pin, bit = source
        cell = self.cells[instance.master]
        if cell.macro:
            suffix = f"[{bit}]" if len(instance.pins[pin]) > 1 else ""
            return self.make_leaf(f"mo:{instance.name}/{pin}{suffix}", net)
        if cell.clock_gate:
            return self.make_leaf(f"g:{instance.name}", net)
        if cell.latch:
            return self.make_leaf(f"l:{instance.name}/{pin}", net)
        if cell.next_state is not None:
            name = register_name(instance.name)
            function = cell.functions.get(pin)
            if function == cell.state:
                return self.make_leaf(f"q:{name}", net)
            if function == cell.state_negated:
                state = self.make_leaf(f"q:{name}", None)
                return self.make_node(("!", ("v", "q")), {"q": state})
            raise ValueError(f"{instance.name}: output {pin} does not follow the state")
        if pin not in cell.functions:
            raise ValueError(f"{instance.name}: {cell.name}/{pin} has no function")
        tree = self.function(cell.name, cell.functions[pin])
        binding = {}
        for name in variables(tree):
            bits = instance.pins.get(name)
            if not bits:
                raise ValueError(f"{instance.name}: input {name} is not connected")
            binding[name] = self.resolve(bits[0])
        signal = self.make_node(tree, binding)
        self.origin.setdefault(signal, net)
        return signal

    def register_inputs(self, instance):
        """Signals of a flop's pins, with the state bound to its own leaf."""
        cell = self.cells[instance.master]
        name = register_name(instance.name)
        binding = {}
        tree = self.function(cell.name, cell.next_state)
        for pin in variables(tree):
            if pin == cell.state:
                binding[pin] = self.make_leaf(f"q:{name}", None)
            else:
                binding[pin] = self.resolve(instance.pins[pin][0])
        return tree, binding

    def points(self):
        """Compared points: name to signal. Flops are noted in self.flops."""
        points = {}
        for instance in self.netlist.instances:
            cell = self.cells[instance.master]
            if cell.macro:
                for pin, bits in instance.pins.items():
                    if pin not in cell.inputs or pin in cell.clock_pins:
                        continue
                    for index, net in enumerate(bits):
                        suffix = f"[{len(bits) - 1 - index}]" if len(bits) > 1 else ""
                        points[f"mi:{instance.name}/{pin}{suffix}"] = self.resolve(net)
            elif cell.clock_gate:
                enable = CONST0
                for pin in cell.gate_enables:
                    signal = self.resolve(instance.pins[pin][0])
                    enable = self.make_node(("|", ("v", "a"), ("v", "b")), {"a": enable, "b": signal})
                points[f"e:{instance.name}"] = enable
            elif cell.next_state is not None and not cell.latch:
                if SPARE.match(instance.name):
                    continue
                name = register_name(instance.name)
                if name in self.flops:
                    raise ValueError(f"{self.netlist.path}: two flops are named {name}")
                self.flops[name] = instance
                tree, binding = self.register_inputs(instance)
                points[f"d:{name}"] = self.make_node(tree, binding)
                for pin, bits in instance.pins.items():
                    if pin in cell.outputs and bits and cell.functions.get(pin) == cell.state:
                        self.make_leaf(f"q:{name}", bits[0])
        for net in self.netlist.outputs:
            if any(net == port or net.startswith(port + "[") for port in DROPPED_OUTPUTS):
                continue
            points[f"o:{net}"] = self.resolve(net)
        return points

    def cone(self, roots, stops=()):
        """Nodes under the roots, inputs first, not below a stop."""
        order, seen = [], set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                signal, done = stack.pop()
                if self.kind[signal] != "node":
                    continue
                if done:
                    order.append(signal)
                    continue
                if signal in seen:
                    continue
                seen.add(signal)
                stack.append((signal, True))
                if signal in stops:
                    continue
                for inner in self.data[signal][2]:
                    if inner not in seen:
                        stack.append((inner, False))
        return order

    def signal_text(self, signal):
        """A short description of a signal that names only leaves, or None."""
        if self.kind[signal] == "leaf":
            return self.data[signal]
        if self.kind[signal] == "node":
            tree, names, inputs = self.data[signal]
            if tree == ("!", ("v", names[0])) and self.kind[inputs[0]] == "leaf":
                return "!" + self.data[inputs[0]]
        return None


def write_blif(logic, points, names, leaves, path):
    """points: list of (blif output, signal); leaves: leaf name to blif input."""
    def name_of(signal):
        if logic.kind[signal] == "leaf":
            return leaves[logic.data[signal]]
        return f"n{signal}"

    with open(path, "w") as blif:
        blif.write(f".model {names}\n.inputs {' '.join(leaves[name] for name in sorted(leaves))}\n")
        blif.write(f".outputs {' '.join(output for output, _ in points)}\n")
        blif.write(".names c0\n.names c1\n1\n")
        for signal in logic.cone([signal for _, signal in points]):
            tree, pins, inputs = logic.data[signal]
            table = truth_table(tree, pins)
            inner = " ".join("c1" if value == CONST1 else "c0" if value == CONST0 else name_of(value)
                             for value in inputs)
            blif.write(f".names {inner} n{signal}\n")
            for row in range(1 << len(pins)):
                if table >> row & 1:
                    blif.write("".join(str(row >> index & 1) for index in range(len(pins))) + " 1\n")
        for output, signal in points:
            if signal in (CONST0, CONST1):
                blif.write(f".names {output}\n" + ("1\n" if signal == CONST1 else ""))
            else:
                blif.write(f".names {name_of(signal)} {output}\n1 1\n")
        blif.write(".end\n")


# BDD
# Reduced ordered BDDs without complement edges. Node 0 is false, 1 true.

class TooLarge(Exception):
    pass


class Bdd:
    def __init__(self, limit=BDD_NODE_LIMIT):
        self.limit = limit
        self.table = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.computed = {}
        self.variables = []
        self.index = {}

    def variable(self, name):
        if name not in self.index:
            self.index[name] = len(self.variables)
            self.variables.append(name)
        return self.node(self.index[name], 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.table) >= self.limit:
                raise TooLarge()
            self.table.append(key)
            found = self.unique[key] = len(self.table) - 1
        return found

    def level(self, f):
        return self.table[f][0]

    def cofactors(self, f, level):
        top, low, high = self.table[f]
        return (low, high) if top == level else (f, f)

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
        if key in self.computed:
            return self.computed[key]
        level = min(self.level(f), self.level(g), self.level(h))
        f0, f1 = self.cofactors(f, level)
        g0, g1 = self.cofactors(g, level)
        h0, h1 = self.cofactors(h, level)
        result = self.node(level, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.computed[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def conjoin(self, f, g):
        return self.ite(f, g, 0)

    def disjoin(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.negate(g), g)

    def operations(self):
        return {
            "const": lambda value: value,
            "not": self.negate,
            "&": self.conjoin,
            "|": self.disjoin,
            "^": self.xor,
        }

    def support(self, f):
        found, stack, seen = set(), [f], set()
        while stack:
            node = stack.pop()
            if node < 2 or node in seen:
                continue
            seen.add(node)
            level, low, high = self.table[node]
            found.add(self.variables[level])
            stack += [low, high]
        return found

    def cube(self, f):
        """The literals of f if f is one product of literals, else None."""
        literals = {}
        while f > 1:
            level, low, high = self.table[f]
            if low == 0:
                literals[self.variables[level]] = 1
                f = high
            elif high == 0:
                literals[self.variables[level]] = 0
                f = low
            else:
                return None
        return literals if f == 1 else None

    def within(self, f, lower, upper):
        return self.conjoin(lower, self.negate(f)) == 0 and self.conjoin(f, self.negate(upper)) == 0

    def isop(self, lower, upper, memo=None):
        """Irredundant sum of products between lower and upper (Minato-Morreale)."""
        memo = {} if memo is None else memo
        if lower == 0:
            return [], 0
        if upper == 1:
            return [{}], 1
        key = (lower, upper)
        if key in memo:
            return memo[key]
        level = min(self.level(lower), self.level(upper))
        lower0, lower1 = self.cofactors(lower, level)
        upper0, upper1 = self.cofactors(upper, level)
        cubes0, cover0 = self.isop(self.conjoin(lower0, self.negate(upper1)), upper0, memo)
        cubes1, cover1 = self.isop(self.conjoin(lower1, self.negate(upper0)), upper1, memo)
        rest = self.disjoin(self.conjoin(lower0, self.negate(cover0)), self.conjoin(lower1, self.negate(cover1)))
        cubes2, cover2 = self.isop(rest, self.conjoin(upper0, upper1), memo)
        literal = self.node(level, 0, 1)
        cover = self.disjoin(self.disjoin(self.conjoin(self.negate(literal), cover0),
                                          self.conjoin(literal, cover1)), cover2)
        name = self.variables[level]
        cubes = [dict(cube, **{name: 0}) for cube in cubes0] + [dict(cube, **{name: 1}) for cube in cubes1] + cubes2
        memo[key] = (cubes, cover)
        return memo[key]


def build_bdd(bdd, logic, signal, memo):
    for inner in logic.cone([signal]) + [signal]:
        if inner in memo:
            continue
        kind = logic.kind[inner]
        if kind == "const":
            memo[inner] = inner
        elif kind == "leaf":
            memo[inner] = bdd.variable(logic.data[inner])
        else:
            tree, names, inputs = logic.data[inner]
            for value in inputs:
                if value not in memo:
                    memo[value] = value if logic.kind[value] == "const" else bdd.variable(logic.data[value])
            memo[inner] = evaluate(tree, {name: memo[value] for name, value in zip(names, inputs)}, bdd.operations())
    return memo[signal]


# DERIVATION

def flop_form(cell):
    """'plain' when the next state (scan held off) is D, 'enable' when DE ? D : state."""
    tree = simplify(parse_function(cell.next_state), {"SCE": 0})
    names = variables(tree)
    if set(names) == {"D"} and tree == ("v", "D"):
        return "plain"
    if set(names) == {"D", "DE", cell.state}:
        order = ["D", "DE", cell.state]
        wanted = truth_table(("|", ("&", ("v", "D"), ("v", "DE")), ("&", ("v", cell.state), ("!", ("v", "DE")))), order)
        if truth_table(tree, order) == wanted:
            return "enable"
    return None


def compare(base, new, work):
    """Points of the two netlists that differ, by a miter that ABC sweeps."""
    base_points = base.points()
    new_points = new.points()
    common = sorted(set(base_points) & set(new_points))
    leaves = sorted(set(base.leaf) | set(new.leaf))
    leaf_names = {name: f"x{index:06d}" for index, name in enumerate(leaves)}
    outputs = [(f"y{index:06d}", name) for index, name in enumerate(common)]
    write_blif(base, [(output, base_points[name]) for output, name in outputs], "base", leaf_names,
               os.path.join(work, "base.blif"))
    write_blif(new, [(output, new_points[name]) for output, name in outputs], "new", leaf_names,
               os.path.join(work, "new.blif"))
    script = "miter -m base.blif new.blif; strash; &get; &fraig -x; &put; write_blif miter.blif"
    run = subprocess.run(["yosys-abc", "-c", script], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "abc.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(os.path.join(work, "miter.blif")):
        sys.exit("metal_patch: ABC could not sweep the miter (see abc.log)")
    with open(os.path.join(work, "miter.blif")) as handle:
        text = handle.read()
    text = text.replace("\\\n", " ")
    miter_outputs = re.search(r"^\.outputs(.*)$", text, re.M).group(1).split()
    if len(miter_outputs) != len(outputs):
        sys.exit(f"metal_patch: the miter has {len(miter_outputs)} outputs for {len(outputs)} points")
    zero = set(re.findall(r"^\.names (\S+)\n(?: 0\n)?(?=\.|\Z)", text, re.M))
    suspects = [name for (_, name), output in zip(outputs, miter_outputs) if output not in zero]
    return base_points, new_points, suspects


def bdd_equal(base, new, base_signal, new_signal):
    bdd = Bdd()
    try:
        return build_bdd(bdd, base, base_signal, {}) == build_bdd(bdd, new, new_signal, {})
    except TooLarge:
        return None


def module_text(name, inputs, body):
    ports = ", ".join(list(inputs) + ["y"])
    lines = [f"module {name} ({ports});"]
    lines += [f"  input {port};" for port in inputs]
    lines += ["  output y;"] + body + ["endmodule", ""]
    return "\n".join(lines)


class Divisors:
    """Nets of the base netlist whose function depends only on given leaves.

    A patch reads such a net where the function it needs, or a product
    within it, already exists, in place of building it again.
    """

    def __init__(self, base, bdd, leaves):
        self.bdd = bdd
        self.nets = {}
        net_of = base.origin
        allowed = {base.leaf[name] for name in leaves if name in base.leaf}
        support = {}
        memo = {}
        for signal in range(2, len(base.kind)):
            if base.kind[signal] == "leaf":
                support[signal] = frozenset([signal]) if signal in allowed else None
                continue
            inner = set()
            for value in base.data[signal][2]:
                part = support.get(value)
                if part is None:
                    inner = None
                    break
                inner |= part
            support[signal] = frozenset(inner) if inner is not None else None
            if inner is not None and len(inner) >= 2 and signal in net_of:
                function = build_bdd(bdd, base, signal, memo)
                self.nets.setdefault(function, net_of[signal])
        self.cubes = []
        for function, net in self.nets.items():
            for inverted, side in ((False, function), (True, bdd.negate(function))):
                literals = bdd.cube(side)
                if literals is not None and len(literals) >= 2:
                    self.cubes.append((literals, net, inverted))
        self.cubes.sort(key=lambda item: -len(item[0]))

    def exact(self, function):
        """(net, inverted) for a net of this function or its complement."""
        if function in self.nets:
            return self.nets[function], False
        complement = self.bdd.negate(function)
        if complement in self.nets:
            return self.nets[complement], True
        return None

    def between(self, lower, upper):
        """(net, inverted) for a net whose function lies between lower and upper."""
        for function, net in self.nets.items():
            if self.bdd.within(function, lower, upper):
                return net, False
            if self.bdd.within(self.bdd.negate(function), lower, upper):
                return net, True
        return None

    def cover(self, cube):
        """A cube as existing products and the literals that are left."""
        left = dict(cube)
        taken = []
        for literals, net, inverted in self.cubes:
            if len(literals) <= len(left) and all(left.get(name) == value for name, value in literals.items()):
                taken.append((net, inverted))
                for name in literals:
                    del left[name]
        return taken, left


def cone_candidate(logic, signal, name, bdd=None, divisors=None):
    """The new next state as its synthesized cone, written as assigns.

    Nodes that an existing net already gives become inputs.
    """
    reused = {}
    if divisors is not None:
        memo = {}
        try:
            for node in logic.cone([signal]):
                match = divisors.exact(build_bdd(bdd, logic, node, memo))
                if match is not None:
                    reused[node] = match
        except TooLarge:
            reused = {}
    nodes = [node for node in logic.cone([signal], stops=set(reused)) if node not in reused]
    leaves = set()
    for node in nodes:
        leaves |= {value for value in logic.data[node][2] if logic.kind[value] == "leaf" or value in reused}
    if logic.kind[signal] == "leaf" or signal in reused:
        leaves.add(signal)

    def leaf_name(value):
        return f"net:{reused[value][0]}" if value in reused else logic.data[value]

    names = sorted(leaf_name(value) for value in leaves)
    ports = {leaf: f"x{index}" for index, leaf in enumerate(names)}

    def signal_name(value):
        if logic.kind[value] == "const":
            return f"1'b{value}"
        if value in reused:
            return ("~" if reused[value][1] else "") + ports[leaf_name(value)]
        if logic.kind[value] == "leaf":
            return ports[logic.data[value]]
        return f"n{value}"

    body = [f"  wire n{node};" for node in nodes]
    for node in nodes:
        tree, pins, inputs = logic.data[node]
        mapping = dict(zip(pins, inputs))
        body.append(f"  assign n{node} = {verilog_expression(tree, lambda pin: signal_name(mapping[pin]))};")
    body.append(f"  assign y = {signal_name(signal)};")
    return module_text(name, list(ports.values()), body), {port: leaf for leaf, port in ports.items()}


def difference_candidate(base, new, new_points, register, name, reuse=True):
    """new D = f(old D, few signals), from the old and new functions.

    Only the input values that the old D net can take matter, so each
    half of f (old D low, old D high) gets the other half as don't care.
    Where the flop has an enable, patterns with the enable low are don't
    care too, provided the new state holds there as the old one does.
    """
    instance = base.flops[register]
    bdd = Bdd()
    base_memo, new_memo = {}, {}
    try:
        new_next = build_bdd(bdd, new, new_points[f"d:{register}"], new_memo)
        old_data = build_bdd(bdd, base, base.resolve(instance.pins["D"][0]), base_memo)
        enable = 1
        if flop_form(base.cells[instance.master]) == "enable":
            enable = build_bdd(bdd, base, base.resolve(instance.pins["DE"][0]), base_memo)
        low = bdd.conjoin(enable, bdd.negate(old_data))
        high = bdd.conjoin(enable, old_data)
        on_low = bdd.conjoin(low, new_next)
        off_low = bdd.conjoin(low, bdd.negate(new_next))
        on_high = bdd.conjoin(high, new_next)
        off_high = bdd.conjoin(high, bdd.negate(new_next))
        if on_low == 0 and off_high == 0:
            return None, None, "no change"
        needed = [(on_low, off_low)] if off_high == 0 else [(on_high, off_high)] if on_low == 0 \
            else [(on_low, off_low), (on_high, off_high)]
        divisors = None
        if reuse:
            leaves = set()
            for on, off in needed:
                leaves |= bdd.support(on) | bdd.support(off)
            divisors = Divisors(base, bdd, leaves)
        halves = []
        for on, off in needed:
            match = divisors.between(on, bdd.negate(off)) if divisors else None
            if match is not None:
                halves.append([([match], {})])
                continue
            cubes, _ = bdd.isop(on, bdd.negate(off))
            halves.append([divisors.cover(cube) if divisors else ([], cube) for cube in cubes])
    except TooLarge:
        return None, None, "the functions are too large for BDDs"

    names = set()
    for half in halves:
        for taken, literals in half:
            names |= {f"net:{net}" for net, _ in taken} | set(literals)
    ports = {leaf: f"x{index}" for index, leaf in enumerate(sorted(names))}

    def product(taken, literals):
        factors = [("~" if inverted else "") + ports[f"net:{net}"] for net, inverted in taken]
        factors += [("" if value else "~") + ports[leaf] for leaf, value in sorted(literals.items())]
        return " & ".join(factors) if factors else "1'b1"

    def total(half):
        return " | ".join(f"({product(*term)})" for term in half) if half else "1'b0"

    if off_high == 0:
        form_name, expression = "or", f"g | ({total(halves[0])})"
    elif on_low == 0:
        form_name, expression = "and", f"g & ({total(halves[0])})"
    else:
        form_name, expression = "mux", f"g ? ({total(halves[1])}) : ({total(halves[0])})"
    inputs = list(ports.values()) + ["g"]
    text = module_text(name, inputs, [f"  assign y = {expression};"])
    return text, dict({port: leaf for leaf, port in ports.items()}, g="old D"), form_name


def check_flop(base, new, new_points, register):
    """Why the register's D alone cannot take the new next state, or None."""
    instance = base.flops[register]
    form = flop_form(base.cells[instance.master])
    if form is None:
        return f"{instance.master} has a next state that is neither D nor an enable"
    if form == "plain":
        return None
    bdd = Bdd()
    try:
        new_next = build_bdd(bdd, new, new_points[f"d:{register}"], {})
        enable = build_bdd(bdd, base, base.resolve(instance.pins["DE"][0]), {})
    except TooLarge:
        return "its enable is too large for BDDs to show that it can stay"
    if bdd.conjoin(bdd.negate(enable), bdd.xor(new_next, bdd.variable(f"q:{register}"))) != 0:
        return "its enable would have to change"
    return None


def reset_net(base, new, register):
    """RESET_B for a new register: the net that most base registers of its
    unit with the same clear function use, and one of those registers."""
    instance = new.flops[register]
    bdd, base_memo = Bdd(), {}
    reset = reset_of(new, instance, bdd, {})
    if reset is None:
        return "1", None
    unit = register.split(".")[0]
    users = defaultdict(list)
    for name, other in sorted(base.flops.items()):
        if name.split(".")[0] == unit and "RESET_B" in other.pins \
                and reset_of(base, other, bdd, base_memo) == reset:
            users[other.pins["RESET_B"][0]].append(other.name)
    if not users:
        sys.exit(f"metal_patch: no register of {unit} shares the reset of {register}")
    net = max(users, key=lambda candidate: len(users[candidate]))
    return net, users[net][0]


def reused_cone(base, new, signal, name):
    """The cone candidate, with the base netlist's nets as divisors where the BDDs fit."""
    bdd = Bdd()
    leaves = {new.data[value] for node in new.cone([signal]) for value in new.data[node][2]
              if new.kind[value] == "leaf"}
    try:
        divisors = Divisors(base, bdd, leaves)
    except TooLarge:
        return cone_candidate(new, signal, name)
    return cone_candidate(new, signal, name, bdd, divisors)


def reset_of(logic, instance, bdd, memo):
    """The clear of a flop as a BDD over leaves, None without one."""
    cell = logic.cells[instance.master]
    if cell.clear is None:
        return None
    tree = parse_function(cell.clear)
    binding = {pin: logic.resolve(instance.pins[pin][0]) for pin in variables(tree)}
    return build_bdd(bdd, logic, logic.make_node(tree, binding), memo)


def clock_of(logic, instance):
    cell = logic.cells[instance.master]
    signal = logic.resolve(instance.pins[cell.clocked_on][0])
    return logic.signal_text(signal)


def derive(arguments):
    cells = read_liberty(arguments.lib)
    work = arguments.out
    os.makedirs(os.path.join(work, "candidates"), exist_ok=True)
    for old in os.listdir(os.path.join(work, "candidates")):
        os.remove(os.path.join(work, "candidates", old))

    base = Logic(Netlist(arguments.base), cells)
    new = Logic(Netlist(arguments.new), cells)
    base_points, new_points, suspects = compare(base, new, work)
    print(f"metal_patch: {len(base_points)} points in the base netlist, {len(new_points)} in the new one; "
          f"{len(suspects)} not proved equal by sweeping")

    changed, undecided = [], []
    for point in suspects:
        verdict = bdd_equal(base, new, base_points[point], new_points[point])
        if verdict is None:
            undecided.append(point)
        elif not verdict:
            changed.append(point)
    added = sorted(set(new_points) - set(base_points))
    removed = sorted(set(base_points) - set(new_points))

    problems = []
    for point in removed:
        problems.append(f"point {point} is gone from the new netlist")
    for point in changed + undecided + added:
        if not point.startswith("d:"):
            problems.append(f"point {point} changed; only register next states can be patched")
    if problems:
        sys.exit("metal_patch: " + "\n  ".join(problems))

    registers = []
    for point in changed + undecided:
        register = point[2:]
        instance = base.flops[register]
        reason = check_flop(base, new, new_points, register)
        if reason is not None:
            sys.exit(f"metal_patch: {register} cannot be patched on its D: {reason}")
        entry = {"register": register, "change": "changed" if point in changed else "undecided",
                 "instance": instance.name, "old_net": instance.pins["D"][0], "candidates": {}}
        name = f"cone_{len(registers)}"
        text, ports = reused_cone(base, new, new_points[point], name)
        entry["candidates"]["cone"] = write_candidate(work, name, text, ports)
        name = f"difference_{len(registers)}"
        text, ports, note = difference_candidate(base, new, new_points, register, name)
        if text is None:
            entry["difference"] = note
        else:
            entry["candidates"][note] = write_candidate(work, name, text, ports)
        registers.append(entry)

    for point in added:
        register = point[2:]
        instance = new.flops[register]
        if cells[instance.master].preset is not None:
            sys.exit(f"metal_patch: new register {register} has a preset, which no spare flop has")
        if clock_of(new, instance) != "i:clk":
            sys.exit(f"metal_patch: new register {register} is not clocked by clk, as the spare flops are")
        net, like = reset_net(base, new, register)
        name = f"cone_{len(registers)}"
        text, ports = reused_cone(base, new, new_points[point], name)
        registers.append({"register": register, "change": "new", "reset_net": net, "reset_like": like,
                          "candidates": {"cone": write_candidate(work, name, text, ports)}})

    clusters = attach_forms(arguments.forms, base, registers) if arguments.forms else {}

    leaf_nets = {}
    for entry in registers:
        for candidate in entry["candidates"].values():
            for leaf in candidate["ports"].values():
                if leaf == "old D" or leaf in leaf_nets:
                    continue
                if leaf.startswith("net:"):
                    leaf_nets[leaf] = leaf[4:]
                elif base.leaf_net.get(leaf) is not None:
                    leaf_nets[leaf] = base.leaf_net[leaf]
                elif leaf.startswith("i:") and leaf[2:] in base.input_set:
                    leaf_nets[leaf] = leaf[2:]
                elif leaf.startswith("q:") and f"d:{leaf[2:]}" in added:
                    leaf_nets[leaf] = None
                else:
                    sys.exit(f"metal_patch: {leaf} has no net in the base netlist")

    with open(os.path.join(work, "derive.json"), "w") as handle:
        json.dump({"base": arguments.base, "new": arguments.new, "registers": registers,
                   "leaf_nets": leaf_nets, "undecided": undecided, "clusters": clusters}, handle, indent=1)
    for entry in registers:
        forms = ", ".join(sorted(entry["candidates"]))
        print(f"metal_patch: {entry['change']} register {entry['register']} (candidates: {forms})")
    if not registers:
        sys.exit("metal_patch: the netlists do not differ")


def attach_forms(path, base, registers):
    """Hand-mapped forms: a register's new next state as a netlist of spare
    kinds, whose instances are grouped by the prefix of their names."""
    with open(path) as handle:
        settings = json.load(handle)
    by_register = {entry["register"]: entry for entry in registers}
    for register, group in sorted(settings.get("groups", {}).items()):
        if register not in by_register:
            sys.exit(f"metal_patch: {path} groups {register}, which the change does not touch")
        by_register[register]["group"] = group
    new_registers = {entry["register"] for entry in registers if entry["change"] == "new"}
    for register, form in sorted(settings.get("forms", {}).items()):
        entry = by_register.get(register)
        if entry is None:
            sys.exit(f"metal_patch: {path} maps {register}, which the change does not touch")
        netlist = Netlist(form["file"])
        for instance in netlist.instances:
            if instance.master not in KIND_OF_MASTER:
                sys.exit(f"metal_patch: {form['file']}: {instance.name} is a {instance.master}, which is no spare kind")
            if "_" not in instance.name:
                sys.exit(f"metal_patch: {form['file']}: {instance.name} names no group before an underscore")
        if netlist.outputs != ["y"]:
            sys.exit(f"metal_patch: {form['file']} must have the one output y")
        nets = {}
        for port in netlist.inputs:
            name = re.sub(r"\[\d+\]$", "", port)
            if name not in form["ports"]:
                sys.exit(f"metal_patch: {path} binds no leaf to {port} of {form['file']}")
            leaf = form["ports"][name] + port[len(name):]
            kind, _, target = leaf.partition(":")
            if kind == "q" and target in new_registers:
                net = f"new:{target}"
            elif kind == "q":
                net = base.leaf_net.get(leaf)
            elif kind == "d":
                flop = base.flops.get(target)
                net = flop.pins["D"][0] if flop is not None and flop.pins.get("D") else None
            elif kind == "net":
                net = target
            else:
                net = None
            if net is None:
                sys.exit(f"metal_patch: {leaf}, bound to {port} of {form['file']}, has no net in the base netlist")
            nets[port] = net
        entry["form"] = {"file": form["file"], "nets": nets, "flop_group": form.get("flop_group")}
        # A changed register's form may drive another pin of its cone than
        # its D, where the old net's driver is too weak for a long branch.
        if "pin" in form:
            if entry["change"] == "new":
                sys.exit(f"metal_patch: {path} gives a pin for the new register {register}")
            instance_name, pin = form["pin"]
            found = [instance for instance in base.netlist.instances if instance.name == instance_name]
            if len(found) != 1 or not found[0].pins.get(pin):
                sys.exit(f"metal_patch: {path}: no pin {instance_name}/{pin} in the base netlist")
            entry["form"]["pin"] = {"instance": instance_name, "pin": pin, "old_net": found[0].pins[pin][0]}
    return settings.get("clusters", {})


def write_candidate(work, name, text, ports):
    path = os.path.join(work, "candidates", f"{name}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return {"module": name, "file": path, "ports": ports}


# ASSEMBLY

def assemble(arguments):
    work = arguments.out
    with open(os.path.join(work, "derive.json")) as handle:
        derived = json.load(handle)
    cells = read_liberty(arguments.lib)

    chosen = []
    for entry in derived["registers"]:
        if "form" in entry:
            mapped = Netlist(entry["form"]["file"])
            print(f"metal_patch: {entry['register']}: hand-mapped form {entry['form']['file']} "
                  f"takes {len(mapped.instances)} gates")
            chosen.append((entry, len(mapped.instances), "mapped", None, mapped))
            continue
        best = None
        for form, candidate in sorted(entry["candidates"].items()):
            mapped = Netlist(os.path.join(work, "mapped", f"{candidate['module']}.v"))
            for instance in mapped.instances:
                if instance.master not in KIND_OF_MASTER:
                    sys.exit(f"metal_patch: {candidate['module']} uses {instance.master}, which is no spare kind")
            size = len(mapped.instances)
            print(f"metal_patch: {entry['register']}: {form} takes {size} gates")
            if best is None or size < best[0] or (size == best[0] and form != "cone"):
                best = (size, form, candidate, mapped)
        chosen.append((entry,) + best)

    flop_nets = {}
    for entry in derived["registers"]:
        if entry["change"] == "new":
            flop_nets[f"q:{entry['register']}"] = "metal_" + re.sub(r"\W", "_", entry["register"])

    gates, nets, reconnect, flops, record = [], [], [], [], []
    for entry, size, form, candidate, mapped in chosen:
        outside = {}
        if candidate is None:
            for port, net in entry["form"]["nets"].items():
                outside[port] = flop_nets[f"q:{net[4:]}"] if net.startswith("new:") else net
        for port, leaf in (candidate["ports"].items() if candidate else ()):
            if leaf == "old D":
                outside[port] = entry["old_net"]
            else:
                outside[port] = derived["leaf_nets"].get(leaf) or flop_nets[leaf]
        aliases = dict(mapped.assigns)
        local = {}

        def net_of(net):
            while net in aliases:
                net = aliases[net]
            if net.startswith("1'b"):
                return net[-1]
            if net in outside:
                return outside[net]
            if net not in local:
                local[net] = f"metal_n{len(nets)}"
                nets.append(local[net])
            return local[net]

        for instance in mapped.instances:
            cell = cells[instance.master]
            pins = {pin: net_of(bits[0]) for pin, bits in instance.pins.items() if bits}
            missing = [pin for pin in cell.inputs + cell.outputs if pin not in pins]
            if missing:
                sys.exit(f"metal_patch: {candidate['module']}: {instance.name} leaves {', '.join(missing)} open")
            gate = {"name": f"metal_g{len(gates)}", "kind": KIND_OF_MASTER[instance.master], "pins": pins}
            if candidate is None:
                gate["group"] = instance.name.split("_")[0]
            elif "group" in entry:
                gate["group"] = entry["group"]
            gates.append(gate)
        result = net_of("y")
        if entry["change"] == "new":
            flop_net = flop_nets[f"q:{entry['register']}"]
            nets.append(flop_net)
            flops.append({"name": f"metal_f{len(flops)}", "register": entry["register"], "kind": FLOP_KIND,
                          "pins": {"D": result, "RESET_B": entry["reset_net"], "Q": flop_net, "CLK": "clk"},
                          "reset_like": entry["reset_like"]})
            if candidate is None and entry["form"]["flop_group"]:
                flops[-1]["group"] = entry["form"]["flop_group"]
        elif candidate is None and "pin" in entry["form"]:
            reconnect.append(dict(entry["form"]["pin"], net=result))
        else:
            reconnect.append({"instance": entry["instance"], "pin": "D", "old_net": entry["old_net"],
                              "net": result})
        record.append({"register": entry["register"], "change": entry["change"],
                       "form": "new" if entry["change"] == "new" else form, "gates": size})

    patch = {
        "format": 1,
        "design": "longyan_ec",
        "base": derived["base"],
        "kinds": dict(KINDS, **{FLOP_KIND: FLOP_MASTER}),
        "nets": nets,
        "gates": gates,
        "reconnect": reconnect,
        "flops": flops,
        "registers": record,
        "clusters": derived.get("clusters", {}),
    }
    with open(arguments.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    counts = Counter(gate["kind"] for gate in gates)
    counts.update(flop["kind"] for flop in flops)
    print(f"metal_patch: {len(gates)} gates, {len(flops)} flops, {len(reconnect)} reconnected pins: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for item in record:
        print(f"metal_patch:   {item['register']}: {item['change']}, {item['form']}, {item['gates']} gates")


# RESETS TAKEN OFF
# A register that loses its asynchronous clear keeps its cell, whose
# RESET_B moves to logic 1, so the patch holds reconnections alone.

def resets(arguments):
    with open(arguments.registers) as handle:
        names = json.load(handle)["registers"]
    if not names:
        sys.exit(f"metal_patch: {arguments.registers} names no register")
    cells = read_liberty(arguments.lib)
    netlist = Netlist(arguments.base)
    flops = defaultdict(list)
    for instance in netlist.instances:
        cell = cells.get(instance.master)
        if cell is None:
            sys.exit(f"metal_patch: no library has {instance.master}")
        if cell.next_state is not None and not cell.latch and not SPARE.match(instance.name):
            flops[register_name(instance.name)].append(instance)

    reconnect, record = [], []
    for name in names:
        found = flops.get(name, [])
        if len(found) != 1:
            sys.exit(f"metal_patch: {arguments.base} has {len(found)} registers named {name}")
        instance = found[0]
        clear = cells[instance.master].clear
        if clear is None or variables(parse_function(clear)) != ["RESET_B"] or not instance.pins.get("RESET_B"):
            sys.exit(f"metal_patch: {name} ({instance.master}) has no clear on RESET_B")
        old_net = instance.pins["RESET_B"][0]
        if old_net.startswith("1'b"):
            sys.exit(f"metal_patch: {name} has RESET_B tied to {old_net} already")
        reconnect.append({"instance": instance.name, "pin": "RESET_B", "old_net": old_net, "net": "1"})
        record.append({"register": name, "change": "reset", "form": "RESET_B tied high", "gates": 0})

    patch = {
        "format": 1,
        "design": "longyan_ec",
        "base": arguments.base,
        "kinds": dict(KINDS, **{FLOP_KIND: FLOP_MASTER}),
        "nets": [],
        "gates": [],
        "reconnect": reconnect,
        "flops": [],
        "registers": record,
        "clusters": {},
    }
    with open(arguments.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
    for entry in reconnect:
        print(f"metal_patch: {entry['instance']}/RESET_B from {entry['old_net']} to logic 1")


# APPLYING A PATCH TO A NETLIST

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")


def free_spares(netlist):
    """Spare instances whose output drives nothing, by kind."""
    loads = Counter()
    for instance in netlist.instances:
        for bits in instance.pins.values():
            for net in bits:
                loads[net] += 1
    spares = defaultdict(list)
    for instance in netlist.instances:
        found = SPARE.match(instance.name)
        if not found or found.group(2) == "tie":
            continue
        kind = found.group(2)
        if kind == FLOP_KIND:
            data = instance.pins.get("D", [""])[0]
            if data.startswith(f"spare_c{found.group(1)}_lo"):
                spares[kind].append(instance)
        else:
            outputs = [bits[0] for pin, bits in instance.pins.items() if pin in ("X", "Y") and bits]
            if not outputs or loads[outputs[0]] <= 1:
                spares[kind].append(instance)
    for kind in spares:
        spares[kind].sort(key=lambda instance: (int(SPARE.match(instance.name).group(1)), instance.name))
    return spares


def connection_text(netlist, pins):
    return ",\n    ".join(f".{pin}({netlist.written(net) if net else ''})" for pin, net in pins.items())


def apply_patch(arguments):
    """The patch on a copy of the netlist: as added cells, or on free spares where the netlist has them."""
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    netlist = Netlist(arguments.netlist)
    by_name = {instance.name: instance for instance in netlist.instances}
    spares = free_spares(netlist)
    use_spares = bool(spares)
    masters = patch["kinds"]
    edits, additions, used = [], [], Counter()

    # A spare flop keeps its own Q net, which also feeds its chain, so the
    # patch's net for Q becomes that net.
    alias = {}
    flop_spares = {}
    for flop in patch["flops"]:
        if not use_spares:
            continue
        if not spares.get(FLOP_KIND):
            sys.exit("metal_patch: no free spare flop is left")
        spare = spares[FLOP_KIND].pop(0)
        flop_spares[flop["name"]] = spare
        if spare.pins.get("Q"):
            alias[flop["pins"]["Q"]] = spare.pins["Q"][0]

    def net(name, tie=None):
        if name in ("0", "1"):
            return tie[int(name)] if tie else f"1'b{name}"
        return alias.get(name, name)

    for gate in patch["gates"]:
        kind = gate["kind"]
        if not use_spares:
            pins = {pin: net(value) for pin, value in gate["pins"].items()}
            additions.append(f" {masters[kind]} {gate['name']} (" + connection_text(netlist, pins) + ");")
            continue
        if not spares.get(kind):
            sys.exit(f"metal_patch: no free spare of kind {kind} is left")
        spare = spares[kind].pop(0)
        cluster = SPARE.match(spare.name).group(1)
        tie = (f"spare_c{cluster}_lo", f"spare_c{cluster}_hi")
        edits.append((spare, {pin: net(value, tie) for pin, value in gate["pins"].items()}))
        used[kind] += 1

    for flop in patch["flops"]:
        if flop["name"] in flop_spares:
            spare = flop_spares[flop["name"]]
            pins = {pin: (bits[0] if bits else "") for pin, bits in spare.pins.items()}
            pins["D"] = net(flop["pins"]["D"])
            pins["RESET_B"] = net(flop["pins"]["RESET_B"], ("1'b0", "1'b1"))
            # A spare flop's clock is tied off until it is used; it takes
            # the clock of the register that the patch names beside it.
            reference = by_name.get(flop["reset_like"])
            if reference is None or not reference.pins.get("CLK"):
                sys.exit(f"metal_patch: no clock pin on {flop['reset_like']}")
            pins["CLK"] = reference.pins["CLK"][0]
            if not pins.get("Q"):
                pins["Q"] = flop["pins"]["Q"]
            edits.append((spare, pins))
            used[FLOP_KIND] += 1
            continue
        pins = {"D": net(flop["pins"]["D"]), "Q": flop["pins"]["Q"], "RESET_B": net(flop["pins"]["RESET_B"]),
                "CLK": flop["pins"]["CLK"]}
        additions.append(f" {masters[FLOP_KIND]} {flop['name']} (" + connection_text(netlist, pins) + ");")

    for change in patch["reconnect"]:
        instance = by_name.get(change["instance"])
        if instance is None:
            sys.exit(f"metal_patch: no instance {change['instance']}")
        current = instance.pins.get(change["pin"], [None])[0]
        if current != change["old_net"]:
            sys.exit(f"metal_patch: {change['instance']}/{change['pin']} is on {current}, not {change['old_net']}")
        pins = {pin: (bits[0] if bits else "") for pin, bits in instance.pins.items()}
        pins[change["pin"]] = net(change["net"])
        edits.append((instance, pins))

    # New wires are declared ahead of the first instance, since a net that
    # is used before its declaration counts as declared twice.
    text = netlist.text
    first = min(instance.start for instance in netlist.instances)
    pieces = [text[:first], "".join(f"wire {name};\n " for name in patch["nets"] if name not in alias)]
    last = first
    for instance, pins in sorted(edits, key=lambda item: item[0].start):
        pieces.append(text[last:instance.start])
        pieces.append(f"{instance.master} {netlist.written(instance.name).rstrip()} ("
                      + connection_text(netlist, pins) + ");")
        last = instance.end
    end = text.rindex("endmodule")
    pieces.append(text[last:end])
    pieces.append("".join(line + "\n" for line in additions))
    pieces.append(text[end:])
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    where = "added cells"
    if use_spares:
        where = "spares (" + ", ".join(f"{kind} {count}" for kind, count in sorted(used.items())) + ")"
    print(f"metal_patch: {len(patch['gates'])} gates, {len(patch['flops'])} flops and "
          f"{len(patch['reconnect'])} reconnections written to {arguments.out} on {where}")


def damage(arguments):
    """A wrong patch: two unlike inputs of one gate swapped, or in a patch
    without gates the first pin tied to a constant tied to the other one."""
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    tied = [change for change in patch["reconnect"] if change["net"] in ("0", "1")]
    if not patch["gates"] and tied:
        tied[0]["net"] = "0" if tied[0]["net"] == "1" else "1"
        print(f"metal_patch: {tied[0]['instance']}/{tied[0]['pin']} tied to {tied[0]['net']} instead")
        with open(arguments.out, "w") as handle:
            json.dump(patch, handle, indent=1)
        return
    unlike = {"a21oi": ("A1", "B1"), "o21ai": ("A1", "B1"), "mux2": ("S", "A0")}
    for gate in patch["gates"]:
        pair = unlike.get(gate["kind"])
        if pair and gate["pins"][pair[0]] != gate["pins"][pair[1]]:
            first, second = pair
            gate["pins"][first], gate["pins"][second] = gate["pins"][second], gate["pins"][first]
            print(f"metal_patch: {gate['name']} ({gate['kind']}) has {first} and {second} swapped")
            break
    else:
        sys.exit("metal_patch: the patch has no gate with two unlike inputs to swap")
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(prog="metal_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("spare-liberty")
    command.add_argument("source")
    command.add_argument("target")

    command = commands.add_parser("derive")
    command.add_argument("--base", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--forms")

    command = commands.add_parser("assemble")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--patch", required=True)

    command = commands.add_parser("resets")
    command.add_argument("--base", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--patch", required=True)

    command = commands.add_parser("apply")
    command.add_argument("--netlist", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("damage")
    command.add_argument("patch")
    command.add_argument("out")

    arguments = parser.parse_args()
    if arguments.command == "spare-liberty":
        write_liberty_subset(arguments.source, arguments.target, set(KINDS.values()))
    elif arguments.command == "derive":
        derive(arguments)
    elif arguments.command == "assemble":
        assemble(arguments)
    elif arguments.command == "resets":
        resets(arguments)
    elif arguments.command == "apply":
        apply_patch(arguments)
    else:
        damage(arguments)


# Cones are followed by recursion, which is deep on long buffer chains.
def run_main(status):
    try:
        main()
        status.append(0)
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            status.append(1)
        else:
            status.append(stop.code or 0)
    except Exception:
        import traceback
        traceback.print_exc()
        status.append(1)


if __name__ == "__main__":
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    status = []
    worker = threading.Thread(target=run_main, args=(status,))
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
