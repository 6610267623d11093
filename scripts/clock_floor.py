#!/usr/bin/env python3
# Clock insertion floor

import argparse
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

REPEATERS = ["BUFx8_ASAP7_75t_L", "BUFx12_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L",
             "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"]
LEAF_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
                "BUFx12_ASAP7_75t_L"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SINK_HEADER = ["pin", "kind", "x_um", "y_um", "arrival_ps", "level", "gate"]
SINK_KINDS = {"register", "macro", "unit_gate", "bank_gate", "buffer"}
EDGES = ("rise", "fall")
LADDER_SECTIONS = 20


class FloorError(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise FloorError(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Liberty reader

TOKEN = re.compile(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_body(tokens, position, group, source):
    while position < len(tokens):
        token = tokens[position]
        if token == "\n":
            position += 1
            continue
        if token == "}":
            return position + 1
        if token in "{}();:,":
            raise FloorError(f"{source}: unexpected '{token}' in group {group.kind}")
        name = token
        position += 1
        if position >= len(tokens):
            raise FloorError(f"{source}: truncated after {name}")
        if tokens[position] == ":":
            end = position + 1
            # End a simple attribute at ';' or at the end of its line
            while end < len(tokens) and tokens[end] not in (";", "\n"):
                if tokens[end] in "{}":
                    raise FloorError(f"{source}: attribute {name} not ended by ';'")
                end += 1
            group.attributes[name] = " ".join(unquote(t) for t in tokens[position + 1:end])
            position = end + 1
        elif tokens[position] == "(":
            end = position + 1
            args = []
            while end < len(tokens) and tokens[end] != ")":
                if tokens[end] not in (",", "\n"):
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= len(tokens):
                raise FloorError(f"{source}: unclosed '(' after {name}")
            position = end + 1
            while position < len(tokens) and tokens[position] == "\n" and tokens[position + 1:position + 2] == ["{"]:
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                position = parse_body(tokens, position + 1, child, source)
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise FloorError(f"{source}: cannot parse statement at {name}")
    return position


def parse_liberty_text(text, source):
    group = Group("body", [])
    parse_body(TOKEN.findall(text), 0, group, source)
    return group


class Library:
    def __init__(self, path):
        self.path = path
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.text = text.replace("\\\n", " ")
        opening = re.search(r"library\s*\(([^)]*)\)\s*\{", self.text)
        first_cell = re.search(r"\bcell\s*\(", self.text)
        if not opening or not first_cell:
            raise FloorError(f"{path}: no library or cell group")
        header = parse_liberty_text(self.text[opening.end():first_cell.start()], path)
        self.name = opening.group(1).strip().strip('"')
        self.time_scale = self.unit_scale(header.value("time_unit"), "time_unit",
                                          {"1ps": 1.0, "1ns": 1000.0})
        cap = header.value("capacitive_load_unit")
        if not isinstance(cap, list) or len(cap) != 2:
            raise FloorError(f"{path}: capacitive_load_unit missing")
        self.cap_scale = float(cap[0]) * {"ff": 1.0, "pf": 1000.0}.get(cap[1].lower(), math.nan)
        if math.isnan(self.cap_scale):
            raise FloorError(f"{path}: capacitive_load_unit {cap} not handled")
        self.resistance_unit = header.value("pulling_resistance_unit")
        self.slew_low = float(header.value("slew_lower_threshold_pct_rise", 20)) / 100
        self.slew_high = float(header.value("slew_upper_threshold_pct_rise", 80)) / 100
        self.slew_derate = float(header.value("slew_derate_from_library", 1))
        self.threshold = float(header.value("input_threshold_pct_rise", 50)) / 100
        self.default_max_transition = float(header.value("default_max_transition", "nan")) * self.time_scale
        self.templates = {}
        for template in header.children("lu_table_template"):
            self.templates[template.args[0]] = template
        self.cells = {}
        self.fit = None

    def ramp_fit(self):
        if self.fit is None:
            self.fit = RampFit(self)
        return self.fit

    def unit_scale(self, unit, name, table):
        if unit is None or unit.replace(" ", "") not in table:
            raise FloorError(f"{self.path}: {name} '{unit}' not handled")
        return table[unit.replace(" ", "")]

    def units_line(self):
        return (f"time 1 ps = {1 / self.time_scale:g} lib units, cap 1 fF = {1 / self.cap_scale:g} "
                f"lib units, resistance {self.resistance_unit}, slew {self.slew_low:.0%}-"
                f"{self.slew_high:.0%} derate {self.slew_derate:g}")

    def group(self, name):
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", self.text)
        if not match:
            raise FloorError(f"cell {name} not found in {self.path}")
        depth = 1
        position = match.end()
        while depth and position < len(self.text):
            character = self.text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            raise FloorError(f"{self.path}: cell {name} not closed")
        return parse_liberty_text(self.text[match.end():position - 1], f"{self.path}:{name}")

    def cell(self, name):
        if name not in self.cells:
            self.cells[name] = Cell(self, name, self.group(name))
        return self.cells[name]

    def pin_cap(self, cell_name, pin_name):
        pins = [pin for pin in self.group(cell_name).children("pin") if pin.args[:1] == [pin_name]]
        if not pins:
            raise FloorError(f"{cell_name}: pin {pin_name} not found in {self.path}")
        caps = {}
        for edge in EDGES:
            value = pins[0].value(f"{edge}_capacitance", pins[0].value("capacitance"))
            if value is None:
                raise FloorError(f"{cell_name}: pin {pin_name} has no capacitance")
            caps[edge] = float(value) * self.cap_scale
        return caps


class Table:
    def __init__(self, library, group, where):
        template = library.templates.get(group.args[0] if group.args else "", None)
        variables = []
        if template is not None:
            variables = [template.value("variable_1"), template.value("variable_2")]
        indexes = []
        for key in ("index_1", "index_2"):
            index = group.value(key)
            if index is None and template is not None:
                index = template.value(key)
            if index is None:
                raise FloorError(f"{where}: table {group.kind} has no {key}")
            indexes.append(self.numbers(index, where))
        rows = [self.numbers([row], where) for row in group.value("values", [])]
        if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
            raise FloorError(f"{where}: table {group.kind} is not "
                             f"{len(indexes[0])} x {len(indexes[1])}")
        if variables == ["total_output_net_capacitance", "input_net_transition"]:
            indexes.reverse()
            rows = [list(column) for column in zip(*rows)]
        elif variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise FloorError(f"{where}: table {group.kind} template variables {variables}")
        self.slews = [value * library.time_scale for value in indexes[0]]
        self.loads = [value * library.cap_scale for value in indexes[1]]
        self.values = [[value * library.time_scale for value in row] for row in rows]

    @staticmethod
    def numbers(items, where):
        try:
            return [float(item) for text in items for item in text.replace(",", " ").split()]
        except ValueError:
            raise FloorError(f"{where}: table entry not a number in {items}") from None

    @staticmethod
    def bracket(axis, value):
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    def __call__(self, slew, load):
        # Extrapolate linearly past the table edges, as the timer does
        i0, i1, fi = self.bracket(self.slews, slew)
        j0, j1, fj = self.bracket(self.loads, load)
        low = self.values[i0][j0] + (self.values[i0][j1] - self.values[i0][j0]) * fj
        high = self.values[i1][j0] + (self.values[i1][j1] - self.values[i1][j0]) * fj
        return low + (high - low) * fi


class Cell:
    def __init__(self, library, name, body):
        self.library = library
        self.name = name
        pins = {pin.args[0]: pin for pin in body.children("pin")}
        outputs = [pin for pin in pins.values() if pin.value("direction") == "output"
                   and any(timing.value("related_pin") for timing in pin.children("timing"))]
        if not outputs:
            raise FloorError(f"{name}: no output pin with timing")
        self.output = outputs[0]
        arcs = [timing for timing in self.output.children("timing")
                if timing.value("timing_type", "combinational").startswith("combinational")
                and timing.value("timing_sense", "positive_unate") == "positive_unate"]
        if not arcs:
            raise FloorError(f"{name}: no positive unate arc on {self.output.args[0]}")
        self.input_name = arcs[0].value("related_pin")
        if self.input_name not in pins:
            raise FloorError(f"{name}: related pin {self.input_name} not found")
        input_pin = pins[self.input_name]
        self.output_name = self.output.args[0]
        self.max_capacitance = float(self.output.value("max_capacitance", "inf")) * library.cap_scale
        self.input_cap = {}
        for edge in EDGES:
            cap = input_pin.value(f"{edge}_capacitance", input_pin.value("capacitance"))
            if cap is None:
                raise FloorError(f"{name}: pin {self.input_name} has no capacitance")
            self.input_cap[edge] = float(cap) * library.cap_scale
        self.delay = {}
        self.transition = {}
        for edge in EDGES:
            # Prefer the arc without a when condition, which is the enabled clock path
            candidates = sorted((timing for timing in arcs if timing.value("related_pin") == self.input_name
                                 and timing.children(f"cell_{edge}")),
                                key=lambda timing: timing.value("when") is not None)
            if not candidates or not candidates[0].children(f"{edge}_transition"):
                raise FloorError(f"{name}: no cell_{edge} or {edge}_transition table")
            where = f"{library.path}:{name}"
            self.delay[edge] = Table(library, candidates[0].children(f"cell_{edge}")[0], where)
            self.transition[edge] = Table(library, candidates[0].children(f"{edge}_transition")[0], where)


# Wire and geometry inputs

def read_layer_rc(path):
    layers = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        try:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        except (KeyError, ValueError):
            raise FloorError(f"{path}: cannot parse '{line.strip()}'") from None
    if not layers:
        raise FloorError(f"{path}: no set_layer_rc -layer lines")
    return layers


def read_directions(path):
    directions = {}
    layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END":
            layer = None
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1].rstrip(";").lower()
    if not directions:
        raise FloorError(f"{path}: no layer DIRECTION found")
    return directions


def read_clock_pin(path, port):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    pins = re.search(r"^PINS\b.*?^END PINS", text, flags=re.S | re.M)
    if not units or not pins:
        raise FloorError(f"{path}: no UNITS or PINS section")
    entry = re.search(r"-\s+" + re.escape(port) + r"\s+\+\s+NET.*?;", pins.group(0), flags=re.S)
    if not entry:
        raise FloorError(f"{path}: pin {port} not in PINS")
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry.group(0))
    if not place:
        raise FloorError(f"{path}: pin {port} has no placement")
    scale = float(units.group(1))
    return float(place.group(1)) / scale, float(place.group(2)) / scale


def read_sinks(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != SINK_HEADER:
        raise FloorError(f"{path}: header is not '{' '.join(SINK_HEADER)}'")
    sinks = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SINK_HEADER) or fields[1] not in SINK_KINDS:
            raise FloorError(f"{path}:{number}: cannot parse '{line}'")
        try:
            sinks.append({"pin": fields[0], "kind": fields[1], "x": float(fields[2]),
                          "y": float(fields[3]), "arrival": float(fields[4]),
                          "level": int(fields[5]), "gate": fields[6]})
        except ValueError:
            raise FloorError(f"{path}:{number}: cannot parse '{line}'") from None
    if not sinks:
        raise FloorError(f"{path}: no sinks")
    return sinks


def read_slew_limit(sdc_path, cts_path, library):
    text = read_text(sdc_path)
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["set_max_transition"] and ("-clock_path" in words or "get_clocks" in line):
            for word in words[1:]:
                try:
                    return float(word), f"set_max_transition in {sdc_path}"
                except ValueError:
                    continue
    if cts_path:
        match = re.search(r"-max_slew\s+([0-9.]+)", read_text(cts_path))
        if match:
            return float(match.group(1)), f"not set in the SDC; CTS -max_slew of {cts_path}"
    return library.default_max_transition, "not set in the SDC; Liberty default_max_transition"


def read_driving_cell(sdc_path):
    match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)", read_text(sdc_path))
    return match.group(1) if match else None


