#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional ECO patch of a routed netlist
# ============================================================================

import argparse
import bisect
import gzip
import hashlib
import heapq
import itertools
import os
import re
import sys
import time
from collections import defaultdict


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.flops = []
        self.latches = []
        self.gate_kind = None
        self.gate_roles = {}
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}


LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]+?)\s*;'
    r'|"(?:[^"\\]|\\.)*"',
    re.S)


def read_liberty(path, cells, types):
    # Lines with neither a brace nor a colon hold only table values, and
    # dropping them first makes the reading several times faster.
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = "".join(line for line in stream if "{" in line or "}" in line or ":" in line)

    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.group(1, 2, 3, 4, 5)
        if group:
            argument = argument.strip().strip('"')
            record = {"group": group, "name": argument, "attributes": {}}
            stack.append(record)
            if group == "cell":
                record["cell"] = Cell(argument)
            continue
        if close:
            if not stack:
                continue
            record = stack.pop()
            finish_group(record, stack, cells, types)
            continue
        if key and stack:
            value = value.strip()
            if value.startswith('"'):
                value = value[1:-1]
            stack[-1]["attributes"][key] = value


def finish_group(record, stack, cells, types):
    group = record["group"]
    attributes = record["attributes"]
    parent = stack[-1] if stack else None

    if group == "type":
        if "bit_from" in attributes and "bit_to" in attributes:
            types[record["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        return

    if group == "cell":
        cell = record["cell"]
        cell.gate_kind = attributes.get("clock_gating_integrated_cell")
        settle_cell(cell)
        cells[cell.name] = cell
        return

    cell_record = next((entry for entry in reversed(stack) if entry["group"] == "cell"), None)
    if cell_record is None:
        return
    cell = cell_record["cell"]

    if group == "pin":
        if parent is not None and parent["group"] == "bus":
            return
        cell.pins[record["name"]] = dict(attributes)
    elif group == "bus":
        bus_type = attributes.get("bus_type")
        if bus_type not in types:
            raise SystemExit(f"liberty: bus {record['name']} of {cell.name} has unknown type {bus_type}")
        first, last = types[bus_type]
        step = -1 if first >= last else 1
        bits = [f"{record['name']}[{index}]" for index in range(first, last + step, step)]
        cell.buses[record["name"]] = bits
        for bit in bits:
            cell.pins[bit] = dict(attributes)
    elif group == "ff":
        names = [name.strip() for name in record["name"].split(",")]
        cell.flops.append({"names": names, **attributes})
    elif group == "latch":
        cell.latches.append(dict(attributes))


def settle_cell(cell):
    for pin, attributes in cell.pins.items():
        direction = attributes.get("direction")
        if direction == "input":
            cell.inputs.append(pin)
        elif direction in ("output", "inout"):
            cell.outputs.append(pin)
        if attributes.get("clock") == "true":
            cell.clocks.add(pin)
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attributes.get(role) == "true":
                cell.gate_roles[role] = pin

    if cell.gate_kind:
        cell.kind = "gate"
        cell.clocks.add(cell.gate_roles["clock_gate_clock_pin"])
    elif cell.flops:
        cell.kind = "flop"
        for flop in cell.flops:
            cell.clocks.add(flop["clocked_on"].strip())
    elif cell.latches:
        cell.kind = "latch"
    elif cell.outputs and all("function" in cell.pins[pin] for pin in cell.outputs):
        cell.kind = "logic"
    elif cell.outputs:
        cell.kind = "box"
    else:
        cell.kind = "physical"

    for pin in cell.outputs:
        if "function" in cell.pins[pin]:
            cell.functions[pin] = parse_function(cell.pins[pin]["function"])


# ============================================================================
# Boolean functions
# ============================================================================
# A function is a tree of tuples: ("var", name), ("const", 0 or 1),
# ("not", x), ("and", [...]), ("or", [...]) and ("xor", [...]).

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(parse_unary())
            elif token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_"):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise SystemExit(f"liberty: unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise SystemExit(f"liberty: cannot parse function {text}")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def function_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {function_code(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(function_code(term, names) for term in tree[1]) + ")"


def compile_function(tree, variables, mask):
    names = {variable: f"v{index}" for index, variable in enumerate(variables)}
    arguments = ", ".join(names[variable] for variable in variables)
    code = f"lambda {arguments}{', ' if arguments else ''}mask=mask: {function_code(tree, names)}"
    return eval(code, {"mask": mask})


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
    r"|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)

CONSTANT_ZERO = "1'b0"
CONSTANT_ONE = "1'b1"


class Instance:
    __slots__ = ("name", "cell", "pins", "order")

    def __init__(self, name, cell, pins, order):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.order = order


class Netlist:
    def __init__(self):
        self.module = None
        self.header = []
        self.ports = {}
        self.vectors = {}
        self.wires = {}
        self.net_names = []
        self.net_index = {}
        self.instances = {}
        self.assigns = []
        self.created_nets = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def port_bits(self, name):
        if name in self.vectors:
            first, last = self.vectors[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


def constant_bits(token, vectors):
    width_text, value_text = token.split("'", 1)
    base = value_text.lstrip("sS")[0].lower()
    digits = value_text.lstrip("sS")[1:].replace("_", "")
    if any(character in "xXzZ?" for character in digits):
        raise SystemExit(f"netlist: constant {token} holds unknown bits")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width_text) if width_text else 32
    return [CONSTANT_ONE if (value >> bit) & 1 else CONSTANT_ZERO for bit in range(width - 1, -1, -1)]


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    tokens = [token for token in VERILOG_TOKEN.findall(text)
              if not token.startswith(("//", "/*", "(*"))]
    netlist = Netlist()
    netlist.net(CONSTANT_ZERO)
    netlist.net(CONSTANT_ONE)
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise SystemExit(f"netlist {path}: expected '{value}' but found '{tokens[position]}'")
        position += 1

    def reference():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits.extend(reference())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token, netlist.vectors)
        position += 1
        if tokens[position] == "[" and not token.startswith("\\"):
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            position += 3
            return [f"{token}[{first}]"]
        if token in netlist.vectors:
            return netlist.port_bits(token)
        return [token]

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            position += 2
            if tokens[position] == "(":
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        netlist.header.append(tokens[position])
                    position += 1
                position += 1
            expect(";")
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if tokens[position] == "[":
                bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if bounds:
                    netlist.vectors[name] = bounds
                if token == "wire":
                    netlist.wires[name] = bounds
                else:
                    netlist.ports[name] = token
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif token == "assign":
            position += 1
            left = reference()
            expect("=")
            right = reference()
            expect(";")
            if len(left) != len(right):
                raise SystemExit(f"netlist {path}: assign of unequal widths")
            for target, source in zip(left, right):
                netlist.assigns.append((netlist.net(target), netlist.net(source)))
        elif token == "endmodule":
            position += 1
        else:
            cell_name = token
            instance_name = tokens[position + 1]
            position += 2
            if tokens[position] == "#":
                raise SystemExit(f"netlist {path}: parameters on {instance_name} are not read")
            expect("(")
            pins = {}
            order = []
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f"netlist {path}: no Liberty cell {cell_name} for {instance_name}")
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = [] if tokens[position] == ")" else reference()
                expect(")")
                order.append(pin)
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if len(bits) != len(names):
                        raise SystemExit(f"netlist {path}: {instance_name}.{pin} has {len(bits)} bits, not {len(names)}")
                    for name, bit in zip(names, bits):
                        pins[name] = netlist.net(bit)
                elif bits:
                    if len(bits) != 1 or pin not in cell.pins:
                        raise SystemExit(f"netlist {path}: {instance_name}.{pin} does not fit {cell_name}")
                    pins[pin] = netlist.net(bits[0])
            position += 1
            expect(";")
            if instance_name in netlist.instances:
                raise SystemExit(f"netlist {path}: instance {instance_name} appears twice")
            netlist.instances[instance_name] = Instance(instance_name, cell_name, pins, order)

    for name in netlist.ports:
        for bit in netlist.port_bits(name):
            netlist.net(bit)
    return netlist


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Simulation model
# ============================================================================

SOURCES = {}


def signature(name, width, seed):
    digest = hashlib.shake_256(f"{seed}:{name}".encode()).digest(width // 8)
    return int.from_bytes(digest, "little")


class Vectors:
    # Counterexamples of a failed proof follow the random vectors, with
    # random values on the names that they leave free.

    def __init__(self, width, seed, chosen=()):
        self.random_width = width
        self.seed = seed
        self.chosen = list(chosen)
        self.width = width + -(-len(self.chosen) // 64) * 64
        self.cache = {}

    def value(self, name):
        found = self.cache.get(name)
        if found is not None:
            return found
        value = signature(name, self.random_width, self.seed)
        if self.chosen:
            filler = signature("chosen:" + name, self.width - self.random_width, self.seed)
            for index, assignment in enumerate(self.chosen):
                bit = assignment.get(name, (filler >> index) & 1)
                value |= bit << (self.random_width + index)
        self.cache[name] = value
        return value


class Model:
    # A clock net carries the enable of its clock, not a data value, so that
    # a register's next state takes its clock gates into account.

    def __init__(self, netlist, cells, constants, width):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.width = width
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.build()

    # ------------------------------------------------------------------------
    def function_of(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            tree = cell.functions[pin]
            variables = sorted(function_variables(tree))
            self.compiled[key] = (compile_function(tree, variables, self.mask), variables)
        return self.compiled[key]

    def expression_of(self, text):
        key = ("expression", text)
        if key not in self.compiled:
            tree = parse_function(text)
            variables = sorted(function_variables(tree))
            self.compiled[key] = (compile_function(tree, variables, self.mask), variables)
        return self.compiled[key]

    def build(self):
        netlist = self.netlist
        cells = self.cells
        count = len(netlist.net_names)
        self.driver = [None] * count
        self.sinks = [[] for _ in range(count)]

        for index, (target, source) in enumerate(netlist.assigns):
            self.driver[target] = ("assign", index)
            self.sinks[source].append(("assign", index))
        for name, direction in netlist.ports.items():
            for bit in netlist.port_bits(name):
                net = netlist.net_index[bit]
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.sinks[net].append(("port", bit))
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            for pin, net in instance.pins.items():
                direction = cell.pins[pin].get("direction")
                if direction == "input":
                    self.sinks[net].append((instance.name, pin))
                elif direction in ("output", "inout"):
                    if self.driver[net] is not None and net > 1:
                        raise SystemExit(f"model: net {netlist.net_names[net]} has two drivers")
                    self.driver[net] = (instance.name, pin)

        self.find_clocks()
        self.find_tainted()
        self.order_nodes()

    def find_clocks(self):
        # from clock pins back to the ports
        netlist = self.netlist
        cells = self.cells
        self.supports = {}
        self.clock_nets = set()
        pending = []
        for instance in netlist.instances.values():
            cell = cells[instance.cell]
            for pin in cell.clocks:
                net = instance.pins.get(pin)
                if net is not None:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            driver = self.driver[net]
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                pending.append(netlist.assigns[driver[1]][1])
                continue
            instance = netlist.instances[driver[0]]
            cell = cells[instance.cell]
            if cell.kind == "gate":
                pending.append(instance.pins[cell.gate_roles["clock_gate_clock_pin"]])
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                pending.append(instance.pins[cell.inputs[0]])

    def find_tainted(self):
        # A net behind a held input (the scan enable) is constant only in the
        # held mode, so it is never reused for logic.
        netlist = self.netlist
        self.tainted = set()
        pending = [netlist.net_index[name] for name in self.constants if name in netlist.net_index]
        while pending:
            net = pending.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for sink in self.sinks[net]:
                if sink[0] == "port":
                    continue
                if sink[0] == "assign":
                    pending.append(netlist.assigns[sink[1]][0])
                    continue
                instance = netlist.instances[sink[0]]
                cell = self.cells[instance.cell]
                if cell.kind in ("logic", "gate"):
                    for pin in cell.outputs:
                        if pin in instance.pins:
                            pending.append(instance.pins[pin])

    def order_nodes(self):
        # logic and clock gates by level
        netlist = self.netlist
        cells = self.cells
        self.level = {}
        nodes = [name for name, instance in netlist.instances.items()
                 if cells[instance.cell].kind in ("logic", "gate")]
        inputs_of = {}
        for name in nodes:
            instance = netlist.instances[name]
            inputs_of[name] = [net for pin, net in instance.pins.items()
                               if cells[instance.cell].pins[pin].get("direction") == "input"]
        depth = {}

        def net_depth(net):
            driver = self.driver[net]
            if driver is None or driver[0] == "port":
                return 0
            if driver[0] == "assign":
                return net_depth(netlist.assigns[driver[1]][1])
            return depth.get(driver[0], 0)

        indegree = {}
        waiting = defaultdict(list)
        ready = []
        for name in nodes:
            blocking = 0
            for net in inputs_of[name]:
                source = self.source_node(net)
                if source is not None and source in inputs_of:
                    blocking += 1
                    waiting[source].append(name)
            indegree[name] = blocking
            if blocking == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            depth[name] = 1 + max((net_depth(net) for net in inputs_of[name]), default=0)
            order.append(name)
            for follower in waiting[name]:
                indegree[follower] -= 1
                if indegree[follower] == 0:
                    ready.append(follower)
        if len(order) != len(nodes):
            stuck = [name for name in nodes if indegree[name] > 0][:5]
            raise SystemExit(f"model: combinational loop through {', '.join(stuck)}")
        order.sort(key=lambda name: depth[name])
        self.order = order
        self.level = depth

    def source_node(self, net):
        driver = self.driver[net]
        while driver is not None and driver[0] == "assign":
            driver = self.driver[self.netlist.assigns[driver[1]][1]]
        if driver is None or driver[0] == "port":
            return None
        return driver[0]

    def support(self, net):
        # Registers, ports and macro outputs behind a net, as a bit set
        # over SOURCES, which both netlists share.
        memo = self.supports
        if net in memo:
            return memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs = self.node_inputs(current)
            if inputs is None:
                name = self.source_name(current)
                memo[current] = 1 << SOURCES.setdefault(name, len(SOURCES)) if name else 0
                continue
            if not expanded:
                if current in open_nets:
                    raise SystemExit(f"model: combinational loop through {self.netlist.net_names[current]}")
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in memo)
                continue
            found = 0
            for source in inputs:
                found |= memo[source]
            memo[current] = found
        return memo[net]

    def node_inputs(self, net):
        # None for a source
        driver = self.driver[net]
        if driver is None or net <= 1 or driver[0] == "port":
            return None
        if driver[0] == "assign":
            return [self.netlist.assigns[driver[1]][1]]
        instance = self.netlist.instances[driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind not in ("logic", "gate"):
            return None
        return [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]

    def source_name(self, net):
        # None for a constant
        driver = self.driver[net]
        if driver is None or net <= 1:
            return None
        if driver[0] == "port":
            bit = driver[1]
            if net in self.clock_nets or bit in self.constants or bit.split("[")[0] in self.constants:
                return None
            return "port:" + bit
        instance = self.netlist.instances[driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind == "flop":
            return "register:" + plain_name(instance.name)
        return f"box:{plain_name(instance.name)}/{driver[1]}"

    def source_value(self, net, lookup):
        # lookup(name) gives each random value
        driver = self.driver[net]
        if net == 1:
            return self.mask
        if driver is None or net == 0:
            return 0
        if driver[0] == "port":
            bit = driver[1]
            if net in self.clock_nets:
                return self.mask
            for name in (bit, bit.split("[")[0]):
                if name in self.constants:
                    return self.mask if self.constants[name] else 0
            return lookup("port:" + bit)
        instance = self.netlist.instances[driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind == "flop":
            state = lookup("register:" + plain_name(instance.name))
            flop = cell.flops[0]
            states = {flop["names"][0]: state, flop["names"][1]: self.mask ^ state}
            function, variables = self.function_of(cell, driver[1])
            return function(*[states[variable] for variable in variables])
        return lookup(f"box:{plain_name(instance.name)}/{driver[1]}")

    # ------------------------------------------------------------------------
    def state_value(self, name):
        return self.vectors.value("register:" + plain_name(name))

    def simulate(self, vectors):
        netlist = self.netlist
        cells = self.cells
        mask = self.mask
        values = [0] * len(netlist.net_names)
        if vectors.width != self.width:
            raise SystemExit("model: the vectors do not fit the model's width")
        self.vectors = vectors
        for net in range(len(values)):
            if self.node_inputs(net) is None:
                values[net] = self.source_value(net, vectors.value)

        self.resolve_assigns(values)
        for name in self.order:
            instance = netlist.instances[name]
            pins = instance.pins
            for net, value in self.evaluate(instance, lambda pin: values[pins[pin]]):
                values[net] = value
        self.resolve_assigns(values)
        self.values = values
        return values

    def resolve_assigns(self, values):
        for target, source in self.netlist.assigns:
            values[target] = values[source]

    def evaluate(self, instance, read):
        # (net, value) pairs, read(pin) giving each input
        cell = self.cells[instance.cell]
        pins = instance.pins
        result = []
        if cell.kind == "gate":
            roles = cell.gate_roles
            out = pins.get(roles["clock_gate_out_pin"])
            if out is None:
                return result
            enable = 0
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                pin = roles.get(role)
                if pin in pins:
                    enable |= read(pin)
            clock_pin = roles["clock_gate_clock_pin"]
            clock = read(clock_pin) if clock_pin in pins else 0
            result.append((out, clock & enable))
            return result
        for pin in cell.outputs:
            out = pins.get(pin)
            if out is None:
                continue
            function, variables = self.function_of(cell, pin)
            if out in self.clock_nets and len(variables) == 1:
                value = read(variables[0]) if variables[0] in pins else 0
            else:
                value = function(*[read(variable) if variable in pins else 0 for variable in variables])
            result.append((out, value))
        return result

    # ------------------------------------------------------------------------
    def endpoints(self):
        # register next states, controls, macro pins and outputs
        values = self.values
        result = {}
        for instance in self.netlist.instances.values():
            pins = instance.pins
            result.update(self.instance_endpoints(instance, lambda pin: values[pins[pin]]))
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                continue
            for bit in self.netlist.port_bits(name):
                net = self.netlist.net_index[bit]
                result[("port", bit)] = (self.mask, values[net])
        return result

    def instance_endpoints(self, instance, read, lookup=None):
        cell = self.cells[instance.cell]
        pins = instance.pins
        result = {}
        if cell.kind == "flop":
            flop = cell.flops[0]
            if lookup is None:
                state = self.state_value(instance.name)
            else:
                state = lookup("register:" + plain_name(instance.name))
            states = {flop["names"][0]: state, flop["names"][1]: self.mask ^ state}

            def expression(text):
                function, variables = self.expression_of(text)
                return function(*[states[variable] if variable in states else
                                  (read(variable) if variable in pins else 0)
                                  for variable in variables])

            clock = read(flop["clocked_on"].strip()) if flop["clocked_on"].strip() in pins else 0
            following = expression(flop["next_state"])
            name = plain_name(instance.name)
            result[("register", name)] = (self.mask, (clock & following) | ((self.mask ^ clock) & state))
            for control in ("clear", "preset"):
                if control in flop:
                    result[(control, name)] = (self.mask, expression(flop[control]))
        elif cell.kind in ("box", "latch"):
            clock_pins = [pin for pin in cell.clocks if pin in pins]
            enable = read(clock_pins[0]) if clock_pins else self.mask
            for pin in cell.inputs:
                if pin in cell.clocks:
                    continue
                value = read(pin) if pin in pins else 0
                result[("pin", plain_name(instance.name), pin)] = (enable, value)
        return result

    def endpoint_owner(self, key):
        if key[0] == "port":
            return None
        return self.netlist.instances.get("\\" + key[1]) or self.netlist.instances.get(key[1])

    def trial(self, overrides, start=None):
        # Overrides map (instance, pin) to a value. Only the instances of the
        # pins in start are evaluated first, and nothing is kept.
        netlist = self.netlist
        cells = self.cells
        values = self.values
        local = {}
        heap = []
        queued = set()
        reached = set()
        ports = set()

        def touch(name):
            if name == "port":
                return
            kind = cells[netlist.instances[name].cell].kind
            if kind in ("logic", "gate"):
                if name not in queued:
                    queued.add(name)
                    heapq.heappush(heap, (self.level[name], name))
            elif kind in ("flop", "box", "latch"):
                reached.add(name)

        def reader(instance):
            name = instance.name
            pins = instance.pins

            def read(pin):
                key = (name, pin)
                if key in overrides:
                    return overrides[key]
                net = pins[pin]
                return local[net] if net in local else values[net]
            return read

        for name, _ in (overrides if start is None else start):
            touch(name)
        while heap:
            _, name = heapq.heappop(heap)
            instance = netlist.instances[name]
            for net, value in self.evaluate(instance, reader(instance)):
                old = local[net] if net in local else values[net]
                if value == old:
                    continue
                local[net] = value
                for sink in self.sinks[net]:
                    if sink[0] == "port":
                        ports.add(sink[1])
                    elif sink[0] == "assign":
                        raise SystemExit("model: trials through assign statements are not supported")
                    else:
                        touch(sink[0])

        changed = {}
        for name in reached:
            instance = netlist.instances[name]
            changed.update(self.instance_endpoints(instance, reader(instance)))
        for bit in ports:
            net = netlist.net_index[bit]
            changed[("port", bit)] = (self.mask, local.get(net, values[net]))
        return changed, local


def mismatch(base, new, mask):
    if base is None or new is None:
        return mask
    base_enable, base_value = base
    new_enable, new_value = new
    return (base_enable ^ new_enable) | (new_enable & (base_value ^ new_value))


# ============================================================================
# Decision diagrams
# ============================================================================

class Diagrams:
    # node 0 is false, node 1 true

    def __init__(self, limit):
        self.variable = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.order = {}
        self.limit = limit

    def literal(self, name):
        if name not in self.order:
            self.order[name] = len(self.order)
        return self.node(self.order[name], 0, 1)

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.variable) > self.limit:
                raise OverflowError
            found = len(self.variable)
            self.variable.append(variable)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def ite(self, condition, then, otherwise):
        if condition == 1:
            return then
        if condition == 0:
            return otherwise
        if then == otherwise:
            return then
        if then == 1 and otherwise == 0:
            return condition
        key = (condition, then, otherwise)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.variable[condition], self.variable[then], self.variable[otherwise])
        parts = []
        for side in (self.low, self.high):
            parts.append(self.ite(*[side[item] if self.variable[item] == top else item
                                    for item in (condition, then, otherwise)]))
        found = self.node(top, parts[0], parts[1])
        self.cache[key] = found
        return found

    def invert(self, item):
        return self.ite(item, 0, 1)

    def example(self, item):
        # one path to true
        names = {index: name for name, index in self.order.items()}
        assignment = {}
        while item > 1:
            name = names[self.variable[item]]
            if self.low[item] != 0:
                assignment[name] = 0
                item = self.low[item]
            else:
                assignment[name] = 1
                item = self.high[item]
        return assignment

    def function(self, tree, read):
        kind = tree[0]
        if kind == "var":
            return read(tree[1])
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.invert(self.function(tree[1], read))
        terms = [self.function(term, read) for term in tree[1]]
        result = terms[0]
        for term in terms[1:]:
            if kind == "and":
                result = self.ite(result, term, 0)
            elif kind == "or":
                result = self.ite(result, 1, term)
            else:
                result = self.ite(result, self.invert(term), term)
        return result


class Prover:
    # endpoints of one netlist

    def __init__(self, model, diagrams):
        self.model = model
        self.diagrams = diagrams
        self.memo = {}

    def net(self, net):
        model = self.model
        memo = self.memo
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inputs = model.node_inputs(current)
            if inputs is None:
                memo[current] = self.source(current)
                continue
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in inputs if source not in memo)
                continue
            driver = model.driver[current]
            if driver[0] == "assign":
                memo[current] = memo[inputs[0]]
                continue
            instance = model.netlist.instances[driver[0]]
            cell = model.cells[instance.cell]
            pins = instance.pins

            def read(pin):
                return memo[pins[pin]] if pin in pins else 0

            if cell.kind == "gate":
                roles = cell.gate_roles
                enable = 0
                for role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                    if roles.get(role) in pins:
                        enable = self.diagrams.ite(enable, 1, read(roles[role]))
                value = self.diagrams.ite(read(roles["clock_gate_clock_pin"]), enable, 0)
                memo[pins[roles["clock_gate_out_pin"]]] = value
                continue
            for pin in cell.outputs:
                out = pins.get(pin)
                if out is None:
                    continue
                tree = cell.functions[pin]
                variables = function_variables(tree)
                if out in model.clock_nets and len(variables) == 1:
                    memo[out] = read(next(iter(variables)))
                else:
                    memo[out] = self.diagrams.function(tree, read)
        return memo[net]

    def source(self, net):
        model = self.model
        driver = model.driver[net]
        if net == 1:
            return 1
        if driver is None or net == 0:
            return 0
        if driver[0] == "port":
            bit = driver[1]
            if net in model.clock_nets:
                return 1
            for name in (bit, bit.split("[")[0]):
                if name in model.constants:
                    return 1 if model.constants[name] else 0
            return self.diagrams.literal("port:" + bit)
        instance = model.netlist.instances[driver[0]]
        cell = model.cells[instance.cell]
        if cell.kind == "flop":
            state = self.diagrams.literal("register:" + plain_name(instance.name))
            flop = cell.flops[0]
            states = {flop["names"][0]: state, flop["names"][1]: self.diagrams.invert(state)}
            return self.diagrams.function(cell.functions[driver[1]], states.__getitem__)
        return self.diagrams.literal(f"box:{plain_name(instance.name)}/{driver[1]}")

    def endpoint(self, key):
        # (enable, value), as in simulation
        model = self.model
        diagrams = self.diagrams
        instance = model.endpoint_owner(key)
        if instance is None:
            return (1, self.net(model.netlist.net_index[key[1]]))
        cell = model.cells[instance.cell]
        pins = instance.pins

        def read(pin):
            return self.net(pins[pin]) if pin in pins else 0

        if cell.kind == "flop":
            flop = cell.flops[0]
            state = diagrams.literal("register:" + plain_name(instance.name))
            states = {flop["names"][0]: state, flop["names"][1]: diagrams.invert(state)}

            def variable(name):
                return states[name] if name in states else read(name)

            if key[0] == "register":
                clock = read(flop["clocked_on"].strip())
                following = diagrams.function(parse_function(flop["next_state"]), variable)
                return (1, diagrams.ite(clock, following, state))
            return (1, diagrams.function(parse_function(flop[key[0]]), variable))
        clocks = [pin for pin in cell.clocks if pin in pins]
        enable = read(clocks[0]) if clocks else 1
        return (enable, read(key[2]))


def prove(base_model, new_model, keys, limit):
    # differing endpoints, counterexamples, undecided endpoints
    differ = []
    undecided = []
    examples = []
    diagrams = Diagrams(limit)
    base = Prover(base_model, diagrams)
    new = Prover(new_model, diagrams)
    for key in sorted(keys, key=str):
        if new_model.endpoint_owner(key) is None and key[0] != "port":
            continue
        if base_model.endpoint_owner(key) is None and key[0] != "port":
            differ.append(key)
            continue
        try:
            new_enable, new_value = new.endpoint(key)
            base_enable, base_value = base.endpoint(key)
            enables = diagrams.ite(base_enable, diagrams.invert(new_enable), new_enable)
            values = diagrams.ite(base_value, diagrams.invert(new_value), new_value)
            wrong = diagrams.ite(enables, 1, diagrams.ite(new_enable, values, 0))
        except (OverflowError, RecursionError):
            undecided.append(key)
            diagrams = Diagrams(limit)
            base = Prover(base_model, diagrams)
            new = Prover(new_model, diagrams)
            continue
        if wrong != 0:
            differ.append(key)
            examples.append(diagrams.example(wrong))
    return differ, undecided, examples


# ============================================================================
# Placement
# ============================================================================

def read_locations(path):
    # origins of the COMPONENTS section
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                locations[name] = (int(found.group(2)), int(found.group(3)))
    return locations


# ============================================================================
# Patch
# ============================================================================

def ones(value):
    return value.bit_count()


class Patcher:
    def __init__(self, cells, base, new, options, locations, chosen=()):
        self.cells = cells
        self.base = base
        self.new = new
        self.options = options
        self.locations = locations
        self.vectors = Vectors(options.width, options.seed, chosen)
        self.width = self.vectors.width
        self.mask = (1 << self.width) - 1
        self.constants = dict(options.constants)
        self.ignored = set(options.ignore_port)
        self.prefix = options.prefix
        self.counter = 0
        self.original = {name: (instance.cell, dict(instance.pins)) for name, instance in base.instances.items()}
        self.original_nets = len(base.net_names)
        self.memo = {}
        self.availability = {}
        self.anchor = {}
        self.users = defaultdict(set)
        self.moves = []
        self.origin = {}

        self.new_model = Model(new, cells, self.constants, self.width)
        self.new_model.simulate(self.vectors)
        self.new_endpoints = self.keep(self.new_model.endpoints())
        self.new_index = defaultdict(list)
        for net, value in enumerate(self.new_model.values):
            if self.is_data(self.new_model, net):
                self.new_index[value].append(net)
        self.inverter = self.common_cell(lambda cell: self.is_inverter(cell))
        self.gates = self.small_gates()
        self.planned = set()
        self.rebuild()
        self.originally_dead = set(self.dead_instances())

    # ------------------------------------------------------------------------
    def keep(self, endpoints):
        return {key: value for key, value in endpoints.items()
                if not (key[0] == "port" and key[1].split("[")[0] in self.ignored)}

    def is_data(self, model, net):
        return net > 1 and net not in model.clock_nets and net not in model.tainted and model.driver[net] is not None

    def is_inverter(self, cell):
        if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return False
        return cell.functions[cell.outputs[0]] == ("not", ("var", cell.inputs[0]))

    def common_cell(self, test):
        counts = defaultdict(int)
        for instance in self.new.instances.values():
            if test(self.cells[instance.cell]):
                counts[instance.cell] += 1
        if not counts:
            raise SystemExit("patch: the new netlist has no inverter to copy")
        return max(counts, key=lambda name: (counts[name], name))

    def rebuild(self):
        self.availability = {}
        self.base_model = Model(self.base, self.cells, self.constants, self.width)
        self.base_model.simulate(self.vectors)
        self.base_endpoints = self.keep(self.base_model.endpoints())
        self.index = defaultdict(list)
        self.clock_index = defaultdict(list)
        model = self.base_model
        for net, value in enumerate(model.values):
            if self.is_data(model, net):
                self.index[value].append(net)
            elif net in model.clock_nets and model.driver[net] is not None:
                self.clock_index[value].append(net)

    def mismatched(self):
        result = {}
        for key, new in self.new_endpoints.items():
            difference = mismatch(self.base_endpoints.get(key), new, self.mask)
            if difference:
                result[key] = difference
        return result

    # ------------------------------------------------------------------------
    def group_of(self, key):
        if key[0] == "port":
            return "ports"
        found = re.search(self.options.group, key[1])
        return found.group(0) if found else "other"

    def location_of(self, name):
        if name in self.locations:
            return self.locations[name]
        if name in self.anchor:
            return self.location_of(self.anchor[name])
        return None

    def fresh_name(self, kind):
        self.counter += 1
        return f"{self.prefix}{kind}{self.counter}"

    def add_net(self, name=None):
        name = name or self.fresh_name("net_")
        if name in self.base.net_index:
            raise SystemExit(f"patch: net {name} exists already")
        net = self.base.net(name)
        self.base_model.driver.append(None)
        self.base_model.sinks.append([])
        self.base_model.values.append(0)
        return net

    def add_instance(self, name, cell_name, pins, anchor, users):
        if name in self.base.instances:
            raise SystemExit(f"patch: instance {name} exists already")
        instance = Instance(name, cell_name, dict(pins), [])
        self.base.instances[name] = instance
        self.anchor[name] = anchor
        self.users[name] |= users
        cell = self.cells[cell_name]
        for pin, net in pins.items():
            if cell.pins[pin].get("direction") == "input":
                self.base_model.sinks[net].append((name, pin))
            else:
                self.base_model.driver[net] = (name, pin)
        return instance

    def connect(self, name, pin, net):
        instance = self.base.instances[name]
        old = instance.pins.get(pin)
        if old is not None:
            sinks = self.base_model.sinks[old]
            if (name, pin) in sinks:
                sinks.remove((name, pin))
        instance.pins[pin] = net
        self.base_model.sinks[net].append((name, pin))
        supports = self.base_model.supports
        if supports:
            for current in self.fanout_instances(name):
                instance = self.base.instances[current]
                for output in self.cells[instance.cell].outputs:
                    supports.pop(instance.pins.get(output), None)

    # ------------------------------------------------------------------------
    def fanout_instances(self, name):
        # logic up to the next registers, never reused at the instance's inputs
        model = self.base_model
        reached = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in reached:
                continue
            instance = self.base.instances[current]
            cell = self.cells[instance.cell]
            if cell.kind not in ("logic", "gate"):
                continue
            reached.add(current)
            for pin in cell.outputs:
                net = instance.pins.get(pin)
                if net is None:
                    continue
                for sink in model.sinks[net]:
                    if sink[0] not in ("port", "assign"):
                        pending.append(sink[0])
        return reached

    def pick(self, nets, anchor, preferred, forbidden, origin=None):
        # Random vectors can make two functions look equal. A net must
        # therefore lie within the support of the net it stands for, and a
        # near-constant one must have exactly that support.
        model = self.base_model
        choices = []
        here = self.location_of(anchor) if anchor else None
        support = self.new_model.support(origin) if origin is not None else None
        for net in nets:
            driver = model.driver[net]
            if driver is None:
                continue
            if origin is not None:
                own = model.support(net)
                if own & ~support:
                    continue
                count = ones(model.values[net])
                if min(count, self.width - count) < self.options.rare and own != support:
                    continue
            if driver[0] != "port" and driver[0] in forbidden:
                continue
            if driver[0] != "port" and driver[0] not in self.base.instances:
                continue
            same = 0 if driver[0] == preferred else 1
            where = self.location_of(driver[0]) if driver[0] != "port" else None
            distance = abs(where[0] - here[0]) + abs(where[1] - here[1]) if here and where else 1 << 40
            choices.append((distance, same, len(model.sinks[net]), net))
            if anchor is None:
                break
        if not choices:
            return None
        return min(choices)[3]

    def available(self, net, invert):
        key = (net, invert, len(self.base.net_names))
        if key not in self.availability:
            value = self.new_model.values[net] ^ (self.mask if invert else 0)
            nets = self.index.get(value)
            self.availability[key] = bool(nets) and self.pick(nets, None, None, frozenset(), net) is not None
        return self.availability[key]

    def new_driver(self, net):
        return self.new_model.driver[net]

    def copy_cost(self, net, budget=6, seen=None):
        # gates of a copy, up to a budget
        seen = set() if seen is None else seen
        if net in seen or self.available(net, False):
            return 0
        seen.add(net)
        driver = self.new_driver(net)
        if driver is None or driver[0] == "port":
            return 0
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind != "logic":
            return 1
        total = 1
        for pin in cell.inputs:
            if pin in instance.pins:
                total += self.copy_cost(instance.pins[pin], budget, seen)
                if total > budget:
                    return total
        return total

    def plan(self, net, invert, seen):
        # gates that resolve() would add, planned ones free
        key = (net, invert)
        value = self.new_model.values[net] ^ (self.mask if invert else 0)
        if key in self.planned or key in seen or self.available(net, invert):
            return 0
        seen.add(key)
        driver = self.new_driver(net)
        if driver is None or driver[0] == "port":
            return 0
        if invert:
            twins = [other for other in self.new_index.get(value, ()) if other != net]
            if twins:
                return self.plan(twins[0], False, seen)
            return self.plan(net, False, seen) + 1
        if self.available(net, not invert) and self.copy_cost(net) > 1:
            return 1
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.cell]
        total = 1
        for pin in cell.inputs:
            if pin in instance.pins and pin not in cell.clocks:
                total += self.plan(instance.pins[pin], False, seen)
        return total

    def resolve(self, net, invert, anchor, users, forbidden=frozenset()):
        # a patched net for a new net or its complement
        key = (net, invert)
        if key in self.memo:
            found = self.memo[key]
            driver = self.base_model.driver[found]
            if driver is not None and (driver[0] == "port" or driver[0] not in forbidden):
                self.add_users(found, users)
                return found
        value = self.new_model.values[net] ^ (self.mask if invert else 0)
        driver = self.new_driver(net)
        if driver is not None and driver[0] == "port" and not invert:
            return self.base.net_index[driver[1]]
        preferred = driver[0] if driver is not None else None
        found = self.pick(self.index.get(value, ()), anchor, preferred, forbidden, net)
        if found is None and self.new_model.driver[net] is not None and net > 1:
            found = self.build(net, invert, value, anchor, users, forbidden)
        if found is None:
            raise SystemExit(f"patch: no way to make net {self.new.net_names[net]} of the new netlist")
        self.memo[key] = found
        self.add_users(found, users)
        return found

    def add_users(self, net, users):
        driver = self.base_model.driver[net]
        if driver is not None and driver[0] in self.anchor:
            if users - self.users[driver[0]]:
                self.users[driver[0]] |= users
                instance = self.base.instances[driver[0]]
                cell = self.cells[instance.cell]
                for pin in cell.inputs:
                    if pin in instance.pins:
                        self.add_users(instance.pins[pin], users)

    def build(self, net, invert, value, anchor, users, forbidden):
        new_driver = self.new_driver(net)
        if invert:
            twins = [other for other in self.new_index.get(value, ()) if other != net]
            if twins:
                return self.resolve(twins[0], False, anchor, users, forbidden)
            return self.invert(self.resolve(net, False, anchor, users, forbidden), value, anchor, users)

        complement = self.pick(self.index.get(value ^ self.mask, ()), anchor, None, forbidden, net)
        if complement is not None and self.copy_cost(net) > 1:
            return self.invert(complement, value, anchor, users)

        instance = self.new.instances[new_driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind == "flop":
            return self.copy_register(instance, new_driver[1], anchor, users)
        if cell.kind != "logic":
            raise SystemExit(f"patch: {instance.name} ({cell.name}) of the new netlist is not in the patched netlist")
        if self.copy_cost(net) > 1:
            found = self.rectify(net, value, self.mask, None, anchor, users, forbidden)
            if found is not None:
                return found
        pins = {}
        for pin in cell.inputs:
            if pin in instance.pins:
                pins[pin] = self.resolve(instance.pins[pin], False, anchor, users, forbidden)

        # A loop through a new register can build this net while its own
        # inputs are resolved, and the copy made then serves.
        built = self.memo.get((net, False))
        if built is not None and self.base_model.driver[built][0] not in forbidden:
            return built
        output = self.add_net()
        pins[new_driver[1]] = output
        for pin in cell.outputs:
            if pin != new_driver[1] and pin in instance.pins:
                pins[pin] = self.add_net()
        name = self.fresh_name("")
        self.add_instance(name, instance.cell, pins, anchor, users)
        self.base_model.values[output] = value
        self.index[value].append(output)
        self.origin[name] = f"copy of {plain_name(instance.name)}"
        return output

    def invert(self, source, value, anchor, users):
        cell = self.cells[self.inverter]
        output = self.add_net()
        name = self.fresh_name("")
        self.add_instance(name, self.inverter, {cell.inputs[0]: source, cell.outputs[0]: output}, anchor, users)
        self.base_model.values[output] = value
        self.index[value].append(output)
        self.origin[name] = f"inverter of {plain_name(self.base.net_names[source])}"
        return output

    def resolve_clock(self, net, anchor, users):
        value = self.new_model.values[net]
        driver = self.new_driver(net)
        preferred = driver[0] if driver is not None and driver[0] != "port" else None
        if driver is not None and driver[0] == "port":
            return self.base.net_index[driver[1]]
        found = self.pick(self.clock_index.get(value, ()), anchor, preferred, frozenset())
        if found is not None:
            return found
        instance = self.new.instances[driver[0]]
        cell = self.cells[instance.cell]
        if cell.kind != "gate":
            raise SystemExit(f"patch: no clock in the patched netlist has the enable of {self.new.net_names[net]}")
        roles = cell.gate_roles
        pins = {}
        for pin, source in instance.pins.items():
            if pin == roles["clock_gate_clock_pin"]:
                pins[pin] = self.resolve_clock(source, anchor, users)
            elif pin == roles.get("clock_gate_test_pin"):
                pins[pin] = self.scan_enable_net(anchor)
            elif cell.pins[pin].get("direction") == "input":
                pins[pin] = self.resolve(source, False, anchor, users)
        output = self.add_net()
        pins[roles["clock_gate_out_pin"]] = output
        name = self.fresh_name("")
        self.add_instance(name, instance.cell, pins, anchor, users)
        self.base_model.values[output] = value
        self.base_model.clock_nets.add(output)
        self.clock_index[value].append(output)
        self.origin[name] = f"copy of {plain_name(instance.name)}"
        return output

    def scan_enable_net(self, anchor):
        # scan enable of the nearest register
        port = self.options.scan_enable
        if port not in self.base.net_index:
            raise SystemExit(f"patch: the netlist has no port {port}")
        nets = set()
        for instance in self.base.instances.values():
            cell = self.cells[instance.cell]
            if cell.kind == "flop" and "SE" in instance.pins and instance.pins["SE"] in self.base_model.tainted:
                nets.add(instance.pins["SE"])
        if not nets:
            return self.base.net_index[port]
        return self.pick(sorted(nets), anchor, None, frozenset()) or self.base.net_index[port]

    def copy_register(self, instance, pin, anchor, users):
        # new register under its own name
        name = instance.name
        if name in self.base.instances:
            raise SystemExit(f"patch: register {name} exists in both netlists but its output differs")
        cell = self.cells[instance.cell]
        cell_name = instance.cell
        twin = self.scan_twin(cell_name)
        outputs = {}
        for output in cell.outputs:
            if output in instance.pins:
                outputs[output] = self.add_net()
        self.add_instance(name, twin or cell_name, outputs, anchor, users)
        flop_anchor = anchor
        self.anchor[name] = flop_anchor
        state = self.base_model.state_value(name)
        flop = cell.flops[0]
        states = {flop["names"][0]: state, flop["names"][1]: self.mask ^ state}
        for output, net in outputs.items():
            function, variables = self.base_model.function_of(cell, output)
            value = function(*[states[variable] for variable in variables])
            self.base_model.values[net] = value
            self.index[value].append(net)
        self.origin[name] = "new register" if twin is None else f"new register, scan twin of {cell_name}"
        for input_pin in cell.inputs:
            source = instance.pins.get(input_pin)
            if source is None:
                continue
            if input_pin in cell.clocks:
                self.connect(name, input_pin, self.resolve_clock(source, name, users))
            else:
                self.connect(name, input_pin, self.resolve(source, False, name, users))
        # The scan input waits on the scan enable until the chains are
        # stitched again, because an open input fails the equivalence check.
        if twin:
            enable = self.scan_enable_net(name)
            self.connect(name, "SE", enable)
            self.connect(name, "SI", enable)
        return outputs[pin]

    def scan_twin(self, cell_name):
        for pair in self.options.scan_twin:
            plain, scan = pair.split("=", 1)
            if cell_name.startswith(plain + "_"):
                return scan + cell_name[len(plain):]
        return None

    # ------------------------------------------------------------------------
    def endpoint_sources(self, model, netlist, key):
        # inputs and clock gate enables
        if key[0] == "port":
            return [netlist.net_index[key[1]]]
        name = key[1] if ("\\" + key[1]) not in netlist.instances else "\\" + key[1]
        instance = netlist.instances.get(name) or netlist.instances.get(key[1])
        if instance is None:
            return []
        cell = self.cells[instance.cell]
        if key[0] == "pin":
            return [instance.pins[key[2]]] if key[2] in instance.pins else []
        nets = [net for pin, net in instance.pins.items()
                if pin in cell.inputs and pin not in cell.clocks and net not in model.tainted]
        for pin in cell.clocks:
            if pin in instance.pins:
                nets.extend(self.gate_enables(model, netlist, instance.pins[pin]))
        return nets

    def gate_enables(self, model, netlist, net):
        found = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = model.driver[net]
            if driver is None or driver[0] in ("port", "assign"):
                break
            instance = netlist.instances[driver[0]]
            cell = self.cells[instance.cell]
            if cell.kind == "gate":
                enable = instance.pins.get(cell.gate_roles["clock_gate_enable_pin"])
                if enable is not None:
                    found.append(enable)
                net = instance.pins.get(cell.gate_roles["clock_gate_clock_pin"])
            elif cell.kind == "logic" and len(cell.inputs) == 1:
                net = instance.pins.get(cell.inputs[0])
            else:
                break
        return found

    def first_gate(self, model, netlist, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = model.driver[net]
            if driver is None or driver[0] in ("port", "assign"):
                return None
            instance = netlist.instances[driver[0]]
            cell = self.cells[instance.cell]
            if cell.kind == "gate":
                return instance
            if cell.kind == "logic" and len(cell.inputs) == 1:
                net = instance.pins.get(cell.inputs[0])
            else:
                return None
        return None

    def cone(self, model, netlist, nets, depth):
        # cone to a depth
        reached = {}
        frontier = [net for net in nets if net is not None]
        for level in range(depth + 1):
            following = []
            for net in frontier:
                if net in reached:
                    continue
                reached[net] = level
                driver = model.driver[net]
                if driver is None or driver[0] in ("port", "assign"):
                    continue
                instance = netlist.instances[driver[0]]
                cell = self.cells[instance.cell]
                if cell.kind != "logic" or net in model.clock_nets:
                    continue
                following.extend(instance.pins[pin] for pin in cell.inputs if pin in instance.pins)
            frontier = following
        return reached

    # ------------------------------------------------------------------------
    def rewire(self):
        # A new function close to an old one (write grant against write
        # request) stands in for it at the pins where that mends endpoints.
        model = self.base_model
        new_values = self.new_model.values
        mask = self.mask
        width = self.width
        depth = self.options.depth
        wrong = self.mismatched()
        if not wrong:
            return 0

        base_cones = {}
        fresh = set()
        for key in wrong:
            base_cones[key] = self.cone(model, self.base, self.endpoint_sources(model, self.base, key), depth)
            for net in self.cone(self.new_model, self.new, self.endpoint_sources(self.new_model, self.new, key), depth):
                value = new_values[net]
                if self.is_data(self.new_model, net) and value not in self.index and (value ^ mask) not in self.index:
                    fresh.add(net)

        base_values = {}
        for cone in base_cones.values():
            for net in cone:
                if self.is_data(model, net):
                    base_values.setdefault(model.values[net], net)

        # partners of each new function
        partners = defaultdict(list)
        for net in sorted(fresh):
            value = new_values[net]
            count = ones(value)
            limit = min(count, width - count) * self.options.closeness
            for old in base_values:
                distance = ones(value ^ old)
                if distance <= limit:
                    partners[old].append((net, False))
                elif width - distance <= limit:
                    partners[old].append((net, True))

        # single moves, by cell and by endpoint cone
        singles = {}
        for old, targets in partners.items():
            for polarity in (False, True):
                for source in self.index.get(old ^ (mask if polarity else 0), ()):
                    for sink in model.sinks[source]:
                        if sink[0] in ("port", "assign"):
                            continue
                        instance = self.base.instances[sink[0]]
                        cell = self.cells[instance.cell]
                        if sink[1] in cell.clocks:
                            continue
                        for target, flip in targets:
                            singles.setdefault((sink, target, flip != polarity), None)
        moves = [((sink,), target, invert) for sink, target, invert in singles]
        by_cell = defaultdict(list)
        for sink, target, invert in singles:
            by_cell[(sink[0], target)].append((sink, invert))
        for (name, target), members in by_cell.items():
            if len(members) > 1 and len({invert for _, invert in members}) == 1:
                moves.append((tuple(sink for sink, _ in members), target, members[0][1]))
        for key, cone in base_cones.items():
            cone_cells = {model.driver[net][0] for net in cone
                          if model.driver[net] is not None and model.driver[net][0] != "port"}
            cone_cells.add(key[1] if ("\\" + key[1]) not in self.base.instances else "\\" + key[1])
            grouped = defaultdict(list)
            for sink, target, invert in singles:
                if sink[0] in cone_cells:
                    grouped[(target, invert)].append(sink)
            for (target, invert), sinks in grouped.items():
                if len(sinks) > 1:
                    moves.append((tuple(sorted(sinks)), target, invert))
        moves = list(dict.fromkeys(moves))

        # Each step takes the move that mends the most vector bits for each
        # gate it needs. A gate that an earlier move builds is free.
        self.committed = {}
        self.planned = set()
        self.current = {key: self.mismatched_one(key) for key in self.new_endpoints}
        scores = {}
        watchers = defaultdict(set)
        for index, move in enumerate(moves):
            scores[index] = self.score(move)
            for key in scores[index][1]:
                watchers[key].add(index)
        taken = set()
        chosen = []
        while True:
            costs = {}
            best = None
            for index, move in enumerate(moves):
                sinks, target, invert = move
                delta = scores[index][0]
                if delta >= 0 or any(sink in taken for sink in sinks):
                    continue
                if (target, invert) not in costs:
                    costs[(target, invert)] = self.plan(target, invert, set())
                cost = costs[(target, invert)]
                rank = (-delta / (1 + cost), -cost, -len(sinks), -index)
                if best is None or rank > best[0]:
                    best = (rank, index)
            if best is None:
                break
            index = best[1]
            sinks, target, invert = moves[index]
            seen = set()
            self.plan(target, invert, seen)
            self.planned |= seen
            touched = self.commit(moves[index])
            chosen.append((moves[index], touched))
            taken.update(sinks)
            stale = set()
            for key in touched:
                stale |= watchers[key]
            for other in stale:
                if other == index:
                    continue
                scores[other] = self.score(moves[other])
                for key in scores[other][1]:
                    watchers[key].add(other)

        # moved pins on real nets
        self.planned = set()
        self.availability = {}
        self.index = defaultdict(list)
        for net, value in enumerate(model.values):
            if self.is_data(model, net):
                self.index[value].append(net)
        for (sinks, target, invert), touched in chosen:
            users = {self.group_of(key) for key in touched} or {"other"}
            for sink in sinks:
                name, pin = sink
                forbidden = frozenset(self.fanout_instances(name))
                net = None
                if self.plan(target, invert, set()) > 1:
                    value = self.new_model.values[target] ^ (self.mask if invert else 0)
                    old = self.base.instances[name].pins.get(pin)
                    net = self.rectify(target, value, self.mask, old, name, users, forbidden)
                    if net is not None:
                        self.memo[(target, invert)] = net
                if net is None:
                    net = self.resolve(target, invert, name, users, forbidden)
                old = self.base.instances[name].pins.get(pin)
                self.connect(name, pin, net)
                self.moves.append((name, pin, old, net, users))
        return len(chosen)

    def mismatched_one(self, key):
        return mismatch(self.base_endpoints.get(key), self.new_endpoints[key], self.mask)

    def overrides_of(self, move):
        sinks, target, invert = move
        value = self.new_model.values[target] ^ (self.mask if invert else 0)
        return {sink: value for sink in sinks}

    def score(self, move):
        overrides = dict(self.committed)
        added = self.overrides_of(move)
        overrides.update(added)
        changed, _ = self.base_model.trial(overrides, start=added)
        delta = 0
        touched = set()
        for key, value in changed.items():
            if key not in self.new_endpoints:
                continue
            after = ones(mismatch(value, self.new_endpoints[key], self.mask))
            before = ones(self.current[key])
            if after != before or value != self.base_endpoints.get(key):
                touched.add(key)
            delta += after - before
        return delta, touched

    def commit(self, move):
        added = self.overrides_of(move)
        self.committed.update(added)
        changed, local = self.base_model.trial(dict(self.committed), start=added)
        for net, value in local.items():
            self.base_model.values[net] = value
        touched = set()
        for key, value in changed.items():
            if key in self.new_endpoints:
                self.base_endpoints[key] = value
                self.current[key] = self.mismatched_one(key)
                touched.add(key)
        return touched

    # ------------------------------------------------------------------------
    def instance_of(self, netlist, name):
        return netlist.instances.get("\\" + name) or netlist.instances.get(name)

    def nearest_instance(self, name):
        # base instance of the longest common name
        names = sorted(plain_name(key) for key in self.original)
        wanted = plain_name(name)
        position = bisect.bisect_left(names, wanted)
        best = max(names[max(0, position - 2):position + 2],
                   key=lambda candidate: len(os.path.commonprefix([candidate, wanted])))
        return best if best in self.base.instances else "\\" + best

    def small_gates(self):
        # cells of two to four inputs by truth table
        tables = {2: (0b1100, 0b1010),
                  3: (0b11110000, 0b11001100, 0b10101010),
                  4: (0xFF00, 0xF0F0, 0xCCCC, 0xAAAA)}
        counts = defaultdict(int)
        for instance in self.new.instances.values():
            counts[instance.cell] += 1
        chosen = {}
        for name in sorted(counts, key=lambda name: (-counts[name], name)):
            cell = self.cells[name]
            if cell.kind != "logic" or len(cell.outputs) != 1 or len(cell.inputs) not in tables:
                continue
            tree = cell.functions[cell.outputs[0]]
            if function_variables(tree) != set(cell.inputs):
                continue
            patterns = tables[len(cell.inputs)]
            mask = (1 << (1 << len(cell.inputs))) - 1
            function = compile_function(tree, cell.inputs, mask)
            for order in itertools.permutations(cell.inputs):
                values = dict(zip(order, patterns))
                table = function(*[values[pin] for pin in cell.inputs])
                chosen.setdefault((len(cell.inputs), table), (name, order))
        return chosen

    def resubstitute(self, target, care, pool):
        # Each form is an AND of literals, or an OR of two terms, of the
        # target or of its complement. Candidates that cannot fit are left
        # out before pairs are tried.
        mask = self.mask
        entries = list(pool.items())

        def literal(value, positive):
            return value if positive else mask ^ value

        def covering(goal, positive):
            return [(value, net) for value, net in entries if goal & ~literal(value, positive) & care & mask == 0]

        def conjunctions(goal, polarities):
            # AND of literals
            lists = [covering(goal, positive) for positive in polarities]
            if len(polarities) == 2:
                for first_value, first in lists[0]:
                    for second_value, second in lists[1]:
                        if first == second:
                            continue
                        if (literal(first_value, polarities[0]) & literal(second_value, polarities[1]) ^ goal) & care == 0:
                            return [first, second]
            else:
                for first_value, first in lists[0]:
                    for second_value, second in lists[1]:
                        if first == second:
                            continue
                        partial = literal(first_value, polarities[0]) & literal(second_value, polarities[1])
                        if partial & ~goal & care & mask == 0:
                            continue
                        for third_value, third in lists[2]:
                            if third in (first, second):
                                continue
                            if (partial & literal(third_value, polarities[2]) ^ goal) & care == 0:
                                return [first, second, third]
            return None

        def two_terms(goal, positive):
            # OR of two AND terms
            terms = []
            for first in range(len(entries)):
                for second in range(first + 1, len(entries)):
                    term = literal(entries[first][0], positive) & literal(entries[second][0], positive)
                    if term & care and term & ~goal & care & mask == 0:
                        terms.append((term, entries[first][1], entries[second][1]))
            if len(terms) > self.options.terms:
                terms.sort(key=lambda entry: -ones(entry[0]))
                del terms[self.options.terms:]
            for index, (term, first, second) in enumerate(terms):
                rest = goal & ~term & care & mask
                for other, third, fourth in terms[index + 1:]:
                    if rest & ~other == 0 and len({first, second, third, fourth}) == 4:
                        return [first, second, third, fourth]
            return None

        def and_or(goal):
            # (a & b) | c
            for third_value, third in entries:
                if third_value & ~goal & care & mask:
                    continue
                rest = goal & ~third_value & care & mask
                fitting = [(value, net) for value, net in entries if rest & ~value == 0 and net != third]
                for first in range(len(fitting)):
                    for second in range(first + 1, len(fitting)):
                        value = (fitting[first][0] & fitting[second][0]) | third_value
                        if (value ^ goal) & care == 0:
                            return [fitting[first][1], fitting[second][1], third]
            return None

        searches = []
        for (arity, table), (cell, order) in self.gates.items():
            size = 1 << arity
            ones_count = bin(table).count("1")
            if arity in (2, 3) and ones_count in (1, size - 1):
                inverted = ones_count != 1
                minterm = (table ^ ((1 << size) - 1) if inverted else table).bit_length() - 1
                polarities = [bool((minterm >> (arity - 1 - index)) & 1) for index in range(arity)]
                searches.append((arity, cell, order,
                                 lambda goal, polarities=polarities: conjunctions(goal, polarities), inverted))
        ao21 = 0b11101010
        oa21 = 0b10101000
        ao22 = 0xF888
        for table, inverted, function in ((ao21, False, and_or), (ao21 ^ 0xFF, True, and_or),
                                          (ao22, False, lambda goal: two_terms(goal, True)),
                                          (ao22 ^ 0xFFFF, True, lambda goal: two_terms(goal, True))):
            arity = 3 if table < 256 and function is and_or else 4
            if (arity, table) in self.gates:
                cell, order = self.gates[(arity, table)]
                searches.append((arity, cell, order, function, inverted))
        # An OR-AND cell is the AND-OR of the complements, so its search
        # takes the complemented pool through the same code.
        for table, inverted, arity in ((oa21, False, 3), (oa21 ^ 0xFF, True, 3),
                                       (0xEEE0, False, 4), (0xEEE0 ^ 0xFFFF, True, 4)):
            if (arity, table) in self.gates:
                cell, order = self.gates[(arity, table)]
                searches.append((arity, cell, order, ("dual", arity), not inverted))

        for arity, cell, order, function, inverted in sorted(searches, key=lambda search: search[0]):
            goal = target ^ (mask if inverted else 0)
            if isinstance(function, tuple):
                saved = entries
                entries = [(mask ^ value, net) for value, net in saved]
                nets = and_or(goal) if arity == 3 else two_terms(goal, True)
                entries = saved
            else:
                nets = function(goal)
            if nets is not None:
                return cell, order, nets
        return None

    def resubstitution_pool(self, base_net, new_net, anchor, forbidden):
        # old cone, free nets of the new cone, patch nets
        model = self.base_model
        pool = {}
        if base_net is not None:
            for net in self.cone(model, self.base, [base_net], self.options.resubstitution_depth):
                if self.is_data(model, net):
                    pool.setdefault(model.values[net], net)
        for net in self.cone(self.new_model, self.new, [new_net] if new_net is not None else [],
                             self.options.resubstitution_depth):
            for invert in (False, True):
                if self.available(net, invert):
                    value = self.new_model.values[net] ^ (self.mask if invert else 0)
                    found = self.pick(self.index[value], anchor, None, forbidden, net)
                    if found is not None:
                        pool.setdefault(value, found)
        for net in range(self.original_nets, len(self.base.net_names)):
            driver = model.driver[net]
            if driver is not None and driver[0] in self.anchor and self.is_data(model, net):
                pool.setdefault(model.values[net], net)
        pool.pop(0, None)
        pool.pop(self.mask, None)
        kept = {}
        for value, net in pool.items():
            driver = model.driver[net]
            if driver is not None and driver[0] not in forbidden:
                kept[value] = net
            if len(kept) == self.options.pool:
                break
        return kept

    def mend(self):
        # endpoints that the moves left wrong
        wrong = self.mismatched()
        for key in sorted(wrong, key=str):
            users = {self.group_of(key)}
            if key[0] == "port":
                raise SystemExit(f"patch: output {key[1]} changes, which this script does not mend")
            new_instance = self.instance_of(self.new, key[1])
            base_instance = self.instance_of(self.base, key[1])
            if base_instance is None:
                anchor = self.nearest_instance(new_instance.name)
                output = next(pin for pin in self.cells[new_instance.cell].outputs if pin in new_instance.pins)
                self.resolve(new_instance.pins[output], False, anchor, users)
                continue
            cell = self.cells[base_instance.cell]
            new_cell = self.cells[new_instance.cell]
            if key[0] == "register":
                self.mend_clock(base_instance, new_instance, users)
            enable = self.mask
            for pin in new_cell.clocks:
                if pin in new_instance.pins:
                    enable = self.new_model.values[new_instance.pins[pin]]
            for pin in new_cell.inputs:
                if pin in new_cell.clocks or pin not in cell.pins:
                    continue
                if key[0] == "pin" and pin != key[2]:
                    continue
                new_net = new_instance.pins.get(pin)
                new_value = self.new_model.values[new_net] if new_net is not None else 0
                base_net = base_instance.pins.get(pin)
                base_value = self.base_model.values[base_net] if base_net is not None else 0
                if (new_value ^ base_value) & enable == 0:
                    continue
                net = None
                if new_net is not None and self.plan(new_net, False, set()) > 1:
                    net = self.rectify(new_net, new_value, enable, base_net, base_instance.name, users)
                if net is None:
                    net = self.resolve(new_net, False, base_instance.name, users) if new_net is not None else 0
                self.connect(base_instance.name, pin, net)
                self.moves.append((base_instance.name, pin, base_net, net, users))

    def rectify(self, new_net, target, care, base_net, anchor, users, forbidden=frozenset()):
        # single cell in place of a copied cone
        pool = self.resubstitution_pool(base_net, new_net, anchor, forbidden)
        found = self.resubstitute(target, care, pool)
        if found is None:
            return None
        cell_name, order, nets = found
        cell = self.cells[cell_name]
        output = self.add_net()
        pins = dict(zip(order, nets))
        pins[cell.outputs[0]] = output
        name = self.fresh_name("")
        self.add_instance(name, cell_name, pins, anchor, users)
        value = self.base_model.values[output] = self.gate_value(cell, pins)
        self.index[value].append(output)
        self.origin[name] = f"single cell for {plain_name(self.new.net_names[new_net])}"
        return output

    def gate_value(self, cell, pins):
        function, variables = self.base_model.function_of(cell, cell.outputs[0])
        return function(*[self.base_model.values[pins[variable]] for variable in variables])

    def mend_clock(self, base_instance, new_instance, users):
        cell = self.cells[base_instance.cell]
        new_cell = self.cells[new_instance.cell]
        base_clock = next((base_instance.pins[pin] for pin in cell.clocks if pin in base_instance.pins), None)
        new_clock = next((new_instance.pins[pin] for pin in new_cell.clocks if pin in new_instance.pins), None)
        if base_clock is None or new_clock is None:
            return
        if self.base_model.values[base_clock] == self.new_model.values[new_clock]:
            return
        base_gate = self.first_gate(self.base_model, self.base, base_clock)
        new_gate = self.first_gate(self.new_model, self.new, new_clock)
        if base_gate is not None and new_gate is not None:
            gate_cell = self.cells[base_gate.cell]
            new_gate_cell = self.cells[new_gate.cell]
            base_upper = base_gate.pins[gate_cell.gate_roles["clock_gate_clock_pin"]]
            new_upper = new_gate.pins[new_gate_cell.gate_roles["clock_gate_clock_pin"]]
            if self.base_model.values[base_upper] == self.new_model.values[new_upper]:
                pin = gate_cell.gate_roles["clock_gate_enable_pin"]
                new_enable = new_gate.pins[new_gate_cell.gate_roles["clock_gate_enable_pin"]]
                old = base_gate.pins.get(pin)
                net = self.resolve(new_enable, False, base_gate.name, users)
                self.connect(base_gate.name, pin, net)
                self.moves.append((base_gate.name, pin, old, net, users))
                gate_value = self.base_model.values[base_upper] & self.new_model.values[new_enable]
                self.base_model.values[base_gate.pins[gate_cell.gate_roles["clock_gate_out_pin"]]] = gate_value
                return
        pin = next(pin for pin in cell.clocks if pin in base_instance.pins)
        net = self.resolve_clock(new_clock, base_instance.name, users)
        self.connect(base_instance.name, pin, net)
        self.moves.append((base_instance.name, pin, base_clock, net, users))

    # ------------------------------------------------------------------------
    def compact(self):
        # new logic of one load as a single cell
        model = self.base_model
        saved = 0
        sinks = []
        for name in list(self.base.instances):
            if name in self.original:
                continue
            instance = self.base.instances[name]
            for pin in self.cells[instance.cell].outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    sinks.extend((sink, net) for sink in model.sinks[net] if sink[0] not in ("port", "assign"))
        for (name, pin), net in sinks:
            if name not in self.base.instances or self.base.instances[name].pins.get(pin) != net:
                continue
            owned = self.owned_cone(net, (name, pin))
            if len(owned) < 2:
                continue
            forbidden = frozenset(self.fanout_instances(name)) | owned
            users = set()
            for member in owned:
                users |= self.users.get(member, set())
            original = self.original.get(name, (None, {}))[1].get(pin)
            pool = self.resubstitution_pool(original, None, name, forbidden)
            found = self.resubstitute(model.values[net], self.mask, pool)
            if found is None:
                continue
            cell_name, order, nets = found
            cell = self.cells[cell_name]
            output = self.add_net()
            pins = dict(zip(order, nets))
            pins[cell.outputs[0]] = output
            gate = self.fresh_name("")
            self.add_instance(gate, cell_name, pins, name, users or {"other"})
            self.origin[gate] = f"single cell for the {len(owned)} new cells before {plain_name(name)}/{pin}"
            model.values[output] = model.values[net]
            self.connect(name, pin, output)
            self.moves.append((name, pin, net, output, users))
            saved += len(owned) - 1
        return saved

    def share_terms(self):
        """A pair of nets that several new AND cells read becomes one AND2,
        so that a far signal (the read-ahead level of a lane, say) is
        carried to its loads once."""
        model = self.base_model
        and_cells = {}
        for (arity, table), (cell_name, order) in self.gates.items():
            if table == 1 << ((1 << arity) - 1):
                and_cells[arity] = (cell_name, order)
        readers = defaultdict(list)
        for name, instance in self.base.instances.items():
            if name in self.original:
                continue
            cell = self.cells[instance.cell]
            arity = len(cell.inputs)
            if cell.kind != "logic" or arity < 3 or arity - 1 not in and_cells or 2 not in and_cells:
                continue
            if self.gate_table(cell) != 1 << ((1 << arity) - 1):
                continue
            nets = sorted(instance.pins[pin] for pin in cell.inputs)
            for pair in itertools.combinations(nets, 2):
                readers[pair].append(name)
        added = 0
        used = set()
        for pair, names in sorted(readers.items(), key=lambda item: -len(item[1])):
            names = [name for name in names if name not in used]
            if len(names) < self.options.share:
                continue
            first, second = pair
            cell_name, order = and_cells[2]
            output = self.add_net()
            anchor = model.driver[first][0] if model.driver[first][0] != "port" else names[0]
            users = set()
            for name in names:
                users |= self.users.get(name, set())
            gate = self.fresh_name("")
            self.add_instance(gate, cell_name, {order[0]: first, order[1]: second,
                                                self.cells[cell_name].outputs[0]: output}, anchor, users)
            self.origin[gate] = f"AND of {plain_name(self.base.net_names[first])} and " \
                                f"{plain_name(self.base.net_names[second])} for {len(names)} cells"
            model.values[output] = model.values[first] & model.values[second]
            for name in names:
                instance = self.base.instances[name]
                cell = self.cells[instance.cell]
                rest = [instance.pins[pin] for pin in cell.inputs if instance.pins[pin] not in pair]
                smaller, smaller_order = and_cells[len(cell.inputs) - 1]
                out = instance.pins[cell.outputs[0]]
                for pin, net in list(instance.pins.items()):
                    sinks = model.sinks[net]
                    if (name, pin) in sinks:
                        sinks.remove((name, pin))
                instance.cell = smaller
                instance.pins = dict(zip(smaller_order, rest + [output]))
                instance.pins[self.cells[smaller].outputs[0]] = out
                for pin, net in instance.pins.items():
                    if pin in self.cells[smaller].inputs:
                        model.sinks[net].append((name, pin))
                used.add(name)
            added += 1
        return added

    def gate_table(self, cell):
        arity = len(cell.inputs)
        patterns = {2: (0b1100, 0b1010), 3: (0b11110000, 0b11001100, 0b10101010),
                    4: (0xFF00, 0xF0F0, 0xCCCC, 0xAAAA)}.get(arity)
        if patterns is None or len(cell.outputs) != 1:
            return None
        function = compile_function(cell.functions[cell.outputs[0]], cell.inputs, (1 << (1 << arity)) - 1)
        return function(*patterns)

    def owned_cone(self, net, sink):
        # new instances that only the sink uses
        model = self.base_model
        owned = set()
        pending = [net]
        while pending:
            current = pending.pop()
            driver = model.driver[current]
            if driver is None or driver[0] in ("port", "assign") or driver[0] in self.original:
                continue
            instance = self.base.instances[driver[0]]
            cell = self.cells[instance.cell]
            if cell.kind != "logic" or driver[0] in owned:
                continue
            loads = [load for output in cell.outputs if output in instance.pins
                     for load in model.sinks[instance.pins[output]]]
            inside = all(load == sink or (load[0] in owned) for load in loads)
            if not inside:
                continue
            owned.add(driver[0])
            pending.extend(instance.pins[input_pin] for input_pin in cell.inputs if input_pin in instance.pins)
        return owned

    # ------------------------------------------------------------------------
    def dead_instances(self):
        model_sinks = self.base_model.sinks
        dead = []
        for name, instance in self.base.instances.items():
            cell = self.cells[instance.cell]
            if cell.kind not in ("logic", "gate"):
                continue
            if all(not model_sinks[net] for pin, net in instance.pins.items() if pin in cell.outputs):
                dead.append(name)
        return dead

    def sweep(self):
        # logic that the patch left without loads
        removed = []
        while True:
            dead = [name for name in self.dead_instances() if name not in self.originally_dead]
            if not dead:
                break
            for name in dead:
                instance = self.base.instances.pop(name)
                for pin, net in instance.pins.items():
                    sinks = self.base_model.sinks[net]
                    if (name, pin) in sinks:
                        sinks.remove((name, pin))
                    if self.base_model.driver[net] == (name, pin):
                        self.base_model.driver[net] = None
                removed.append(name)
        return removed

    # ------------------------------------------------------------------------
    def touched(self):
        # endpoints behind new nets and moved pins
        added, _, moved = difference(self)
        model = self.base_model
        nets = set()
        pins = set()
        pending = list(added)
        for name, pin, _, new in moved:
            pins.add((name, pin))
            pending.append(name)
        seen = set()
        keys = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            instance = self.base.instances[name]
            cell = self.cells[instance.cell]
            if cell.kind in ("logic", "gate"):
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    nets.add(net)
                    for sink in model.sinks[net]:
                        if sink[0] == "port":
                            keys.add(("port", sink[1]))
                        elif sink[0] != "assign":
                            pins.add(sink)
                            pending.append(sink[0])
            elif cell.kind == "flop":
                keys.add(("register", plain_name(name)))
                for control in ("clear", "preset"):
                    if control in cell.flops[0]:
                        keys.add((control, plain_name(name)))
        for name, pin in pins:
            instance = self.base.instances.get(name)
            if instance is not None and self.cells[instance.cell].kind in ("box", "latch") and pin not in self.cells[instance.cell].clocks:
                keys.add(("pin", plain_name(name), pin))
        return {key for key in keys if key in self.new_endpoints}

    def verify(self, seed, width):
        # every endpoint on fresh vectors
        vectors = Vectors(width, seed)
        base_model = Model(self.base, self.cells, self.constants, width)
        new_model = Model(self.new, self.cells, self.constants, width)
        base_model.simulate(vectors)
        new_model.simulate(vectors)
        mask = (1 << width) - 1
        base_endpoints = self.keep(base_model.endpoints())
        new_endpoints = self.keep(new_model.endpoints())
        wrong = [key for key, value in new_endpoints.items()
                 if mismatch(base_endpoints.get(key), value, mask)]
        extra = [key for key in base_endpoints if key not in new_endpoints]
        return wrong, extra, len(new_endpoints)


# ============================================================================
# Results
# ============================================================================

def odb_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    if re.fullmatch(r"[\w.]+", text):
        return text
    return "{" + text + "}"


def difference(patcher):
    base = patcher.base
    added = [name for name in base.instances if name not in patcher.original]
    removed = [name for name in patcher.original if name not in base.instances]
    moved = []
    for name, (cell, pins) in patcher.original.items():
        instance = base.instances.get(name)
        if instance is None:
            continue
        for pin in sorted(set(pins) | set(instance.pins)):
            if pins.get(pin) != instance.pins.get(pin):
                moved.append((name, pin, pins.get(pin), instance.pins.get(pin)))
    return added, removed, moved


def connected_nets(patcher):
    used = set()
    for instance in patcher.base.instances.values():
        used.update(instance.pins.values())
    for name in patcher.base.ports:
        for bit in patcher.base.port_bits(name):
            used.add(patcher.base.net_index[bit])
    for target, source in patcher.base.assigns:
        used.update((target, source))
    return used


def write_tcl(patcher, path, sources):
    base = patcher.base
    names = base.net_names
    added, removed, moved = difference(patcher)
    used = connected_nets(patcher)
    created = [net for net in range(patcher.original_nets, len(names)) if net in used]
    emptied = sorted({old for _, _, old, _ in moved if old is not None and old > 1 and old not in used}
                     | {net for name in removed for net in patcher.original[name][1].values()
                        if net > 1 and net not in used})

    def net_word(net):
        if net == 0 or net == 1:
            raise SystemExit("patch: a constant net needs a tie cell, which the patch does not add")
        return f"[eco_find Net {tcl_word(odb_name(names[net]))}]"

    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {path.split('/')[-1]} : functional ECO patch of the routed database",
        rule,
        f"# Written by flow/eco_patch.py from {sources[0]} and {sources[1]}.",
        "",
        "set eco_block [ord::get_db_block]",
        "set eco_db    [ord::get_db]",
        "",
        "proc eco_find {kind name} {",
        "    set object [[ord::get_db_block] find$kind $name]",
        '    if {$object eq "NULL"} {',
        '        error "eco: no $kind $name in the database"',
        "    }",
        "    return $object",
        "}",
        "",
        "proc eco_pin {instance pin} {",
        "    set iterm [[eco_find Inst $instance] findITerm $pin]",
        '    if {$iterm eq "NULL"} {',
        '        error "eco: $instance has no pin $pin"',
        "    }",
        "    return $iterm",
        "}",
        "",
        "proc eco_master {name} {",
        "    set master [[ord::get_db] findMaster $name]",
        '    if {$master eq "NULL"} {',
        '        error "eco: no master $name"',
        "    }",
        "    return $master",
        "}",
        "",
        rule,
        "# Nets",
        rule,
    ]
    for net in created:
        lines.append(f"odb::dbNet_create $eco_block {tcl_word(odb_name(names[net]))}")
    lines += ["", rule, "# Instances", rule]
    lines.append("# Each new instance is unplaced; eco_anchors names the instance it serves.")
    lines.append("set eco_anchors [dict create]")
    for name in added:
        instance = base.instances[name]
        lines.append(f"odb::dbInst_create $eco_block [eco_master {instance.cell}] {tcl_word(odb_name(name))}")
        anchor = patcher.anchor.get(name)
        if anchor is not None:
            lines.append(f"dict set eco_anchors {tcl_word(odb_name(name))} {tcl_word(odb_name(anchor))}")
    lines += ["", rule, "# Connections of new instances", rule]
    for name in added:
        instance = base.instances[name]
        for pin, net in instance.pins.items():
            lines.append(f"[eco_pin {tcl_word(odb_name(name))} {pin}] connect {net_word(net)}")
    lines += ["", rule, "# Moved pins", rule]
    for name, pin, old, new in moved:
        lines.append(f"set iterm [eco_pin {tcl_word(odb_name(name))} {pin}]")
        if old is not None:
            lines.append("$iterm disconnect")
        if new is not None:
            lines.append(f"$iterm connect {net_word(new)}")
    lines += ["", rule, "# Removed instances and nets", rule]
    for name in removed:
        lines.append(f"odb::dbInst_destroy [eco_find Inst {tcl_word(odb_name(name))}]")
    for net in emptied:
        lines.append(f"odb::dbNet_destroy [eco_find Net {tcl_word(odb_name(names[net]))}]")
    lines += ["", f'puts "eco: {len(added)} instances added, {len(removed)} removed, '
                  f'{len(moved)} pins moved"', ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def verilog_net(name):
    return name + " " if name.startswith("\\") else name


def write_netlist(patcher, path):
    base = patcher.base
    cells = patcher.cells
    names = base.net_names
    used = connected_nets(patcher)
    lines = [f"module {base.module} ({', '.join(base.header)});"]
    for name in base.header:
        direction = base.ports[name]
        bounds = base.vectors.get(name)
        size = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f" {direction}{size} {verilog_net(name)};")
    for name, bounds in base.wires.items():
        size = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f" wire{size} {verilog_net(name)};")
    for net in range(patcher.original_nets, len(names)):
        if net in used:
            lines.append(f" wire {verilog_net(names[net])};")
    lines.append("")
    for target, source in base.assigns:
        lines.append(f" assign {verilog_net(names[target])} = {verilog_net(names[source])};")
    for name, instance in base.instances.items():
        cell = cells[instance.cell]
        order = list(instance.order)
        for pin in instance.pins:
            owner = next((bus for bus, bits in cell.buses.items() if pin in bits), pin)
            if owner not in order:
                order.append(owner)
        connections = []
        for pin in order:
            if pin in cell.buses:
                bits = cell.buses[pin]
                missing = [bit for bit in bits if bit not in instance.pins]
                if len(missing) == len(bits):
                    continue
                if missing:
                    raise SystemExit(f"patch: {name}.{pin} is connected in part")
                connections.append(f".{pin}({{{', '.join(verilog_net(names[instance.pins[bit]]) for bit in bits)}}})")
            elif pin in instance.pins:
                connections.append(f".{pin}({verilog_net(names[instance.pins[pin]])})")
        lines.append(f" {instance.cell} {verilog_net(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def group_label(users):
    if len(users) == 1:
        return next(iter(users))
    common = os.path.commonprefix(sorted(users))
    common = common[:common.rfind(".")] if "." in common else common
    return f"{common or 'several'} ({len(users)} groups)"


def write_report(patcher, path, facts):
    base = patcher.base
    added, removed, moved = difference(patcher)
    changed = facts["changed"]

    rows = defaultdict(lambda: {"endpoints": 0, "added": 0, "moved": 0})
    for key in changed:
        rows[patcher.group_of(key)]["endpoints"] += 1
    for name in added:
        rows[group_label(patcher.users.get(name) or {"other"})]["added"] += 1
    move_users = {}
    for name, pin, _, _, users in patcher.moves:
        move_users[(name, pin)] = users
    for name, pin, _, _ in moved:
        rows[group_label(move_users.get((name, pin)) or {"other"})]["moved"] += 1

    cells = defaultdict(int)
    for name in added:
        cells[base.instances[name].cell] += 1
    kinds = defaultdict(int)
    for key in changed:
        kinds[key[0]] += 1

    width = max([len(label) for label in rows] + [5])
    lines = [
        "ECO patch",
        "",
        f"base netlist      {facts['base']}",
        f"new netlist       {facts['new']}",
        f"endpoints         {facts['endpoints']}",
        f"changed           {len(changed)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
        f"instances added   {len(added)}",
        f"instances removed {len(removed)}",
        f"pins moved        {len(moved)}",
        "",
        "Per group",
        "",
        f"{'group':<{width}}  {'changed':>7}  {'added':>5}  {'moved':>5}",
    ]
    for label in sorted(rows):
        row = rows[label]
        lines.append(f"{label:<{width}}  {row['endpoints']:>7}  {row['added']:>5}  {row['moved']:>5}")
    lines += ["", "Added cells", ""]
    for cell, count in sorted(cells.items()):
        lines.append(f"{cell:<28} {count:>5}")
    lines += ["", "Added instances", ""]
    for name in added:
        instance = base.instances[name]
        lines.append(f"{plain_name(name):<60} {instance.cell:<26} {group_label(patcher.users.get(name) or {'other'})}")
        lines.append(f"{'':<60} {patcher.origin.get(name, '')}")
    lines += ["", "Removed instances", ""]
    for name in removed:
        lines.append(f"{plain_name(name):<60} {patcher.original[name][0]}")
    lines += ["", "Moved pins", ""]
    names = base.net_names
    for name, pin, old, new in moved:
        old_name = names[old] if old is not None else "-"
        new_name = names[new] if new is not None else "-"
        lines.append(f"{plain_name(name) + '/' + pin:<64} {plain_name(old_name):<24} -> {plain_name(new_name)}")
    lines += ["", "Checks", ""]
    for line in facts["checks"]:
        lines.append(line)
    lines += ["", "Run time", ""]
    for step, seconds in facts["times"]:
        lines.append(f"{step:<24} {seconds:>7.1f} s")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

HELP = """\
Computes the functional patch that takes a routed netlist to the function of
a netlist synthesized from changed RTL, and writes it as odb Tcl for the
routed database, as a patched netlist and as a report.

Both netlists are simulated with the same random values on every register,
input port and macro output, matched by name (registers keep their names).
Endpoints are register next states (with the enables of their clock gates),
macro input pins and output ports. Where an endpoint differs, existing input
pins are first moved to nets of new functions, choosing each time the move
that mends the most per gate it needs. What is left gets a single cell over
nearby nets, or the new netlist's cone copied between cuts at nets whose
function the routed netlist already has (within the same support). The
endpoints that the patch touches are then proved equal by decision
diagrams; a counterexample is added to the vectors and the patch is made
again. All endpoints are compared once more on fresh vectors.

The Tcl uses odb commands only. New instances and nets are named with the
prefix and left unplaced; new registers keep the new netlist's names. The
exit status is 1 when an endpoint still differs.
"""


def arguments():
    parser = argparse.ArgumentParser(
        description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True,
                        help="Liberty files of the cells and macros, gzipped or not")
    parser.add_argument("--tcl", required=True, help="odb Tcl patch to write")
    parser.add_argument("--netlist", required=True, help="patched netlist to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--def", dest="def_file",
                        help="DEF of the routed base; reused nets are then taken nearest to their loads")
    parser.add_argument("--constant", action="append", default=[],
                        help="input held constant in both netlists, NAME=0|1 (default scan_en=0)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port not compared (default scan_out)")
    parser.add_argument("--scan-enable", default="scan_en",
                        help="scan enable port, whose nets feed the SE pin of a scan twin")
    parser.add_argument("--scan-twin", action="append", default=[],
                        help="PLAIN=SCAN master prefix, such as DFFHQNx1=SDFHx1: new flops are made as "
                             "the scan twin with SE and SI on the nearest register's scan enable")
    parser.add_argument("--prefix", default="eco_", help="prefix of new instance and net names")
    parser.add_argument("--group", default=r"g_stream\[\d+\]\.u_lane\.g_slice\[\d+\]|g_stream\[\d+\]",
                        help="regular expression whose match in an endpoint name groups the report")
    parser.add_argument("--width", type=int, default=4096, help="random vectors while patching")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-width", type=int, default=16384, help="random vectors of the final check")
    parser.add_argument("--check-seed", type=int, default=2)
    parser.add_argument("--depth", type=int, default=8, help="logic depth searched for pins to move")
    parser.add_argument("--closeness", type=float, default=0.25,
                        help="largest share of differing vectors, relative to the rarer value, "
                             "for an old function to stand in for a new one")
    parser.add_argument("--rare", type=int, default=32,
                        help="fewest ones or zeros in the vectors for a net to stand in for one of "
                             "a larger support")
    parser.add_argument("--pool", type=int, default=120,
                        help="most nets tried as inputs of a single cell that mends an endpoint")
    parser.add_argument("--terms", type=int, default=600,
                        help="most AND terms kept when a cell of two terms is searched")
    parser.add_argument("--resubstitution-depth", type=int, default=3,
                        help="logic depth around an endpoint from which those nets come")
    parser.add_argument("--share", type=int, default=3,
                        help="fewest new AND cells reading one pair of nets for the pair to get an AND2 "
                             "of its own (0 never)")
    parser.add_argument("--rounds", type=int, default=4,
                        help="patch attempts, each with the counterexamples of the proofs before it")
    parser.add_argument("--diagram-limit", type=int, default=2000000,
                        help="decision diagram nodes at which the proof of an endpoint is given up")
    parser.add_argument("--no-moves", action="store_true", help="copy cones only, moving no existing pin")
    parser.add_argument("--keep-dead", action="store_true", help="keep logic that the patch leaves unloaded")
    options = parser.parse_args()
    options.constants = {}
    for entry in options.constant or ["scan_en=0"]:
        name, value = entry.split("=", 1)
        options.constants[name] = int(value)
    options.ignore_port = options.ignore_port or ["scan_out"]
    for width in (options.width, options.check_width):
        if width % 64:
            raise SystemExit("eco_patch: widths must be multiples of 64")
    return options


def main():
    options = arguments()
    sys.setrecursionlimit(20000)
    times = []
    clock = time.time()

    def lap(step):
        nonlocal clock
        now = time.time()
        times.append((step, now - clock))
        print(f"eco_patch: {step} in {now - clock:.1f} s", flush=True)
        clock = now

    cells = {}
    types = {}
    for path in options.liberty:
        read_liberty(path, cells, types)
    lap("Liberty")
    base = read_netlist(options.base, cells)
    new = read_netlist(options.new, cells)
    locations = read_locations(options.def_file) if options.def_file else {}
    lap("netlists")

    chosen = []
    rounds = []
    for round_number in range(1, options.rounds + 1):
        if round_number > 1:
            base = read_netlist(options.base, cells)
        patcher = Patcher(cells, base, new, options, locations, chosen)
        changed = patcher.mismatched()
        new_registers = [key for key in patcher.new_endpoints if key not in patcher.base_endpoints]
        print(f"eco_patch: round {round_number}, {patcher.width} vectors: {len(changed)} of "
              f"{len(patcher.new_endpoints)} endpoints differ, {len(new_registers)} of them new", flush=True)
        lap(f"round {round_number} simulation")

        if not options.no_moves:
            count = patcher.rewire()
            patcher.rebuild()
            print(f"eco_patch: {count} moves, {len(patcher.mismatched())} endpoints still differ", flush=True)
            lap(f"round {round_number} moves")

        for _ in range(4):
            if not patcher.mismatched():
                break
            patcher.mend()
            patcher.rebuild()
        if not options.keep_dead:
            patcher.sweep()
            patcher.rebuild()
            if patcher.compact():
                patcher.sweep()
                patcher.rebuild()
            if options.share and patcher.share_terms():
                patcher.rebuild()
        left = patcher.mismatched()
        lap(f"round {round_number} cones")

        proved = set(changed) | patcher.touched()
        differ, undecided, examples = prove(patcher.base_model, patcher.new_model, proved, options.diagram_limit)
        added, removed, moved = difference(patcher)
        rounds.append((round_number, patcher.width, len(changed), len(added), len(removed), len(moved),
                       len(proved), len(differ), len(undecided)))
        print(f"eco_patch: round {round_number}: {len(added)} instances added, {len(proved)} endpoints proved, "
              f"{len(differ)} differ, {len(undecided)} undecided", flush=True)
        lap(f"round {round_number} proof")
        if not differ or not examples:
            break
        chosen.extend(examples)

    wrong, extra, total = patcher.verify(options.check_seed, options.check_width)
    lap("check")
    checks = []
    for number, width, count, added_count, removed_count, moved_count, proof_count, differ_count, undecided_count in rounds:
        checks.append(f"round {number}: {width} vectors, {count} endpoints differ at first; "
                      f"{added_count} instances added, {removed_count} removed, {moved_count} pins moved; "
                      f"{proof_count} endpoints proved by decision diagrams, {differ_count} differ, "
                      f"{undecided_count} undecided")
    checks += [
        f"seed {options.seed}, {patcher.width} vectors: {len(left)} of {len(patcher.new_endpoints)} endpoints differ",
        f"seed {options.check_seed}, {options.check_width} vectors: {len(wrong)} of {total} endpoints differ",
        f"endpoints of the patched netlist that the new one lacks: {len(extra)}",
    ]
    for key in (list(left) + wrong + differ)[:20]:
        checks.append(f"differs: {key}")
    for key in undecided[:20]:
        checks.append(f"undecided: {key}")

    added, removed, moved = difference(patcher)
    write_tcl(patcher, options.tcl, (options.base, options.new))
    write_netlist(patcher, options.netlist)
    lap("writing")
    write_report(patcher, options.report, {
        "base": options.base, "new": options.new, "endpoints": len(patcher.new_endpoints),
        "changed": changed, "checks": checks, "times": times})
    print(f"eco_patch: {len(added)} instances added, {len(removed)} removed, {len(moved)} pins moved")
    for line in checks:
        print(f"eco_patch: {line}")
    if left or wrong or differ:
        print("eco_patch: the patched netlist does not match the new one", file=sys.stderr)
        return 1
    if undecided:
        print("eco_patch: the proof of some endpoints was not decided", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
