# Clock tree picture of a routed layout

import argparse
import collections
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

SINK_HEADER = ["pin", "kind", "x_um", "y_um", "arrival_ps", "level", "gate"]
SINK_KINDS = ("register", "macro", "buffer", "unit_gate", "bank_gate")
WIRE_STYLES = {
    "M1": ("#e8e8e8", 1, False),
    "M2": ("#d8d8d8", 1, False),
    "M3": ("#b8b8b8", 1, False),
    "M4": ("#c6a2e6", 1, False),
    "M5": ("#7b4fb0", 1, False),
    "M6": ("#6e6e6e", 2, False),
    "M7": ("#000000", 2, True),
    "M8": ("#2f6f6f", 3, True),
    "M9": ("#000000", 3, True),
}
OTHER_WIRE = ("#808080", 1, False)
SCALE_ANCHORS = ["#2b3fb8", "#1f9ad6", "#2ca25f", "#e69f00", "#d7191c"]
SCALE_STEPS = 32
MARKERS = [("buffer", 0.45, 0), ("unit_gate", 3.5, 4), ("bank_gate", 1.1, 3), ("register", 0.3, 0)]
DETAIL = 2.5
ROW = 9.0
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FN": db.DTrans.M90, "FW": db.DTrans.M135,
}


def say(text):
    print(text, file=sys.stderr, flush=True)


def fail(text):
    sys.exit(f"image_clock: {text}")


