#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional ECO patch from a resynthesized netlist
# ============================================================================
# Run as: python3 scripts/eco_patch.py --old RELEASED.v --new RESYNTHESIZED.v \
#             --out PATCH.json --summary PATCH.txt [--work SCRATCH_DIR] [--spoil]
#
# Patch file
#   removed     old instances to delete
#   added       {name, master, pins: {pin: ref}}
#   registers   {name, master, new, D, clock: {port, gate}}, plus RESET_B and Q on a new
#               register and the released instance name on a changed one
#   reconnect   {instance, pin, net} for a cell pin, {port, net} for an output
#   nets        nets created by the patch
#   ref         {"old": net, "equivalent": [nets]}, {"new": net} or {"const": 0 or 1}

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

REPOSITORY = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PLATFORM_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_LIBS = ("RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
             "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")

# Functional mode
FUNCTIONAL_PORTS = {"scan_en": 0, "test_mode": 0}
SCAN_OUTPUTS = {"scan_out"}
CLOCK_PORTS = ("clk", "pclk")

VAR, CONST, GATE = 0, 1, 2


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"]+|[(){};:,]|\n')


class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [g for g in self.groups if g.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # Simple attributes may end at the line instead of a semicolon
    tokens = LIBERTY_TOKEN.findall(text)
    values_end = (";", "}", "\n")
    root = Group("root", [])
    stack = [root]
    count = len(tokens)
    i = 0
    while i < count:
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token in (";", ",", ")", "\n"):
            i += 1
            continue
        following = tokens[i + 1] if i + 1 < count else ""
        if following == ":":
            j = i + 2
            values = []
            while j < count and tokens[j] not in values_end:
                values.append(tokens[j])
                j += 1
            stack[-1].attrs[token] = unquote(" ".join(values))
            i = j + 1 if j < count and tokens[j] != "}" else j
        elif following == "(":
            j = i + 2
            raw = []
            while tokens[j] != ")":
                if tokens[j] != "\n":
                    raw.append(tokens[j])
                j += 1
            args = []
            part = []
            for item in raw + [","]:
                if item == ",":
                    if part:
                        args.append(unquote("".join(part)))
                    part = []
                else:
                    part.append(item)
            j += 1
            while j < count and tokens[j] == "\n":
                j += 1
            if j < count and tokens[j] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = j + 1
            else:
                stack[-1].attrs.setdefault(token, args)
                i = j
        else:
            i += 1
    return root


# Boolean functions
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", tuple(terms))

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(parse_xor())
            elif token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_"):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", tuple(terms))

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        result = terms[0]
        for term in terms[1:]:
            result = ("xor", (result, term))
        return result

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        result = parse_primary()
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def parse_primary():
        token = take()
        if token == "(":
            result = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            return result
        if token in ("0", "1"):
            return ("const", int(token))
        return ("var", token)

    result = parse_or()
    if position[0] != len(tokens):
        raise ValueError("cannot parse function: " + text)
    return result


def function_variables(tree, found=None):
    if found is None:
        found = []
    kind = tree[0]
    if kind == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == "not":
        function_variables(tree[1], found)
    elif kind in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def substitute(tree, values):
    """Fold known pin values into a function; values maps pin to 0/1 or a new name."""
    kind = tree[0]
    if kind == "var":
        value = values.get(tree[1], tree[1])
        return ("const", value) if isinstance(value, int) else ("var", value)
    if kind == "const":
        return tree
    if kind == "not":
        inner = substitute(tree[1], values)
        if inner[0] == "const":
            return ("const", 1 - inner[1])
        if inner[0] == "not":
            return inner[1]
        return ("not", inner)
    terms = [substitute(t, values) for t in tree[1]]
    if kind == "xor":
        constant = 0
        rest = []
        for term in terms:
            if term[0] == "const":
                constant ^= term[1]
            else:
                rest.append(term)
        if not rest:
            return ("const", constant)
        result = rest[0]
        for term in rest[1:]:
            result = ("xor", (result, term))
        return ("not", result) if constant else result
    absorbing = 0 if kind == "and" else 1
    rest = []
    for term in terms:
        if term[0] == "const":
            if term[1] == absorbing:
                return ("const", absorbing)
            continue
        rest.append(term)
    if not rest:
        return ("const", 1 - absorbing)
    return rest[0] if len(rest) == 1 else (kind, tuple(rest))


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(M ^ " + python_text(tree[1], names) + ")"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(t, names) for t in tree[1]) + ")"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return "~" + verilog_text(tree[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_text(t, names) for t in tree[1]) + ")"


class Function:
    """One Boolean function over ordered inputs, for simulation and for proofs."""

    registry = {}

    def __init__(self, tree, variables):
        self.tree = tree
        self.variables = tuple(variables)
        names = {v: "x%d" % i for i, v in enumerate(self.variables)}
        arguments = ", ".join(["M"] + [names[v] for v in self.variables])
        self.evaluate = eval("lambda %s: %s" % (arguments, python_text(tree, names)))
        self.identity = tree[0] == "var"

    def verilog(self, arguments):
        return verilog_text(self.tree, dict(zip(self.variables, arguments)))

    @classmethod
    def get(cls, tree, variables=None):
        if variables is None:
            variables = function_variables(tree)
        key = (repr(tree), tuple(variables))
        if key not in cls.registry:
            cls.registry[key] = cls(tree, variables)
        return cls.registry[key]


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.widths = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.clocked_on = None
        self.enable = None
        self.gate_clock = None

    def bits(self, pin):
        if pin not in self.widths:
            return [pin]
        high, low = self.widths[pin]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (pin, b) for b in range(high, low + step, step)]


def statetable_enable(group, clock_pins):
    inputs = group.args[0].split()
    rows = [r.strip() for r in group.attrs["table"].split(",") if r.strip()]
    terms = []
    for row in rows:
        fields = row.split(":")
        levels = fields[0].split()
        result = fields[-1].strip()
        if any(levels[k] != "L" for k, pin in enumerate(inputs) if pin in clock_pins):
            continue
        if result != "H":
            continue
        literals = []
        for k, pin in enumerate(inputs):
            if pin in clock_pins or levels[k] == "-":
                continue
            literals.append(("var", pin) if levels[k] == "H" else ("not", ("var", pin)))
        terms.append(("and", tuple(literals)) if len(literals) > 1 else literals[0])
    return ("or", tuple(terms)) if len(terms) > 1 else terms[0]


