# Layout picture coloured by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_PREFIXES = [
    ("u_ingest.", "ingest"),
    ("u_chanbuf.", "channel buffer"),
    ("u_snr.", "SNR"),
    ("u_packer.", "packer"),
    ("u_streamer.rpt_", "report path"),
    ("u_streamer.", "streamer"),
]
LANE_COLOURS = ["#1f5fd0", "#ff8c1a", "#6a3d9a", "#b15928", "#17becf"]
COLOURS = {
    "ingest": "#2ca02c",
    "channel buffer": "#8fd3ff",
    "SNR": "#d62728",
    "packer": "#ffd92f",
    "streamer": "#e377c2",
    "report path": "#7f0000",
    "clock tree": "#000000",
    "hold and repair buffers": "#a6a6a6",
    "spare cells": "#00a087",
    "other": "#dcdcdc",
}
MACRO_KINDS = [
    ("u_chanbuf.u_exponents", "exponents"),
    ("u_chanbuf.", "channel buffer"),
    ("u_packer.", "report buffer"),
    ("u_streamer.", "delta SNR"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPAIR = re.compile(r"^(hold|rebuffer|load_slew)\d+$")
NOT_DATA = {"CLK", "SE", "SI"}


def say(text):
    print(text, flush=True)


def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, directions, blocks


def read_def(path):
    components = {}
    pins = []
    nets = []
    section = None
    units = 1000
    die = None
    net = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) / units for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                if "(" in words:
                    at = words.index("(")
                    components[words[1].replace("\\", "")] = (
                        words[2], int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pins.append([words[1].replace("\\", ""), None])
                elif "PLACED" in words and pins:
                    at = words.index("(")
                    pins[-1][1] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    words = words[2:]
                if net is None:
                    continue
                for i, word in enumerate(words):
                    if word == "+" or word == ";":
                        net = None
                        break
                    if word == "(" and words[i + 1] != "PIN":
                        net.append((words[i + 1].replace("\\", ""), words[i + 2]))
    return die, components, pins, nets


def unit_of_name(name, lanes):
    match = re.match(r"g_lane\[(\d+)\]\.", name)
    if match:
        lanes.add(int(match.group(1)))
        return "lane " + match.group(1)
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the cells and the placed design
    sizes, directions, blocks = read_lefs(args.lef)
    say(f"read {len(sizes)} cell views from {len(args.lef)} LEF files")
    die, components, ports, nets = read_def(args.def_file)
    if die is None or not components or not nets:
        sys.exit(f"image_units: no die, components or nets in {args.def_file}")
    say(f"read {len(components)} components and {len(nets)} nets from {args.def_file}")

    # Label the registers, macros and named cells by their instance names
    label = {}
    lanes = set()
    macros = []
    cells = []
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"image_units: no LEF view of {master} ({name})")
        if master in blocks:
            macros.append(name)
        else:
            cells.append(name)
        if "." in name:
            label[name] = unit_of_name(name, lanes)

    # Spread the labels over the flat logic
    # A logic cell takes the unit of the nearest register or macro whose data
    # input it feeds, walking back through the nets, and a cell that feeds
    # none takes the unit of its nearest driver. Clock, scan enable and scan
    # chain pins are left out of the walk, as they join every unit.
    drivers = {}
    loads = collections.defaultdict(list)
    for pins in nets:
        driver = None
        for instance, pin in pins:
            master = components.get(instance, ("",))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                driver = instance
        for instance, pin in pins:
            if instance == driver:
                continue
            if pin in NOT_DATA or pin == "clk":
                continue
            if driver:
                drivers.setdefault(instance, []).append(driver)
                loads[driver].append(instance)
    queue = collections.deque(label)
    while queue:
        instance = queue.popleft()
        for driver in drivers.get(instance, []):
            if driver not in label:
                label[driver] = label[instance]
                queue.append(driver)
    backward = len(label)
    queue = collections.deque(label)
    while queue:
        instance = queue.popleft()
        for load in loads.get(instance, []):
            if load not in label:
                label[load] = label[instance]
                queue.append(load)
    say(f"labelled {backward} cells by the registers they feed, {len(label) - backward} by their drivers")

    # Class every standard cell
    classes = collections.defaultdict(list)
    for name in cells:
        if name.startswith("clkbuf_"):
            unit = "clock tree"
        elif name.startswith("spare_g"):
            unit = "spare cells"
        elif REPAIR.match(name):
            unit = "hold and repair buffers"
        else:
            unit = label.get(name, "other")
        classes[unit].append(name)
    order = [f"lane {lane}" for lane in sorted(lanes)] + list(COLOURS)
    colours = dict(COLOURS)
    for lane in sorted(lanes):
        colours[f"lane {lane}"] = LANE_COLOURS[lane % len(LANE_COLOURS)]
    for unit in order:
        say(f"{unit}: {len(classes[unit])} cells")

    # Draw the cells, one layer a class
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chebec_cbf_units")

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    layers = {}
    for index, unit in enumerate(order):
        layers[unit] = layout.layer(index + 1, 0)
        shapes = top.shapes(layers[unit])
        for name in classes[unit]:
            shapes.insert(box(name))
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.DBox(*die))

    # Outline the macros and label each kind once, over its row
    kinds = collections.defaultdict(list)
    for name in macros:
        kind = next(k for prefix, k in MACRO_KINDS if name.startswith(prefix))
        kinds[kind].append(box(name))
        top.shapes(outline).insert(box(name))
    text_layer = layout.layer(101, 0)
    for kind, boxes in kinds.items():
        span = boxes[0]
        for each in boxes[1:]:
            span += each
        text = kind if len(boxes) == 1 else f"{kind} ({len(boxes)})"
        label_text = db.DText(text, db.DTrans(span.center().x, span.top - 10))
        label_text.halign = db.HAlign.HAlignCenter
        top.shapes(text_layer).insert(label_text)

    # Mark the signal pins by port, with a label outside each edge
    pin_layer = layout.layer(102, 0)
    groups = collections.defaultdict(list)
    for name, place in ports:
        if place is None or name in ("VDD", "VSS"):
            continue
        group = "ch_* pins" if name.startswith("ch_") else "rpt_* pins" if name.startswith("rpt_") else "clock, reset, scan"
        groups[group].append(place)
        top.shapes(pin_layer).insert(db.DBox(place[0] - 1.0, place[1] - 1.0, place[0] + 1.0, place[1] + 1.0))
    for group, places in groups.items():
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        if y > (die[1] + die[3]) / 2:
            anchor = db.DTrans(x, die[3] + 2)
        elif y < die[1] + 5:
            anchor = db.DTrans(x, die[1] - 6)
        else:
            anchor = db.DTrans(die[0] + 4, y)
        pin_text = db.DText(f"{group} ({len(places)})", anchor)
        top.shapes(text_layer).insert(pin_text)
    say("pins: " + ", ".join(f"{group} {len(places)}" for group, places in sorted(groups.items())))

    # Draw the legend under the die
    row_height = 9.0
    columns = 4
    column_width = (die[2] - die[0]) / columns
    for index, unit in enumerate(order):
        x = die[0] + (index % columns) * column_width
        y = die[1] - 8 - (index // columns + 1) * row_height
        top.shapes(layers[unit]).insert(db.DBox(x, y, x + 12, y + 6))
        top.shapes(text_layer).insert(db.DText(f"{unit} ({len(classes[unit])})", db.DTrans(x + 15, y + 3)))
    bottom = die[1] - 8 - (len(order) // columns + 2) * row_height
    top_edge = die[3] + 10

    # Render at the given width
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for unit in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(unit) + 1}/0"
        properties.fill_color = int(colours[unit][1:], 16)
        properties.frame_color = int(colours[unit][1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, width in (("100/0", "#303030", 1), ("102/0", "#00a0a0", 1), ("101/0", "#000000", 1)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.update_content()
    margin = 2.0
    target = db.DBox(die[0] - margin, bottom, die[2] + margin, top_edge)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, target, False)
    say(f"wrote {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
