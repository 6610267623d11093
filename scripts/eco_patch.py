#!/usr/bin/env python3
# Functional ECO patch of chebec_cbf

import argparse
import collections
import gzip
import hashlib
import os
import re
import subprocess
import sys
import time

import numpy as np

SPARE_FLOP = "DFFHQNx1_ASAP7_75t_L"
GATE_COPY = re.compile(r"^(.*)_copy[0-9]+$")
START = time.time()


class EcoError(Exception):
    pass


def say(text):
    print(f"eco_patch: [{time.time() - START:6.1f} s] {text}", flush=True)


# Liberty

LIB_TOKEN = re.compile(
    r'(?P<open>[A-Za-z_][\w.]*\s*\([^)]*\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>[A-Za-z_][\w.]*\s*:\s*(?:"[^"]*"|[^;\n]*?)\s*;)'
    r'|(?P<complex>[A-Za-z_][\w.]*\s*\((?:"[^"]*"|[^)"])*\)\s*;?)'
    r'|(?P<skip>[^{};\s]+)', re.S)


LIB_KEYS = ("direction", "function", "clock", "bus_type", "bit_from", "bit_to", "next_state", "clocked_on")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name: direction
        self.functions = {}     # output pin: function text
        self.clocks = set()
        self.ff_vars = set()
        self.ff_next = None
        self.is_icg = False
        self.buses = {}         # bus: (type name, direction, clock)

    @property
    def inputs(self):
        return [p for p, d in self.pins.items() if d == "input"]

    @property
    def outputs(self):
        return [p for p, d in self.pins.items() if d == "output"]

    def kind(self):
        if self.is_icg:
            return "icg"
        if self.ff_vars:
            return "flop"
        if not self.pins:
            return "physical"
        if any(p not in self.functions for p in self.outputs):
            return "macro"
        return "comb"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if "/*" in text:
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    # Keep group heads, braces and the attributes read here, which drops the tables
    text = "\n".join(line for line in text.splitlines()
                     if "{" in line or "}" in line or (":" in line and any(k in line for k in LIB_KEYS)))
    types = {}
    stack = []
    for match in LIB_TOKEN.finditer(text):
        kind = match.lastgroup
        token = match.group(kind)
        if kind == "open":
            head, _, rest = token.partition("(")
            stack.append((head.strip(), rest.rsplit(")", 1)[0].strip().strip('"'), {}))
        elif kind == "close":
            if not stack:
                continue
            group, arg, attrs = stack.pop()
            parent = stack[-1] if stack else None
            if group == "type":
                types[arg] = attrs
            elif group == "cell":
                cell = attrs.get("$cell")
                if cell is not None:
                    for bus, (type_name, direction, clock) in cell.buses.items():
                        spec = types.get(type_name) or {}
                        high, low = int(spec.get("bit_from", 0)), int(spec.get("bit_to", 0))
                        step = -1 if high >= low else 1
                        bits = [f"{bus}[{i}]" for i in range(high, low + step, step)]
                        cell.buses[bus] = bits
                        for bit in bits:
                            cell.pins.setdefault(bit, direction)
                    cells[cell.name] = cell
            elif group in ("pin", "bus") and parent and parent[0] == "cell":
                cell = parent[2].setdefault("$cell", Cell(parent[1]))
                direction = attrs.get("direction", "")
                if group == "bus":
                    cell.buses[arg] = (attrs.get("bus_type", ""), direction, attrs.get("clock") == "true")
                    if attrs.get("clock") == "true":
                        cell.clocks.add(arg)
                    continue
                if direction in ("input", "output", "inout"):
                    cell.pins[arg] = direction
                if attrs.get("clock") == "true":
                    cell.clocks.add(arg)
                if "function" in attrs and direction == "output":
                    cell.functions[arg] = attrs["function"]
                if "state_function" in attrs:
                    cell.clocks.add(arg)
            elif group == "ff" and parent and parent[0] == "cell":
                cell = parent[2].setdefault("$cell", Cell(parent[1]))
                cell.ff_vars = {v.strip() for v in arg.split(",")}
                cell.ff_next = attrs.get("next_state")
            elif group in ("latch", "statetable") and parent and parent[0] == "cell":
                cell = parent[2].setdefault("$cell", Cell(parent[1]))
                cell.ff_vars = cell.ff_vars or {"$latch"}
        elif kind == "simple" and stack:
            name, _, value = token.rstrip(";").partition(":")
            value = value.strip().strip('"')
            stack[-1][2][name.strip()] = value
            if name.strip() == "clock_gating_integrated_cell" and stack[-1][0] == "cell":
                stack[-1][2].setdefault("$cell", Cell(stack[-1][1])).is_icg = True
    for cell in cells.values():
        if cell.is_icg:
            cell.ff_vars = set()
    return cells


# Liberty functions

FUNC_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = [t for t in FUNC_TOKEN.findall(text)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, parse_xor())
            elif token is not None and token not in ("+", "|", ")", "^"):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise EcoError(f"cannot parse Liberty function {text!r}")
    return tree


def tree_python(node, names):
    op = node[0]
    if op == "var":
        return names[node[1]]
    if op == "const":
        return "ONES" if node[1] else "ZERO"
    if op == "not":
        return f"(~{tree_python(node[1], names)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[op]
    return f"({tree_python(node[1], names)} {symbol} {tree_python(node[2], names)})"


def tree_verilog(node, names):
    op = node[0]
    if op == "var":
        return names[node[1]]
    if op == "const":
        return "1'b1" if node[1] else "1'b0"
    if op == "not":
        return f"~{tree_verilog(node[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[op]
    return f"({tree_verilog(node[1], names)} {symbol} {tree_verilog(node[2], names)})"


# Verilog netlists

VLOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
CONST_NETS = ("1'b0", "1'b1")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.net_names = []
        self.net_index = {}
        self.written = {}       # net name: as written
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.insts = {}         # name: [master, {pin: net id or None}]
        self.inst_written = {}
        self.assigns = []
        for value in CONST_NETS:
            self.net(value)

    def net(self, name, written=None):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        if written and name not in self.written:
            self.written[name] = written
        return index

    def written_net(self, index):
        name = self.net_names[index]
        return self.written.get(name, name)

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*\s.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for escaped, ident, based, number, other in VLOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("id", escaped, "\\" + escaped))
        elif ident:
            tokens.append(("id", ident, ident))
        elif based:
            tokens.append(("const", based, based))
        elif number:
            tokens.append(("num", number, number))
        else:
            tokens.append(("sym", other, other))
    netlist = Netlist(path)
    position = 0
    count = len(tokens)

    def expect(symbol):
        nonlocal position
        if tokens[position][1] != symbol:
            raise EcoError(f"{path}: expected {symbol!r} near {' '.join(t[2] for t in tokens[position:position + 8])}")
        position += 1

    def constant_bits(text):
        size, _, value = text.partition("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if any(c in "xXzZ?" for c in digits):
            raise EcoError(f"{path}: unknown constant {text}")
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        width = int(size) if size else 32
        return [CONST_NETS[(number >> i) & 1] for i in range(width - 1, -1, -1)]

    def parse_expression():
        nonlocal position
        kind, value, written = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += parse_expression()
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "const":
            position += 1
            return constant_bits(value)
        if kind == "id":
            position += 1
            if position < count and tokens[position][1] == "[":
                position += 1
                high = int(tokens[position][1])
                position += 1
                low = high
                if tokens[position][1] == ":":
                    low = int(tokens[position + 1][1])
                    position += 2
                expect("]")
                step = -1 if high >= low else 1
                names = [f"{value}[{i}]" for i in range(high, low + step, step)]
                return [(n, n) for n in names]
            names = netlist.bits(value)
            if len(names) == 1:
                return [(value, written)]
            return [(n, n) for n in names]
        raise EcoError(f"{path}: cannot read the expression near {' '.join(t[2] for t in tokens[position:position + 8])}")

    def net_of(bit):
        if isinstance(bit, str):
            return netlist.net(bit)
        return netlist.net(bit[0], bit[1])

    while position < count:
        kind, value, written = tokens[position]
        if value in ("module",):
            position += 1
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value in ("endmodule",):
            position += 1
        elif value in ("input", "output", "wire", "inout"):
            position += 1
            bounds = None
            if tokens[position][1] == "[":
                bounds = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            names = []
            while True:
                names.append(tokens[position][1])
                netlist.written.setdefault(tokens[position][1], tokens[position][2])
                position += 1
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            for name in names:
                if bounds:
                    netlist.ranges[name] = bounds
                bits = netlist.bits(name)
                for bit in bits:
                    netlist.net(bit)
                if value == "input":
                    netlist.inputs += bits
                elif value == "output":
                    netlist.outputs += bits
                elif value == "inout":
                    raise EcoError(f"{path}: inout port {name} is not supported")
        elif value == "assign":
            position += 1
            left = parse_expression()
            expect("=")
            right = parse_expression()
            expect(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of unequal widths")
            for target, source in zip(left, right):
                netlist.assigns.append((net_of(target), net_of(source)))
        elif kind == "id":
            master = value
            position += 1
            if tokens[position][1] == "#":
                raise EcoError(f"{path}: parameters on instance of {master} are not supported")
            inst_kind, inst, inst_written = tokens[position]
            position += 1
            expect("(")
            conns = {}
            cell = cells.get(master)
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = []
                if tokens[position][1] != ")":
                    bits = parse_expression()
                expect(")")
                if cell is not None and pin in cell.buses:
                    pin_bits = cell.buses[pin]
                    if bits and len(bits) != len(pin_bits):
                        raise EcoError(f"{path}: {inst} pin {pin} has {len(bits)} bits, {master} has {len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        conns[pin_bit] = net_of(bit)
                elif len(bits) > 1:
                    raise EcoError(f"{path}: {inst} pin {pin} takes {len(bits)} bits")
                else:
                    conns[pin] = net_of(bits[0]) if bits else None
                if tokens[position][1] == ",":
                    position += 1
            expect(")")
            expect(";")
            if inst in netlist.insts:
                raise EcoError(f"{path}: instance {inst} appears twice")
            netlist.insts[inst] = [master, conns]
            netlist.inst_written[inst] = inst_written
        else:
            raise EcoError(f"{path}: cannot read the netlist near {' '.join(t[2] for t in tokens[position:position + 8])}")
    return netlist


# Simulation

class Model:
    """Connectivity of one netlist by cell kind, and its simulation."""

    def __init__(self, netlist, cells, skip=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.comb = []
        self.flops = {}
        self.icgs = {}
        self.macros = {}
        self.ties = {}
        for inst, (master, conns) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                if any(net is not None for net in conns.values()):
                    raise EcoError(f"{netlist.path}: no Liberty cell {master} for instance {inst}")
                continue
            kind = cell.kind()
            if kind == "physical":
                continue
            for pin, net in conns.items():
                if net is None:
                    continue
                direction = cell.pins.get(pin)
                if direction is None:
                    raise EcoError(f"{netlist.path}: {master} has no pin {pin} ({inst})")
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{netlist.path}: net {netlist.net_names[net]} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            if inst in skip:
                continue
            if kind == "comb":
                self.comb.append(inst)
                if not cell.inputs:
                    self.ties[inst] = master
            elif kind == "flop":
                self.flops[inst] = master
            elif kind == "icg":
                self.icgs[inst] = master
            elif kind == "macro":
                self.macros[inst] = master
        for target, source in netlist.assigns:
            if target in self.driver:
                raise EcoError(f"{netlist.path}: assigned net {netlist.net_names[target]} has a driver")
            self.driver[target] = ("$assign", source)
            self.loads[source].append(("$assign", target))
        for bit in netlist.inputs:
            self.driver[netlist.net_index[bit]] = ("$port", bit)
        self.output_nets = {bit: netlist.net_index[bit] for bit in netlist.outputs}

    def pin_net(self, inst, pin):
        return self.netlist.insts[inst][1].get(pin)

    def clock_sources(self):
        """Trace every clock pin back to its clock gate or port."""
        netlist = self.netlist
        clock_nets = set()
        sink_gate = {}
        gate_parent = {}

        def trace(net):
            path = []
            while net is not None:
                path.append(net)
                driver = self.driver.get(net)
                if driver is None:
                    break
                inst, pin = driver
                if inst == "$port":
                    break
                if inst == "$assign":
                    net = pin
                    continue
                master, conns = netlist.insts[inst]
                cell = self.cells[master]
                if cell.is_icg:
                    clock_nets.update(path)
                    return inst
                inputs = [p for p in cell.inputs if conns.get(p) is not None]
                if cell.kind() == "comb" and len(inputs) == 1:
                    net = conns[inputs[0]]
                    continue
                break
            clock_nets.update(path)
            return None

        for inst, (master, conns) in netlist.insts.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            for pin in cell.clocks:
                if cell.pins.get(pin) != "input":
                    continue
                net = conns.get(pin)
                if net is None:
                    continue
                gate = trace(net)
                if cell.is_icg:
                    gate_parent[inst] = gate
                else:
                    sink_gate[inst] = gate
            if cell.is_icg:
                for pin in cell.outputs:
                    if conns.get(pin) is not None:
                        clock_nets.add(conns[pin])
        return clock_nets, sink_gate, gate_parent

    def order(self):
        """Levelize the combinational cells and group them by level and master."""
        netlist = self.netlist
        level_of_net = {}
        comb_set = set(self.comb)
        inst_level = {}
        sys.setrecursionlimit(100000)

        def net_level(net):
            if net in level_of_net:
                return level_of_net[net]
            level_of_net[net] = -1
            driver = self.driver.get(net)
            level = 0
            if driver is not None:
                inst, pin = driver
                if inst == "$assign":
                    level = net_level(pin)
                elif inst in comb_set:
                    level = inst_level_of(inst)
            level_of_net[net] = level
            return level

        def inst_level_of(inst):
            if inst in inst_level:
                if inst_level[inst] < 0:
                    raise EcoError(f"{netlist.path}: combinational loop through {inst}")
                return inst_level[inst]
            inst_level[inst] = -1
            master, conns = netlist.insts[inst]
            cell = self.cells[master]
            level = 0
            for net in (conns.get(p) for p in cell.inputs):
                if net is not None:
                    level = max(level, net_level(net))
            inst_level[inst] = level + 1
            return level + 1

        for inst in self.comb:
            inst_level_of(inst)
        groups = collections.defaultdict(list)
        for inst in self.comb:
            groups[(inst_level[inst], netlist.insts[inst][0])].append(inst)
        self.groups = []
        for (level, master), insts in sorted(groups.items()):
            cell = self.cells[master]
            inputs = cell.inputs
            outputs = [p for p in cell.outputs if p in cell.functions]
            in_index = np.array([[netlist.insts[i][1].get(p) if netlist.insts[i][1].get(p) is not None else 0
                                  for i in insts] for p in inputs], dtype=np.int64).reshape(len(inputs), len(insts))
            out_index = np.array([[netlist.insts[i][1].get(p) if netlist.insts[i][1].get(p) is not None else -1
                                   for i in insts] for p in outputs], dtype=np.int64).reshape(len(outputs), len(insts))
            self.groups.append((level, master, in_index, out_index))
        assign_levels = sorted(((net_level(t), t, s) for t, s in netlist.assigns))
        self.assign_levels = assign_levels

    def simulate(self, words, sources):
        """Evaluate every net from the source values (dict net: array)."""
        netlist = self.netlist
        values = np.zeros((len(netlist.net_names), words), dtype=np.uint64)
        values[netlist.net_index["1'b1"]] = ~np.uint64(0)
        for net, value in sources.items():
            values[net] = value
        assign_at = collections.defaultdict(list)
        for level, target, source in self.assign_levels:
            assign_at[level].append((target, source))
        current = -1
        ones = np.full(words, ~np.uint64(0), dtype=np.uint64)
        zero = np.zeros(words, dtype=np.uint64)

        def flush(upto):
            nonlocal current
            for level in sorted(k for k in assign_at if current < k <= upto):
                for target, source in assign_at[level]:
                    values[target] = values[source]
            current = max(current, upto)

        for level, master, in_index, out_index in self.groups:
            flush(level - 1)
            evaluate = self.cells[master].evaluator
            ins = [values[row] for row in in_index]
            outs = evaluate(ins, ones, zero)
            for row, result in zip(out_index, outs):
                result = np.broadcast_to(result, (row.size, words))
                keep = row >= 0
                if keep.all():
                    values[row] = result
                else:
                    values[row[keep]] = result[keep]
        flush(10 ** 9)
        return values


def compile_cells(cells):
    for cell in cells.values():
        if cell.kind() != "comb":
            continue
        inputs = cell.inputs
        names = {p: f"I[{k}]" for k, p in enumerate(inputs)}
        outputs = [p for p in cell.outputs if p in cell.functions]
        cell.trees = {p: parse_function(cell.functions[p]) for p in outputs}
        body = ", ".join(tree_python(cell.trees[p], names) for p in outputs)
        cell.evaluator = eval(f"lambda I, ONES, ZERO: [{body}]", {})


def variable_words(name, words, salt):
    digest = hashlib.blake2b(f"{salt}:{name}".encode(), digest_size=8).digest()
    rng = np.random.default_rng(int.from_bytes(digest, "little"))
    return rng.integers(0, 2 ** 63, size=words, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, size=words, dtype=np.uint64)


def state_sources(model, words, salt, tie_low, rename=None):
    """Random words for inputs, flop outputs and macro outputs, by name."""
    netlist = model.netlist
    rename = rename or {}
    sources = {}
    for bit in netlist.inputs:
        net = netlist.net_index[bit]
        base = bit.split("[")[0]
        if base in tie_low or bit in tie_low:
            sources[net] = np.zeros(words, dtype=np.uint64)
        else:
            sources[net] = variable_words("port:" + bit, words, salt)
    for inst in model.flops:
        master, conns = netlist.insts[inst]
        for pin in model.cells[master].outputs:
            net = conns.get(pin)
            if net is not None:
                name = rename.get(inst, inst)
                value = variable_words("flop:" + name, words, salt)
                sources[net] = value if pin == "QN" else ~value
    for inst in model.macros:
        master, conns = netlist.insts[inst]
        for pin in model.cells[master].outputs:
            net = conns.get(pin)
            if net is not None:
                sources[net] = variable_words(f"macro:{inst}/{pin}", words, salt)
    return sources


# Key points

def key_points(model, cells, sink_gate, gate_parent, skip_ports, spares, members):
    """Map each key point name to (instance or None, pin or port, net)."""
    netlist = model.netlist
    points = {}
    for inst in model.flops:
        if inst in spares:
            continue
        points[("flop", inst)] = (inst, "D", model.pin_net(inst, "D"))
    for inst in model.macros:
        master, conns = netlist.insts[inst]
        cell = cells[master]
        for pin in cell.inputs:
            if pin in cell.clocks or pin.split("[")[0] in cell.clocks:
                continue
            points[("macro", f"{inst}/{pin}")] = (inst, pin, conns.get(pin))
    for bit in netlist.outputs:
        if bit.split("[")[0] in skip_ports or bit in skip_ports:
            continue
        points[("port", bit)] = (None, bit, netlist.net_index[bit])
    # Name each clock gate by the clock pins behind it
    children = collections.defaultdict(set)
    for sink, gate in sink_gate.items():
        if gate is not None and sink in members:
            children[gate].add(sink)
    for gate, parent in gate_parent.items():
        if parent is not None:
            children[parent].add(gate)
    memo = {}

    def sinks(gate):
        if gate not in memo:
            memo[gate] = frozenset()
            found = set()
            for child in children[gate]:
                if child in model.icgs:
                    found |= sinks(child)
                else:
                    found.add(child)
            memo[gate] = frozenset(found)
        return memo[gate]

    # Take a clock gate and the copies that the clock stage made of it as one
    # gate, named by all the registers behind them. The copies share the
    # enable, so the gate's own enable pin stands for all of them.
    families = collections.defaultdict(list)
    for gate in model.icgs:
        if gate in spares:
            continue
        match = GATE_COPY.match(gate)
        families[match.group(1) if match else gate].append(gate)
    gate_keys = {}
    for family, gates in families.items():
        head = family if family in gates else None
        if head is None:
            raise EcoError(f"{netlist.path}: clock gate copies {sorted(gates)[0]}... have no original {family}")
        key = frozenset().union(*(sinks(gate) for gate in gates))
        if key in gate_keys:
            raise EcoError(f"{netlist.path}: clock gates {gate_keys[key]} and {head} clock the same registers")
        gate_keys[key] = head
        points[("icg", key)] = (head, "ENA", model.pin_net(head, "ENA"))
    return points


def point_label(point):
    kind, name = point
    if kind == "icg":
        sample = sorted(name)
        return f"clock gate of {len(sample)} registers ({sample[0] if sample else 'none'}...)"
    return f"{kind} {name}"


# Placement data

def read_def(path):
    say(f"reading {path}")
    locations = {}
    ports = {}
    units = 1000.0
    section = None
    pending = ""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END "):
                if section == "components":
                    section = None
                    if ports:
                        break
                else:
                    section = None
                    if locations:
                        break
                continue
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            words = statement.split()
            if not words or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if "PLACED" in words or "FIXED" in words:
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                if section == "components":
                    locations[name] = (x, y)
                else:
                    ports[name] = (x, y)
    say(f"{len(locations)} placed instances, {len(ports)} placed ports")
    return locations, ports


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "instance":
                continue
            if not line.strip():
                continue
            if len(fields) != 4:
                raise EcoError(f"{path}:{number}: expected instance, master, x and y")
            name = fields[0][1:] if fields[0].startswith("\\") else fields[0]
            spares[name] = (fields[1], float(fields[2]), float(fields[3]))
    return spares


# Patch

def main():
    parser = argparse.ArgumentParser(description="Derive a functional ECO patch and map it onto spare cells.")
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the base")
    parser.add_argument("--spares", required=True, help="spare list (instance, master, x_um, y_um)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--reach", type=float, default=40.0, help="largest distance in um to a spare")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--patterns", type=int, default=2048, help="random patterns, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random words")
    parser.add_argument("--tie-low", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"], help="output ports left out")
    parser.add_argument("--mapper", default=os.environ.get("ECO_MAPPER", ""),
                        help="command that maps the patch: MAPPER OUT.v PATCH.v TOP")
    args = parser.parse_args()
    try:
        status = run(args)
    except EcoError as error:
        print(f"eco_patch: ERROR: {error}", file=sys.stderr, flush=True)
        status = 1
    sys.exit(status)


def write_reference(new_path, renames, out_path):
    # Copy the new netlist with each (register, spare) instance renamed
    with open(new_path) as handle:
        text = handle.read()
    for register, spare in renames:
        if re.search(r"(?m)^\s*\S+\s+" + re.escape(spare) + r"\s*\(", text):
            raise EcoError(f"reference: the new netlist already has an instance named {spare}")
        pattern = re.compile(r"(?m)^(\s*\S+\s+)" + re.escape(register) + r"(\s*\()")
        found = pattern.findall(text)
        if len(found) != 1:
            raise EcoError(f"reference: {len(found)} instances named {register} in {new_path}, expected 1")
        text = pattern.sub(lambda match: match.group(1) + spare + (" " if spare.startswith("\\") else "")
                           + match.group(2), text)
    with open(out_path, "w") as handle:
        handle.write(text)


def run(args):
    os.makedirs(args.out, exist_ok=True)
    words = max(1, args.patterns // 64)

    for path in [args.base, args.new, args.def_file, args.spares] + args.liberty:
        if not os.path.exists(path):
            raise EcoError(f"missing input {path}")

    # Read the libraries
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    compile_cells(cells)
    if SPARE_FLOP not in cells:
        raise EcoError(f"the Liberty files lack {SPARE_FLOP}")
    say(f"read {len(cells)} Liberty cells from {len(args.liberty)} files")

    # Read the netlists and the spares
    spares = read_spares(args.spares)
    for name, (master, _, _) in spares.items():
        if master not in cells:
            raise EcoError(f"spare {name} has master {master}, which no Liberty file holds")
    base = read_verilog(args.base, cells)
    say(f"read base {args.base}: {len(base.insts)} instances, {len(base.net_names)} nets")
    new = read_verilog(args.new, cells)
    say(f"read new {args.new}: {len(new.insts)} instances, {len(new.net_names)} nets")
    missing = [s for s in spares if s not in base.insts]
    if missing:
        say(f"{len(missing)} of {len(spares)} spares are not in the base netlist (first {missing[0]}); "
            "they are added for the self-check")
    locations, port_locations = read_def(args.def_file)
    for name, (master, x, y) in spares.items():
        locations.setdefault(name, (x, y))

    base_model = Model(base, cells)
    new_model = Model(new, cells)
    base_model.order()
    new_model.order()
    say(f"base: {len(base_model.comb)} gates, {len(base_model.flops)} flops, {len(base_model.icgs)} clock gates, "
        f"{len(base_model.macros)} macros; new: {len(new_model.comb)} gates, {len(new_model.flops)} flops, "
        f"{len(new_model.icgs)} clock gates, {len(new_model.macros)} macros")

    # Trace the clocks
    base_clocks, base_sink_gate, base_gate_parent = base_model.clock_sources()
    new_clocks, new_sink_gate, new_gate_parent = new_model.clock_sources()
    base_flops = {f for f in base_model.flops if f not in spares}
    new_flops = set(new_model.flops)
    added = sorted(new_flops - base_flops)
    removed = sorted(base_flops - new_flops)
    for flop in added:
        if new_sink_gate.get(flop) is not None:
            raise EcoError(f"new flop {flop} is clocked through clock gate {new_sink_gate[flop]}; "
                           "a new flop behind a clock gate is not supported")
        if new.insts[flop][0] != SPARE_FLOP:
            raise EcoError(f"new flop {flop} is a {new.insts[flop][0]}; only {SPARE_FLOP} spares exist")
    say(f"{len(added)} new flops, {len(removed)} removed flops")

    # Simulate both netlists
    base_values = base_model.simulate(words, state_sources(base_model, words, args.seed, set(args.tie_low)))
    new_values = new_model.simulate(words, state_sources(new_model, words, args.seed, set(args.tie_low)))
    say(f"simulated both netlists with {words * 64} patterns")

    # Compare the key points
    members = (base_flops & new_flops) | set(base_model.macros)
    base_points = key_points(base_model, cells, base_sink_gate, base_gate_parent, set(args.skip_ports), spares,
                             members)
    new_points = key_points(new_model, cells, new_sink_gate, new_gate_parent, set(args.skip_ports), {}, members)
    unmatched = [p for p in base_points if p not in new_points and p[0] != "flop"]
    unmatched += [p for p in new_points if p not in base_points and p[0] != "flop"]
    if unmatched:
        raise EcoError(f"{len(unmatched)} key points have no twin, first {point_label(unmatched[0])}; "
                       "a changed clock gating or macro is not supported")
    changed = []
    for point, (inst, pin, net) in new_points.items():
        if point not in base_points:
            changed.append(point)
            continue
        base_net = base_points[point][2]
        new_net = net
        if base_net is None or new_net is None:
            if base_net != new_net:
                changed.append(point)
            continue
        if not np.array_equal(base_values[base_net], new_values[new_net]):
            changed.append(point)
    changed.sort(key=lambda p: (p[0], str(p[1])))
    say(f"{len(new_points)} key points compared, {len(changed)} changed")
    for point in changed[:40]:
        say(f"  changed: {point_label(point)}")

    if not changed:
        for name, text in (("edits.tsv", ""), ("map.tsv", "spare\tmaster\tfunction\tpatch_gate\tideal_x\tideal_y\tdistance_um\n")):
            with open(os.path.join(args.out, name), "w") as handle:
                handle.write(text)
        with open(os.path.join(args.out, "summary.txt"), "w") as handle:
            handle.write("ECO patch summary (scripts/eco_patch.py)\n\n")
            handle.write(f"base: {args.base}\nnew: {args.new}\nspares: {args.spares} ({len(spares)})\n")
            handle.write(f"patterns: {words * 64}, reach {args.reach:.1f} um\n\n")
            handle.write(f"changed key points: 0 of {len(new_points)}\nnew flops: 0\n")
            handle.write(f"removed flops (left in the base as dead logic): {len(removed)}\n")
            for flop in removed:
                handle.write(f"  {flop}\n")
            handle.write("patch gates after mapping: 0\nspares used: 0\nself-check: not needed, no edit\n")
        say("no key point changed, no patch needed")
        return 0

    # Index the base nets by signature
    skip_nets = set(base_clocks)
    for name in spares:
        if name in base.insts:
            skip_nets.update(n for n in base.insts[name][1].values() if n is not None)
    zero = np.zeros(words, dtype=np.uint64).tobytes()
    ones = (~np.zeros(words, dtype=np.uint64)).tobytes()
    signature = {}
    for net in range(len(base.net_names)):
        if net in skip_nets or net not in base_model.driver:
            continue
        key = base_values[net].tobytes()
        if key in (zero, ones):
            continue
        signature.setdefault(key, []).append(net)
    say(f"{len(signature)} distinct base signatures")

    def net_location(model, net, locs):
        driver = model.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "$port":
            return port_locations.get(pin)
        if inst == "$assign":
            return net_location(model, pin, locs)
        return locs.get(inst)

    def anchor_of(point):
        inst, pin, _ = base_points.get(point, (None, None, None))
        if point[0] == "port":
            return port_locations.get(point[1])
        if inst is not None:
            return locations.get(inst)
        return None

    # Walk back the fan-in cones of the changed key points
    cut = {}            # new net: (base net, inverted)
    patch_insts = []
    patch_set = set()
    constants = {}
    new_zero = new.net_index["1'b0"]
    new_one = new.net_index["1'b1"]

    def choose(candidates, anchor):
        if anchor is None or len(candidates) == 1:
            return candidates[0]
        best = None
        for net in candidates:
            where = net_location(base_model, net, locations)
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]) if where else 1e9
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def walk(start, anchor):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in cut or net in constants or net in visited:
                continue
            visited.add(net)
            if net in (new_zero, new_one):
                constants[net] = 1 if net == new_one else 0
                continue
            driver = new_model.driver.get(net)
            if driver is not None and driver[0] in new_model.ties:
                constants[net] = 1 if cells[new.insts[driver[0]][0]].functions[driver[1]].strip() == "1" else 0
                continue
            key = new_values[net].tobytes()
            if key in signature:
                cut[net] = (choose(signature[key], anchor), False)
                continue
            complement = (~new_values[net]).tobytes()
            if complement in signature:
                cut[net] = (choose(signature[complement], anchor), True)
                continue
            if driver is None:
                raise EcoError(f"new net {new.net_names[net]} has no driver and no twin in the base")
            inst, pin = driver
            if inst == "$port":
                raise EcoError(f"input port {pin} has no twin in the base")
            if inst == "$assign":
                stack.append(pin)
                continue
            if inst in new_model.flops:
                if inst not in added:
                    raise EcoError(f"flop {inst} output has no twin in the base")
                continue
            if inst in new_model.macros:
                raise EcoError(f"macro output {inst}/{pin} has no twin in the base")
            if inst not in patch_set:
                patch_set.add(inst)
                patch_insts.append(inst)
            for in_pin in cells[new.insts[inst][0]].inputs:
                in_net = new.insts[inst][1].get(in_pin)
                if in_net is not None:
                    stack.append(in_net)

    visited = set()
    for point in changed:
        net = new_points[point][2]
        if net is None:
            raise EcoError(f"changed key point {point_label(point)} is unconnected in the new netlist")
        walk(net, anchor_of(point))
    inverters = sum(1 for _, inverted in cut.values() if inverted)
    say(f"patch: {len(patch_insts)} gates of the new netlist, {len(cut)} cut nets "
        f"({inverters} inverted), {len(added)} new flops")
    patch_types = collections.Counter(new.insts[i][0] for i in patch_insts)

    # Write the behavioural patch
    module_names = {}
    inputs = []
    lines = []
    for index, (net, (base_net, inverted)) in enumerate(sorted(cut.items(), key=lambda item: new.net_names[item[0]])):
        port = f"cut{index}"
        inputs.append((port, ("base", base_net)))
        module_names[net] = f"~{port}" if inverted else port
    for net, value in constants.items():
        module_names[net] = "1'b1" if value else "1'b0"
    for index, flop in enumerate(added):
        port = f"state{index}"
        inputs.append((port, ("flop", flop)))
        for pin in cells[new.insts[flop][0]].outputs:
            net = new.insts[flop][1].get(pin)
            if net is not None:
                module_names[net] = port if pin == "QN" else f"~{port}"
    wire_count = 0
    for inst in patch_insts:
        for pin in cells[new.insts[inst][0]].outputs:
            net = new.insts[inst][1].get(pin)
            if net is not None and net not in module_names:
                module_names[net] = f"wire{wire_count}"
                wire_count += 1

    def module_net(net):
        if net in module_names:
            return module_names[net]
        driver = new_model.driver.get(net)
        if driver and driver[0] == "$assign":
            return module_net(driver[1])
        raise EcoError(f"net {new.net_names[net]} is neither cut nor patched")

    outputs = []
    point_of_output = {}
    for index, point in enumerate(changed):
        port = f"point{index}"
        outputs.append(port)
        point_of_output[port] = point
    for inst in patch_insts:
        master, conns = new.insts[inst]
        cell = cells[master]
        names = {p: module_net(conns[p]) if conns.get(p) is not None else "1'b0" for p in cell.inputs}
        for pin in cell.outputs:
            net = conns.get(pin)
            if net is None:
                continue
            lines.append(f"  assign {module_names[net]} = {tree_verilog(cell.trees[pin], names)};")
    for port in outputs:
        lines.append(f"  assign {port} = {module_net(new_points[point_of_output[port]][2])};")
    patch_path = os.path.join(args.out, "patch.v")
    with open(patch_path, "w") as handle:
        handle.write("// ECO patch written by scripts/eco_patch.py\n")
        handle.write(f"module eco_patch ({', '.join([p for p, _ in inputs] + outputs)});\n")
        for port, _ in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for index in range(wire_count):
            handle.write(f"  wire wire{index};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    say(f"wrote {patch_path}: {len(inputs)} inputs, {len(outputs)} outputs")

    # Map the patch onto the spare masters
    mapped_path = os.path.join(args.out, "patch_mapped.v")
    if not args.mapper:
        raise EcoError("no mapper given (--mapper or ECO_MAPPER)")
    command = args.mapper.split() + [os.path.abspath(mapped_path), os.path.abspath(patch_path), "eco_patch"]
    say(f"mapping: {' '.join(command)}")
    with open(os.path.join(args.out, "map.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(mapped_path):
        raise EcoError(f"the mapper failed (exit {result.returncode}), see {args.out}/map.log")
    mapped = read_verilog(mapped_path, cells)
    spare_masters = {master for master, _, _ in spares.values()}
    for inst, (master, _) in mapped.insts.items():
        if master not in spare_masters:
            raise EcoError(f"mapped gate {inst} is a {master}, which no spare is")
    say(f"mapped patch: {len(mapped.insts)} gates, " + ", ".join(
        f"{n} {m}" for m, n in sorted(collections.Counter(m for m, _ in mapped.insts.values()).items())))

    # Resolve the nets of the mapped patch
    port_source = dict(inputs)
    alias = {}
    for target, source in mapped.assigns:
        alias[target] = source

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    mapped_driver = {}
    for inst, (master, conns) in mapped.insts.items():
        for pin in cells[master].outputs:
            if conns.get(pin) is not None:
                mapped_driver[conns[pin]] = (inst, pin)
    new_nets = []
    net_name = {}       # mapped net: name in the patched base
    flop_spare_net = {}

    def name_of(net):
        net = resolve(net)
        if net in net_name:
            return net_name[net]
        text = mapped.net_names[net]
        if text in CONST_NETS:
            name = text
        elif text in port_source and port_source[text][0] == "base":
            name = base.written_net(port_source[text][1])
        elif text in port_source:
            name = f"eco_state{len(flop_spare_net)}"
            flop_spare_net[port_source[text][1]] = name
            new_nets.append(name)
        elif net in mapped_driver:
            name = f"eco_net{len(new_nets)}"
            new_nets.append(name)
        else:
            raise EcoError(f"mapped net {text} has no driver")
        net_name[net] = name
        return name

    for port, (kind, flop) in inputs:
        if kind == "flop":
            name_of(mapped.net_index[port])

    # Place the mapped gates and the new flops
    nodes = {}          # node: (master, {pin: net name})
    for inst, (master, conns) in mapped.insts.items():
        nodes[f"eco_gate{len(nodes)}"] = (master, {p: name_of(n) for p, n in conns.items() if n is not None})
    point_net = {}
    for port in outputs:
        point_net[point_of_output[port]] = name_of(mapped.net_index[port])
    for flop in added:
        nodes[flop] = (SPARE_FLOP, {"D": point_net[("flop", flop)], "QN": flop_spare_net.get(flop)})
        if nodes[flop][1]["QN"] is None:
            raise EcoError(f"new flop {flop} drives nothing in the patch")

    # Fixed pins on each net
    base_net_by_written = {base.written_net(i): i for i in range(len(base.net_names))}
    fixed = collections.defaultdict(list)
    for name in set(n for _, pins in nodes.values() for n in pins.values()):
        if name in base_net_by_written:
            where = net_location(base_model, base_net_by_written[name], locations)
            if where:
                fixed[name].append(where)
    for point, name in point_net.items():
        if point[0] == "flop" and point[1] in added:
            continue
        where = anchor_of(point)
        if where:
            fixed[name].append(where)
    members = collections.defaultdict(list)
    for node, (_, pins) in nodes.items():
        for name in pins.values():
            members[name].append(node)
    all_fixed = [p for points in fixed.values() for p in points]
    if not all_fixed:
        raise EcoError("the patch touches no placed pin")
    middle = (sum(p[0] for p in all_fixed) / len(all_fixed), sum(p[1] for p in all_fixed) / len(all_fixed))
    position = {node: middle for node in nodes}
    placed = {}

    def ideal(node):
        xs, ys = [], []
        for name in set(nodes[node][1].values()):
            for where in fixed.get(name, []):
                xs.append(where[0])
                ys.append(where[1])
            for other in members[name]:
                if other != node:
                    where = placed.get(other, position[other])
                    xs.append(where[0])
                    ys.append(where[1])
        if not xs:
            return position[node]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def relax(rounds):
        for _ in range(rounds):
            for node in nodes:
                if node not in placed:
                    position[node] = ideal(node)

    relax(50)
    free = collections.defaultdict(list)
    for name, (master, x, y) in spares.items():
        free[master].append((name, x, y))
    assignment = {}
    remaining = set(nodes)

    def fixed_count(node):
        return sum(len(fixed.get(n, [])) for n in nodes[node][1].values())

    while remaining:
        node = max(remaining, key=lambda n: (fixed_count(n) + sum(1 for name in nodes[n][1].values()
                                                                 for o in members[name] if o in placed), n))
        remaining.discard(node)
        master = nodes[node][0]
        where = ideal(node)
        best = None
        for index, (name, x, y) in enumerate(free[master]):
            distance = abs(x - where[0]) + abs(y - where[1])
            if distance <= args.reach and (best is None or distance < best[0]):
                best = (distance, index)
        if best is None:
            raise EcoError(f"no free {master} spare within {args.reach:.1f} um of "
                           f"({where[0]:.1f}, {where[1]:.1f}) for patch gate {node}")
        name, x, y = free[master].pop(best[1])
        assignment[node] = (name, where, best[0])
        placed[node] = (x, y)
        relax(5)
    longest = max((d for _, _, d in assignment.values()), default=0.0)
    say(f"placed {len(assignment)} patch cells on spares, longest distance {longest:.1f} um")

    # Write the edits
    disconnects = []
    connects = []
    for point, name in point_net.items():
        if point[0] == "flop" and point[1] in added:
            continue
        inst, pin, net = base_points[point]
        if inst is None:
            raise EcoError(f"changed output port {pin} is not supported; patch its driver in the RTL instead")
        written = base.inst_written.get(inst, inst)
        disconnects.append((written, pin))
        if name in CONST_NETS:
            raise EcoError(f"key point {point_label(point)} becomes constant, which needs a tie cell")
        connects.append((written, pin, name))
    for node, (spare, _, _) in sorted(assignment.items(), key=lambda item: item[1][0]):
        master, pins = nodes[node]
        spare_written = base.inst_written.get(spare, spare)
        for pin in sorted(pins):
            name = pins[pin]
            if name == "1'b0" and cells[master].pins.get(pin) == "input":
                continue
            if name == "1'b1":
                raise EcoError(f"patch gate {node} needs a tie-high input on {pin}")
            disconnects.append((spare_written, pin))
            connects.append((spare_written, pin, name))
    edits_path = os.path.join(args.out, "edits.tsv")
    with open(edits_path, "w") as handle:
        for name in new_nets:
            handle.write(f"new_net\t{name}\n")
        for inst, pin in disconnects:
            handle.write(f"disconnect\t{inst}\t{pin}\n")
        for inst, pin, name in connects:
            handle.write(f"connect\t{inst}\t{pin}\t{name}\n")
    say(f"wrote {edits_path}: {len(new_nets)} new nets, {len(disconnects)} disconnects, {len(connects)} connects")

    # Reference netlist for the equivalence proof
    # A used spare flop keeps its name in the layout, so that the layout
    # keeps every cell as it was. The reference is the new netlist with each
    # new register named as the spare that holds it, which lets the proof
    # pair them by name.
    renames = [(new.inst_written.get(flop, flop), base.inst_written.get(assignment[flop][0], assignment[flop][0]))
               for flop in added]
    reference_path = os.path.join(args.out, "reference.v")
    write_reference(args.new, renames, reference_path)
    say(f"wrote {reference_path}: the new netlist with {len(renames)} new registers named as their spares")

    map_path = os.path.join(args.out, "map.tsv")
    with open(map_path, "w") as handle:
        handle.write("spare\tmaster\tfunction\tpatch_gate\tideal_x\tideal_y\tdistance_um\n")
        for node, (spare, where, distance) in sorted(assignment.items(), key=lambda item: item[0]):
            master = nodes[node][0]
            cell = cells[master]
            if master == SPARE_FLOP:
                function = "QN=!D at CLK"
            else:
                function = " ".join(f"{p}={cell.functions[p]}" for p in cell.outputs)
            handle.write(f"{base.inst_written.get(spare, spare)}\t{master}\t{function}\t{node}\t"
                         f"{where[0]:.3f}\t{where[1]:.3f}\t{distance:.3f}\n")

    # Check the patched base against the new netlist
    say("self-check: applying the edits to the base netlist")
    check_ok, check_text = self_check(args, cells, base, spares, new_nets, disconnects, connects,
                                      assignment, nodes, added, new_model, new_points, words)
    say(check_text)

    summary_path = os.path.join(args.out, "summary.txt")
    with open(summary_path, "w") as handle:
        handle.write("ECO patch summary (scripts/eco_patch.py)\n\n")
        handle.write(f"base: {args.base}\nnew: {args.new}\nspares: {args.spares} ({len(spares)})\n")
        handle.write(f"patterns: {words * 64}, reach {args.reach:.1f} um\n\n")
        handle.write(f"changed key points: {len(changed)}\n")
        for point in changed:
            handle.write(f"  {point_label(point)}\n")
        handle.write(f"new flops: {len(added)}\n")
        for flop in added:
            handle.write(f"  {flop} on {assignment[flop][0]}\n")
        handle.write(f"removed flops (left in the base as dead logic): {len(removed)}\n")
        for flop in removed:
            handle.write(f"  {flop}\n")
        handle.write(f"patch before mapping: {len(patch_insts)} gates of the new netlist, {len(cut)} cut nets, "
                     f"{inverters} of them inverted\n")
        for master, count in sorted(patch_types.items()):
            handle.write(f"  {count} {master}\n")
        handle.write(f"patch gates after mapping: {len(mapped.insts)}\n")
        for master, count in sorted(collections.Counter(m for m, _ in nodes.values()).items()):
            handle.write(f"  {count} {master}\n")
        handle.write(f"spares used: {len(assignment)} of {len(spares)}\n")
        handle.write(f"longest distance to a spare: {longest:.1f} um\n")
        handle.write(f"edits: {len(new_nets)} new nets, {len(disconnects)} disconnects, {len(connects)} connects\n")
        handle.write(f"self-check: {check_text}\n")
    say(f"wrote {summary_path}")
    if not check_ok:
        raise EcoError(f"self-check failed: {check_text}")
    say("done")
    return 0


def self_check(args, cells, base, spares, new_nets, disconnects, connects, assignment, nodes, added,
               new_model, new_points, words):
    """Apply the edits to a copy of the base and compare its key points with the new netlist."""
    patched = Netlist(base.path + " (patched)")
    patched.net_names = list(base.net_names)
    patched.net_index = dict(base.net_index)
    patched.written = dict(base.written)
    patched.inputs = list(base.inputs)
    patched.outputs = list(base.outputs)
    patched.assigns = list(base.assigns)
    patched.inst_written = dict(base.inst_written)
    patched.insts = {inst: [master, dict(conns)] for inst, (master, conns) in base.insts.items()}
    by_written = {base.written_net(i): i for i in range(len(base.net_names))}
    inst_by_written = {w: i for i, w in base.inst_written.items()}
    for name, (master, _, _) in spares.items():
        if name not in patched.insts:
            cell = cells[master]
            conns = {p: patched.net("1'b0") for p in cell.inputs if p not in cell.clocks}
            for pin in cell.outputs:
                conns[pin] = patched.net(f"$open:{name}/{pin}")
            patched.insts[name] = [master, conns]
    for name in new_nets:
        if name in by_written:
            raise EcoError(f"new net {name} already exists in the base")
        by_written[name] = patched.net(name)
    by_written["1'b0"] = patched.net_index["1'b0"]
    for inst, pin in disconnects:
        inst = inst_by_written.get(inst, inst)
        if inst not in patched.insts:
            raise EcoError(f"self-check: no instance {inst}")
        patched.insts[inst][1][pin] = None
    for inst, pin, name in connects:
        inst = inst_by_written.get(inst, inst)
        if name not in by_written:
            raise EcoError(f"self-check: edit names unknown net {name}")
        patched.insts[inst][1][pin] = by_written[name]
    model = Model(patched, cells)
    model.order()
    rename = {assignment[flop][0]: flop for flop in added}
    salt = args.seed + 7919
    values = model.simulate(words, state_sources(model, words, salt, set(args.tie_low), rename))
    new_values = new_model.simulate(words, state_sources(new_model, words, salt, set(args.tie_low)))
    clocks, sink_gate, gate_parent = model.clock_sources()
    unused = {s for s in spares if s not in rename}
    members = set(new_model.flops) | set(new_model.macros)
    points = key_points(model, cells, sink_gate, gate_parent, set(args.skip_ports), unused, members)
    for flop in added:
        spare = assignment[flop][0]
        points[("flop", flop)] = points.pop(("flop", spare))
    compared = 0
    differ = []
    for point, (inst, pin, net) in new_points.items():
        if point not in points:
            differ.append(point_label(point) + " (missing)")
            continue
        base_net = points[point][2]
        compared += 1
        if base_net is None or net is None or not np.array_equal(values[base_net], new_values[net]):
            differ.append(point_label(point))
    if differ:
        return False, f"FAIL, {len(differ)} of {compared} key points differ (first {differ[0]})"
    return True, f"PASS, all {compared} key points equal the new netlist over {words * 64} fresh patterns"


if __name__ == "__main__":
    main()