# Stage model

def ladder_pi(resistance, capacitance, load):
    # Reduce the distributed line to the three-moment pi of its driving-point admittance
    y1 = y2 = y3 = 0.0
    section_r = resistance / LADDER_SECTIONS
    section_c = capacitance / LADDER_SECTIONS
    for index in range(LADDER_SECTIONS):
        y1 += section_c / 2 + (load if index == 0 else 0.0)
        y1, y2, y3 = (y1, y2 - section_r * y1 * y1,
                      y3 - 2 * section_r * y1 * y2 + section_r ** 2 * y1 ** 3)
        y1 += section_c / 2
    if y2 >= 0 or y3 <= 0:
        return y1, 0.0, 0.0
    far = y2 * y2 / y3
    return y1 - far, -y3 * y3 / y2 ** 3, far


def ramp_pole(ramp, tau, level):
    if tau <= 1e-9 * max(ramp, 1.0):
        return level * ramp
    low, high = 0.0, ramp + 40 * tau
    for _ in range(60):
        middle = (low + high) / 2
        if middle <= ramp:
            value = (middle - tau * (1 - math.exp(-middle / tau))) / ramp
        else:
            value = 1 - tau / ramp * math.exp(-middle / tau) * (math.exp(ramp / tau) - 1)
        low, high = (middle, high) if value < level else (low, middle)
    return (low + high) / 2