def read_cell_library(paths):
    models = {}
    for path in paths:
        library = parse_liberty(path).groups[0]
        bus_types = {}
        for group in library.children("type"):
            bus_types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
        for cell in library.children("cell"):
            model = CellModel(cell.args[0])
            pins = [(g, g.args[0]) for g in cell.children("pin")]
            for bus in cell.children("bus"):
                pins.append((bus, bus.args[0]))
                model.widths[bus.args[0]] = bus_types[bus.attrs["bus_type"]]
            for group, pin in pins:
                direction = group.attrs.get("direction", "")
                if direction == "input":
                    model.inputs.append(pin)
                elif direction == "output":
                    model.outputs.append(pin)
                else:
                    continue
                if group.attrs.get("clock", "false") == "true":
                    model.clock_pins.add(pin)
                if "function" in group.attrs:
                    model.functions[pin] = parse_function(group.attrs["function"])
                if group.attrs.get("clock_gate_test_pin", "false") == "true":
                    model.scan_pins.add(pin)
            for test in cell.children("test_cell"):
                for pin in test.children("pin"):
                    if pin.attrs.get("signal_type") in ("test_scan_in", "test_scan_enable"):
                        model.scan_pins.add(pin.args[0])
            flops = cell.children("ff")
            latches = cell.children("latch")
            tables = cell.children("statetable")
            if flops:
                group = flops[0]
                model.kind = "ff"
                model.state = tuple(group.args)
                model.next_state = parse_function(group.attrs["next_state"])
                model.clear = parse_function(group.attrs.get("clear", "0"))
                clocked = parse_function(group.attrs["clocked_on"])
                if clocked[0] != "var":
                    raise SystemExit("eco_patch: %s clocks on %s" % (model.name, group.attrs["clocked_on"]))
                model.clocked_on = clocked[1]
                model.clock_pins.add(model.clocked_on)
            elif latches:
                model.kind = "latch"
                model.state = tuple(latches[0].args)
            elif tables:
                enable_pins = [g.args[0] for g in cell.children("pin")
                               if g.attrs.get("clock_gate_enable_pin", "false") == "true"]
                if not enable_pins:
                    raise SystemExit("eco_patch: statetable cell %s is no clock gate" % model.name)
                model.kind = "gate"
                model.enable = statetable_enable(tables[0], model.clock_pins)
                model.gate_clock = sorted(model.clock_pins)[0]
            elif not model.functions and model.outputs:
                model.kind = "macro"
            elif model.outputs and all(not function_variables(f) for f in model.functions.values()):
                model.kind = "tie"
            models[model.name] = model
    return models


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = {}
        self.cells = {}


