#!/usr/bin/env python3
"""Floorplan and placement picture of a routed DEF: cells by unit, macros by group, the clock trunk."""

import argparse
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "u_rx_fifo": ("#1f77b4", "receive FIFO"),
    "u_delineate": ("#2ca02c", "delineation"),
    "u_place": ("#d62728", "placement"),
    "u_ctx_table": ("#9467bd", "contexts"),
    "u_tx_build": ("#e0b000", "transmit build"),
    "u_tx_fifo": ("#ff7f0e", "transmit FIFO"),
    "u_csr": ("#8c564b", "registers"),
    "u_clocks": ("#e377c2", "clocks, resets"),
}
OTHER_COLOUR = "#a8a8a8"
MACRO_GROUPS = [
    (re.compile(r"^u_rx_fifo/"), "RX FIFO"),
    (re.compile(r"^u_tx_fifo/"), "TX FIFO"),
    (re.compile(r"^u_delineate/u_slot/"), "partial headers"),
    (re.compile(r"^u_delineate/g_bank"), "conn. state"),
    (re.compile(r"^u_ctx_table/"), "contexts"),
]
PORT_GROUPS = {"host": "host ports", "net": "net ports", "csr": "CSR and scan ports", "core": "core clock, reset"}
PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE|DECAP)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in UNITS else None


def read_def(path):
    """Die, components, pins, and the connections and routing of every net."""
    design = {"components": {}, "pins": [], "nets": {}, "routes": {}, "clock_nets": set()}
    section = None
    net = None
    segments = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"][clean(name)] = (master, int(x), int(y), orientation)

            elif section == "PINS":
                if line.startswith("    - "):
                    port = line.split()[1]
                elif "+ PLACED" in line or "+ FIXED" in line:
                    x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
                    design["pins"].append((port, int(x), int(y)))

            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = clean(stripped.split()[1])
                    design["nets"][net] = []
                    segments = None
                if segments is None:
                    for instance, pin in CONNECTION.findall(stripped):
                        design["nets"][net].append((clean(instance), pin))
                    if "USE CLOCK" in stripped:
                        design["clock_nets"].add(net)
                if "+ ROUTED" in stripped or stripped.startswith("NEW "):
                    segments = design["routes"].setdefault(net, [])
                    points = POINT.findall(stripped)
                    if len(points) >= 2:
                        segments.append(points[:2])
                elif segments is None and "+ " in stripped:
                    segments = []
    return design


def assign_units(design):
    """Unit of every logic cell: its own name, else the most common unit among its neighbours."""
    units = {}
    for name in design["components"]:
        if not PHYSICAL.match(name):
            units[name] = unit_of(name)

    # Nets of high fanout (resets, scan enable, clocks) say nothing about where a cell belongs.
    neighbours = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        if net in design["clock_nets"] or len(connections) > 16:
            continue
        cells = [instance for instance, _pin in connections if instance in units]
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    for _round in range(12):
        changes = {}
        for cell, unit in units.items():
            if unit is not None or cell.startswith("clkbuf_"):
                continue
            votes = collections.Counter(units[other] for other in neighbours[cell] if units[other])
            if votes:
                changes[cell] = votes.most_common(1)[0][0]
        if not changes:
            break
        units.update(changes)
    return units


def trunk_nets(design):
    """Clock nets above the leaf buffers: the core_clk port's net, the spine from its buffer to the muxes,
    and every net that drives a tree buffer."""
    trunk = set()
    for net, connections in design["nets"].items():
        if net not in design["clock_nets"]:
            continue
        for instance, pin in connections:
            if ((instance == "PIN" and pin == "core_clk") or instance == "core_clk_spine_buf"
                    or (instance.startswith("clkbuf_") and pin == "A")):
                trunk.add(net)
    return trunk


def footprint(sizes, master, x, y, orientation, dbu):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def add_text(shapes, text, dbu, height, x, y, vertical=False, centre=True, length=None):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, 1.0 / dbu, height / generator.dheight())
    if length and glyphs.bbox().width() > length:
        glyphs = glyphs.transformed(db.ICplxTrans(length / glyphs.bbox().width()))
    if vertical:
        glyphs = glyphs.transformed(db.Trans(db.Trans.R90))
    box = glyphs.bbox()
    if centre:
        glyphs = glyphs.moved(x - box.center().x, y - box.center().y)
    else:
        glyphs = glyphs.moved(x - box.left, y - box.bottom)
    shapes.insert(glyphs)
    return glyphs.bbox()