class RampFit:
    # Tabulate crossings of a unit ramp through one pole against ramp/tau once
    def __init__(self, library):
        self.levels = (library.slew_low, library.threshold, library.slew_high)
        self.ratios = [10 ** (-3 + 6 * index / 240) for index in range(241)]
        self.crossings = [[ramp_pole(ratio, 1.0, level) for level in self.levels] for ratio in self.ratios]
        self.slews = [high - low for low, _, high in self.crossings]

    def ramp(self, slew, tau):
        # Return the source ramp time and its 50% lag that give this slew behind tau
        if tau <= 1e-9:
            return slew / (self.levels[2] - self.levels[0]), 0.0
        target = slew / tau
        if target <= self.slews[0]:
            index, fraction = 0, 0.0
        elif target >= self.slews[-1]:
            ramp = slew / (self.levels[2] - self.levels[0])
            return ramp, self.levels[1] * ramp
        else:
            index = 0
            while self.slews[index + 1] < target:
                index += 1
            fraction = (target - self.slews[index]) / (self.slews[index + 1] - self.slews[index])
        ratio = self.ratios[index] + (self.ratios[index + 1] - self.ratios[index]) * fraction
        lag = self.crossings[index][1] + (self.crossings[index + 1][1] - self.crossings[index][1]) * fraction
        return ratio * tau, lag * tau


def solve3(matrix, vector):
    (a, b, c), (d, e, f), (g, h, i) = matrix
    det = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    x = vector
    return [((e * i - f * h) * x[0] - (b * i - c * h) * x[1] + (b * f - c * e) * x[2]) / det,
            (-(d * i - f * g) * x[0] + (a * i - c * g) * x[1] - (a * f - c * d) * x[2]) / det,
            ((d * h - e * g) * x[0] - (a * h - b * g) * x[1] + (a * e - b * d) * x[2]) / det]


def simulate(start, ramp, drive, near, pi_r, far, elmore, stop, levels, steps=800):
    # Step a ramp source behind the drive resistance into the pi and a one-pole load
    # by the trapezoidal rule, and return the driver and load crossings and pi charge
    if pi_r * far < 1e-6 or far < 1e-6:
        near, far, pi_r = near + far, 1e-6, 1.0
    tau = max(elmore, 1e-6)
    a = [[-(1 / drive + 1 / pi_r) / near, 1 / (pi_r * near), 0.0],
         [1 / (pi_r * far), -1 / (pi_r * far), 0.0],
         [1 / tau, 0.0, -1 / tau]]
    step = (stop - start) / steps
    left = [[(1.0 if row == column else 0.0) - step / 2 * a[row][column] for column in range(3)] for row in range(3)]
    right = [[(1.0 if row == column else 0.0) + step / 2 * a[row][column] for column in range(3)] for row in range(3)]
    inverse = [solve3(left, [1.0 if row == column else 0.0 for row in range(3)]) for column in range(3)]
    propagate = [[sum(inverse[k][row] * right[k][column] for k in range(3)) for column in range(3)] for row in range(3)]
    drive_in = [inverse[0][row] * step / 2 / (drive * near) for row in range(3)]
    state = [0.0, 0.0, 0.0]
    time = start
    source = 0.0
    driver_cross = [None] * len(levels)
    load_cross = [None] * len(levels)
    for _ in range(steps):
        following = min(max((time + step - start) / ramp, 0.0), 1.0)
        forcing = source + following
        updated = [sum(propagate[row][k] * state[k] for k in range(3)) + drive_in[row] * forcing
                   for row in range(3)]
        for index, level in enumerate(levels):
            if driver_cross[index] is None and updated[0] >= level > state[0]:
                driver_cross[index] = time + step * (level - state[0]) / (updated[0] - state[0])
            if load_cross[index] is None and updated[2] >= level > state[2]:
                load_cross[index] = time + step * (level - state[2]) / (updated[2] - state[2])
        state, source, time = updated, following, time + step
    return driver_cross, load_cross, near * state[0] + far * state[1]


