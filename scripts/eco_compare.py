#!/usr/bin/env python3
# ==============================================================================
# eco_compare.py   Edit list between two synthesized netlists
# ==============================================================================
"""Compare the fan-in cones of two synthesized netlists of one top and write
the edit list that turns the first into the second.

Usage: eco_compare.py --old OLD.v --new NEW.v --liberty LIB ... [--layout FINAL.v]
                      --edits EDITS.txt [--summary SUMMARY.txt]

Registers, latches, clock gates, macros and blocks are sinks at their inputs
and leaves at their outputs, and so are the ports. A sink whose cone differs
in structure is changed. The edit list names the changed sinks, the old gates
that only their cones use, and the new gates with their connections. A new
net whose cone equals an old net that the layout still drives is taken from
the old net, so only the logic that really differs is built again, unless the
old net lies more than one gate deeper than the new one. A
register of the new netlist alone is listed with its cell and the new nets
of its outputs, and its inputs are changed sinks.
"""

import argparse
import gzip
import hashlib
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

from pysat.solvers import Solver


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
STATE_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.has_state = False
        self.functions = {}

    @property
    def combinational(self):
        outputs = [pin for pin, way in self.directions.items() if way == "output"]
        return (not self.has_state and bool(outputs)
                and all(pin in self.functions for pin in outputs))