def add_png_text(path, key, value):
    with open(path, "rb") as stream:
        data = stream.read()
    payload = key.encode() + b"\0" + value.encode()
    chunk = struct.pack(">I", len(payload)) + b"tEXt" + payload
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + payload) & 0xFFFFFFFF)
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as stream:
        stream.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    units = assign_units(design)
    trunk = trunk_nets(design)
    assigned = sum(1 for unit in units.values() if unit)
    print(f"picture: {len(units)} cells, {assigned} with a unit, {len(trunk)} trunk nets")

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("picture")
    layers = {}

    def layer(name, colour, fill=True, width=1, pattern=0):
        index = layout.layer(len(layers) + 1, 0)
        layers[name] = (index, colour, fill, width, pattern)
        return top.shapes(index)

    # Drawing order, bottom up
    other_shapes = layer("other", OTHER_COLOUR)
    unit_shapes = {unit: layer(unit, colour) for unit, (colour, _label) in UNITS.items()}
    macro_shapes = layer("macros", "#000000", width=2, pattern=5)
    trunk_shapes = layer("trunk", "#000000")
    outline_shapes = layer("outline", "#000000", fill=False)
    pin_shapes = layer("pins", "#505050")
    plate_shapes = layer("plates", "#ffffff")
    label_shapes = layer("labels", "#000000")

    # Cells by unit
    for name, unit in units.items():
        master, x, y, orientation = design["components"][name]
        box = footprint(sizes, master, x, y, orientation, dbu)
        if box.width() > 5 * dbu and box.height() > 5 * dbu:
            continue
        (unit_shapes[unit] if unit else other_shapes).insert(box)

    # Macros by group, each label on a plate so that the trunk's wires over the macro don't hide it
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in sizes or sizes[master][1] < 5:
            continue
        box = footprint(sizes, master, x, y, orientation, dbu)
        macro_shapes.insert(box)
        group = next((label for pattern, label in MACRO_GROUPS if pattern.match(name)), master)
        vertical = box.height() > box.width()
        length = 0.8 * max(box.width(), box.height())
        size = min(5.0, 0.4 * min(box.width(), box.height()) / dbu)
        text = add_text(label_shapes, group, dbu, size, box.center().x, box.center().y, vertical=vertical,
                        length=length)
        plate_shapes.insert(text.enlarged(round(0.8 * dbu), round(0.8 * dbu)))

    # Clock trunk
    half_width = round(0.2 * dbu)
    for net in trunk:
        for (x1, y1), (x2, y2) in design["routes"].get(net, []):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            ends = [db.Point(int(x1), int(y1)), db.Point(int(x2), int(y2))]
            trunk_shapes.insert(db.Path(ends, 2 * half_width + round(0.05 * dbu), half_width, half_width))

    # Die outline
    left, bottom, right, top_edge = design["die"]
    outline_shapes.insert(db.Box(left, bottom, right, top_edge))

    # Ports as ticks outside the die, named by interface
    tick = 2 * dbu
    sides = collections.defaultdict(list)
    for port, x, y in design["pins"]:
        if x <= left + dbu:
            side, box = "W", db.Box(left - tick, y - 100, left, y + 100)
        elif x >= right - dbu:
            side, box = "E", db.Box(right, y - 100, right + tick, y + 100)
        elif y <= bottom + dbu:
            side, box = "S", db.Box(x - 100, bottom - tick, x + 100, bottom)
        elif y >= top_edge - dbu:
            side, box = "N", db.Box(x - 100, top_edge, x + 100, top_edge + tick)
        else:
            continue
        pin_shapes.insert(box)
        sides[(side, PORT_GROUPS.get(port.split("_")[0], "CSR and scan ports"))].append((x, y))
    for (side, group), points in sides.items():
        if len(points) < 2:
            continue
        middle_x = sum(x for x, _y in points) // len(points)
        middle_x = min(max(middle_x, left + 30 * dbu), right - 30 * dbu)
        middle_y = sum(y for _x, y in points) // len(points)
        offset = tick + 3 * dbu
        position = {"W": (left - offset, middle_y), "E": (right + offset, middle_y),
                    "S": (middle_x, bottom - offset), "N": (middle_x, top_edge + offset)}[side]
        add_text(pin_shapes, group, dbu, 3.0, *position, vertical=side in "WE")

    # Legend east of the die
    legend_x = right + 16 * dbu
    step = 11 * dbu
    swatch = db.Box(0, -3 * dbu, 6 * dbu, 3 * dbu)
    entries = [(unit_shapes[unit], swatch, f"{unit}  {label}") for unit, (_colour, label) in UNITS.items()]
    entries += [(other_shapes, swatch, "top level, clock tree"), (macro_shapes, swatch, "macro"),
                (trunk_shapes, db.Box(0, -half_width, 6 * dbu, half_width), "clock trunk")]
    for number, (shapes, box, text) in enumerate(entries):
        y = top_edge - 8 * dbu - number * step
        shapes.insert(box.moved(legend_x, y))
        add_text(label_shapes, text, dbu, 3.6, legend_x + 9 * dbu, y - 2 * dbu, centre=False)

    # Scale bar
    y = top_edge - 8 * dbu - len(entries) * step - 2 * dbu
    label_shapes.insert(db.Box(legend_x, y, legend_x + 50 * dbu, y + round(0.6 * dbu)))
    for x in (legend_x, legend_x + 50 * dbu):
        label_shapes.insert(db.Box(x, y - dbu, x + round(0.6 * dbu), y + 2 * dbu))
    add_text(label_shapes, "50 um", dbu, 3.6, legend_x + 25 * dbu, y - 5 * dbu)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (index, colour, fill, width, pattern) in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = pattern if fill else 1
        properties.width = width
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 10 * dbu
    target = db.Box(left - margin, bottom - margin, legend_x + 88 * dbu, top_edge + margin).to_dtype(layout.dbu)
    height = round(arguments.width * target.height() / target.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, target, False)
    add_png_text(arguments.png, "Software", "scripts/picture.py")
    add_png_text(arguments.png, "Source", arguments.def_file)


if __name__ == "__main__":
    main()