class Stage:
    # Drive the pi of the wire with a Thevenin ramp fitted to the Liberty tables
    # at Ceff, with Ceff found by charge matching at the 50% point (the method of
    # Dartu, Menezes and Pileggi); the receiver sees the driver waveform through
    # one pole at the Elmore constant of the wire.
    def __init__(self, library, cell, edge, slew_in, resistance, capacitance, load, lumped=False):
        total = capacitance + load
        near, pi_r, far = ladder_pi(resistance, capacitance, load)
        self.total = total
        self.elmore = resistance * (capacitance / 2 + load)
        derate, threshold = library.slew_derate, library.threshold
        levels = (library.slew_low, threshold, library.slew_high)
        if lumped:
            self.ceff = total
            self.cell_delay = cell.delay[edge](slew_in, total)
            self.driver_slew = cell.transition[edge](slew_in, total)
            self.wire_delay = math.log(2) * self.elmore
            self.far_slew = math.hypot(self.driver_slew, math.log(9) * self.elmore / derate)
            self.delay = self.cell_delay + self.wire_delay
            return
        fit = library.ramp_fit()
        span = max(0.02 * total, 0.05)
        slope = (cell.delay[edge](slew_in, total + span) - cell.delay[edge](slew_in, max(total - span, 0.0))) \
            / (total + span - max(total - span, 0.0))
        # Take the drive resistance as ln 2 times the delay slope, as OpenSTA does
        drive = max(-math.log(threshold) * slope, 1e-3)

        def excess(ceff):
            delay = cell.delay[edge](slew_in, ceff)
            ramp, lag = fit.ramp(cell.transition[edge](slew_in, ceff) * derate, drive * ceff)
            _, _, charge = simulate(delay - lag, ramp, drive, near, pi_r, far, self.elmore, delay, levels,
                                    steps=200)
            return charge / threshold - ceff

        # Solve for Ceff by false position inside [5%, 100%] of the total
        low, high = 0.05 * total, total
        value_low, value_high = excess(low), excess(high)
        if value_high >= 0:
            ceff = total
        elif value_low <= 0:
            ceff = low
        else:
            for _ in range(30):
                ceff = high - value_high * (high - low) / (value_high - value_low)
                value = excess(ceff)
                if abs(value) < 1e-3:
                    break
                if value > 0:
                    low, value_low = ceff, value
                else:
                    high, value_high = ceff, value
        delay = cell.delay[edge](slew_in, ceff)
        ramp, lag = fit.ramp(cell.transition[edge](slew_in, ceff) * derate, drive * ceff)
        start = delay - lag
        stop = start + ramp + 12 * (drive * total + pi_r * far + self.elmore)
        driver, receiver, _ = simulate(start, ramp, drive, near, pi_r, far, self.elmore, stop, levels)
        if None in driver or None in receiver:
            raise FloorError(f"{cell.name}: stage waveform did not settle")
        self.ceff = ceff
        self.drive = drive
        self.cell_delay = delay
        self.driver_slew = (driver[2] - driver[0]) / derate
        self.wire_delay = receiver[1] - driver[1]
        self.far_slew = max((receiver[2] - receiver[0]) / derate, self.driver_slew)
        self.delay = self.cell_delay + self.wire_delay


def steady_stage(library, cell, edge, spacing, rc, lumped=False, slew=20.0):
    resistance, capacitance = rc[0] * spacing, rc[1] * spacing
    for _ in range(100):
        stage = Stage(library, cell, edge, slew, resistance, capacitance, cell.input_cap[edge], lumped)
        if stage.far_slew > 1000:
            return None, slew
        if abs(stage.far_slew - slew) < 0.02:
            return stage, stage.far_slew
        slew = stage.far_slew
    return None, slew


def evaluate(library, cell, rc, spacing, slew_limit, warm):
    edges = {}
    for edge in EDGES:
        stage, slew = steady_stage(library, cell, edge, spacing, rc, slew=warm.get(edge, 20.0))
        if stage is None:
            return None
        warm[edge] = slew
        edges[edge] = (stage, slew)
    worst_slew = max(slew for _, slew in edges.values())
    if worst_slew > slew_limit or any(stage.total > cell.max_capacitance for stage, _ in edges.values()):
        return None
    worst_edge = max(EDGES, key=lambda edge: edges[edge][0].delay)
    return {"spacing": spacing, "per_um": edges[worst_edge][0].delay / spacing, "edge": worst_edge,
            "slew": worst_slew, "stages": edges, "rise_per_um": edges["rise"][0].delay / spacing}