FUNCTION_TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text, cell):
    """A Liberty function as a tree of ("var", pin), ("const", value) and
    ("not"|"and"|"or"|"xor", ...) nodes."""
    words = [match.group(1) for match in FUNCTION_TOKEN_RE.finditer(text)]
    if "".join(words) != re.sub(r"\s+", "", text):
        raise CompareError(f"cannot read the function '{text}' of {cell}")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            return ("not", primary())
        if word == "(":
            node = alternatives()
            if take() != ")":
                raise CompareError(f"unbalanced function '{text}' of {cell}")
        elif word in ("0", "1"):
            node = ("const", int(word))
        elif re.match(r"[A-Za-z_]", word):
            node = ("var", word)
        else:
            raise CompareError(f"cannot read the function '{text}' of {cell}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def alternatives():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = alternatives()
    if position != len(words):
        raise CompareError(f"cannot read the function '{text}' of {cell}")
    return tree


# ------------------------------------------------------------------------------
# Decision diagrams
# ------------------------------------------------------------------------------
# A gate's output is compared by its exact function of the leaves, held as a
# reduced ordered decision diagram shared by both netlists, while that stays
# small. Larger functions fall back to the gate's structure over its inputs,
# which can only call equal logic different, never the reverse.
class TooLarge(Exception):
    pass


class Diagrams:
    def __init__(self, gate_budget, total_budget):
        self.var = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.gate_budget = gate_budget
        self.total_budget = total_budget
        self.left = 0

    def node(self, var, low, high):
        if low == high:
            return low
        key = (var, low, high)
        found = self.unique.get(key)
        if found is not None:
            return found
        self.left -= 1
        if self.left < 0 or len(self.var) >= self.total_budget:
            raise TooLarge()
        self.var.append(var)
        self.low.append(low)
        self.high.append(high)
        self.unique[key] = len(self.var) - 1
        return len(self.var) - 1

    def variable(self, index):
        self.left = self.gate_budget
        return self.node(index, 0, 1)

    def apply(self, op, u, v):
        if op == "and":
            if u == 0 or v == 0:
                return 0
            if u == 1:
                return v
            if v == 1 or u == v:
                return u
        elif op == "or":
            if u == 1 or v == 1:
                return 1
            if u == 0:
                return v
            if v == 0 or u == v:
                return u
        else:
            if u == 0:
                return v
            if v == 0:
                return u
            if u == v:
                return 0
        if u > v:
            u, v = v, u
        key = (op, u, v)
        found = self.cache.get(key)
        if found is not None:
            return found
        var_u, var_v = self.var[u], self.var[v]
        var = min(var_u, var_v)
        u0, u1 = (self.low[u], self.high[u]) if var_u == var else (u, u)
        v0, v1 = (self.low[v], self.high[v]) if var_v == var else (v, v)
        result = self.node(var, self.apply(op, u0, v0), self.apply(op, u1, v1))
        self.cache[key] = result
        return result

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.apply("xor", 1, self.evaluate(tree[1], inputs))
        return self.apply(kind, self.evaluate(tree[1], inputs), self.evaluate(tree[2], inputs))

    def gate(self, tree, inputs):
        self.left = self.gate_budget
        try:
            return self.evaluate(tree, inputs)
        except TooLarge:
            return None


# ------------------------------------------------------------------------------
# Simulation and proof
# ------------------------------------------------------------------------------
# Random words tell most different nets apart at once. Nets that simulate
# alike are only taken as equal once the solver has proved it.
VECTOR_BITS = 512
VECTOR_MASK = (1 << VECTOR_BITS) - 1


def leaf_vector(name):
    words = b"".join(hashlib.sha256(f"{name}/{index}".encode()).digest() for index in range(VECTOR_BITS // 256))
    return int.from_bytes(words, "little")


def simulate(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "const":
        return VECTOR_MASK if tree[1] else 0
    if kind == "not":
        return VECTOR_MASK ^ simulate(tree[1], inputs)
    left, right = simulate(tree[1], inputs), simulate(tree[2], inputs)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Miter:
    """Both netlists in one incremental solver, with shared leaves."""

    def __init__(self, conflicts):
        self.solver = Solver(name="glucose4")
        self.count = 1
        self.leaves = {}
        self.conflicts = conflicts
        self.solver.add_clause([1])
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def variable(self):
        self.count += 1
        return self.count

    def constant(self, value):
        return 1 if value else -1

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = self.variable()
        return self.leaves[name]

    def gate(self, tree, inputs):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return -self.gate(tree[1], inputs)
        left, right = self.gate(tree[1], inputs), self.gate(tree[2], inputs)
        out = self.variable()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, left])
            add([-out, right])
            add([out, -left, -right])
        elif kind == "or":
            add([out, -left])
            add([out, -right])
            add([-out, left, right])
        else:
            add([-out, left, right])
            add([-out, -left, -right])
            add([out, -left, right])
            add([out, left, -right])
        return out

    def equal(self, first, second):
        """True only where the solver proves the two literals equal."""
        if first == second:
            return True
        if first == -second:
            return False
        differ = self.variable()
        add = self.solver.add_clause
        add([-differ, first, second])
        add([-differ, -first, -second])
        add([differ, -first, second])
        add([differ, first, -second])
        self.solver.conf_budget(self.conflicts)
        answer = self.solver.solve_limited(assumptions=[differ])
        if answer is False:
            self.proved += 1
            add([-differ])
            return True
        if answer is True:
            self.refuted += 1
        else:
            self.undecided += 1
        return False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            depth = 0
            cell = None
            cell_depth = pin_depth = None
            pin = None
            for line in handle:
                if depth >= 1:
                    match = CELL_RE.match(line)
                    if match and "{" in line:
                        cell = LibCell(match.group(1))
                        cells[cell.name] = cell
                        cell_depth = depth
                if cell is not None and depth >= cell_depth + 1:
                    if pin is None:
                        match = PIN_RE.match(line)
                        if match and "{" in line:
                            pin = match.group(2)
                            pin_depth = depth
                        elif STATE_RE.search(line):
                            cell.has_state = True
                    else:
                        match = DIRECTION_RE.match(line)
                        if match and depth == pin_depth + 1:
                            cell.directions[pin] = match.group(1)
                        match = FUNCTION_RE.match(line)
                        if match and depth == pin_depth + 1:
                            cell.functions[pin] = parse_function(match.group(1), cell.name)
                        if STATE_RE.search(line):
                            cell.has_state = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    if not cells:
        raise CompareError("no cells in the Liberty files given")
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------
TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN_RE.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, instances and the nets on their pins."""

    def __init__(self, path, top):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}          # name -> (cell, {pin: [bit nets]})
        self.widths = {}
        self.aliases = {}
        self._read(Path(path).read_text(), top)

    def _read(self, text, top):
        stream = list(tokens(text))
        position = 0
        found = False
        while position < len(stream):
            if stream[position] == "module":
                name = stream[position + 1]
                end = stream.index("endmodule", position)
                if name == top:
                    self._module(stream[position + 2:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise CompareError(f"{self.path}: no module {top}")

    def _range(self, stream, position):
        if stream[position] != "[":
            return None, position
        high, low = int(stream[position + 1]), int(stream[position + 3])
        return (high, low), position + 5

    def _bits(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self, stream, position):
        """Bit nets of one connection, most significant first."""
        token = stream[position]
        if token == "{":
            nets = []
            position += 1
            while stream[position] != "}":
                part, position = self._expression(stream, position)
                nets.extend(part)
                if stream[position] == ",":
                    position += 1
            return nets, position + 1
        if re.fullmatch(r"\d+'[bB][01]+", token):
            value = token.split("'")[1][1:]
            return [f"1'b{bit}" for bit in value], position + 1
        if re.match(r"\d+'", token):
            raise CompareError(f"{self.path}: constant {token} is not a binary constant")
        name = token
        position += 1
        if stream[position] == "[":
            if stream[position + 2] == ":":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                return self._bits(name, (high, low)), position + 5
            return [f"{name}[{stream[position + 1]}]"], position + 3
        if name in self.widths and self.widths[name] is not None:
            return self._bits(name, self.widths[name]), position
        return [name], position

    def _module(self, stream):
        position = stream.index(";") + 1
        while position < len(stream):
            token = stream[position]
            if token in ("input", "output", "wire", "inout"):
                if token == "inout":
                    raise CompareError(f"{self.path}: inout ports are not handled")
                bits, position = self._range(stream, position + 1)
                while True:
                    name = stream[position]
                    self.widths[name] = bits
                    if token == "input":
                        self.inputs.extend(self._bits(name, bits))
                    elif token == "output":
                        self.outputs.extend(self._bits(name, bits))
                    position += 1
                    if stream[position] == ";":
                        position += 1
                        break
                    position += 1
            elif token == "assign":
                left, position = self._expression(stream, position + 1)
                if stream[position] != "=":
                    raise CompareError(f"{self.path}: assign without '='")
                right, position = self._expression(stream, position + 1)
                if len(left) != len(right):
                    raise CompareError(f"{self.path}: assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                position += 1
            else:
                cell, name = token, stream[position + 1]
                if stream[position + 2] != "(":
                    raise CompareError(f"{self.path}: cannot read the statement at {cell} {name}")
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] != ".":
                        raise CompareError(f"{self.path}: {name} is not connected by pin name")
                    pin = stream[position + 1]
                    if stream[position + 3] == ")":
                        nets, position = [], position + 4
                    else:
                        nets, position = self._expression(stream, position + 3)
                        position += 1
                    pins[pin] = nets
                    if stream[position] == ",":
                        position += 1
                if name in self.instances:
                    raise CompareError(f"{self.path}: instance {name} appears twice")
                self.instances[name] = (cell, pins)
                position += 2

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise CompareError(f"{self.path}: assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
# Drive strength and threshold flavour do not change a gate's function, so a
# cone is compared by cell family.
FAMILY_RE = re.compile(r"(x\d+(p\d+)?|xp\d+)?(_ASAP7_75t_[A-Z]+)?$")


def family(cell):
    return FAMILY_RE.sub("", cell) or cell


def bit_pins(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


class Cones:
    """Drivers, leaves, sinks and cone signatures of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}             # net -> ("gate", inst, pin) | ("leaf", key)
        self.gate_inputs = {}        # inst -> [(pin, net)]
        self.gate_outputs = {}       # inst -> [(pin, net)]
        self.boundary = {}           # inst -> cell
        self.sinks = {}              # key -> net
        self._signature = {}
        self._build()

    def _direction(self, cell, pin, instance):
        lib = self.library.get(cell)
        if lib is None:
            raise CompareError(f"{self.netlist.path}: cell {cell} of {instance} is in no Liberty file")
        base = pin.split("[")[0]
        way = lib.directions.get(pin, lib.directions.get(base))
        if way is None:
            raise CompareError(f"{self.netlist.path}: {cell} has no pin {pin} ({instance})")
        return way

    def _drive(self, net, source):
        if net in self.driver:
            raise CompareError(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = source

    def _build(self):
        netlist = self.netlist
        for port in netlist.inputs:
            self._drive(port, ("leaf", f"port {port}"))
        for name, (cell, pins) in netlist.instances.items():
            lib = self.library.get(cell)
            if lib is None:
                raise CompareError(f"{netlist.path}: cell {cell} of {name} is in no Liberty file")
            gate = lib.combinational
            if not gate:
                self.boundary[name] = cell
            inputs, outputs = [], []
            for pin, nets in pins.items():
                for bit, net in bit_pins(pin, nets):
                    net = netlist.resolve(net)
                    way = self._direction(cell, bit, name)
                    if way == "output":
                        outputs.append((bit, net))
                        self._drive(net, ("gate", name, bit) if gate else ("leaf", f"pin {name} {bit}"))
                    elif way == "input":
                        inputs.append((bit, net))
                        if not gate:
                            self.sinks[("pin", name, bit)] = net
                    else:
                        raise CompareError(f"{netlist.path}: pin {bit} of {name} is {way}")
            if gate:
                self.gate_inputs[name] = sorted(inputs)
                self.gate_outputs[name] = outputs
        for port in netlist.outputs:
            self.sinks[("port", port)] = netlist.resolve(port)

    def leaves(self):
        return {net: source[1] for net, source in self.driver.items() if source[0] == "leaf"}

    def leaf_order(self):
        order = []
        seen = set()
        for key in sorted(self.sinks, key=lambda key: natural_key(" ".join(key))):
            stack = [self.sinks[key]]
            while stack:
                net = stack.pop()
                if net in seen or net.startswith("1'b"):
                    continue
                seen.add(net)
                source = self.driver.get(net)
                if source is None:
                    continue
                if source[0] == "leaf":
                    order.append(source[1])
                else:
                    stack.extend(reversed([net_in for _, net_in in self.gate_inputs[source[1]]]))
        return order

    def gate_order(self):
        """Gates with every input's driver ahead of them."""
        waiting = {}
        readers = defaultdict(list)
        for instance, inputs in self.gate_inputs.items():
            count = 0
            for _, net in inputs:
                if net.startswith("1'b"):
                    continue
                source = self.driver.get(net)
                if source is None:
                    raise CompareError(f"{self.netlist.path}: net {net} has no driver")
                if source[0] == "gate":
                    count += 1
                    readers[source[1]].append(instance)
            waiting[instance] = count
        ready = sorted(instance for instance, count in waiting.items() if count == 0)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for reader in readers[instance]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(waiting):
            stuck = sorted(instance for instance, count in waiting.items() if count > 0)[:5]
            raise CompareError(f"{self.netlist.path}: combinational loop through {' '.join(stuck)}")
        return order

    def evaluate(self, leaf_values, constant, gate_value):
        """Value of every net: leaves from leaf_values, gates by
        gate_value(cell, out_pin, {pin: value})."""
        values = dict(leaf_values)
        for instance in self.order:
            cell = self.netlist.instances[instance][0]
            inputs = {pin: (constant(int(net[3])) if net.startswith("1'b") else values[net])
                      for pin, net in self.gate_inputs[instance]}
            for pin, net in self.gate_outputs[instance]:
                values[net] = gate_value(instance, cell, pin, inputs)
        return values

    def prepare(self, diagrams, leaf_index, leaf_names, vectors, miter, side):
        """Signature, simulated value and solver literal of every net, with
        each leaf named as both netlists share it."""
        self.order = self.gate_order()
        library = self.library

        def signature(instance, cell, pin, inputs):
            result = None
            if all(isinstance(value, int) for value in inputs.values()):
                result = diagrams.gate(library[cell].functions[pin], inputs)
            if result is None:
                text = family(cell) + "/" + pin + "(" + ",".join(
                    f"{name}={value}" for name, value in sorted(inputs.items())) + ")"
                result = "s" + hashlib.sha1(text.encode()).hexdigest()
            return result

        self.signatures = self.evaluate(
            {net: diagrams.variable(leaf_index[name]) for net, name in leaf_names.items()},
            lambda value: value, signature)
        self.values = self.evaluate(
            {net: vectors(name) for net, name in leaf_names.items()},
            lambda value: VECTOR_MASK if value else 0,
            lambda instance, cell, pin, inputs: simulate(library[cell].functions[pin], inputs))
        # Logic depth of every net in gates from the leaves, to keep the new
        # cones off old nets that reach the same function through deeper logic.
        self.depths = self.evaluate(
            {net: 0 for net in leaf_names}, lambda value: 0,
            lambda instance, cell, pin, inputs: 1 + max(inputs.values(), default=0))
        self.literals = self.evaluate(
            {net: miter.leaf(name) for net, name in leaf_names.items()},
            miter.constant,
            lambda instance, cell, pin, inputs: miter.gate(library[cell].functions[pin], inputs))

    def signature(self, net):
        if net.startswith("1'b"):
            return int(net[3])
        return self.signatures[net]

    def cone_gates(self, nets):
        """Every gate behind the given nets, up to the leaves."""
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "leaf":
                continue
            instance = source[1]
            if instance in gates:
                continue
            gates.add(instance)
            stack.extend(net_in for _, net_in in self.gate_inputs[instance])
        return gates


# ------------------------------------------------------------------------------
# Matching
# ------------------------------------------------------------------------------
REGISTER_SUFFIX_RE = re.compile(r"\$[^.]*$")


def match_boundary(old, new):
    """Pairs of old and new boundary instances, by name or by name without
    the inferred register's suffix."""
    pairs = {}
    old_names = set(old.boundary)
    new_only = []
    for name in new.boundary:
        if name in old_names:
            pairs[name] = name
        else:
            new_only.append(name)
    old_only = old_names - set(pairs.values())
    by_base = defaultdict(list)
    for name in old_only:
        by_base[REGISTER_SUFFIX_RE.sub("", name)].append(name)
    added = []
    for name in new_only:
        candidates = by_base.get(REGISTER_SUFFIX_RE.sub("", name), [])
        if len(candidates) == 1:
            pairs[name] = candidates.pop()
        elif len(candidates) > 1:
            raise CompareError(f"new {name} matches several old instances: {' '.join(candidates)}")
        else:
            added.append(name)
    removed = sorted(old_names - set(pairs.values()))
    for name, partner in pairs.items():
        if family(old.boundary[partner]) != family(new.boundary[name]):
            raise CompareError(f"{partner} is a {old.boundary[partner]} and becomes a {new.boundary[name]}")
    return pairs, sorted(added), removed


def translate_leaf(leaf, inverse_pairs):
    """An old leaf name in the new netlist's terms."""
    if leaf.startswith("pin "):
        _, instance, pin = leaf.split(" ")
        return f"pin {inverse_pairs.get(instance, instance)} {pin}"
    return leaf


class Layout:
    """Instance names and cells of the release's final netlist."""

    def __init__(self, path, top):
        netlist = Netlist(path, top)
        self.cells = {name: cell for name, (cell, _) in netlist.instances.items()}

    def holds(self, instance, cell):
        present = self.cells.get(instance)
        return present is not None and family(present) == family(cell)


# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------
def tcl_word(text):
    if text and re.fullmatch(r"[A-Za-z0-9_.:/\-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise CompareError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(old_path, new_path, liberty, layout_path, top, gate_budget=20000, total_budget=8000000,
            conflicts=20000, depth_margin=1):
    library = read_liberty(liberty)
    old = Cones(Netlist(old_path, top), library)
    new = Cones(Netlist(new_path, top), library)
    pairs, added, removed = match_boundary(old, new)
    layout = Layout(layout_path, top) if layout_path else None

    # Leaves of the old netlist are named as in the new one, so that cones
    # whose registers changed only their inferred suffix still compare equal.
    # Variables are ordered as a depth-first walk of the new netlist from its
    # sinks meets the leaves, which puts the inputs of each gate near each
    # other and keeps the diagrams small.
    inverse = {old_name: new_name for new_name, old_name in pairs.items()}
    old_leaf_names = {net: translate_leaf(name, inverse) for net, name in old.leaves().items()}
    new_leaf_names = new.leaves()
    names = new.leaf_order()
    names += sorted((set(old_leaf_names.values()) | set(new_leaf_names.values())) - set(names), key=natural_key)
    leaf_index = {name: index for index, name in enumerate(names)}
    diagrams = Diagrams(gate_budget, total_budget)
    miter = Miter(conflicts)
    old.prepare(diagrams, leaf_index, old_leaf_names, leaf_vector, miter, "old")
    new.prepare(diagrams, leaf_index, new_leaf_names, leaf_vector, miter, "new")

    def value(cones, net):
        return (VECTOR_MASK if net[3] == "1" else 0) if net.startswith("1'b") else cones.values[net]

    def literal(cones, net):
        return miter.constant(int(net[3])) if net.startswith("1'b") else cones.literals[net]

    def same(old_net, new_net):
        """Exact diagrams decide at once; otherwise nets that simulate alike
        go to the solver, and an open answer counts as different."""
        first, second = old.signature(old_net), new.signature(new_net)
        if first == second:
            return True
        if isinstance(first, int) and isinstance(second, int):
            return False
        if value(old, old_net) != value(new, new_net):
            return False
        return miter.equal(literal(old, old_net), literal(new, new_net))

    # Sinks of the new netlist and their partners in the old one
    changed, unchanged = [], []
    for key, net in new.sinks.items():
        if key[0] == "pin":
            old_key = ("pin", pairs.get(key[1]), key[2])
            if key[1] in added:
                changed.append((key, net, None))
                continue
        else:
            old_key = key
        old_net = old.sinks.get(old_key)
        if old_net is None:
            raise CompareError(f"sink {' '.join(key[1:])} has no partner in {old_path}")
        if same(old_net, net):
            unchanged.append((key, net, old_net))
        else:
            changed.append((key, net, old_net))
    for key in old.sinks:
        if key[0] == "port" and key not in new.sinks:
            raise CompareError(f"port {key[1]} is missing from {new_path}")

    # Old nets that can be reused: leaves, and gate outputs that the layout
    # still holds under the same name and family.
    reusable = {}
    by_value = defaultdict(list)
    for net, source in old.driver.items():
        signature = old.signature(net)
        if source[0] == "gate":
            instance = source[1]
            if layout is not None and not layout.holds(instance, old.netlist.instances[instance][0]):
                continue
            reference = ("pin", instance, source[2])
        else:
            leaf = source[1].split(" ")
            reference = ("port", leaf[1]) if leaf[0] == "port" else ("pin", leaf[1], leaf[2])
        if source[0] == "leaf" or signature not in reusable or old.depths[net] < old.depths[reusable[signature][1]]:
            if signature not in reusable or old.driver[reusable[signature][1]][0] != "leaf":
                reusable[signature] = (reference, net)
        by_value[old.values[net]].append((reference, net))
    for candidates in by_value.values():
        candidates.sort(key=lambda candidate: old.depths[candidate[1]])

    # New gates: the cones of the changed sinks, down to nets that the old
    # netlist already drives.
    new_gates = {}
    new_nets = {}
    kept_old = set()
    references = {}
    deeper = 0

    def reference(net):
        nonlocal deeper
        if net in references:
            return references[net]
        if net.startswith("1'b"):
            raise CompareError(f"a changed cone reads the constant {net}; tie cells are expected")
        # An old net serves only where its logic is at most one gate deeper
        # than the new net's: otherwise the cone is built again from the
        # new netlist, since the old net would lengthen the new paths.
        depth_limit = new.depths[net] + depth_margin
        found = reusable.get(new.signature(net))
        if found is not None and old.depths[found[1]] > depth_limit:
            deeper += 1
            found = None
        if found is None:
            for candidate in by_value.get(new.values[net], [])[:3]:
                if old.depths[candidate[1]] <= depth_limit and same(candidate[1], net):
                    found = candidate
                    break
        if found is not None:
            found = found[0]
            if found[0] == "pin" and found[1] in old.gate_outputs:
                kept_old.add(found[1])
            references[net] = ("old",) + found
            return references[net]
        source = new.driver[net]
        if source[0] == "leaf":
            parts = source[1].split(" ")
            if parts[0] != "pin" or parts[1] not in added:
                raise CompareError(f"leaf {source[1]} of {new_path} has no partner in {old_path}")
        references[net] = ("new", net)
        new_nets[net] = source
        return references[net]

    stack = [net for _, net, _ in changed]
    while stack:
        net = stack.pop()
        found = reference(net)
        if found[0] != "new" or new.driver[net][0] == "leaf":
            continue
        instance = new.driver[net][1]
        if instance in new_gates:
            continue
        new_gates[instance] = new.netlist.instances[instance][0]
        for _, net_in in new.gate_inputs[instance]:
            if net_in not in references:
                stack.append(net_in)
    for instance in new_gates:
        for _, net_in in new.gate_inputs[instance]:
            reference(net_in)

    # Old gates that only the changed cones used
    changed_old_nets = [old_net for _, _, old_net in changed if old_net is not None]
    alive = old.cone_gates([old_net for _, _, old_net in unchanged])
    alive |= old.cone_gates([old.netlist.resolve(net) for instance in kept_old
                             for _, net in old.gate_outputs[instance]])
    dead = sorted(old.cone_gates(changed_old_nets) - alive)
    absent = [name for name in dead
              if layout is not None and not layout.holds(name, old.netlist.instances[name][0])]

    return {
        "old": old, "new": new, "pairs": pairs, "added": added, "removed": removed,
        "changed": changed, "unchanged": unchanged, "new_gates": new_gates,
        "new_nets": new_nets, "references": references, "dead": dead, "absent": absent,
        "kept_old": kept_old, "miter": miter, "deeper": deeper,
    }


def write_edits(result, path, prefix):
    new = result["new"]
    pairs = result["pairs"]
    names = {}

    def net_word(reference):
        if reference[0] == "old":
            return "{" + " ".join(tcl_word(part) for part in reference[1:]) + "}"
        net = reference[1]
        if net not in names:
            names[net] = f"{prefix}_net_{len(names)}"
        return "{new " + names[net] + "}"

    # An added register lists its outputs that the new cones read. Its inputs
    # follow as sinks.
    lines = []
    for name in result["added"]:
        outputs = []
        for net, source in sorted(result["new_nets"].items()):
            if source[0] == "leaf" and source[1].split(" ")[1] == name:
                outputs.append(f"{tcl_word(source[1].split(' ')[2])} {net_word(('new', net))}")
        lines.append(f"flop {tcl_word(name)} {tcl_word(new.boundary[name])} {{{' '.join(outputs)}}}")
    for name in result["removed"]:
        lines.append(f"flop_removed {tcl_word(name)}")
    for key, net, _ in sorted(result["changed"], key=lambda item: item[0]):
        target = result["references"][net]
        if key[0] == "port":
            lines.append(f"sink_port {tcl_word(key[1])} {net_word(target)}")
        else:
            lines.append(f"sink {tcl_word(pairs.get(key[1], key[1]))} {tcl_word(key[2])} {net_word(target)}")
    for name in result["dead"]:
        lines.append(f"remove {tcl_word(name)}")
    for index, (instance, cell) in enumerate(sorted(result["new_gates"].items())):
        connections = []
        for pin, net_in in new.gate_inputs[instance]:
            connections.append(f"{tcl_word(pin)} {net_word(result['references'][net_in])}")
        for pin, net_out in new.gate_outputs[instance]:
            if net_out in result["new_nets"]:
                connections.append(f"{tcl_word(pin)} {net_word(('new', net_out))}")
        lines.append(f"cell {prefix}_{index} {tcl_word(cell)} {{{' '.join(connections)}}} {tcl_word(instance)}")
    Path(path).write_text("\n".join(lines) + "\n")


def summary(result):
    changed = result["changed"]
    registers = sorted({key[1] for key, _, _ in changed if key[0] == "pin"})
    lines = [
        f"sinks: {len(result['changed']) + len(result['unchanged'])}, changed {len(changed)}"
        f" on {len(registers)} instances",
        f"flops added: {len(result['added'])}, removed: {len(result['removed'])}",
        f"old gates to remove: {len(result['dead'])}, of them not in the layout: {len(result['absent'])}",
        f"old gates kept for the new cones: {len(result['kept_old'])},"
        f" old nets of equal function left for deeper logic: {result['deeper']}",
        f"new gates: {len(result['new_gates'])}",
        f"proofs: {result['miter'].proved} equal, {result['miter'].refuted} different,"
        f" {result['miter'].undecided} open (taken as different)",
    ]
    lines += [f"changed: {name}" for name in registers]
    lines += [f"absent: {name}" for name in result["absent"]]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--top", default="ahq")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args(argv)
    try:
        result = compare(args.old, args.new, args.liberty, args.layout, args.top)
    except CompareError as error:
        sys.exit(f"eco_compare: {error}")
    write_edits(result, args.edits, args.prefix)
    text = summary(result)
    if args.summary:
        Path(args.summary).write_text(text)
    for line in text.splitlines()[:6]:
        print(f"compare: {line}")


if __name__ == "__main__":
    # The diagrams recurse once per variable level, deeper than the default
    # stack allows.
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException as error:
            outcome.append(f"eco_compare: {type(error).__name__}: {error}")

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "eco_compare: stopped without a result")