def constant_bits(token):
    width, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise SystemExit("eco_patch: unknown constant " + token)
    value = int(digits, base)
    width = int(width) if width else 32
    return ["1'b%d" % ((value >> b) & 1) for b in range(width - 1, -1, -1)]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    escaped = set()
    position = 0

    def name_of(token):
        if token[0] == "\\":
            escaped.add(token[1:])
            return token[1:]
        return token

    def declared_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        position += 5
        return high, low

    def expand(name, high, low):
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, b) for b in range(high, low + step, step)]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                return expand(name, high, low)
            position += 3
            return ["%s[%d]" % (name, high)]
        if name in widths:
            return expand(name, *widths[name])
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = name_of(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            position += 1
            span = declared_range()
            while tokens[position] != ";":
                if tokens[position] == ",":
                    position += 1
                    continue
                name = name_of(tokens[position])
                position += 1
                bits = [name]
                if span:
                    widths[name] = span
                    bits = expand(name, *span)
                if token == "input":
                    netlist.inputs.extend(bits)
                elif token == "output":
                    for bit in bits:
                        netlist.outputs[bit] = bit
                elif token == "inout":
                    raise SystemExit("eco_patch: inout port %s in %s" % (name, path))
            position += 1
        elif token == "endmodule":
            break
        elif token == "assign":
            raise SystemExit("eco_patch: assign statement in %s" % path)
        else:
            master = token
            name = name_of(tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                raise SystemExit("eco_patch: parameterized instance %s in %s" % (name, path))
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit("eco_patch: positional connection on %s in %s" % (name, path))
                pin = tokens[position + 1]
                position += 3
                bits = []
                while tokens[position] != ")":
                    bits.extend(expression())
                position += 1
                pins[pin] = bits
            position += 2
            if name in netlist.cells:
                raise SystemExit("eco_patch: duplicate instance %s in %s" % (name, path))
            netlist.cells[name] = Instance(name, master, pins)

    # Escaped scalars that shadow a bus bit would merge two nets
    for name, span in widths.items():
        clash = escaped.intersection(expand(name, *span))
        if clash:
            raise SystemExit("eco_patch: %s is both a bus bit and an escaped name" % sorted(clash)[0])
    return netlist


def register_name(instance):
    return instance.split("$", 1)[0]


# ============================================================================
# Combinational graph
# ============================================================================

class Design:
    """Buffer-collapsed combinational graph of one netlist with its sinks."""

    def __init__(self, netlist, models, label, kept_latches=None):
        self.netlist = netlist
        self.models = models
        self.label = label
        self.kind = []
        self.fanin = []
        self.function = []
        self.key = []
        self.cell = []
        self.members = []
        self.virtual = []
        self.net_node = {}
        self.var_node = {}
        self.registers = {}
        self.clock_gates = {}
        self.latches = {}
        self.macros = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kept_latches = kept_latches
        self.problems = []
        self.build()

    def model(self, instance):
        model = self.models.get(instance.master)
        if model is None:
            raise SystemExit("eco_patch: no Liberty model for %s (%s)" % (instance.master, instance.name))
        return model

    def add_node(self, kind, fanin=(), function=None, key=None, cell=None, virtual=False):
        self.kind.append(kind)
        self.fanin.append(tuple(fanin))
        self.function.append(function)
        self.key.append(key)
        self.cell.append(cell)
        self.members.append([])
        self.virtual.append(virtual)
        return len(self.kind) - 1

    def build(self):
        netlist = self.netlist

        # Drivers and loads
        for bit in netlist.inputs:
            self.driver[bit] = (None, bit)
        for instance in netlist.cells.values():
            model = self.model(instance)
            if model.kind == "ff":
                self.registers[register_name(instance.name)] = instance
            elif model.kind == "gate":
                self.clock_gates[instance.name] = instance
            elif model.kind == "latch":
                self.latches[instance.name] = instance
            elif model.kind == "macro":
                self.macros[instance.name] = instance
            for pin, bits in instance.pins.items():
                if pin in model.outputs:
                    for bit in bits:
                        if bit in self.driver:
                            raise SystemExit("eco_patch: %s net %s has two drivers" % (self.label, bit))
                        self.driver[bit] = (instance.name, pin)
                elif pin in model.inputs:
                    for index, bit in enumerate(bits):
                        self.loads[bit].append((instance.name, pin, index))
                else:
                    raise SystemExit("eco_patch: %s has no pin %s" % (instance.master, pin))
        names = Counter(register_name(c.name) for c in netlist.cells.values() if self.model(c).kind == "ff")
        doubled = [n for n, k in names.items() if k > 1]
        if doubled:
            raise SystemExit("eco_patch: %s register name %s is ambiguous" % (self.label, doubled[0]))

        # Buffers are wires
        self.alias = {}
        for instance in netlist.cells.values():
            model = self.model(instance)
            if model.kind != "comb" or len(model.outputs) != 1:
                continue
            tree = model.functions.get(model.outputs[0])
            if tree is not None and tree[0] == "var":
                out = instance.pins.get(model.outputs[0], [])
                source = instance.pins.get(tree[1], [])
                if out and source:
                    self.alias[out[0]] = source[0]

        self.const_node = {0: self.add_node(CONST, key=0), 1: self.add_node(CONST, key=1)}
        pending = []
        for bit in netlist.inputs:
            if bit in FUNCTIONAL_PORTS:
                self.net_node[bit] = self.const_node[FUNCTIONAL_PORTS[bit]]
            else:
                self.net_node[bit] = self.variable(("port", bit))
        for instance in netlist.cells.values():
            model = self.model(instance)
            for pin in model.outputs:
                bits = instance.pins.get(pin, [])
                if not bits:
                    continue
                if model.kind == "comb":
                    tree = model.functions[pin]
                    if tree[0] == "var":
                        continue
                    node = self.add_node(GATE, key=None, cell=(instance.name, pin))
                    self.net_node[bits[0]] = node
                    pending.append((node, instance, tree))
                elif model.kind == "tie":
                    self.net_node[bits[0]] = self.const_node[model.functions[pin][1]]
                elif model.kind in ("ff", "latch"):
                    tree = model.functions.get(pin)
                    kind = "reg" if model.kind == "ff" else "latch"
                    name = register_name(instance.name) if kind == "reg" else instance.name
                    state = self.variable((kind, name))
                    if tree == ("var", model.state[0]):
                        self.net_node[bits[0]] = state
                    elif tree == ("var", model.state[1]):
                        node = self.add_node(GATE, (state,), Function.get(("not", ("var", "A")), ["A"]),
                                             cell=(instance.name, pin))
                        self.net_node[bits[0]] = node
                    else:
                        raise SystemExit("eco_patch: %s output %s is not its state" % (model.name, pin))
                elif model.kind == "gate":
                    self.net_node[bits[0]] = self.variable(("gclk", instance.name))
                elif model.kind == "macro":
                    for bit_name, bit in zip(model.bits(pin), bits):
                        self.net_node[bit] = self.variable(("macro", instance.name + "/" + bit_name))
        for const in ("1'b0", "1'b1"):
            self.net_node[const] = self.const_node[int(const[-1])]

        # Collapse buffer chains
        for net in list(self.alias):
            self.root(net)
        for node, instance, tree in pending:
            variables = function_variables(tree)
            fanin = []
            for pin in variables:
                bits = instance.pins.get(pin, [])
                if not bits:
                    raise SystemExit("eco_patch: %s pin %s is open" % (instance.name, pin))
                fanin.append(self.node_of(bits[0]))
            self.fanin[node] = tuple(fanin)
            self.function[node] = Function.get(tree, variables)
        for net, node in list(self.net_node.items()):
            self.members[node].append(net)
        for node in range(len(self.kind)):
            self.members[node].sort(key=lambda n: (n in self.alias, n))
        self.order = self.topological()
        self.build_sinks()

    def root(self, net):
        path = []
        while net in self.alias and net not in self.net_node:
            path.append(net)
            net = self.alias[net]
        node = self.node_of(net)
        for item in path:
            self.net_node[item] = node
        return node

    def node_of(self, net):
        node = self.net_node.get(net)
        if node is not None:
            return node
        if net in self.alias:
            return self.root(net)
        node = self.variable(("undriven", self.label + ":" + net))
        self.net_node[net] = node
        self.problems.append("undriven net " + net)
        return node

    def variable(self, key):
        node = self.var_node.get(key)
        if node is None:
            node = self.add_node(VAR, key=key)
            self.var_node[key] = node
        return node

    def topological(self):
        order = []
        state = [0] * len(self.kind)
        for start in range(len(self.kind)):
            if state[start]:
                continue
            stack = [(start, 0)]
            state[start] = 1
            while stack:
                node, index = stack.pop()
                fanin = self.fanin[node]
                if index < len(fanin):
                    stack.append((node, index + 1))
                    child = fanin[index]
                    if state[child] == 0:
                        state[child] = 1
                        stack.append((child, 0))
                    elif state[child] == 1:
                        raise SystemExit("eco_patch: combinational loop in %s at node %d" % (self.label, child))
                else:
                    state[node] = 2
                    order.append(node)
        return order

    # Sink functions
    def derived(self, tree, pins):
        """Node for a function of cell pins, with constant pins folded."""
        values = {}
        nodes = {}
        for pin, net in pins.items():
            node = self.node_of(net)
            if self.kind[node] == CONST:
                values[pin] = self.key[node]
            else:
                nodes[pin] = node
        tree = substitute(tree, values)
        if tree[0] == "const":
            return self.const_node[tree[1]]
        if tree[0] == "var":
            return nodes[tree[1]]
        variables = function_variables(tree)
        node = self.add_node(GATE, [nodes[v] for v in variables], Function.get(tree, variables), virtual=True)
        self.order.append(node)
        return node

    def pin_nets(self, instance, tree):
        nets = {}
        for pin in function_variables(tree):
            bits = instance.pins.get(pin, [])
            if not bits:
                raise SystemExit("eco_patch: %s pin %s is open" % (instance.name, pin))
            nets[pin] = bits[0]
        return nets

    def trace_clock(self, net):
        chain = []
        while True:
            node = self.node_of(net)
            if self.kind[node] == CONST:
                return "const%d" % self.key[node], chain
            key = self.key[node]
            if self.kind[node] == VAR and key[0] == "port":
                return key[1], chain
            if self.kind[node] == VAR and key[0] == "gclk":
                instance = self.clock_gates[key[1]]
                chain.insert(0, instance.name)
                net = instance.pins[self.model(instance).gate_clock][0]
                continue
            self.problems.append("clock net %s is driven by logic" % net)
            return "logic", chain

    def enable_of(self, chain):
        key = tuple(chain)
        if key in self.enable_cache:
            return self.enable_cache[key]
        nodes = []
        for name in chain:
            instance = self.clock_gates[name]
            model = self.model(instance)
            nodes.append(self.derived(model.enable, self.pin_nets(instance, model.enable)))
        if not nodes:
            node = self.const_node[1]
        elif len(nodes) == 1:
            node = nodes[0]
        else:
            pins = {"E%d" % i: n for i, n in enumerate(nodes)}
            tree = ("and", tuple(("var", p) for p in pins))
            node = self.add_node(GATE, list(pins.values()), Function.get(tree, list(pins)), virtual=True)
            self.order.append(node)
        self.enable_cache[key] = node
        return node

    def build_sinks(self):
        self.sinks = {}
        self.clock_of = {}
        self.enable_cache = {}
        for name, instance in self.registers.items():
            model = self.model(instance)
            self.sinks[("register", name)] = self.derived(model.next_state, self.pin_nets(instance, model.next_state))
            self.sinks[("reset", name)] = self.derived(model.clear, self.pin_nets(instance, model.clear))
            root, chain = self.trace_clock(instance.pins[model.clocked_on][0])
            self.clock_of[name] = (root, tuple(chain))
            self.sinks[("enable", name)] = self.enable_of(chain)
        for name, instance in self.macros.items():
            model = self.model(instance)
            for pin in model.inputs:
                bits = instance.pins.get(pin, [])
                names = model.bits(pin)
                if len(bits) != len(names):
                    raise SystemExit("eco_patch: %s pin %s has %d bits" % (name, pin, len(bits)))
                for bit_name, bit in zip(names, bits):
                    label = name + "/" + bit_name
                    if pin in model.clock_pins:
                        root, chain = self.trace_clock(bit)
                        self.clock_of[label] = (root, tuple(chain))
                        self.sinks[("macro_enable", label)] = self.enable_of(chain)
                    else:
                        self.sinks[("macro", label)] = self.node_of(bit)
        for port, net in self.netlist.outputs.items():
            if port.split("[")[0] not in SCAN_OUTPUTS:
                self.sinks[("output", port)] = self.node_of(net)

    # Net roles
    def classify(self):
        """Mark functional nodes and nets, and the clock tree."""
        functional_net = set()
        for net, loads in self.loads.items():
            for name, pin, _ in loads:
                instance = self.netlist.cells[name]
                model = self.model(instance)
                if model.kind == "comb":
                    continue
                if pin in model.clock_pins or pin in model.scan_pins:
                    continue
                if model.kind == "latch" and (self.kept_latches is None or name not in self.kept_latches):
                    continue
                functional_net.add(net)
                break
        for port, net in self.netlist.outputs.items():
            if port.split("[")[0] not in SCAN_OUTPUTS:
                functional_net.add(net)
        functional = [False] * len(self.kind)
        for net in functional_net:
            functional[self.node_of(net)] = True
        gate_loads = defaultdict(list)
        for net, loads in self.loads.items():
            for name, pin, _ in loads:
                if self.model(self.netlist.cells[name]).kind == "comb":
                    gate_loads[net].append((name, pin))
        for node in reversed(self.order):
            if functional[node] and not self.virtual[node]:
                for child in self.fanin[node]:
                    functional[child] = True
        self.functional = functional

        # Per net: a functional load of its own, or through a buffer or gate
        buffer_outputs = defaultdict(list)
        for out, source in self.alias.items():
            buffer_outputs[source].append(out)
        net_functional = {}

        def net_is_functional(start):
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in net_functional:
                    continue
                if not expanded:
                    stack.append((net, True))
                    for out in buffer_outputs.get(net, ()):
                        if out not in net_functional:
                            stack.append((out, False))
                    continue
                value = net in functional_net
                if not value:
                    for name, pin in gate_loads.get(net, ()):
                        instance = self.netlist.cells[name]
                        model = self.model(instance)
                        if any(model.functions[o][0] == "var" for o in model.outputs):
                            continue
                        out = instance.pins.get(model.outputs[0], [None])[0]
                        if out is not None and functional[self.node_of(out)]:
                            value = True
                            break
                if not value:
                    value = any(net_functional.get(o) for o in buffer_outputs.get(net, ()))
                net_functional[net] = value
            return net_functional[start]

        self.net_is_functional = net_is_functional
        self.clock_nodes = set()
        for port in CLOCK_PORTS:
            if ("port", port) in self.var_node:
                self.clock_nodes.add(self.var_node[("port", port)])
        for key, node in self.var_node.items():
            if key[0] == "gclk":
                self.clock_nodes.add(node)

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            stack.extend(self.fanin[node])
        return seen


# ============================================================================
# Simulation
# ============================================================================

class Patterns:
    """Shared random values of the free variables, biased in two quarters."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        quarter = width // 4
        self.sparse = ((1 << quarter) - 1) << quarter
        self.dense = ((1 << quarter) - 1) << (2 * quarter)
        self.seed = seed
        self.values = {}

    def value(self, key):
        value = self.values.get(key)
        if value is None:
            generator = random.Random("%d:%r" % (self.seed, key))
            first = generator.getrandbits(self.width)
            second = generator.getrandbits(self.width)
            plain = self.mask ^ self.sparse ^ self.dense
            value = (first & plain) | (first & second & self.sparse) | ((first | second) & self.dense)
            self.values[key] = value
        return value


def simulate(design, patterns):
    mask = patterns.mask
    values = [0] * len(design.kind)
    for node in design.order:
        kind = design.kind[node]
        if kind == GATE:
            values[node] = design.function[node].evaluate(mask, *[values[i] for i in design.fanin[node]])
        elif kind == CONST:
            values[node] = mask if design.key[node] else 0
        else:
            values[node] = patterns.value(design.key[node])
    return values


# ============================================================================
# Proofs
# ============================================================================

class Obligation:
    __slots__ = ("index", "kind", "label", "new", "old", "status", "level", "new_cuts")

    def __init__(self, index, kind, label, new, old):
        self.index = index
        self.kind = kind
        self.label = label
        self.new = new
        self.old = old
        self.status = "pending"
        self.level = 0
        self.new_cuts = frozenset()


# Old-side expansion depth per attempt, None for no old cuts at all
LEVELS = (0, 2, 8, None)
EMPTY = frozenset()


class Batch:
    """One yosys run: old and new cones written once each, with a fixed set of old cuts."""

    def __init__(self, prover, old_cuts):
        self.prover = prover
        self.old_cuts = old_cuts
        self.lines = []
        self.old_done = {}
        self.new_done = {}
        self.equivalences = []

    def old_signal(self, start):
        old, done = self.prover.old, self.old_done
        stack = [start]
        while stack:
            node = stack[-1]
            if node in done:
                stack.pop()
                continue
            kind = old.kind[node]
            if kind == CONST:
                done[node] = ("1'b%d" % old.key[node], EMPTY)
            elif kind == VAR:
                done[node] = (self.prover.free_name(old.key[node]), EMPTY)
            elif node in self.old_cuts:
                done[node] = ("c%d" % node, frozenset((node,)))
            else:
                missing = [c for c in old.fanin[node] if c not in done]
                if missing:
                    stack.extend(missing)
                    continue
                names = []
                support = set()
                for child in old.fanin[node]:
                    name, below = done[child]
                    names.append(name)
                    support |= below
                self.lines.append("  wire a%d = %s;" % (node, old.function[node].verilog(names)))
                done[node] = ("a%d" % node, frozenset(support))
            stack.pop()
        return done[start]

    def new_signal(self, start):
        new, done, pair = self.prover.new, self.new_done, self.prover.pair
        stack = [start]
        while stack:
            node = stack[-1]
            if node in done:
                stack.pop()
                continue
            kind = new.kind[node]
            if kind == CONST:
                done[node] = ("1'b%d" % new.key[node], EMPTY)
            elif kind == VAR:
                done[node] = (self.prover.free_name(new.key[node]), EMPTY)
            elif node in pair:
                target = pair[node]
                if isinstance(target, int):
                    done[node] = (self.old_signal(target)[0], frozenset((node,)))
                else:
                    done[node] = ("1'b%d" % target[1], frozenset((node,)))
            else:
                missing = [c for c in new.fanin[node] if c not in done]
                if missing:
                    stack.extend(missing)
                    continue
                names = []
                support = set()
                for child in new.fanin[node]:
                    name, below = done[child]
                    names.append(name)
                    support |= below
                self.lines.append("  wire b%d = %s;" % (node, new.function[node].verilog(names)))
                done[node] = ("b%d" % node, frozenset(support))
            stack.pop()
        return done[start]

    def add(self, obligation):
        old, new = self.prover.old, self.prover.new
        if not isinstance(obligation.old, int):
            old_text = "1'b%d" % obligation.old[1]
        elif old.kind[obligation.old] == GATE:
            names = [self.old_signal(c)[0] for c in old.fanin[obligation.old]]
            old_text = "(%s)" % old.function[obligation.old].verilog(names)
        else:
            old_text = self.old_signal(obligation.old)[0]
        support = set()
        if new.kind[obligation.new] == GATE:
            names = []
            for child in new.fanin[obligation.new]:
                name, below = self.new_signal(child)
                names.append(name)
                support |= below
            new_text = "(%s)" % new.function[obligation.new].verilog(names)
        else:
            new_text, support = self.new_signal(obligation.new)
        obligation.new_cuts = frozenset(support)
        self.equivalences.append("  \\$equiv q%d (.A(%s), .B(%s), .Y(y%d));" % (
            obligation.index, old_text, new_text, obligation.index))

    def write(self, path):
        body = "\n".join(self.lines + self.equivalences)
        inputs = sorted(set(re.findall(r"\b[fc]\d+\b", body)))
        outputs = re.findall(r"\.Y\((y\d+)\)", "\n".join(self.equivalences))
        with open(path, "w") as handle:
            handle.write("module batch (%s);\n" % ", ".join(inputs))
            for name in inputs:
                handle.write("  input %s;\n" % name)
            for name in outputs:
                handle.write("  wire %s;\n" % name)
            handle.write(body)
            handle.write("\nendmodule\n")


class Prover:
    """Cut-point equivalence proofs between two designs, run through yosys equiv_simple.

    An old node may be cut anywhere, since its cut variable stands for its own value. A new
    node is cut only at a pair, and then reads the old node's signal, so every proof records
    the new cuts it assumed and is withdrawn when one of them fails. A failed proof is tried
    again with the old cuts pushed further out before it counts.
    """

    def __init__(self, old, new, work, threads, timeout, log):
        self.old = old
        self.new = new
        self.work = work
        self.threads = threads
        self.timeout = timeout
        self.log = log
        self.obligations = []
        self.pair = {}
        self.pair_obligation = {}
        self.selected = Counter()
        self.runs = 0
        self.batches = 0
        self.submitted = 0
        self.prefix = "proof"
        self.variables = {}
        self.alternatives = {}

    def add(self, kind, label, new, old):
        obligation = Obligation(len(self.obligations), kind, label, new, old)
        self.obligations.append(obligation)
        return obligation

    def propose(self, new_node, old_ref, label):
        obligation = self.add("pair", label, new_node, old_ref)
        self.activate(new_node, old_ref)
        self.pair_obligation[new_node] = obligation
        return obligation

    def activate(self, new_node, old_ref):
        self.pair[new_node] = old_ref
        if isinstance(old_ref, int):
            self.selected[old_ref] += 1

    def withdraw(self, new_node):
        old_ref = self.pair.pop(new_node, None)
        if isinstance(old_ref, int):
            self.selected[old_ref] -= 1
            if not self.selected[old_ref]:
                del self.selected[old_ref]

    def free_name(self, key):
        name = self.variables.get(key)
        if name is None:
            name = "f%d" % len(self.variables)
            self.variables[key] = name
        return name

    # Batches
    def new_leaves(self, obligation):
        """Old nodes that the new cone reads through its cuts."""
        new, pair = self.new, self.pair
        found = []
        seen = set()
        stack = list(new.fanin[obligation.new]) if new.kind[obligation.new] == GATE else [obligation.new]
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in pair:
                if isinstance(pair[node], int):
                    found.append(pair[node])
            elif new.kind[node] == GATE:
                stack.extend(new.fanin[node])
        return found

    def old_cuts_for(self, obligations, level):
        if LEVELS[level] is None:
            return EMPTY
        depth = LEVELS[level]
        if depth == 0:
            return self.selected
        expanded = set()
        frontier = set()
        for obligation in obligations:
            if isinstance(obligation.old, int):
                frontier.add(obligation.old)
            frontier.update(self.new_leaves(obligation))
        for _ in range(depth + 1):
            expanded |= frontier
            following = set()
            for node in frontier:
                following.update(c for c in self.old.fanin[node] if c not in expanded)
            frontier = following
        return {n for n in self.selected if n not in expanded}

    def run_batch(self, path, obligations):
        log_path = path[:-2] + ".log"
        script = "read_verilog -icells %s; equiv_simple; tee -q -o %s equiv_status" % (path, log_path)
        try:
            subprocess.run(["yosys", "-q", "-p", script], stdout=subprocess.DEVNULL,
                           stderr=subprocess.PIPE, timeout=self.timeout, check=True)
        except subprocess.TimeoutExpired:
            return {o.index: "undecided" for o in obligations}
        except subprocess.CalledProcessError as error:
            raise SystemExit("eco_patch: yosys failed on %s: %s" % (path, error.stderr.decode()[-400:]))
        with open(log_path) as handle:
            text = handle.read()
        if "Found %d $equiv cells" % len(obligations) not in text:
            return {o.index: "undecided" for o in obligations}
        unproven = {int(m) for m in re.findall(r"Unproven \$equiv q(\d+):", text)}
        return {o.index: ("failed" if o.index in unproven else "proven") for o in obligations}

    def round(self, obligations):
        self.runs += 1
        jobs = []
        for level in range(len(LEVELS)):
            group = [o for o in obligations if o.level == level]
            if not group:
                continue
            if LEVELS[level] is None:
                chunks = [group[i:i + 40] for i in range(0, len(group), 40)]
            else:
                chunks = [group[i::self.threads] for i in range(self.threads)]
            for chunk in (c for c in chunks if c):
                batch = Batch(self, self.old_cuts_for(chunk, level))
                for obligation in chunk:
                    batch.add(obligation)
                path = os.path.join(self.work, "%s_%02d_%03d.v" % (self.prefix, self.runs, len(jobs)))
                batch.write(path)
                jobs.append((path, chunk))
        self.batches += len(jobs)
        self.submitted += len(obligations)
        results = {}
        with ThreadPoolExecutor(max_workers=self.threads) as pool:
            for outcome in pool.map(lambda job: self.run_batch(*job), jobs):
                results.update(outcome)
        return results

    def settle(self, max_rounds):
        """Prove until no proof rests on a failed pair."""
        last = len(LEVELS) - 1
        for number in range(max_rounds):
            pending = [o for o in self.obligations if o.status == "pending"]
            if not pending:
                break
            results = self.round(pending)
            fallen = set()
            final = 0
            for obligation in pending:
                outcome = results[obligation.index]
                if outcome == "proven":
                    obligation.status = "proven"
                    if obligation.kind == "pair" and self.pair_obligation.get(obligation.new) is obligation \
                            and obligation.new not in self.pair:
                        self.activate(obligation.new, obligation.old)
                    continue
                if outcome == "failed" and obligation.level < last:
                    obligation.level += 1
                    continue
                obligation.status = outcome
                final += 1
                if obligation.kind == "pair" and self.pair_obligation.get(obligation.new) is obligation:
                    self.withdraw(obligation.new)
                    del self.pair_obligation[obligation.new]
                    fallen.add(obligation.new)
                    choices = self.alternatives.get(obligation.new)
                    if choices:
                        self.propose(obligation.new, choices.pop(0), obligation.label)

            # Everything that leaned on a fallen pair goes back, at full depth
            suspended = 0
            retried = 0
            while fallen:
                following = set()
                for obligation in self.obligations:
                    if obligation.status == "pending" and obligation.level < last:
                        continue
                    if not obligation.new_cuts & fallen:
                        continue
                    if obligation.kind != "pair":
                        obligation.status = "pending"
                        obligation.level = last
                        continue
                    current = self.pair_obligation.get(obligation.new)
                    if obligation.status == "proven" and current is obligation and obligation.new in self.pair:
                        self.withdraw(obligation.new)
                        obligation.status = "pending"
                        obligation.level = last
                        following.add(obligation.new)
                        suspended += 1
                    elif obligation.status != "proven" and current is None:
                        # Refuted under an assumption that has since fallen, so try it once more.
                        obligation.status = "pending"
                        obligation.level = last
                        self.pair_obligation[obligation.new] = obligation
                        self.activate(obligation.new, obligation.old)
                        retried += 1
                fallen = following
            self.log("  round %d: %d proofs, %d refuted, %d pairs suspended, %d retried" % (
                number + 1, len(pending), final, suspended, retried))
        self.finalize()

    def finalize(self):
        for obligation in self.obligations:
            if obligation.status == "pending":
                obligation.status = "undecided"
        changed = True
        while changed:
            changed = False
            for node, obligation in list(self.pair_obligation.items()):
                if obligation.status != "proven" and node in self.pair:
                    self.withdraw(node)
                    changed = True
            for obligation in self.obligations:
                if obligation.status == "proven" and any(n not in self.pair for n in obligation.new_cuts):
                    obligation.status = "undecided"
                    changed = True

    def check_foundation(self):
        for obligation in self.obligations:
            if obligation.status != "proven":
                continue
            for node in obligation.new_cuts:
                pair = self.pair_obligation.get(node)
                if pair is None or pair.status != "proven" or self.pair.get(node) != pair.old:
                    raise SystemExit("eco_patch: proof %d rests on an unproved pair" % obligation.index)


# ============================================================================
# Comparison
# ============================================================================

def describe(sink):
    return "%s %s" % sink


class Comparison:
    """Signatures, candidate pairs and sink verdicts between an old and a new design."""

    def __init__(self, old, new, arguments, log, prefix, restrict=None):
        self.old = old
        self.new = new
        self.log = log
        patterns = Patterns(arguments.patterns, arguments.seed)
        self.patterns = patterns
        started = time.time()
        self.old_values = simulate(old, patterns)
        self.new_values = simulate(new, patterns)
        log("simulated %d old and %d new nodes on %d patterns in %.1f s" % (
            len(old.kind), len(new.kind), patterns.width, time.time() - started))
        self.prover = Prover(old, new, arguments.work, arguments.threads, arguments.timeout, log)
        self.prover.prefix = prefix
        self.restrict = restrict
        self.max_rounds = arguments.rounds

    def candidates(self):
        old, new = self.old, self.new
        old.classify()
        mask = self.patterns.mask
        table = defaultdict(list)
        for node in old.order:
            if old.virtual[node] or not old.functional[node] or node in old.clock_nodes:
                continue
            if old.kind[node] == CONST:
                continue
            if old.kind[node] == VAR and old.key[node][0] not in ("port", "reg", "macro"):
                continue
            table[self.old_values[node]].append(node)

        # Same gate on the partners of its inputs first, then the same gate, then anything
        def preference(new_node, old_node):
            if old.kind[old_node] == VAR:
                return 3
            partners = {self.prover.pair.get(f) for f in new.fanin[new_node]}
            aligned = set(old.fanin[old_node]) == partners
            same = new.function[new_node].tree == old.function[old_node].tree
            return 0 if aligned and same else 1 if aligned else 2

        wanted = new.cone(new.sinks.values()) if self.restrict is None else new.cone(self.restrict)
        alternatives = {}
        self.choices = {}
        self.constant_nodes = 0
        for node in new.order:
            if node not in wanted or new.kind[node] != GATE or new.virtual[node]:
                continue
            value = self.new_values[node]
            if value in (0, mask):
                self.prover.propose(node, ("const", 1 if value else 0), "constant")
                self.constant_nodes += 1
                continue
            choices = table.get(value)
            if not choices:
                continue
            choices = sorted(choices, key=lambda o: (preference(node, o), o))[:3]
            self.choices[node] = choices
            self.prover.propose(node, choices[0], "pair")
            if len(choices) > 1:
                alternatives[node] = choices[1:]
        self.prover.alternatives = alternatives

    def polish(self, roots):
        """Prove the remaining candidates in the cones of roots exactly, on proven pairs only."""
        prover = self.prover
        trials = []
        for node in self.new.cone(roots):
            obligation = prover.pair_obligation.get(node)
            if obligation is not None and obligation.status == "proven":
                continue
            for choice in self.choices.get(node, ()):
                trial = prover.add("polish", "polish", node, choice)
                trial.level = len(LEVELS) - 1
                trials.append(trial)
        prover.settle(self.max_rounds)
        found = 0
        for trial in trials:
            if trial.status == "proven" and trial.new not in prover.pair:
                prover.pair_obligation[trial.new] = trial
                prover.activate(trial.new, trial.old)
                found += 1
        self.log("polish: %d candidates tried, %d more pairs proved" % (len(trials), found))

    def verdicts(self, sinks):
        """Map each sink to equal, changed, new or undecided."""
        old, new, prover = self.old, self.new, self.prover
        verdict = {}
        tracked = {}
        shared = {}

        def sink_obligation(sink):
            key = (old.sinks[sink], new.sinks[sink])
            if key not in shared:
                shared[key] = prover.add("sink", describe(sink), key[1], key[0])
            return shared[key]

        for sink in sinks:
            old_node = old.sinks.get(sink)
            new_node = new.sinks[sink]
            if old_node is None:
                verdict[sink] = "new"
            elif self.old_values[old_node] != self.new_values[new_node]:
                verdict[sink] = "changed"
            elif old.kind[old_node] != GATE and new.kind[new_node] != GATE:
                same = old.kind[old_node] == new.kind[new_node] and old.key[old_node] == new.key[new_node]
                verdict[sink] = "equal" if same else "changed"
            elif prover.pair.get(new_node) == old_node:
                tracked[sink] = prover.pair_obligation[new_node]
            else:
                tracked[sink] = sink_obligation(sink)
        prover.settle(self.max_rounds)

        # A refuted pair leaves its sinks without a verdict, so each gets a proof of its own.
        retry = False
        for sink, obligation in tracked.items():
            if obligation.kind == "pair" and obligation.status != "proven":
                tracked[sink] = sink_obligation(sink)
                retry = True
        if retry:
            prover.settle(self.max_rounds)
        prover.check_foundation()
        names = {"proven": "equal", "failed": "changed", "undecided": "undecided"}
        for sink, obligation in tracked.items():
            verdict[sink] = names[obligation.status]
        return verdict

    def proven_pairs(self):
        return {n: self.prover.pair[n] for n, o in self.prover.pair_obligation.items() if o.status == "proven"}


# ============================================================================
# Patch
# ============================================================================

def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


class Patch:
    def __init__(self, old, new, pairs):
        self.old = old
        self.new = new
        self.pairs = pairs
        self.gates = []
        self.nets = []
        self.resolved = {}
        self.new_registers = set()
        self.register_nets = {}

    def old_ref(self, node):
        net = self.old.members[node][0]
        return {"old": net, "node": node}

    def leaf(self, node):
        new = self.new
        if node in self.resolved:
            return self.resolved[node]
        kind = new.kind[node]
        ref = None
        if kind == CONST:
            ref = {"const": new.key[node]}
        elif node in self.pairs:
            target = self.pairs[node]
            ref = {"const": target[1]} if not isinstance(target, int) else self.old_ref(target)
        elif kind == VAR:
            key = new.key[node]
            if key[0] == "reg" and key[1] in self.new_registers:
                ref = {"new": self.register_nets[key[1]]}
            elif key in self.old.var_node and key[0] in ("port", "reg", "macro"):
                ref = self.old_ref(self.old.var_node[key])
            else:
                raise SystemExit("eco_patch: new design needs %s, which the old one lacks" % (key,))
        if ref is not None:
            self.resolved[node] = ref
        return ref

    def resolve(self, start):
        stack = [(start, False)]
        while stack:
            node, ready = stack.pop()
            if node in self.resolved:
                continue
            if self.leaf(node) is not None:
                continue
            if not ready:
                stack.append((node, True))
                for child in self.new.fanin[node]:
                    if child not in self.resolved:
                        stack.append((child, False))
                continue
            instance_name, out_pin = self.new.cell[node]
            instance = self.new.netlist.cells[instance_name]
            model = self.new.model(instance)
            number = len(self.gates) + 1
            net = "eco_net_%04d" % number
            pins = {}
            function = self.new.function[node]
            for pin, child in zip(function.variables, self.new.fanin[node]):
                pins[pin] = self.resolved[child]
            if set(pins) | {out_pin} != set(model.inputs) | set(model.outputs):
                raise SystemExit("eco_patch: %s has pins outside its function" % instance_name)
            pins[out_pin] = {"new": net}
            self.gates.append({"name": "eco_cell_%04d" % number, "master": instance.master,
                               "pins": pins, "source": instance_name})
            self.nets.append(net)
            self.resolved[node] = {"new": net}
        return self.resolved[start]


def liveness(netlist, models):
    """Cells whose outputs reach a register, latch, macro, clock gate or port."""
    driver = {}
    for instance in netlist.cells.values():
        model = models[instance.master]
        for pin in model.outputs:
            for bit in instance.pins.get(pin, []):
                driver[bit] = instance.name
    live = set()
    stack = list(netlist.outputs.values())
    for instance in netlist.cells.values():
        if models[instance.master].kind in ("ff", "latch", "gate", "macro"):
            live.add(instance.name)
            for pin in models[instance.master].inputs:
                stack.extend(instance.pins.get(pin, []))
    while stack:
        net = stack.pop()
        name = driver.get(net)
        if name is None or name in live:
            continue
        live.add(name)
        instance = netlist.cells[name]
        for pin in models[instance.master].inputs:
            stack.extend(instance.pins.get(pin, []))
    return live


def ref_net(ref):
    if "old" in ref:
        return ref["old"]
    if "new" in ref:
        return ref["new"]
    return "1'b%d" % ref["const"]


def apply_patch(old_netlist, models, patch_document, drop_gate=None):
    patched = Netlist()
    patched.module = old_netlist.module
    patched.inputs = list(old_netlist.inputs)
    patched.outputs = dict(old_netlist.outputs)
    removed = set(patch_document["removed"])
    for name, instance in old_netlist.cells.items():
        if name not in removed:
            patched.cells[name] = Instance(name, instance.master, {p: list(b) for p, b in instance.pins.items()})
    for gate in patch_document["added"]:
        if gate["name"] == drop_gate:
            continue
        patched.cells[gate["name"]] = Instance(gate["name"], gate["master"],
                                               {p: [ref_net(r)] for p, r in gate["pins"].items()})
    for change in patch_document["reconnect"]:
        if "port" in change:
            patched.outputs[change["port"]] = ref_net(change["net"])
            continue
        instance = patched.cells[change["instance"]]
        pin, _, index = change["pin"].partition("[")
        if index:
            model = models[instance.master]
            position = model.bits(pin).index(change["pin"])
            instance.pins[pin][position] = ref_net(change["net"])
        else:
            instance.pins[pin] = [ref_net(change["net"])]
    for register in patch_document["registers"]:
        if not register["new"]:
            continue
        clock = register["clock"]
        if clock["gate"] is None:
            clock_net = clock["port"]
        else:
            gate = patched.cells[clock["gate"]]
            clock_net = gate.pins[models[gate.master].outputs[0]][0]
        model = models[register["master"]]
        q_pin = [p for p in model.outputs if model.functions.get(p) == ("var", model.state[0])][0]
        pins = {"D": [ref_net(register["D"])], "RESET_B": [ref_net(register["RESET_B"])],
                model.clocked_on: [clock_net], q_pin: [ref_net(register["Q"])]}
        patched.cells[register["name"]] = Instance(register["name"], register["master"], pins)
    return patched


# ============================================================================
# Patch assembly
# ============================================================================

def build_patch(old, new, comparison, verdict, changed, clock_changes):
    """Patch gates, register entries and reconnections for every changed sink."""
    comparison.polish([new.sinks[s] for s in changed])
    patch = Patch(old, new, comparison.proven_pairs())
    new_registers = sorted(n for n in new.registers if n not in old.registers)
    for name in new_registers:
        patch.new_registers.add(name)
        patch.register_nets[name] = "eco_" + sanitize(name)
    registers = []
    reconnect = []

    # New registers
    for name in new_registers:
        instance = new.registers[name]
        model = new.model(instance)
        if [p for p in model.outputs if model.functions.get(p) == ("var", model.state[0])] != ["Q"]:
            raise SystemExit("eco_patch: %s has no single Q output" % instance.master)
        root, chain = new.clock_of[name]
        gates = []
        for gate in chain:
            peers = [r for r in new.registers if r in old.registers and gate in new.clock_of[r][1]
                     and verdict[("enable", r)] == "equal" and len(old.clock_of[r][1]) == len(new.clock_of[r][1])]
            if not peers:
                clock_changes.append("%s needs a clock gate with the enable of %s" % (name, gate))
                gates.append(None)
                continue
            position = list(new.clock_of[peers[0]][1]).index(gate)
            gates.append(old.clock_of[peers[0]][1][position])
        if len(gates) > 1:
            clock_changes.append("%s sits behind %d clock gates" % (name, len(gates)))
        registers.append({"name": instance.name, "master": instance.master, "new": True,
                          "D": patch.resolve(new.node_of(instance.pins["D"][0])),
                          "RESET_B": patch.resolve(new.node_of(instance.pins["RESET_B"][0])),
                          "clock": {"port": root, "gate": gates[-1] if gates else None},
                          "Q": {"new": patch.register_nets[name]}})

    # Changed registers, macro pins and outputs
    for sink in changed:
        kind, name = sink
        if kind == "register" and name in old.registers:
            old_instance = old.registers[name]
            ref = patch.resolve(new.node_of(new.registers[name].pins["D"][0]))
            reconnect.append({"instance": old_instance.name, "pin": "D", "net": ref})
            root, chain = old.clock_of[name]
            registers.append({"name": new.registers[name].name, "master": old_instance.master, "new": False,
                              "instance": old_instance.name, "D": ref,
                              "clock": {"port": root, "gate": chain[-1] if chain else None}})
        elif kind == "macro":
            instance, pin = name.split("/")
            reconnect.append({"instance": instance, "pin": pin, "net": patch.resolve(new.sinks[sink])})
        elif kind == "output":
            reconnect.append({"port": name, "net": patch.resolve(new.sinks[sink])})
    return patch, registers, reconnect


def dead_cells(old_netlist, models, draft):
    """Old logic that no longer reaches anything once the draft is applied."""
    patched = apply_patch(old_netlist, models, draft)
    before = liveness(old_netlist, models)
    after = liveness(patched, models)
    return sorted(n for n in before - after if models[old_netlist.cells[n].master].kind in ("comb", "tie"))


def finish_refs(old, old_netlist, models, patch, registers, reconnect, removed):
    """Replace internal node refs by the net and its buffered twins that stay in the layout."""
    removed = set(removed)
    driver = {}
    for instance in old_netlist.cells.values():
        for pin in models[instance.master].outputs:
            for bit in instance.pins.get(pin, []):
                driver[bit] = instance.name
    reused = set()

    def finish(ref):
        if ref is None or "node" not in ref:
            return ref
        reused.add(ref["old"])
        twins = [m for m in old.members[ref["node"]]
                 if m != ref["old"] and driver.get(m) not in removed and not m.startswith("1'b")
                 and old.net_is_functional(m)]
        return {"old": ref["old"], "equivalent": twins}

    for gate in patch.gates:
        gate["pins"] = {p: finish(r) for p, r in gate["pins"].items()}
    for register in registers:
        for pin in ("D", "RESET_B"):
            if pin in register:
                register[pin] = finish(register[pin])
    for change in reconnect:
        change["net"] = finish(change["net"])
    return reused, {driver.get(n) for n in reused} - {None}


def check_patch(patched, models, new, changed, arguments, log):
    failures = []
    design = Design(patched, models, "patched", kept_latches=set(new.latches))
    undriven = [p for p in design.problems if p.startswith("undriven")]
    if undriven:
        failures.append("%d undriven nets, first %s" % (len(undriven), undriven[0]))

    # Every sink by simulation, on fresh patterns
    check_arguments = argparse.Namespace(**vars(arguments))
    check_arguments.seed = arguments.seed + 1
    comparison = Comparison(design, new, check_arguments, log, "check",
                            restrict=[new.sinks[s] for s in changed])
    for sink, new_node in sorted(new.sinks.items()):
        old_node = design.sinks.get(sink)
        if old_node is None:
            failures.append("patched netlist lacks %s" % describe(sink))
        elif comparison.old_values[old_node] != comparison.new_values[new_node]:
            failures.append("simulation differs at %s" % describe(sink))
    for name in new.registers:
        if design.clock_of.get(name, ("",))[0] != new.clock_of[name][0]:
            failures.append("clock root differs at %s" % name)
    if failures:
        return failures

    # Changed sinks by proof
    comparison.candidates()
    verdict = comparison.verdicts(changed)
    for sink in changed:
        if verdict[sink] != "equal":
            failures.append("proof %s at %s" % (verdict[sink], describe(sink)))
    log("self-check proved %d changed sinks" % sum(1 for s in changed if verdict[s] == "equal"))
    return failures


def summary_text(arguments, document, old_netlist, verdict, changed, undecided, reused, drivers,
                 prover, clock_changes, failures, elapsed):
    lines = ["ECO patch of %s against %s" % (arguments.old, arguments.new), ""]
    lines.append("Changed sinks by kind")
    for (kind, state), count in sorted(Counter((s[0], verdict[s]) for s in changed).items()):
        lines.append("  %-14s %-10s %6d" % (kind, state, count))
    lines += ["", "Gates added by master"]
    for master, count in sorted(Counter(g["master"] for g in document["added"]).items()):
        lines.append("  %-22s %6d" % (master, count))
    lines.append("  %-22s %6d" % ("total", len(document["added"])))
    lines.append("  %-22s %6d" % ("new registers", sum(1 for r in document["registers"] if r["new"])))
    lines += ["", "Cells removed by master"]
    for master, count in sorted(Counter(old_netlist.cells[n].master for n in document["removed"]).items()):
        lines.append("  %-22s %6d" % (master, count))
    lines.append("  %-22s %6d" % ("total", len(document["removed"])))
    lines += ["", "Reuse"]
    lines.append("  %-30s %6d" % ("old nets reused", len(reused)))
    lines.append("  %-30s %6d" % ("cells driving a reused net", len(drivers)))
    lines.append("  %-30s %6d" % ("reconnected pins", len(document["reconnect"])))
    lines += ["", "Proofs"]
    for kind, count in sorted(Counter(o.kind for o in prover.obligations).items()):
        lines.append("  %-30s %6d" % (kind + " obligations", count))
    for state, count in sorted(Counter(o.status for o in prover.obligations).items()):
        lines.append("  %-30s %6d" % ("finally " + state, count))
    lines.append("  %-30s %6d" % ("proofs run", prover.submitted))
    lines.append("  %-30s %6d" % ("yosys runs", prover.batches))
    lines.append("  %-30s %6d" % ("undecided sinks", len(undecided)))
    for sink in undecided[:20]:
        lines.append("    " + describe(sink))
    if clock_changes:
        lines += ["", "Clock and reset changes"]
        lines += ["  " + item for item in clock_changes[:40]]
    lines += ["", "Self-check" + (" with %s dropped" % arguments.dropped if arguments.dropped else "")]
    if failures:
        lines += ["  FAIL " + item for item in failures[:40]]
    else:
        lines.append("  every register, output and macro input matches and the changed sinks are proved")
    lines += ["", "Time %.0f s" % elapsed]
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a resynthesized netlist")
    parser.add_argument("--old", required=True, help="released layout netlist")
    parser.add_argument("--new", default=os.path.join(
        REPOSITORY, "build/flow/results/ihp-sg13g2/dpll_array/eco/1_2_yosys.v"))
    parser.add_argument("--liberty", action="append", default=None)
    parser.add_argument("--out", help="patch file, by default in the scratch directory")
    parser.add_argument("--summary", help="summary text, by default beside the patch file")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build/eco/patchwork"),
                        help="scratch directory for the proof batches and the log")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=240, help="seconds per yosys batch")
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--spoil", action="store_true",
                        help="drop one patch gate before the self-check, which must then fail")
    arguments = parser.parse_args()
    arguments.threads = max(1, min(arguments.threads, 4))
    if arguments.liberty is None:
        sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdks"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
        arguments.liberty = [PLATFORM_LIB] + [os.path.join(sram, name) for name in SRAM_LIBS]
    os.makedirs(arguments.work, exist_ok=True)
    stem = os.path.join(arguments.work, "eco_patch_spoiled" if arguments.spoil else "eco_patch")
    out_path = arguments.out or stem + ".json"
    summary_path = arguments.summary or os.path.splitext(out_path)[0] + ".txt"
    started = time.time()
    log_file = open(stem + ".log", "w")

    def log(text):
        print(text, flush=True)
        log_file.write(text + "\n")

    # Libraries and netlists
    models = read_cell_library(arguments.liberty)
    old_netlist = read_netlist(arguments.old)
    new_netlist = read_netlist(arguments.new)
    log("read %d old and %d new instances in %.1f s" % (
        len(old_netlist.cells), len(new_netlist.cells), time.time() - started))
    new = Design(new_netlist, models, "new")
    old = Design(old_netlist, models, "old", kept_latches=set(new.latches))
    for design in (old, new):
        for problem in sorted(set(design.problems))[:20]:
            log("%s: %s" % (design.label, problem))
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise SystemExit("eco_patch: %d released registers are gone, first %s" % (len(missing), missing[0]))
    if set(old.macros) != set(new.macros):
        raise SystemExit("eco_patch: the macro sets differ: %s" % sorted(set(old.macros) ^ set(new.macros)))
    log("old: %d registers, %d clock gates, %d latches, %d macros" % (
        len(old.registers), len(old.clock_gates), len(old.latches), len(old.macros)))

    # Sink comparison
    comparison = Comparison(old, new, arguments, log, "proof")
    comparison.candidates()
    log("%d new nodes have an old candidate, %d look constant" % (
        len(comparison.prover.pair), comparison.constant_nodes))
    sinks = sorted(new.sinks)
    verdict = comparison.verdicts(sinks)
    changed = [s for s in sinks if verdict[s] != "equal"]
    undecided = [s for s in sinks if verdict[s] == "undecided"]
    clock_changes = []
    for label, (root, _) in sorted(new.clock_of.items()):
        if label in old.clock_of and old.clock_of[label][0] != root:
            clock_changes.append("%s clock root %s became %s" % (label, old.clock_of[label][0], root))
    for sink in changed:
        if sink[0] in ("enable", "macro_enable", "reset") and verdict[sink] != "new":
            clock_changes.append("%s %s %s" % (sink[0], sink[1], verdict[sink]))
    log("sinks: %d, changed %s" % (len(sinks), dict(Counter((s[0], verdict[s]) for s in changed))))

    # Patch
    patch, registers, reconnect = build_patch(old, new, comparison, verdict, changed, clock_changes)
    draft = {"removed": [], "added": patch.gates, "registers": registers, "reconnect": reconnect}
    removed = dead_cells(old_netlist, models, draft)
    reused, drivers = finish_refs(old, old_netlist, models, patch, registers, reconnect, removed)
    document = {"removed": removed,
                "added": [{"name": g["name"], "master": g["master"], "pins": g["pins"]} for g in patch.gates],
                "registers": registers,
                "reconnect": reconnect,
                "nets": patch.nets + [r["Q"]["new"] for r in registers if r["new"]]}

    # Self-check
    arguments.dropped = patch.gates[0]["name"] if arguments.spoil and patch.gates else None
    patched = apply_patch(old_netlist, models, document, drop_gate=arguments.dropped)
    failures = check_patch(patched, models, new, changed, arguments, log)
    if undecided:
        failures.append("%d sink proofs undecided" % len(undecided))
    if clock_changes:
        failures.append("%d clock or reset changes need a hand edit" % len(clock_changes))

    # Reports
    with open(out_path, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")
    text = summary_text(arguments, document, old_netlist, verdict, changed, undecided, reused, drivers,
                        comparison.prover, clock_changes, failures, time.time() - started)
    with open(summary_path, "w") as handle:
        handle.write(text)
    log(text)
    log("eco_patch: wrote %s and %s" % (out_path, summary_path))
    log_file.close()
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
