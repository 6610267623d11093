#!/usr/bin/env python3
# Area and power by unit of a routed layout

import argparse
import collections
import csv
import hashlib
import math
import os
import re
import sys
import time
import tomllib

HELP = """\
Reads a routed DEF, the LEF views of its cells and the per-instance power
table of a sign-off run, and prints where the standard-cell area and power go,
by unit, as reStructuredText on stdout. --csv writes the same figures in long
form (section, row, column, value). Progress goes to stderr.

--no-power reads no power table, for a layout run that has had no sign-off.
It prints the sections that need no power with their power columns left out:
the cells and area by unit, the clock tree by gate, level and role, the
layout-added cells, the added buffers by path class, master and net, the
totals that are counts or area, and the notes. The sign-off classes are not printed, and --power and
--limits are refused with it.

Cells:
  placed cells      every component of the DEF
  physical-only     FILLER*, TAPCELL* and DECAP* masters, counted apart
  macros            LEF CLASS BLOCK (the SRAMs), counted apart
  standard cells    all other components (cells of logic), including clock
                    tree, tie cells and every buffer that the layout added
  standard-cell area  sum of LEF SIZE width x height over the standard cells
                    only, so neither macros nor physical-only cells
  registers         standard cells whose master is DFF*, SDF*, DHL* or DLL*
  layout-added      cells without a hierarchical name that do not come from
                    synthesis (_NNN_, and clockgate$_NNN for its register
                    bank gates), such as rebuffer*, hold*, load_slew*,
                    remap*, input*, output*, scan_*_buffer and clkbuf*, and
                    named cells that the DEF marks SOURCE TIMING

Units:
  A hierarchical instance takes its unit from its name: g_lane[N].u_lane.u_math
  is "lane N math", the rest of g_lane[N] is "lane N rest", u_ingest, u_chanbuf,
  u_packer, u_snr, u_streamer and u_reset are ingest, channel buffer, packer,
  SNR, streamer and reset tree, and another top-level instance keeps its own
  name. Clock gates (ICG*), cells whose outputs drive only USE CLOCK nets and
  cells with no output net and only clock inputs (dummy loads) are "clock
  tree". Every other cell is charged to the unit of its real loads:
  buffers and inverters are seen through to the pins that they feed, and the
  unit with the most real load pins wins, ties going to the first in the table
  order. Output ports count as "top-level glue", and clock gates take no part
  in the vote, so their enable logic joins its own unit. Logic is labelled
  level by level back from the named cells, and a cell that reaches no
  labelled load takes the unit of its real drivers, else it is "unassigned".

Power, mW, from the table (TT corner, extracted, the workload's activity):
  clock tree        internal + switching power of the clock tree cells
  registers         internal + switching power of the registers
  combinational     internal + switching power of all other standard cells
  leakage           leakage of all standard cells
  macros            internal + switching + leakage of the SRAM macros
  The sign-off's clock, sequential and combinational figures are the same
  classes with each class's own leakage added. Its macro figure also adds the
  full-rate estimate per macro of [power.macro_mw], which --limits reads.

Layout-added buffers (BUF*, INV*, CKINV* and HB* masters of the added cells,
clock tree and remap* left out) are traced back through buffers and inverters
to the real driver and forward to the real loads, and take the first class
that fits: scan enable (driver scan_en, or a load on an SE pin), clock-gate
enable (a load on an ICG ENA pin), reset (driver in the reset tree or
core_rst_n), scan hop (every load an SI pin), macro input (a load on an SRAM
pin), macro output (driver an SRAM output), input port, output port,
lane-internal (driver and loads in one lane), unit-internal (driver and loads
in one other unit) and cross-unit.

Fails (exit 1, "measure_units: FAIL: ...") on a missing file, a DEF without
COMPONENTS or NETS, a count in the DEF that its section does not match, a
master without a LEF view, a pin that the view lacks, an unparsed line, a
power table line that is short or not numeric, or an instance that only the
DEF or only the power table holds. With --no-power the power table checks
are not made.

Seen to fail: the release 1.1 power table with the line of
u_chanbuf.g_bank[0].u_sram.u_macro (line 378666) cut after the cell column
gave "measure_units: FAIL: instances_cut.tsv line 378666: 2 fields, 6
expected (cut short?)" and exit 1 after 2.6 s, with no CSV written. With
--no-power, the base13 DEF with its COMPONENTS section cut after line 200000
gave "measure_units: FAIL: components_cut.def: COMPONENTS declares 432764
items, 199299 read" and exit 1 after 5.3 s, with no CSV written.
"""

FAMILIES = (("DFF", "register"), ("SDF", "register"), ("DHL", "register"), ("DLL", "register"),
            ("ICG", "clock gate"), ("BUF", "buffer"), ("INV", "buffer"), ("CKINV", "buffer"),
            ("HB", "buffer"), ("FILLER", "physical"), ("TAPCELL", "physical"), ("DECAP", "physical"))
TOP_UNITS = {
    "u_ingest": "ingest",
    "u_chanbuf": "channel buffer",
    "u_packer": "packer",
    "u_snr": "SNR",
    "u_streamer": "streamer",
    "u_reset": "reset tree",
}
FIXED_ORDER = ["ingest", "channel buffer", "packer", "SNR", "streamer", "reset tree"]
GLUE = "top-level glue"
CLOCK = "clock tree"
UNASSIGNED = "unassigned"
SPARES = "spare cells"
SRAM_PINS = {"addr_in": "address", "wd_in": "write data", "we_in": "write enable",
             "ce_in": "chip enable", "w_mask_in": "write mask", "clk": "clock", "rd_out": "read data"}
CLASS_ORDER = ["scan enable", "clock-gate enable", "reset", "scan hop", "macro input", "macro output",
               "input port", "output port", "lane-internal", "unit-internal", "cross-unit", "no driver or load"]
SYNTH_NAME = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
ADDED_KEY = re.compile(r"^[A-Za-z]+(?:_[A-Za-z]+)*")
LANE_NAME = re.compile(r"^g_lane\[(\d+)\]\.(u_lane\.u_math\.)?")


class MeasureError(Exception):
    pass


def fail(message):
    raise MeasureError(message)


def say(text):
    print(f"measure_units: {text}", file=sys.stderr, flush=True)


def family(master):
    for prefix, kind in FAMILIES:
        if master.startswith(prefix):
            return kind
    return "logic"