def sweep(library, cell, rc, spacings, slew_limit):
    # Search a coarse grid, then the fine steps around its best point
    first, last, step = spacings
    coarse = 4 * step
    best = None
    warm = {}
    spacing = first
    while spacing <= last + 1e-9:
        result = evaluate(library, cell, rc, spacing, slew_limit, warm)
        if result is None and best is not None:
            break
        if result and (best is None or result["per_um"] < best["per_um"]):
            best = result
        spacing += coarse
    if best is None:
        return None
    centre = best["spacing"]
    for offset in (-3, -2, -1, 1, 2, 3):
        spacing = centre + offset * step
        if first <= spacing <= last:
            result = evaluate(library, cell, rc, spacing, slew_limit, dict(warm))
            if result and result["per_um"] < best["per_um"]:
                best = result
    return best


def local_stage(library, cell, edge, slew_in, rc, length, pins):
    return Stage(library, cell, edge, slew_in, rc[0] * length, rc[1] * length, pins)


# OpenSTA cross-check

def spef_net(name, driver, receiver, resistance, capacitance):
    lines = [f"*D_NET {name} {capacitance:.6f}", "*CONN", f"*I {driver} O", f"*I {receiver} I", "*CAP"]
    nodes = [driver] + [f"{name}:{index}" for index in range(1, LADDER_SECTIONS)] + [receiver]
    section_c = capacitance / LADDER_SECTIONS
    for index, node in enumerate(nodes):
        share = section_c / 2 if index in (0, len(nodes) - 1) else section_c
        lines.append(f"{index + 1} {node} {share:.6f}")
    lines.append("*RES")
    for index in range(LADDER_SECTIONS):
        lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {resistance / LADDER_SECTIONS:.6f}")
    lines.append("*END")
    return "\n".join(lines)