def read_lefs(paths):
    routing = []
    sizes = {}
    blocks = set()
    pin_centres = {}
    for path in paths:
        layer = macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"] and layer not in routing:
                    routing.append(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = pin = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "RECT" and (macro, pin) not in pin_centres:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    pin_centres[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                    macro = layer = pin = None
    return routing, sizes, blocks, pin_centres


def route_segments(tokens, units):
    segments = []
    layer = last = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following not in ROUTE_STARTS:
                layer = last = None
            index += 1
        elif word in ROUTE_STARTS or word == "NEW":
            layer = tokens[index + 1] if index + 1 < len(tokens) else None
            last = None
            index += 2
        elif layer and word == "RECT":
            index += 6
        elif layer and word == "VIRTUAL":
            last = None
            index += 1
        elif layer and word == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            try:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
            except (TypeError, ValueError):
                raise ValueError(f"bad point {' '.join(tokens[index:close + 1])}")
            if last and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            index = close + 1
        else:
            index += 1
    return segments


def read_def(path, blocks):
    design = None
    units = None
    die = None
    masters = {}
    macros = {}
    pins = {}
    clock_ports = set()
    clock_nets = {}
    seen = set()
    section = None
    pin = None
    net_lines = []
    clock = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net_lines = [line]
                    clock = "USE CLOCK" in line
                elif stripped.startswith("END NETS"):
                    section = None
                    seen.add("END NETS")
                    continue
                else:
                    net_lines.append(line)
                    clock = clock or "USE CLOCK" in line
                if line.rstrip().endswith(";") and net_lines:
                    if clock:
                        tokens = " ".join(net_lines).split()
                        name = tokens[1].replace("\\", "")
                        try:
                            clock_nets[name] = route_segments(tokens, units)
                        except ValueError as error:
                            fail(f"{path} net {name}: {error}")
                        for index, word in enumerate(tokens[:-2]):
                            if word == "(" and tokens[index + 1] == "PIN":
                                clock_ports.add(tokens[index + 2].replace("\\", ""))
                    net_lines = []
                    clock = False
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if units is None or len(points) < 4:
                        fail(f"{path}:{number}: cannot read the DIEAREA")
                    xs = [value / units for value in points[0::2]]
                    ys = [value / units for value in points[1::2]]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if units is None:
                        fail(f"{path}:{number}: {words[0]} before UNITS")
                    section = words[0]
                    seen.add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                seen.add("END " + section)
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                masters[name] = words[2]
                if words[2] in blocks:
                    if "(" not in words:
                        fail(f"{path}:{number}: macro {name} is not placed")
                    at = words.index("(")
                    macros[name] = (words[2], int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1].replace("\\", "")
                if pin and ("PLACED" in words or "FIXED" in words) and "(" in words:
                    at = words.index("(")
                    pins[pin] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
    missing = [part for part in ("COMPONENTS", "END COMPONENTS", "PINS", "END PINS", "NETS", "END NETS") if part not in seen]
    if section:
        fail(f"{path} ends inside its {section} section")
    if design is None or die is None or missing:
        fail(f"{path} has no " + ", ".join(([] if design else ["DESIGN"]) + ([] if die else ["DIEAREA"]) + missing))
    unplaced = sorted(port for port in clock_ports if port not in pins)
    if unplaced:
        fail(f"clock port {unplaced[0]} is not placed in {path}")
    return design, die, masters, macros, {port: pins[port] for port in clock_ports}, clock_nets


def read_sinks(path):
    sinks = []
    with open(path) as sink_file:
        header = sink_file.readline().rstrip("\n").split("\t")
        if header != SINK_HEADER:
            fail(f"{path}:1: header is not '{' '.join(SINK_HEADER)}'")
        for number, line in enumerate(sink_file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(SINK_HEADER) or fields[1] not in SINK_KINDS or "/" not in fields[0]:
                    raise ValueError
                x, y, arrival = float(fields[2]), float(fields[3]), float(fields[4])
                int(fields[5])
                if not all(math.isfinite(value) for value in (x, y, arrival)):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            sinks.append((fields[0], fields[1], x, y, arrival))
    return sinks


def mix(anchors, fraction):
    position = fraction * (len(anchors) - 1)
    low = min(int(position), len(anchors) - 2)
    part = position - low
    start = [int(anchors[low][i:i + 2], 16) for i in (1, 3, 5)]
    end = [int(anchors[low + 1][i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(a + (b - a) * part):02x}" for a, b in zip(start, end))


def ticks(low, high):
    if high <= low:
        return []
    raw = (high - low) / 4
    step = 10 ** math.floor(math.log10(raw))
    step = next(step * factor for factor in (1, 2, 5, 10) if step * factor >= raw)
    first = math.ceil(low / step) * step
    values = []
    while first <= high + 1e-9:
        values.append(first)
        first += step
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--corner", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Check the inputs before the long DEF read
    for path in [args.def_file, args.sinks] + args.lef:
        if not os.path.isfile(path):
            fail(f"no input file {path}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(args.png))):
        fail(f"no folder for {args.png}")

    # Read the technology, cells and macros
    routing, sizes, blocks, pin_centres = read_lefs(args.lef)
    if not routing:
        fail("no routing layers in the LEF files, give the technology LEF")
    if not blocks:
        fail("no block macros in the LEF files, give the macro LEFs")
    say(f"read {len(routing)} routing layers, {len(sizes)} cell views and {len(blocks)} macros from {len(args.lef)} LEF files")

    # Read the sinks, then the placed macros and the routed clock nets
    sinks = read_sinks(args.sinks)
    say(f"read {len(sinks)} sinks from {args.sinks}")
    design, die, masters, macros, ports, clock_nets = read_def(args.def_file, blocks)
    unknown = sorted({master for master in masters.values() if master not in sizes})
    if unknown:
        fail(f"no LEF view of {len(unknown)} masters in {args.def_file}, such as {unknown[0]}")
    if not clock_nets:
        fail(f"no USE CLOCK nets in {args.def_file}")
    wires = collections.defaultdict(list)
    for segments in clock_nets.values():
        for layer, x1, y1, x2, y2 in segments:
            wires[layer].append((x1, y1, x2, y2))
    if not wires:
        fail(f"no routed wiring on the clock nets of {args.def_file}, is it the routed DEF?")
    strange = sorted(set(wires) - set(routing))
    if strange:
        fail(f"clock wiring on layers {', '.join(strange)} that the LEF files do not define")
    say(f"read {len(masters)} components, {len(macros)} macros and {len(clock_nets)} clock nets from {args.def_file}")
    drawn = [layer for layer in routing if layer in wires]
    lengths = {}
    for layer in drawn:
        lengths[layer] = sum(abs(x2 - x1) + abs(y2 - y1) for x1, y1, x2, y2 in wires[layer])
        say(f"{layer}: {len(wires[layer])} clock segments, {lengths[layer]:.0f} um")

    # Match the sinks to the layout
    by_kind = collections.defaultdict(list)
    for pin, kind, x, y, arrival in sinks:
        by_kind[kind].append((pin, x, y, arrival))
    if not by_kind["register"]:
        fail(f"no register sinks in {args.sinks}")
    absent = [pin for pin, *_ in sinks if pin.rsplit("/", 1)[0] not in masters]
    if absent:
        fail(f"{len(absent)} sink pins of {args.sinks} are on no component of {args.def_file}, such as {absent[0]}")
    outside = [pin for pin, kind, x, y, _ in sinks if not (die[0] <= x <= die[2] and die[1] <= y <= die[3])]
    if outside:
        fail(f"{len(outside)} sinks of {args.sinks} lie outside the die, such as {outside[0]}")
    arrivals = [arrival for *_, arrival in by_kind["register"]]
    first, last = min(arrivals), max(arrivals)
    say("sinks: " + ", ".join(f"{kind} {len(by_kind[kind])}" for kind in SINK_KINDS))
    say(f"registers: arrival {first:.1f} to {last:.1f} ps, skew {last - first:.1f} ps")

    # Scale the colours over the registers and the macro clock pins
    # Macro clocks arrive well ahead of the registers, so the scale is
    # widened to take them rather than clamping them to its low end.
    coloured = arrivals + [arrival for *_, arrival in by_kind["macro"]]
    low, high = min(coloured), max(coloured)

    # Place the macros and their clock pins
    def placement(master, x, y, orient):
        if orient not in ORIENTATIONS:
            fail(f"macro orientation {orient} is not handled")
        turn = ORIENTATIONS[orient]
        width, height = sizes[master]
        box = turn * db.DBox(0, 0, width, height)
        return db.DTrans(db.DVector(x - box.left, y - box.bottom)) * turn

    outlines = []
    for name, (master, x, y, orient) in macros.items():
        width, height = sizes[master]
        outlines.append(placement(master, x, y, orient) * db.DBox(0, 0, width, height))
    macro_pins = []
    for pin, x, y, arrival in by_kind["macro"]:
        instance, terminal = pin.rsplit("/", 1)
        if instance not in macros:
            fail(f"macro sink {pin} of {args.sinks} is not on a block macro of {args.def_file}")
        master = macros[instance][0]
        if (master, terminal) not in pin_centres:
            fail(f"no shape of pin {terminal} in the LEF view of {master}")
        centre = placement(*macros[instance]) * db.DPoint(*pin_centres[(master, terminal)])
        macro_pins.append((centre.x, centre.y, arrival))

    # Choose the detail window at the clock port end of the logic strip
    die_box = db.DBox(*die)
    strip_top = min([box.bottom for box in outlines] + [die[3]])
    west = min([x for x, _ in ports.values()] + [die[0]])
    window = db.DBox(west, die[1], west + die_box.width() / DETAIL, strip_top) & die_box
    say(f"detail window x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{design}_clock")
    styles = []
    steps = [mix(SCALE_ANCHORS, step / (SCALE_STEPS - 1)) for step in range(SCALE_STEPS)]

    def drawing_layer(colour, width=0, fill=True, frame=None):
        styles.append((colour, width, fill, frame or colour))
        return top.shapes(layout.layer(len(styles), 0))

    def step_of(arrival):
        fraction = (arrival - low) / (high - low) if high > low else 0.0
        return min(SCALE_STEPS - 1, max(0, int(fraction * SCALE_STEPS)))

    def marker(shapes, x, y, radius, corners, turn=math.pi / 2):
        if corners == 0:
            shapes.insert(db.DBox(x - radius, y - radius, x + radius, y + radius))
            return
        points = [db.DPoint(x + radius * math.cos(turn + 2 * math.pi * k / corners),
                            y + radius * math.sin(turn + 2 * math.pi * k / corners)) for k in range(corners)]
        shapes.insert(db.DPolygon(points))

    def draw_view(place, clip, grow, over):
        # Draw one view of the tree, bottom layer first
        # The wire and marker sizes stay in screen units, so the magnified
        # detail shows the same pen widths with more room between wires.
        shapes = {"outline": drawing_layer("#a0a0a0", 1, False), "frame": drawing_layer("#404040", 1, False)}
        under = [layer for layer in drawn if layer not in over]
        for layer in under:
            shapes[layer] = drawing_layer(*WIRE_STYLES.get(layer, OTHER_WIRE)[:2])
        shapes["register"] = [drawing_layer(colour) for colour in steps]
        for layer in drawn:
            if layer in over:
                shapes[layer] = drawing_layer(*WIRE_STYLES.get(layer, OTHER_WIRE)[:2])
        shapes["buffer"] = drawing_layer("#000000")
        shapes["bank_gate"] = drawing_layer("#ffffff", 1, True, "#000000")
        shapes["unit_gate"] = drawing_layer("#ff00ff", 1, True, "#000000")
        shapes["macro"] = [drawing_layer(colour, 1, True, "#000000") for colour in steps]
        shapes["port"] = drawing_layer("#000000")
        shapes["text"] = drawing_layer("#000000", 1)

        def seen(x, y):
            return clip is None or clip.contains(db.DPoint(x, y))

        for box in outlines:
            if clip is None or box.overlaps(clip):
                shapes["outline"].insert(place * (box & clip if clip else box))
        shapes["frame"].insert(place * (clip or die_box))
        for layer in drawn:
            for x1, y1, x2, y2 in wires[layer]:
                if clip is not None:
                    if not (seen(x1, y1) and seen(x2, y2)):
                        if x1 != x2 and y1 != y2:
                            continue
                        x1, x2 = max(min(x1, x2), clip.left), min(max(x1, x2), clip.right)
                        y1, y2 = max(min(y1, y2), clip.bottom), min(max(y1, y2), clip.top)
                        if x1 > x2 or y1 > y2:
                            continue
                shapes[layer].insert(place * db.DEdge(x1, y1, x2, y2))
        for kind, radius, corners in MARKERS:
            for pin, x, y, arrival in by_kind[kind]:
                if seen(x, y):
                    where = place * db.DPoint(x, y)
                    target = shapes[kind][step_of(arrival)] if kind == "register" else shapes[kind]
                    marker(target, where.x, where.y, radius * grow, corners)
        # Drop a label a line lower where it would run into its neighbour
        previous = None
        for x, y, arrival in sorted(macro_pins):
            if seen(x, y):
                where = place * db.DPoint(x, y)
                marker(shapes["macro"][step_of(arrival)], where.x, where.y, 2.2 * grow, 8)
                lower = previous is not None and where.x - previous[0] < 12 and not previous[1]
                text(shapes, f"{arrival:.0f}", where.x, where.y - (8 if lower else 3),
                     db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
                previous = (where.x, lower)
        for name, (x, y) in ports.items():
            if seen(x, y):
                where = place * db.DPoint(x, y)
                marker(shapes["port"], where.x, where.y, 3.0 * grow, 3, 0.0)
        return shapes

    def text(shapes, value, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        label = db.DText(value, db.DTrans(x, y))
        label.halign = halign
        label.valign = valign
        shapes["text"].insert(label)

    # Draw the whole die, then the detail under it
    overview = draw_view(db.DCplxTrans(), None, 1.0, {layer for layer in drawn if WIRE_STYLES.get(layer, OTHER_WIRE)[2]})
    detail_top = die[1] - 2 * ROW
    place = db.DCplxTrans(DETAIL, 0, False, die[0] - DETAIL * window.left, detail_top - DETAIL * window.top)
    detail = draw_view(place, window, 2.0, {layer for layer in drawn if WIRE_STYLES.get(layer, OTHER_WIRE)[1] > 1})
    points = [window.p1, db.DPoint(window.right, window.bottom), window.p2, db.DPoint(window.left, window.top)]
    for index, point in enumerate(points):
        overview["text"].insert(db.DEdge(point, points[index - 1]))
    text(overview, f"detail below: x {window.left:.0f} to {window.right:.0f} um, y {window.bottom:.0f} to "
         f"{window.top:.0f} um, {DETAIL:g} times", die[0], die[1] - ROW)
    for name, (x, y) in ports.items():
        where = place * db.DPoint(x, y)
        text(detail, name, where.x + 6, where.y + 6, valign=db.VAlign.VAlignBottom)

    # Write the title over the die
    corner = f", {args.corner} corner" if args.corner else ""
    title = (f"{design} clock tree{corner}: {len(arrivals)} registers, clock arrival {first:.1f} to {last:.1f} ps, "
             f"skew {last - first:.1f} ps")
    text(overview, title, die[0], die[3] + 2, valign=db.VAlign.VAlignBottom)

    # Draw the legend under the detail
    y = detail_top - DETAIL * window.height() - ROW
    column = die_box.width() / max(len(drawn), len(MARKERS) + 1)
    for index, layer in enumerate(drawn):
        x = die[0] + index * column
        overview[layer].insert(db.DEdge(x, y, x + 14, y))
        text(overview, f"{layer} wire, {lengths[layer] / 1000:.1f} mm", x + 17, y)
    y -= ROW
    labels = {
        "buffer": "tree buffer",
        "unit_gate": "unit clock gate",
        "bank_gate": "bank clock gate",
        "register": "register clk pin",
    }
    column = die_box.width() / (len(MARKERS) + 1)
    for index, (kind, radius, corners) in enumerate(MARKERS):
        x = die[0] + index * column + 7
        target = overview[kind][SCALE_STEPS * 3 // 4] if kind == "register" else overview[kind]
        marker(target, x, y, radius * (2 if radius < 0.5 else 1), corners)
        text(overview, f"{labels[kind]} ({len(by_kind[kind])})", x + 8, y)
    x = die[0] + len(MARKERS) * column + 7
    marker(overview["macro"][SCALE_STEPS // 4], x, y, 2.2, 8)
    text(overview, f"macro clk pin, ps ({len(macro_pins)})", x + 8, y)

    # Draw the arrival scale with its ticks and the register span
    y -= 2 * ROW
    text(overview, "clock arrival, ps", die[0], y)
    left = die[0] + 60
    right = die[2] - 20

    def along(value):
        return left + (value - low) / (high - low) * (right - left) if high > low else left

    span = (right - left) / SCALE_STEPS
    for step in range(SCALE_STEPS):
        overview["register"][step].insert(db.DBox(left + step * span, y - 2.0, left + (step + 1) * span, y + 2.0))
    margin = 0.06 * (high - low)
    inner = [tick for tick in ticks(low, high) if low + margin < tick < high - margin]
    for value in [low] + inner + [high]:
        overview["text"].insert(db.DEdge(along(value), y - 3.0, along(value), y - 2.0))
        label = f"{value:.1f}" if value in (low, high) else f"{value:g}"
        text(overview, label, along(value), y - 4.0, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)
    overview["text"].insert(db.DEdge(along(first), y + 3.5, along(last), y + 3.5))
    for value in (first, last):
        overview["text"].insert(db.DEdge(along(value), y + 2.0, along(value), y + 3.5))
    text(overview, f"registers {first:.1f} to {last:.1f}", (along(first) + along(last)) / 2, y + 5.0,
         db.HAlign.HAlignCenter, db.VAlign.VAlignBottom)
    bottom = y - 2 * ROW
    top_edge = die[3] + ROW

    # Render at the given width
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (colour, width, fill, frame) in enumerate(styles):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.update_content()
    target = db.DBox(die[0] - 2.0, bottom, die[2] + 2.0, top_edge)
    height = round(args.width * target.height() / target.width())
    if os.path.exists(args.png):
        os.remove(args.png)
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, target, False)
    if not os.path.isfile(args.png):
        fail(f"no picture written to {args.png}")
    say(f"wrote {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