def master_base(master):
    return master.split("_ASAP7")[0]


def threshold(master):
    if master.endswith("_SL"):
        return "SLVT"
    if master.endswith("_L"):
        return "LVT"
    if master.endswith("_R"):
        return "RVT"
    return "-"


# LEF views

def read_lefs(paths):
    views = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        name = view = pin = None
        properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if properties:
                    if key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"]:
                        properties = False
                    continue
                if view is None:
                    if key == "PROPERTYDEFINITIONS":
                        properties = True
                    elif key == "MACRO":
                        name = words[1]
                        view = {"size": None, "class": None, "pins": {}}
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        view["pins"][pin] = words[1]
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                    continue
                if key == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path} line {number}: unparsed SIZE: {line.strip()}")
                    view["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    view["class"] = " ".join(word for word in words[1:] if word != ";")
                elif key == "PIN":
                    pin = words[1]
                    view["pins"].setdefault(pin, None)
                elif key == "END" and words[1:2] == [name]:
                    if view["size"] is None or view["class"] is None:
                        fail(f"{path}: MACRO {name} has no SIZE or CLASS")
                    known = views.get(name)
                    if known and known["size"] != view["size"]:
                        fail(f"{path}: MACRO {name} differs in size from an earlier LEF")
                    views.setdefault(name, view)
                    name = view = None
        if view is not None or pin is not None:
            fail(f"{path} ends inside MACRO {name}")
    return views


# Routed DEF

TOP_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES"}


def unescape(name):
    return name.replace("\\", "")


def statements(lines, path, first):
    # Join the lines of a section into statements that end at ";"
    words = []
    start = first
    for number, line in lines:
        parts = line.split()
        if not parts:
            continue
        if not words:
            start = number
        words.extend(parts)
        if parts[-1] == ";":
            yield start, words
            words = []
    if words:
        fail(f"{path} line {start}: statement does not end with ';'")


def parse_component(number, words, path):
    if words[0] != "-" or len(words) < 4:
        fail(f"{path} line {number}: unparsed component: {' '.join(words)[:120]}")
    name = unescape(words[1])
    master = words[2]
    source = None
    placed = False
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            fail(f"{path} line {number}: unparsed component: {' '.join(words)[:120]}")
        keyword = words[index + 1]
        if keyword == "SOURCE":
            source = words[index + 2]
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                fail(f"{path} line {number}: unparsed placement of {name}")
            placed = True
        elif keyword == "UNPLACED":
            fail(f"{path} line {number}: component {name} is not placed")
        index += 2
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    if not placed:
        fail(f"{path} line {number}: component {name} has no placement")
    return name, master, source


def parse_pin(number, words, path):
    if words[0] != "-" or len(words) < 2:
        fail(f"{path} line {number}: unparsed pin: {' '.join(words)[:120]}")
    name = unescape(words[1])
    fields = {}
    for index in range(2, len(words) - 1):
        if words[index] == "+" and words[index + 1] in ("NET", "DIRECTION", "USE"):
            fields[words[index + 1]] = words[index + 2]
    return name, fields.get("DIRECTION"), fields.get("USE", "SIGNAL")


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    components = []
    ports = {}
    nets = []
    declared = {}
    seen = set()

    with open(path) as def_file:
        lines = enumerate(def_file, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS"):
                declared[key] = int(words[1])
                seen.add(key)
            if key in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", key]:
                        break
                else:
                    fail(f"{path}: section {key} has no END")
                continue
            if key == "COMPONENTS":
                body = section_lines(lines, "COMPONENTS", path)
                for start, statement in statements(body, path, number):
                    components.append(parse_component(start, statement, path))
            elif key == "PINS":
                body = section_lines(lines, "PINS", path)
                for start, statement in statements(body, path, number):
                    name, direction, use = parse_pin(start, statement, path)
                    ports[name] = (direction, use)
            elif key == "NETS":
                nets = read_nets(lines, path)
            elif key == "END" and words[1:2] == ["DESIGN"]:
                break
            elif key not in TOP_KEYWORDS:
                fail(f"{path} line {number}: unparsed line: {line.strip()[:120]}")

    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            fail(f"{path} has no {section} section")
    for section, items in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section in declared and declared[section] != len(items):
            fail(f"{path}: {section} declares {declared[section]} items, {len(items)} read")
    if not components or not nets:
        fail(f"{path}: COMPONENTS or NETS is empty")
    return components, ports, nets


def section_lines(lines, section, path):
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END"):
            if stripped.split()[:2] == ["END", section]:
                return
            fail(f"{path} line {number}: unparsed line in {section}: {stripped[:120]}")
        yield number, line
    fail(f"{path}: section {section} has no END")


def read_nets(lines, path):
    # Connections come before the first '+', and routing lines are skipped
    nets = []
    net = None
    header = False
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        first = stripped[0]
        if first == "N" and stripped.startswith("NEW "):
            if net is None:
                fail(f"{path} line {number}: routing outside a net")
            if stripped.endswith(";"):
                net = None
            continue
        if first == "-":
            if net is not None:
                fail(f"{path} line {number}: net {net[0]} does not end with ';'")
            words = stripped.split()
            net = [unescape(words[1]), "SIGNAL", []]
            nets.append(net)
            header = True
            words = words[2:]
        elif first == "(" and header:
            words = stripped.split()
        elif first == "(" and net is not None:
            words = stripped.split()
            if len(words) < 2 or not (words[1] == "*" or words[1].lstrip("-").isdigit()):
                fail(f"{path} line {number}: unparsed line in NETS: {stripped[:120]}")
            if words[-1] == ";":
                net = None
            continue
        elif first == "+" and net is not None:
            words = stripped.split()
        elif stripped.startswith("END"):
            if stripped.split()[:2] == ["END", "NETS"] and net is None:
                return nets
            fail(f"{path} line {number}: unparsed line in NETS: {stripped[:120]}")
        else:
            fail(f"{path} line {number}: unparsed line in NETS: {stripped[:120]}")

        index = 0
        while index < len(words):
            word = words[index]
            if word == ";":
                net = None
                header = False
                break
            if word == "+":
                header = False
                if index + 2 < len(words) and words[index + 1] == "USE":
                    net[1] = words[index + 2]
                index += 2
                continue
            if header:
                if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    fail(f"{path} line {number}: unparsed connection in net {net[0]}: {stripped[:120]}")
                owner, pin = words[index + 1], words[index + 2]
                if owner == "*":
                    fail(f"{path} line {number}: wildcard connection in net {net[0]}")
                net[2].append((unescape(owner), unescape(pin)))
                index += 4
                continue
            index += 1
    fail(f"{path}: NETS has no END")


# Power table

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    power = {}
    name = os.path.basename(path)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{name} line 1: header {header}, expected {POWER_HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{name} line {number}: {len(fields)} fields, 6 expected (cut short?)")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{name} line {number}: not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{name} line {number}: not a finite number: {line.strip()[:120]}")
            if abs(total - internal - switching - leakage) > 1e-5 * abs(total) + 1e-15:
                fail(f"{name} line {number}: total is not internal + switching + leakage")
            if fields[0] in power:
                fail(f"{name} line {number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], internal + switching, leakage)
    if not power:
        fail(f"{name} has no instances")
    return power


def read_macro_estimates(path):
    if not os.path.isfile(path):
        fail(f"no limits file {path}")
    with open(path, "rb") as limits:
        data = tomllib.load(limits)
    estimates = data.get("power", {}).get("macro_mw")
    if not estimates:
        fail(f"{path} has no [power.macro_mw]")
    return {name: float(value) for name, value in estimates.items()}


def check_power(design, power):
    missing = [name for name in design.names if name not in power]
    if missing:
        fail(f"{len(missing)} DEF instances are not in the power table, first {missing[0]}")
    extra = sorted(name for name in power if name not in design.index)
    if extra:
        fail(f"{len(extra)} power table instances are not in the DEF, first {extra[0]}")
    for node, name in enumerate(design.names):
        if power[name][0] != design.masters[node]:
            fail(f"{name} is {design.masters[node]} in the DEF and {power[name][0]} in the power table")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


# Connectivity

class Design:
    def __init__(self, components, ports, nets, views):
        self.names = [name for name, _, _ in components]
        self.masters = [master for _, master, _ in components]
        self.sources = [source for _, _, source in components]
        self.index = {}
        for number, name in enumerate(self.names):
            if name in self.index:
                fail(f"component {name} appears twice in the DEF")
            self.index[name] = number
        for master in set(self.masters):
            if master not in views:
                example = self.names[self.masters.index(master)]
                fail(f"master {master} of {example} has no LEF view")
        self.views = views
        self.kinds = [family(master) for master in self.masters]
        for number, master in enumerate(self.masters):
            if views[master]["class"].startswith("BLOCK"):
                self.kinds[number] = "macro"
        self.count = len(self.names)

        # Ports follow the instances as nodes
        self.port_names = sorted(ports)
        self.port_index = {name: self.count + number for number, name in enumerate(self.port_names)}
        self.port_direction = {self.port_index[name]: ports[name][0] for name in ports}

        self.net_names = []
        self.net_use = []
        self.net_driver = []
        self.net_loads = []
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.undriven = []
        for number, (name, use, connections) in enumerate(nets):
            driver = None
            loads = []
            for owner, pin in connections:
                if owner == "PIN":
                    node = self.port_index.get(pin)
                    if node is None:
                        fail(f"net {name} connects port {pin}, which PINS lacks")
                    drives = self.port_direction[node] == "INPUT"
                else:
                    node = self.index.get(owner)
                    if node is None:
                        fail(f"net {name} connects {owner}, which COMPONENTS lacks")
                    pins = views[self.masters[node]]["pins"]
                    if pin not in pins:
                        fail(f"net {name}: {self.masters[node]} has no pin {pin} ({owner})")
                    drives = pins[pin] == "OUTPUT"
                if drives:
                    if driver is not None:
                        fail(f"net {name} has two drivers")
                    driver = (node, pin)
                else:
                    loads.append((node, pin))
            self.net_names.append(name)
            self.net_use.append(use)
            self.net_driver.append(driver)
            self.net_loads.append(loads)
            if driver is None:
                if loads:
                    self.undriven.append(name)
            elif driver[0] < self.count:
                self.outputs[driver[0]].append(number)
            for node, pin in loads:
                if node < self.count:
                    self.inputs[node].append((number, pin))

        # Clock tree: clock gates, cells that drive only clock nets and dummy clock loads
        self.clock = set()
        self.partly_clock = []
        for node in range(self.count):
            uses = {self.net_use[net] for net in self.outputs.get(node, [])}
            uses_in = {self.net_use[net] for net, _ in self.inputs.get(node, [])}
            dummy = not uses and uses_in == {"CLOCK"} and self.kinds[node] not in ("register", "macro")
            if self.kinds[node] == "clock gate" or uses == {"CLOCK"} or dummy:
                self.clock.add(node)
            elif "CLOCK" in uses:
                self.partly_clock.append(self.names[node])
        self.transparent = [kind == "buffer" and node not in self.clock
                            for node, kind in enumerate(self.kinds)]
        self.real_load_memo = {}
        self.real_driver_memo = {}

    def is_port(self, node):
        return node >= self.count

    def node_name(self, node):
        return self.port_names[node - self.count] if self.is_port(node) else self.names[node]

    def real_loads(self, net):
        # Loads of a net seen through buffers and inverters
        memo = self.real_load_memo
        if net in memo:
            if memo[net] is None:
                fail(f"buffer loop through net {self.net_names[net]}")
            return memo[net]
        memo[net] = None
        found = []
        for node, pin in self.net_loads[net]:
            if node < self.count and self.transparent[node]:
                for out_net in self.outputs.get(node, []):
                    found.extend(self.real_loads(out_net))
            else:
                found.append((node, pin))
        memo[net] = tuple(found)
        return memo[net]

    def real_driver(self, net):
        # Driver of a net seen back through buffers and inverters
        memo = self.real_driver_memo
        if net in memo:
            if memo[net] == "busy":
                fail(f"buffer loop through net {self.net_names[net]}")
            return memo[net]
        memo[net] = "busy"
        driver = self.net_driver[net]
        if driver is not None and driver[0] < self.count and self.transparent[driver[0]]:
            inputs = self.inputs.get(driver[0], [])
            driver = self.real_driver(inputs[0][0]) if inputs else None
        memo[net] = driver
        return driver


# Units

def unit_of_name(name):
    lane = LANE_NAME.match(name)
    if lane:
        return f"lane {lane.group(1)} " + ("math" if lane.group(2) else "rest")
    top = name.split(".")[0]
    return TOP_UNITS.get(top, top)


def unit_order(units):
    lanes = sorted((unit for unit in units if unit.startswith("lane ")),
                   key=lambda unit: (int(unit.split()[1]), unit))
    named = [unit for unit in FIXED_ORDER if unit in units]
    others = sorted(unit for unit in units if unit not in lanes and unit not in named
                    and unit not in (GLUE, CLOCK, SPARES, UNASSIGNED))
    tail = [unit for unit in (GLUE, CLOCK, SPARES, UNASSIGNED) if unit in units]
    return lanes + named + others + tail


def assign_units(design):
    count = design.count
    label = {}
    for node in range(count):
        kind = design.kinds[node]
        if kind == "physical":
            continue
        if design.names[node].startswith("spare_g"):
            label[node] = SPARES
        elif node in design.clock:
            label[node] = CLOCK
        elif "." in design.names[node]:
            label[node] = unit_of_name(design.names[node])
    for node in design.port_index.values():
        label[node] = GLUE
    rank = {unit: number for number, unit in enumerate(unit_order(set(label.values()) | {UNASSIGNED}))}

    def vote(units):
        tally = collections.Counter(units)
        return min(tally, key=lambda unit: (-tally[unit], rank.get(unit, len(rank)), unit))

    # Clock gates stay out of the vote, so their enable logic joins its own unit
    def voters(nodes):
        return [label[node] for node in nodes if node in label and label[node] != CLOCK]

    def loads_of(node):
        found = []
        for net in design.outputs.get(node, []):
            found.extend(design.real_loads(net))
        return found

    def drivers_of(node):
        found = []
        for net, _ in design.inputs.get(node, []):
            if design.net_use[net] == "CLOCK":
                continue
            driver = design.real_driver(net)
            if driver is not None:
                found.append(driver[0])
        return found

    logic = [node for node in range(count)
             if design.kinds[node] != "physical" and node not in label and not design.transparent[node]]

    # Label logic back from the named cells, one level at a time
    frontier = set()
    for node in label:
        if node < count:
            frontier.update(driver for driver in drivers_of(node)
                            if driver < count and driver not in label and not design.transparent[driver])
    frontier.update(node for node in logic if voters(load for load, _ in loads_of(node)))
    by_loads = 0
    while frontier:
        level = {}
        for node in frontier:
            units = voters(load for load, _ in loads_of(node))
            if units:
                level[node] = vote(units)
        label.update(level)
        by_loads += len(level)
        frontier = set()
        for node in level:
            frontier.update(driver for driver in drivers_of(node)
                            if driver < count and driver not in label and not design.transparent[driver])

    # Label what feeds no labelled cell from its drivers
    by_drivers = 0
    pending = [node for node in logic if node not in label]
    while pending:
        level = {}
        for node in pending:
            units = voters(drivers_of(node))
            if units:
                level[node] = vote(units)
        if not level:
            break
        label.update(level)
        by_drivers += len(level)
        pending = [node for node in pending if node not in label]
    for node in pending:
        label[node] = UNASSIGNED

    # Buffers and inverters take the unit of their real loads
    for node in range(count):
        if not design.transparent[node]:
            continue
        units = voters(load for load, _ in loads_of(node)) or voters(drivers_of(node))
        label[node] = vote(units) if units else UNASSIGNED
    return label, by_loads, by_drivers, len(pending)


# Layout-added buffers

def added_key(design, node):
    name = design.names[node]
    if design.kinds[node] == "physical":
        return None
    if "." in name:
        return "named, SOURCE TIMING" if design.sources[node] == "TIMING" else None
    if SYNTH_NAME.match(name):
        return None
    match = ADDED_KEY.match(name)
    return match.group(0) if match else name


def port_bus(name):
    return name.split("[")[0]


def commonest(units):
    tally = collections.Counter(units)
    return min(tally, key=lambda unit: (-tally[unit], unit))


def classify(design, label, node):
    inputs = design.inputs.get(node, [])
    driver = design.real_driver(inputs[0][0]) if inputs else None
    loads = []
    for net in design.outputs.get(node, []):
        loads.extend(design.real_loads(net))
    if driver is None and not loads:
        return "no driver or load", "-", driver, loads

    def kind(load):
        return design.kinds[load] if load < design.count else "port"

    driver_node = driver[0] if driver else None
    driver_port = design.port_names[driver_node - design.count] if driver and design.is_port(driver_node) else None
    if driver_port == "scan_en" or any(pin == "SE" and kind(load) in ("register", "clock gate")
                                      for load, pin in loads):
        return "scan enable", "scan_en", driver, loads
    gates = sorted({label[load] for load, pin in loads if kind(load) == "clock gate" and pin == "ENA"})
    if gates:
        return "clock-gate enable", ", ".join(gates), driver, loads
    load_units = [label.get(load, UNASSIGNED) for load, _ in loads]
    main_load = commonest(load_units) if loads else "-"
    if driver_port == "core_rst_n" or (driver and label.get(driver_node) == "reset tree"):
        return "reset", f"to {main_load}", driver, loads
    if loads and all(pin == "SI" and kind(load) == "register" for load, pin in loads):
        source = "scan_in port" if driver_port else (kind(driver_node) if driver else "no driver")
        return "scan hop", f"from {source}", driver, loads
    sram = sorted({SRAM_PINS.get(port_bus(pin), port_bus(pin)) for load, pin in loads if kind(load) == "macro"})
    if sram:
        return "macro input", ", ".join(sram), driver, loads
    if driver and kind(driver_node) == "macro":
        return "macro output", f"{label[driver_node]} {port_bus(driver[1])}", driver, loads
    if driver_port:
        return "input port", port_bus(driver_port), driver, loads
    out_ports = sorted({port_bus(design.port_names[load - design.count]) for load, _ in loads if kind(load) == "port"})
    if out_ports:
        return "output port", ", ".join(out_ports), driver, loads
    driver_unit = label.get(driver_node, UNASSIGNED) if driver else UNASSIGNED
    units = set(load_units) | {driver_unit}
    if len(units) == 1:
        if driver_unit.startswith("lane "):
            return "lane-internal", driver_unit, driver, loads
        return "unit-internal", driver_unit, driver, loads
    lanes = {unit.split()[1] if unit.startswith("lane ") else None for unit in units}
    if len(lanes) == 1 and None not in lanes:
        return "lane-internal", f"lane {lanes.pop()} math and rest", driver, loads
    other = commonest(unit for unit in load_units if unit != driver_unit)
    return "cross-unit", f"{driver_unit} to {other}", driver, loads


# Report

def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for column, value in enumerate(values):
            if column and re.match(r"^-?[\d.,]+$", value):
                parts.append(value.rjust(widths[column]))
            else:
                parts.append(value.ljust(widths[column]))
        return "  ".join(parts).rstrip()

    text = [rule, line(headers), rule]
    text.extend(line(row) for row in cells)
    text.append(rule)
    return "\n".join(text)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def um2(value):
    return f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--power", help="per-instance power table of the sign-off")
    parser.add_argument("--no-power", action="store_true",
                        help="read no power table and print only the figures that need none")
    parser.add_argument("--csv", help="CSV file to write")
    parser.add_argument("--limits", help="limits TOML whose [power.macro_mw] the sign-off adds to macro power")
    parser.add_argument("--top", type=int, default=10, help="nets listed by added buffers (10)")
    args = parser.parse_args()
    if args.no_power and (args.power or args.limits):
        parser.error("--power and --limits do not go with --no-power")
    if not args.no_power and not args.power:
        parser.error("the following arguments are required: --power")
    started = time.monotonic()

    try:
        report, records = measure(args)
    except MeasureError as error:
        print(f"measure_units: FAIL: {error}", file=sys.stderr)
        say(f"stopped after {time.monotonic() - started:.1f} s")
        return 1
    sys.stdout.write(report)
    if args.csv:
        temporary = args.csv + ".tmp"
        with open(temporary, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["section", "row", "column", "value"])
            writer.writerows(records)
        os.replace(temporary, args.csv)
        say(f"wrote {args.csv}")
    say(f"done in {time.monotonic() - started:.1f} s")
    return 0


def measure(args):
    with_power = not args.no_power
    for path in [args.def_file] + ([args.power] if with_power else []) + args.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Read the inputs
    views = read_lefs(args.lef)
    say(f"read {len(views)} LEF views from {len(args.lef)} files")
    if with_power:
        power = read_power(args.power)
        say(f"read {len(power)} instances from {args.power}")
    else:
        say("power table not read (--no-power)")
    components, ports, nets = read_def(args.def_file)
    say(f"read {len(components)} components, {len(ports)} pins and {len(nets)} nets from {args.def_file}")
    estimates = read_macro_estimates(args.limits) if args.limits else None

    design = Design(components, ports, nets, views)
    if with_power:
        check_power(design, power)

    # Charge every cell to a unit
    label, by_loads, by_drivers, unassigned = assign_units(design)
    say(f"units: {by_loads} logic cells by their loads, {by_drivers} by their drivers, {unassigned} unassigned")

    count = design.count
    area = [views[master]["size"][0] * views[master]["size"][1] for master in design.masters]
    # No power lists without the table, so that a power figure cannot slip through as zero
    dynamic = [power[name][1] for name in design.names] if with_power else None
    leakage = [power[name][2] for name in design.names] if with_power else None
    standard = [node for node in range(count) if design.kinds[node] not in ("physical", "macro")]
    macros = [node for node in range(count) if design.kinds[node] == "macro"]
    physical = [node for node in range(count) if design.kinds[node] == "physical"]
    keys = {node: added_key(design, node) for node in standard}

    def power_class(node):
        if node in design.clock:
            return "clock tree"
        return "registers" if design.kinds[node] == "register" else "combinational"

    records = []
    out = []

    def record(section, row, column, value):
        if isinstance(value, float):
            value = f"{value * 1e3:.6f}" if column.endswith("mW") else f"{value:.4f}"
        records.append((section, row, column, value))
    title = "Area and power by unit" if with_power else "Area and added buffers by unit"
    out += [title, "=" * len(title), ""]
    out.append("Inputs, read by scripts/measure_units.py:")
    out.append("")
    for role, path in [("DEF", args.def_file)] + ([("power table", args.power)] if with_power else []) + \
            [("LEF", path) for path in args.lef] + ([("limits", args.limits)] if args.limits else []):
        out.append(f"- {role}: ``{path}`` (sha256 {sha256(path)})")
    if not with_power:
        out.append("- power table: not read (--no-power), so no power figures follow")
    out.append("")

    # Units
    units = unit_order(set(label[node] for node in standard + macros))
    table = collections.OrderedDict((unit, collections.defaultdict(list)) for unit in units)
    for node in standard:
        table[label[node]]["standard"].append(node)
    for node in macros:
        table[label[node]]["macro"].append(node)
    rows = []
    if with_power:
        headers = ["unit", "cells", "added", "area um2", "registers", "clock mW", "registers mW",
                   "comb. mW", "leakage mW", "total mW", "macros", "macro mW"]
    else:
        headers = ["unit", "cells", "added", "area um2", "registers", "macros"]

    def sums(nodes):
        groups = collections.defaultdict(list)
        for node in nodes:
            groups[power_class(node)].append(dynamic[node])
        return [math.fsum(groups[name]) for name in ("clock tree", "registers", "combinational")] + \
            [math.fsum(leakage[node] for node in nodes)]

    def unit_row(unit, nodes, macro_nodes):
        if not with_power:
            values = [len(nodes), sum(1 for node in nodes if keys[node]),
                      math.fsum(area[node] for node in nodes),
                      sum(1 for node in nodes if design.kinds[node] == "register"), len(macro_nodes)]
            for column, value in zip(headers[1:], values):
                record("units", unit, column, value)
            return [unit, values[0], values[1], um2(values[2]), values[3], values[4]]
        clock, registers, combinational, leak = sums(nodes)
        values = [len(nodes), sum(1 for node in nodes if keys[node]),
                  math.fsum(area[node] for node in nodes),
                  sum(1 for node in nodes if design.kinds[node] == "register"),
                  clock, registers, combinational, leak, clock + registers + combinational + leak,
                  len(macro_nodes), math.fsum(dynamic[node] + leakage[node] for node in macro_nodes)]
        for column, value in zip(headers[1:], values):
            record("units", unit, column, value)
        return [unit, values[0], values[1], um2(values[2]), values[3]] + [mw(value) for value in values[4:9]] + \
            [values[9], mw(values[10])]

    for unit, groups in table.items():
        rows.append(unit_row(unit, groups["standard"], groups["macro"]))
    rows.append(unit_row("total", standard, macros))
    physical_kinds = collections.Counter(re.match(r"[A-Z]+", design.masters[node]).group(0) for node in physical)
    out += ["Units", "-----", ""]
    out.append(f"Cells and area are those of the {len(standard)} standard cells, which include the clock tree, "
               f"tie cells and every buffer that the layout added. The {len(macros)} macros and the "
               f"{len(physical)} physical-only cells ({', '.join(sorted(physical_kinds))}) are not counted in "
               f"them. Area is the LEF SIZE of each cell. Added cells are those of the layout-added prefixes below.")
    out.append("")
    if with_power:
        out.append("Power is in mW from the power table. Clock is the internal and switching power of the clock "
                   "tree cells (clock gates and the buffers that drive only clock nets), registers that of the "
                   "DFF, SDF and latch cells, and comb. that of every other standard cell. Leakage is that of "
                   "every standard cell. Macro power is apart and includes its leakage.")
        out.append("")
    out.append(rst_table(headers, rows))
    out.append("")

    # Clock tree by gate
    domain_memo = {}

    def domain(node):
        if node in domain_memo:
            return domain_memo[node]
        domain_memo[node] = "loop"
        if design.kinds[node] == "clock gate":
            result = design.names[node]
        else:
            result = "core_clk, ungated"
            for net, _ in design.inputs.get(node, []):
                driver = design.net_driver[net]
                if driver and driver[0] < count and driver[0] in design.clock:
                    result = domain(driver[0])
        domain_memo[node] = result
        return result

    domains = collections.defaultdict(list)
    sinks = collections.Counter()
    for node in sorted(design.clock):
        domains[domain(node)].append(node)
        for net in design.outputs.get(node, []):
            sinks[domain(node)] += sum(1 for load, _ in design.net_loads[net]
                                       if load >= count or load not in design.clock)
    rows = []
    for name in sorted(domains, key=lambda key: (key != "core_clk, ungated", key)):
        nodes = domains[name]
        values = [len(nodes), math.fsum(area[node] for node in nodes), sinks[name]]
        row = [name, values[0], um2(values[1]), values[2]]
        if with_power:
            values += [math.fsum(dynamic[node] for node in nodes), math.fsum(leakage[node] for node in nodes)]
            row += [mw(values[3]), mw(values[4])]
        rows.append(row)
        for column, value in zip(["cells", "area um2", "sinks", "dynamic mW", "leakage mW"], values):
            record("clock tree", name, column, value)
    out += ["Clock tree by gate", "------------------", ""]
    out.append("Each clock buffer is listed under the nearest clock gate above it, and a gate under its own "
               "gated clock. Sinks are the pins of other cells that the group's nets reach.")
    out.append("")
    out.append(rst_table(["clock", "cells", "area um2", "sinks"] +
                         (["dynamic mW", "leakage mW"] if with_power else []), rows))
    out.append("")

    # Clock tree by level and by role
    level_memo = {}

    def level(node):
        # Clock cells from the clock pin down to this one, this one included
        if node in level_memo:
            if level_memo[node] is None:
                fail(f"clock loop through {design.names[node]}")
            return level_memo[node]
        level_memo[node] = None
        above = [design.net_driver[net][0] for net, _ in design.inputs.get(node, [])
                 if design.net_driver[net] and design.net_driver[net][0] < count
                 and design.net_driver[net][0] in design.clock]
        level_memo[node] = 1 + max((level(driver) for driver in above), default=0)
        return level_memo[node]

    def role(node):
        name = design.names[node]
        if design.kinds[node] == "clock gate":
            if "." in name:
                return "unit gate"
            return "bank gate copy" if "_copy" in name else "bank gate"
        for prefix, text in (("clkbuf_trunk_", "trunk"), ("clkbuf_cluster_", "cluster"),
                             ("clkbuf_leaf_", "leaf"), ("clkbuf_delay_", "delay"), ("clkbuf_macro", "macro feed")):
            if name.startswith(prefix):
                return text
        return "other clock buffer"

    def group_rows(section, keyed, key_name):
        rows = []
        for key in sorted(keyed):
            nodes = keyed[key]
            masters = collections.Counter(master_base(design.masters[node]) for node in nodes)
            common = ", ".join(f"{master} {number}" for master, number in
                               sorted(masters.items(), key=lambda item: (-item[1], item[0]))[:3])
            loads = sum(1 for node in nodes for net in design.outputs.get(node, []) for _ in design.net_loads[net])
            values = [len(nodes), math.fsum(area[node] for node in nodes), loads]
            row = [key if isinstance(key, str) else str(key), values[0], um2(values[1]), values[2]]
            if with_power:
                values += [math.fsum(dynamic[node] for node in nodes), math.fsum(leakage[node] for node in nodes)]
                row += [mw(values[3]), mw(values[4])]
            rows.append(row + [common])
            for column, value in zip(["cells", "area um2", "load pins", "dynamic mW", "leakage mW"], values):
                record(section, key, column, value)
        return rst_table([key_name, "cells", "area um2", "load pins"] +
                         (["dynamic mW", "leakage mW"] if with_power else []) + ["masters"], rows)

    by_level = collections.defaultdict(list)
    by_role = collections.defaultdict(list)
    for node in design.clock:
        by_level[level(node)].append(node)
        by_role[role(node)].append(node)
    out += ["Clock tree by level", "-------------------", ""]
    out.append("A clock cell's level is the number of clock cells from the clock pin down to it, itself "
               "included, along its deepest clock input. Load pins are the pins on the nets that the cells "
               "drive; the dynamic power of a cell includes the switching of its output nets.")
    out.append("")
    out.append(group_rows("clock level", by_level, "level"))
    out.append("")
    out += ["Clock tree by role", "------------------", ""]
    out.append("Roles by the clock stage's names: clkbuf_trunk_* (feeders, centre buffers, spines and taps), "
               "clkbuf_cluster_*, clkbuf_leaf_*, clkbuf_delay_* and clkbuf_macro*. Clock gates are unit gates "
               "(hierarchical names), bank gates of synthesis (clockgate$_N) and their copies (_copyN). Any other "
               "clock cell, such as the tree builder's, is an other clock buffer.")
    out.append("")
    out.append(group_rows("clock role", by_role, "role"))
    out.append("")

    # Layout-added cells
    added = collections.defaultdict(list)
    for node in standard:
        if keys[node]:
            added[keys[node]].append(node)
    rows = []
    for key in sorted(added, key=lambda key: (-len(added[key]), key)):
        nodes = added[key]
        masters = collections.Counter(master_base(design.masters[node]) for node in nodes)
        common = ", ".join(f"{master} {number}" for master, number in
                           sorted(masters.items(), key=lambda item: (-item[1], item[0]))[:3])
        values = [len(nodes), math.fsum(area[node] for node in nodes),
                  sum(1 for node in nodes if design.sources[node] == "TIMING"),
                  sum(1 for node in nodes if threshold(design.masters[node]) == "SLVT")]
        row = [key + ("" if key.startswith("named") else "*"), values[0], um2(values[1]), values[2], values[3]]
        if with_power:
            values.append(math.fsum(dynamic[node] + leakage[node] for node in nodes))
            row.append(mw(values[4]))
        rows.append(row + [common])
        for column, value in zip(["cells", "area um2", "SOURCE TIMING", "SLVT", "power mW"], values):
            record("added cells", key, column, value)
    out += ["Layout-added cells", "------------------", ""]
    out.append("Cells by name prefix as the DEF holds them, with the DEF's SOURCE TIMING mark and the "
               "commonest masters.")
    out.append("")
    out.append(rst_table(["prefix", "cells", "area um2", "SOURCE TIMING", "SLVT"] +
                         (["power mW"] if with_power else []) + ["masters"], rows))
    out.append("")

    # Classes of the added buffers
    buffer_keys = sorted(key for key in added if not key.startswith(("clkbuf", "remap", "named", "spare_g")))
    traced = []
    not_buffers = []
    for key in buffer_keys:
        for node in added[key]:
            if node in design.clock:
                continue
            if design.kinds[node] != "buffer":
                not_buffers.append(node)
                continue
            path_class, detail, driver, loads = classify(design, label, node)
            traced.append((node, key, path_class, detail, driver, loads))
    say(f"traced {len(traced)} layout-added buffers")
    prefix_columns = [key for key in buffer_keys if key in ("rebuffer", "hold", "load_slew")]
    port_keys = [key for key in buffer_keys if key not in prefix_columns]
    groups = collections.defaultdict(list)
    for item in traced:
        groups[(item[2], item[3])].append(item)
    rows = []
    for path_class, detail in sorted(groups, key=lambda key: (CLASS_ORDER.index(key[0]), -len(groups[key]), key[1])):
        items = groups[(path_class, detail)]
        values = [len(items), math.fsum(area[item[0]] for item in items)]
        values += [sum(1 for item in items if item[1] == key) for key in prefix_columns]
        values.append(sum(1 for item in items if item[1] in port_keys))
        values.append(sum(1 for item in items if threshold(design.masters[item[0]]) == "SLVT"))
        if with_power:
            values.append(math.fsum(dynamic[item[0]] + leakage[item[0]] for item in items))
            rows.append([path_class, detail, values[0], um2(values[1])] + values[2:-1] + [mw(values[-1])])
        else:
            rows.append([path_class, detail, values[0], um2(values[1])] + values[2:])
        names = ["cells", "area um2"] + prefix_columns + ["port buffers", "SLVT", "power mW"]
        for column, value in zip(names, values):
            record("buffer classes", f"{path_class}: {detail}", column, value)
    class_totals = collections.defaultdict(list)
    for item in traced:
        class_totals[item[2]].append(item)
    summary_rows = []
    for path_class in CLASS_ORDER:
        items = class_totals.get(path_class, [])
        if not items:
            continue
        values = [len(items), math.fsum(area[item[0]] for item in items)]
        values += [sum(1 for item in items if item[1] == key) for key in prefix_columns]
        values.append(sum(1 for item in items if item[1] in port_keys))
        summary_rows.append([path_class, values[0], um2(values[1])] + values[2:])
    values = [len(traced), math.fsum(area[item[0]] for item in traced)]
    values += [sum(1 for item in traced if item[1] == key) for key in prefix_columns]
    values.append(sum(1 for item in traced if item[1] in port_keys))
    summary_rows.append(["total", values[0], um2(values[1])] + values[2:])
    out += ["Added buffers by path class", "---------------------------", ""]
    out.append(f"Buffers and inverters of the prefixes {', '.join(key + '*' for key in buffer_keys)}, "
               f"traced through every buffer and inverter to the real driver and loads. "
               f"Port buffers are {', '.join(key + '*' for key in port_keys)}.")
    out.append("")
    out.append(rst_table(["class", "cells", "area um2"] + prefix_columns + ["port buffers"], summary_rows))
    out.append("")
    out.append(rst_table(["class", "detail", "cells", "area um2"] + prefix_columns +
                         ["port buffers", "SLVT"] + (["power mW"] if with_power else []), rows))
    out.append("")

    # Master families of the added buffers
    families = collections.defaultdict(list)
    for item in traced:
        families[(master_base(design.masters[item[0]]), threshold(design.masters[item[0]]))].append(item)

    def family_key(key):
        base = key[0]
        match = re.match(r"^([A-Z]+?)(\d*)", base.replace("CKINVDC", "CKINV"))
        return (match.group(1), int(match.group(2) or 0), base, key[1])

    rows = []
    for key in sorted(families, key=family_key):
        items = families[key]
        values = [len(items), math.fsum(area[item[0]] for item in items)]
        values += [sum(1 for item in items if item[1] == prefix) for prefix in prefix_columns]
        values.append(sum(1 for item in items if item[1] in port_keys))
        rows.append([key[0], key[1], values[0], um2(values[1])] + values[2:])
        for column, value in zip(["cells", "area um2"] + prefix_columns + ["port buffers"], values):
            record("buffer masters", f"{key[0]} {key[1]}", column, value)
    out += ["Added buffers by master", "-----------------------", ""]
    out.append(rst_table(["master", "Vt", "cells", "area um2"] + prefix_columns + ["port buffers"], rows))
    out.append("")

    # Nets with the most added buffers
    by_driver = collections.defaultdict(list)
    for item in traced:
        if item[4] is not None:
            by_driver[item[4]].append(item)
    ranked = sorted(by_driver, key=lambda driver: (-len(by_driver[driver]), design.node_name(driver[0]), driver[1]))
    rows = []
    for rank, driver in enumerate(ranked[:args.top], 1):
        items = by_driver[driver]
        node, pin = driver
        where = f"port {design.node_name(node)}" if design.is_port(node) else f"{design.node_name(node)}/{pin}"
        master = "port" if design.is_port(node) else master_base(design.masters[node])
        loads = set()
        for item in items:
            loads.update(item[5])
        classes = collections.Counter(item[2] for item in items)
        main = ", ".join(f"{name} {number}" for name, number in
                         sorted(classes.items(), key=lambda entry: (-entry[1], entry[0]))[:2])
        values = [len(items), math.fsum(area[item[0]] for item in items), len(loads)]
        rows.append([rank, where, master, label.get(node, GLUE), values[0], um2(values[1]), values[2], main])
        for column, value in zip(["buffers", "area um2", "real loads"], values):
            record("nets", where, column, value)
    out += ["Nets with the most added buffers", "--------------------------------", ""]
    out.append("Nets are named by their real driver. Real loads are the pins that the driver's added "
               "buffers reach.")
    out.append("")
    out.append(rst_table(["rank", "real driver", "master", "unit", "buffers", "area um2", "real loads", "classes"],
                         rows))
    out.append("")

    # Totals
    summary = [
        ("placed cells (DEF components)", count),
        ("physical-only cells, not counted", ", ".join(f"{kind} {number}" for kind, number in
                                                      sorted(physical_kinds.items()))),
        ("physical-only area um2, not counted", um2(math.fsum(area[node] for node in physical))),
        ("macros", len(macros)),
        ("macro area um2", um2(math.fsum(area[node] for node in macros))),
        ("standard cells (cells of logic)", len(standard)),
        ("of which from synthesis", sum(1 for node in standard if not keys[node])),
        ("of which layout-added", sum(1 for node in standard if keys[node])),
        ("standard-cell area um2", um2(math.fsum(area[node] for node in standard))),
        ("registers", sum(1 for node in standard if design.kinds[node] == "register")),
        ("clock tree cells", len(design.clock)),
    ]
    if with_power:
        clock, registers, combinational, leak = sums(standard)
        macro_total = math.fsum(dynamic[node] + leakage[node] for node in macros)
        macro_leakage = math.fsum(leakage[node] for node in macros)
        class_leakage = collections.defaultdict(list)
        for node in standard:
            class_leakage[power_class(node)].append(leakage[node])
        leak_by = {name: math.fsum(values) for name, values in class_leakage.items()}
        physical_power = math.fsum(dynamic[node] + leakage[node] for node in physical)
        summary += [
            ("clock tree dynamic mW", mw(clock)),
            ("registers dynamic mW", mw(registers)),
            ("combinational dynamic mW", mw(combinational)),
            ("standard-cell leakage mW", mw(leak)),
            ("standard cells total mW", mw(clock + registers + combinational + leak)),
            ("macros total mW (power table)", mw(macro_total)),
            ("physical-only cells mW", mw(physical_power)),
            ("table total mW", mw(clock + registers + combinational + leak + macro_total + physical_power)),
        ]
    for key in sorted(added, key=lambda key: (-len(added[key]), key)):
        summary.append((f"added {key}" + ("" if key.startswith("named") else "*"), len(added[key])))
    out += ["Totals", "------", ""]
    out.append(rst_table(["figure", "value"], summary))
    out.append("")
    for name, value in summary:
        record("totals", name, "value", value)

    # Classes as the sign-off groups them
    if with_power:
        signoff = [
            ("clock (clock tree, leakage included)", clock + leak_by.get("clock tree", 0.0)),
            ("sequential (registers, leakage included)", registers + leak_by.get("registers", 0.0)),
            ("combinational (leakage included)", combinational + leak_by.get("combinational", 0.0)),
            ("macro, power table", macro_total),
            ("leakage, standard cells and macros", leak + macro_leakage),
        ]
        if estimates is not None:
            macro_masters = collections.Counter(design.masters[node] for node in macros)
            lacking = sorted(master for master in macro_masters if master not in estimates)
            if lacking:
                fail(f"{args.limits} gives no macro_mw for {', '.join(lacking)}")
            extra_mw = math.fsum(estimates[master] * number for master, number in macro_masters.items())
            signoff.append(("macro, full-rate estimate from limits", extra_mw * 1e-3))
            signoff.append(("macro, table plus estimate", macro_total + extra_mw * 1e-3))
            signoff.append(("total, table plus estimate", clock + registers + combinational + leak +
                            macro_total + physical_power + extra_mw * 1e-3))
        else:
            signoff.append(("macro, full-rate estimate", "not read (no --limits)"))
        out += ["Sign-off classes", "----------------", ""]
        out.append("The same power grouped as the sign-off report groups it, in mW.")
        out.append("")
        rows = [(name, mw(value) if isinstance(value, float) else value) for name, value in signoff]
        out.append(rst_table(["class", "mW"], rows))
        out.append("")
        for name, value in signoff:
            record("sign-off classes", name, "mW", value)

    # Odd findings
    notes = []
    if design.partly_clock:
        notes.append(f"{len(design.partly_clock)} cells drive clock and other nets and are not clock tree, "
                     f"first {design.partly_clock[0]}")
    if design.undriven:
        notes.append(f"{len(design.undriven)} nets have loads and no driver, first {design.undriven[0]}")
    if unassigned:
        notes.append(f"{unassigned} logic cells reach no named cell either way and are unassigned")
    if not_buffers:
        notes.append(f"{len(not_buffers)} cells of the buffer prefixes are not buffers, first "
                     f"{design.names[not_buffers[0]]} ({design.masters[not_buffers[0]]})")
    unknown = sum(1 for item in traced if item[2] == "no driver or load")
    if unknown:
        notes.append(f"{unknown} added buffers have neither a real driver nor a load")
    out += ["Notes", "-----", ""]
    out += [f"- {note}" for note in notes] if notes else ["- none"]
    out.append("")
    for number, note in enumerate(notes, 1):
        record("notes", number, "text", note)
    return "\n".join(out) + "\n", records


if __name__ == "__main__":
    sys.exit(main())