def opensta_check(sta, library_path, cell, chains, scratch, count=8):
    verilog = ["module chain (" + ", ".join(f"in_{layer}, out_{layer}" for layer, _, _ in chains) + ");"]
    spef = ['*SPEF "IEEE 1481-1998"', '*DESIGN "chain"', '*DATE "0"', '*VENDOR "none"',
            '*PROGRAM "clock_floor"', '*VERSION "0"', '*DESIGN_FLOW "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    for layer, rc, spacing in chains:
        verilog.append(f"  input in_{layer};\n  output out_{layer};")
        verilog.append("  wire " + ", ".join(f"{layer}_n{index}" for index in range(1, count)) + ";")
        nets = [f"in_{layer}"] + [f"{layer}_n{index}" for index in range(1, count)] + [f"out_{layer}"]
        for index in range(count):
            verilog.append(f"  {cell.name} {layer}_b{index} (.{cell.input_name}({nets[index]}), "
                           f".{cell.output_name}({nets[index + 1]}));")
        for index in range(1, count):
            spef.append(spef_net(f"{layer}_n{index}", f"{layer}_b{index - 1}:{cell.output_name}",
                                 f"{layer}_b{index}:{cell.input_name}", rc[0] * spacing, rc[1] * spacing))
    verilog.append("endmodule")
    with open(os.path.join(scratch, "chain.v"), "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    with open(os.path.join(scratch, "chain.spef"), "w") as handle:
        handle.write("\n".join(spef) + "\n")
    script = [f"read_liberty {library_path}", "read_verilog chain.v", "link_design chain",
              "read_spef chain.spef", "set_delay_calculator dmp_ceff_elmore",
              "create_clock -name virtual -period 10000"]
    for layer, _, _ in chains:
        script.append(f"set_input_delay 0 -clock virtual [get_ports in_{layer}]")
        script.append(f"set_output_delay 0 -clock virtual [get_ports out_{layer}]")
        script.append(f"set_load {cell.input_cap['rise']:.4f} [get_ports out_{layer}]")
    for layer, _, _ in chains:
        for edge in EDGES:
            script.append(f"puts \"chain {layer} {edge}\"")
            script.append(f"report_checks -{edge}_from [get_ports in_{layer}] -to [get_ports out_{layer}] "
                          "-fields {slew input_pins} -digits 3")
    with open(os.path.join(scratch, "chain.tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", "chain.tcl"], cwd=scratch,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise FloorError(f"OpenSTA did not run: {error}") from None
    log = result.stdout + result.stderr
    with open(os.path.join(scratch, "chain.log"), "w") as handle:
        handle.write(log)
    if result.returncode != 0 or re.search(r"^(Error|Warning)", log, flags=re.M):
        raise FloorError(f"OpenSTA failed (exit {result.returncode}), see {scratch}/chain.log")
    measured = {}
    for block in re.split(r"^chain ", log, flags=re.M)[1:]:
        layer, edge = block.split()[:2]
        arrivals = {}
        slews = {}
        for match in re.finditer(r"^\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)_b(\d+)/"
                                 + re.escape(cell.input_name) + r"\b", block, flags=re.M):
            arrivals[int(match.group(5))] = float(match.group(3))
            slews[int(match.group(5))] = float(match.group(1))
        if not all(index in arrivals for index in range(2, count)):
            raise FloorError(f"OpenSTA report for chain {layer} {edge} not parsed, see {scratch}/chain.log")
        middle = range(3, count - 1)
        per_stage = sum(arrivals[index + 1] - arrivals[index] for index in middle) / len(middle)
        measured[layer, edge] = (per_stage, slews[count - 2])
    return measured


# Report

def format_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    platform = "/opt/orfs/flow/platforms/asap7"
    parser = argparse.ArgumentParser(description="Floor of the clock insertion delay at SS")
    parser.add_argument("--buffer-lib", default=f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz")
    parser.add_argument("--seq-lib", default=f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    parser.add_argument("--rc", default=f"{platform}/setRC.tcl")
    parser.add_argument("--tech-lef", default=f"{platform}/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--sdc", default="constraints/chebec_cbf_func.sdc")
    parser.add_argument("--cts", default="flow/cts.tcl")
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--repeaters", nargs="+", default=REPEATERS)
    parser.add_argument("--leaf-buffers", nargs="+", default=LEAF_BUFFERS)
    parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6", "M7"])
    parser.add_argument("--local-layer", default="M3")
    parser.add_argument("--local-wire", type=float, default=10.0)
    parser.add_argument("--bank-pins", type=int, default=32)
    parser.add_argument("--leaf-pins", type=int, default=16)
    parser.add_argument("--register", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--spacing", nargs=3, type=float, default=[10, 600, 5], metavar=("FIRST", "LAST", "STEP"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--scratch", default=None)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--keep", action="store_true")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    try:
        run(args)
    except FloorError as error:
        print(f"CLOCK FLOOR FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"CLOCK FLOOR FAIL: {type(error).__name__}: {error}", flush=True)
        return 1
    return 0


def run(args):
    # Read the libraries and check their units
    progress(f"reading {args.buffer_lib}")
    buffers = Library(args.buffer_lib)
    progress(f"  {buffers.units_line()}")
    progress(f"reading {args.seq_lib}")
    sequential = Library(args.seq_lib)
    progress(f"  {sequential.units_line()}")
    for library in (buffers, sequential):
        if library.resistance_unit != "1kohm":
            raise FloorError(f"{library.path}: pulling_resistance_unit {library.resistance_unit}, not 1kohm")

    # Find the clock gate masters placed in the design
    def_text = read_text(args.def_path)
    gate_masters = sorted(set(re.findall(r"\b(ICG[A-Za-z0-9_]*)", def_text)))
    if not gate_masters:
        raise FloorError(f"{args.def_path}: no ICG cell placed")
    progress(f"clock gate masters in the DEF: {' '.join(gate_masters)}")
    gates = [sequential.cell(name) for name in gate_masters]
    register_cap = sequential.pin_cap(args.register, "CLK")
    progress(f"{args.register} CLK cap rise {register_cap['rise']:.3f} fF fall {register_cap['fall']:.3f} fF")

    # Read wire RC and directions
    layer_rc = read_layer_rc(args.rc)
    directions = read_directions(args.tech_lef)
    for layer in args.layers + [args.local_layer]:
        if layer not in layer_rc or layer not in directions:
            raise FloorError(f"layer {layer} has no RC in {args.rc} or no direction in {args.tech_lef}")
        if layer not in SIGNAL_LAYERS:
            raise FloorError(f"layer {layer} carries no signal routing")
    slew_limit, slew_source = read_slew_limit(args.sdc, args.cts, buffers)
    progress(f"clock slew limit {slew_limit:g} ps ({slew_source})")

    # Find the farthest sink from the clock pin
    pin_x, pin_y = read_clock_pin(args.def_path, args.port)
    sinks = read_sinks(args.sinks)
    progress(f"{len(sinks)} sinks read, {args.port} at ({pin_x:.3f}, {pin_y:.3f}) um")
    for sink in sinks:
        sink["dx"], sink["dy"] = abs(sink["x"] - pin_x), abs(sink["y"] - pin_y)
    targets = [sink for sink in sinks if sink["kind"] in ("register", "macro")]
    if not targets:
        raise FloorError(f"{args.sinks}: no register or macro sink")
    farthest = max(targets, key=lambda sink: sink["dx"] + sink["dy"])
    latest = max(sinks, key=lambda sink: sink["arrival"])

    # Sweep spacing for each repeater and layer
    first, last, step = args.spacing
    spacings = (first, last, step)
    repeaters = {name: buffers.cell(name) for name in args.repeaters}
    results = {}
    for name, cell in repeaters.items():
        for layer in args.layers:
            best = sweep(buffers, cell, layer_rc[layer], spacings, slew_limit)
            results[name, layer] = best
            if best:
                progress(f"  {name} on {layer}: {best['per_um']:.4f} ps/um at {best['spacing']:g} um, "
                         f"slew {best['slew']:.1f} ps")
            else:
                progress(f"  {name} on {layer}: no spacing meets the slew limit")

    # Pick the repeater and layer pair for the farthest sink
    horizontal = [layer for layer in args.layers if directions[layer] == "horizontal"]
    vertical = [layer for layer in args.layers if directions[layer] == "vertical"]
    if not horizontal or not vertical:
        raise FloorError("the clock layers need one horizontal and one vertical layer")
    choices = []
    for name in repeaters:
        for across in horizontal:
            for up in vertical:
                if results[name, across] and results[name, up]:
                    wire = farthest["dx"] * results[name, across]["per_um"] + \
                        farthest["dy"] * results[name, up]["per_um"]
                    choices.append((wire, name, across, up))
    if not choices:
        raise FloorError("no repeater and layer pair meets the slew limit")
    _, repeater_name, across, up = min(choices)
    repeater = repeaters[repeater_name]
    runs = {across: results[repeater_name, across], up: results[repeater_name, up]}

    # Drive the root from the port slew the SDC driving cell gives
    driving_name = read_driving_cell(args.sdc)
    first_layer = across if farthest["dx"] > 0 else up
    last_layer = up if farthest["dy"] > 0 else across
    port_slew, root = {}, {}
    for edge in EDGES:
        if driving_name:
            port_slew[edge] = buffers.cell(driving_name).transition[edge](0.0, repeater.input_cap[edge])
        else:
            port_slew[edge] = runs[first_layer]["stages"][edge][1]
        spacing = runs[first_layer]["spacing"]
        root[edge] = Stage(buffers, repeater, edge, port_slew[edge], layer_rc[first_layer][0] * spacing,
                           layer_rc[first_layer][1] * spacing, repeater.input_cap[edge])
    progress(f"port slew from {driving_name or 'the steady stage'}: rise {port_slew['rise']:.1f} ps, "
             f"fall {port_slew['fall']:.1f} ps")

    def wire_term(edge, sink):
        # Count N segments but only the N-1 repeaters behind the root
        total = sink["dx"] * runs[across]["stages"][edge][0].delay / runs[across]["spacing"] \
            + sink["dy"] * runs[up]["stages"][edge][0].delay / runs[up]["spacing"]
        return total - runs[first_layer]["stages"][edge][0].cell_delay

    def levels_delay(edge, levels):
        slew = runs[last_layer]["stages"][edge][1]
        stages = []
        for label, cell, load in levels:
            stage = local_stage(cell.library, cell, edge, slew, local_rc, args.local_wire, load)
            stages.append((label, cell, stage))
            slew = stage.far_slew
        return stages, sum(stage.delay for _, _, stage in stages)

    def floor(edge, sink, levels):
        return root[edge].cell_delay + wire_term(edge, sink) + levels_delay(edge, levels)[1]

    def worst(sink, levels):
        return max(floor(edge, sink, levels) for edge in EDGES)

    # Choose the fastest gate and leaf masters for the fixed levels
    local_rc = layer_rc[args.local_layer]
    leaf_load = args.leaf_pins * register_cap["rise"]
    bank_load = args.bank_pins * register_cap["rise"]
    leaf_choices = [buffers.cell(name) for name in args.leaf_buffers]
    gated_options = []
    for unit_gate in gates:
        for bank_gate in gates:
            for leaf in leaf_choices:
                levels = [("unit clock gate", unit_gate, bank_gate.input_cap["rise"]),
                          ("bank clock gate", bank_gate, bank_load),
                          ("leaf buffer", leaf, leaf_load)]
                gated_options.append((worst(farthest, levels), len(gated_options), levels))
    gated = min(gated_options)[2]
    plain = min((worst(farthest, [("leaf buffer", leaf, leaf_load)]), index, [("leaf buffer", leaf, leaf_load)])
                for index, leaf in enumerate(leaf_choices))[2]
    unit_gate, bank_gate, leaf = (cell for _, cell, _ in gated)
    through_leaves = [gated[0], ("bank clock gate", bank_gate, 2 * leaf.input_cap["rise"]), gated[2]]

    # Cross-check one chain per layer of the pair with OpenSTA
    progress(f"timing {repeater_name} chains on {across} and {up} with OpenSTA")
    if args.scratch:
        os.makedirs(args.scratch, exist_ok=True)
    scratch = tempfile.mkdtemp(prefix="clock_floor_", dir=args.scratch)
    measured = opensta_check(args.sta, args.buffer_lib, repeater,
                             [(layer, layer_rc[layer], runs[layer]["spacing"]) for layer in (across, up)],
                             scratch)
    if args.keep:
        progress(f"kept the OpenSTA chain in {scratch}")
    else:
        shutil.rmtree(scratch)
    checks = []
    for layer in (across, up):
        for edge in EDGES:
            model, model_slew = runs[layer]["stages"][edge]
            lumped, _ = steady_stage(buffers, repeater, edge, runs[layer]["spacing"], layer_rc[layer], lumped=True)
            sta_delay, sta_slew = measured[layer, edge]
            checks.append({"layer": layer, "edge": edge, "spacing": runs[layer]["spacing"], "model": model.delay,
                           "lumped": lumped.delay if lumped else math.nan, "sta": sta_delay,
                           "error": (model.delay - sta_delay) / sta_delay, "model_slew": model_slew,
                           "sta_slew": sta_slew})

    # Print the spacing sweep
    out = [f"Clock floor of {args.port} at SS ({buffers.name}, {sequential.name})",
           f"Clock slew limit {slew_limit:g} ps, {slew_source}.",
           "Each stage is timed on both edges and the worse edge sets its delay.", ""]
    rows = []
    tsv = [("kind", "name", "layer", "direction", "spacing_um", "ps_per_um", "edge", "slew_ps", "ps")]
    for (name, layer), best in results.items():
        if best:
            rows.append((name, layer, directions[layer], f"{best['spacing']:g}", f"{best['per_um']:.4f}",
                         best["edge"], f"{best['slew']:.1f}"))
        else:
            rows.append((name, layer, directions[layer], "-", "-", "-", "over limit"))
        tsv.append(("repeater",) + rows[-1] + ("",))
    out.append(format_table(["repeater", "layer", "direction", "spacing_um", "ps_per_um", "edge", "slew_ps"], rows))
    out.append("")
    out.append(f"Farthest sink {farthest['pin']} ({farthest['kind']}) at ({farthest['x']:.2f}, "
               f"{farthest['y']:.2f}) um, {farthest['dx']:.1f} um across and {farthest['dy']:.1f} um up "
               f"from {args.port}, routed arrival {farthest['arrival']:.1f} ps.")
    out.append(f"Best pair {across} ({directions[across]}) and {up} ({directions[up]}) with {repeater_name}: "
               f"{runs[across]['per_um']:.4f} and {runs[up]['per_um']:.4f} ps/um at {runs[across]['spacing']:g} "
               f"and {runs[up]['spacing']:g} um spacing, stage input slew {runs[across]['slew']:.1f} and "
               f"{runs[up]['slew']:.1f} ps.")
    out.append("")

    # Print the floor terms
    over_limit = []

    def term_rows(sink, levels, label):
        edge = max(EDGES, key=lambda edge: floor(edge, sink, levels))
        stages = math.ceil(sink["dx"] / runs[across]["spacing"]) + math.ceil(sink["dy"] / runs[up]["spacing"])
        rows = [(f"root buffer {repeater_name}, from port slew {port_slew[edge]:.1f}",
                 f"{root[edge].cell_delay:.1f}", f"{root[edge].driver_slew:.1f}"),
                (f"repeated wire {sink['dx'] + sink['dy']:.1f} um, about {stages} segments behind the root",
                 f"{wire_term(edge, sink):.1f}", f"{runs[last_layer]['stages'][edge][1]:.1f}")]
        for name, cell, stage in levels_delay(edge, levels)[0]:
            rows.append((f"{name} {cell.name}, {stage.total:.1f} fF (cell {stage.cell_delay:.1f}, "
                         f"wire {stage.wire_delay:.1f})", f"{stage.delay:.1f}", f"{stage.far_slew:.1f}"))
            if stage.far_slew > slew_limit:
                over_limit.append(f"{name} {stage.far_slew:.1f} ps in the {label}")
        rows.append((f"{label}, {edge} edge", f"{floor(edge, sink, levels):.1f}", ""))
        for row in rows:
            tsv.append(("term", row[0], "", "", "", "", edge, row[2], row[1]))
        return rows

    out.append(format_table(["term, register under the unit and bank clock gates", "ps", "slew_ps"],
                            term_rows(farthest, gated, "floor")))
    out.append("")
    out.append(format_table(["term, register under no clock gate", "ps", "slew_ps"],
                            term_rows(farthest, plain, "floor without gates")))
    out.append("")
    through_slew = max(levels_delay(edge, through_leaves)[0][1][2].far_slew for edge in EDGES)
    out.append(f"With the bank gate driving two {leaf.name} inputs instead of {args.bank_pins} CLK pins, "
               f"the gated floor is {worst(farthest, through_leaves):.1f} ps (bank gate slew {through_slew:.1f} ps).")
    for item in over_limit:
        out.append(f"Slew over the {slew_limit:g} ps limit: {item}.")
    gated_registers = [sink for sink in targets if sink["kind"] == "register" and sink["gate"] != "-"]
    if gated_registers:
        sink = max(gated_registers, key=lambda sink: sink["dx"] + sink["dy"])
        out.append(f"The farthest register under a unit gate, {sink['pin']}, is {sink['dx'] + sink['dy']:.1f} um "
                   f"away, floor {worst(sink, gated):.1f} ps, routed arrival {sink['arrival']:.1f} ps.")
    ungated = [sink for sink in targets if sink["kind"] == "register" and sink["gate"] == "-"]
    if ungated:
        sink = max(ungated, key=lambda sink: sink["dx"] + sink["dy"])
        out.append(f"The farthest register under no unit gate, {sink['pin']}, is {sink['dx'] + sink['dy']:.1f} um "
                   f"away, floor without gates {worst(sink, plain):.1f} ps, routed arrival {sink['arrival']:.1f} ps.")
    out.append(f"The latest routed sink, {latest['pin']}, arrives at {latest['arrival']:.1f} ps.")
    out.append("")

    # Print the OpenSTA comparison
    out.append(f"OpenSTA dmp_ceff_elmore on a chain of {repeater_name} with {LADDER_SECTIONS}-section RC wires "
               "(lumped: total C and 0.69 Elmore):")
    out.append(format_table(["layer", "edge", "spacing_um", "model_ps", "lumped_ps", "opensta_ps", "error",
                             "model_slew_ps", "opensta_slew_ps"],
                            [(check["layer"], check["edge"], f"{check['spacing']:g}", f"{check['model']:.2f}",
                              f"{check['lumped']:.2f}", f"{check['sta']:.2f}", f"{check['error']:+.1%}",
                              f"{check['model_slew']:.1f}", f"{check['sta_slew']:.1f}") for check in checks]))
    print("\n".join(out), flush=True)
    for check in checks:
        tsv.append(("opensta", repeater_name, check["layer"], directions[check["layer"]], f"{check['spacing']:g}",
                    f"{check['sta'] / check['spacing']:.4f}", check["edge"], f"{check['sta_slew']:.1f}",
                    f"{check['sta']:.2f}"))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("".join("\t".join(row) + "\n" for row in tsv))
        progress(f"wrote {args.tsv}")

    # Hold the model to the timer
    worst_error = max(abs(check["error"]) for check in checks)
    if worst_error > args.tolerance:
        raise FloorError(f"model and OpenSTA differ by {worst_error:.1%}, over {args.tolerance:.0%}")
    print(f"CLOCK FLOOR PASS: {worst(farthest, gated):.1f} ps under both clock gates "
          f"({worst(farthest, through_leaves):.1f} ps with the bank gate into two leaf buffers), "
          f"{worst(farthest, plain):.1f} ps under none, {repeater_name} on {across}/{up}, "
          f"OpenSTA within {worst_error:.1%}")


if __name__ == "__main__":
    sys.exit(main())
