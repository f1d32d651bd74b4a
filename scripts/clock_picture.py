#!/usr/bin/env python3
"""Picture of the routed clock nets of tyne_mpa over the floorplan, from a DEF."""

import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

from unit_picture import (PIN_COLOUR, SRAM_COLOUR, TEXT_COLOUR, add_text, draw_legend, draw_srams, frame,
                          place_cells, read_inputs, save_picture)

# Wire classes, drawn in this order with their width in um
# The root trees are those of the clk and cfg_clk pins down to the clock gates.
# Their nets take the level of the tree buffer that drives them (clkbuf_<level>_...),
# and delay, wire and slew buffers pass on the level of the net above.
CLASSES = [
    ("leaf", "to registers, SRAMs", "#b4d8aa", 1.4),
    ("gated", "gated subtrees", "#5b8bd6", 2.4),
    ("root_leaf", "root leaf level", "#e8c12c", 3.0),
    ("level_4", "root level 4 on", "#f5921f", 3.4),
    ("level_3", "root level 3", "#e8501e", 3.8),
    ("level_2", "root level 2", "#c41a2a", 4.2),
    ("level_1", "root level 1", "#8a0f3c", 4.6),
    ("level_0", "root level 0", "#5a0a5e", 5.0),
    ("port", "pin to root buffer", "#1a0a2e", 5.0),
]
DEEPEST_LEVEL = 4
BUFFER_COLOUR = "#202020"
GATE_COLOUR = "#00b8d8"
CORE_COLOUR = "#909090"
OUTLINE_COLOUR = "#404040"

DRIVER_PINS = {"X", "Y", "GCLK"}
GATE_MASTERS = re.compile(r"sg13g2_slgcp")
SINK_MASTERS = re.compile(r"sg13g2_s?df|RM_IHPSG13")
TREE_LEVEL = re.compile(r"clkbuf_(\d+|leaf)_")


def net_pins(lines):
    head = re.split(r"\s\+\s", lines[0])[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def wire_segments(lines):
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", " ".join(lines))
    if not routing:
        return []
    segments = []
    for statement in re.split(r"\bNEW\b", re.split(r"\s\+\s|;", routing.group(1))[0]):
        statement = re.sub(r"(RECT|VIRTUAL)\s*\([^)]*\)", "", statement)
        points = []
        x = y = None
        for text_x, text_y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement):
            x = x if text_x == "*" else int(text_x)
            y = y if text_y == "*" else int(text_y)
            points.append((x, y))
        segments.extend(zip(points, points[1:]))
    return segments


# Each net's class, walking up from its driver to the pin or the clock gate
def classify(routes, masters):
    drivers = {}
    inputs = {}
    leaves = set()
    for net, lines in routes.items():
        for instance, pin in net_pins(lines):
            if instance == "PIN" or pin in DRIVER_PINS:
                drivers[net] = instance
            else:
                inputs[instance] = net
                if SINK_MASTERS.match(masters.get(instance, "")):
                    leaves.add(net)

    classes = {}

    def upper_class(net):
        if net in classes:
            return classes[net]
        driver = drivers.get(net, "PIN")
        level = TREE_LEVEL.match(driver)
        if driver == "PIN":
            found = "port"
        elif GATE_MASTERS.match(masters.get(driver, "")):
            found = "gated"
        elif driver not in inputs:
            found = "level_0"
        else:
            above = upper_class(inputs[driver])
            if above == "gated":
                found = "gated"
            elif level and level.group(1) == "leaf":
                found = "root_leaf"
            elif level:
                found = f"level_{min(int(level.group(1)), DEEPEST_LEVEL)}"
            else:
                found = above
        classes[net] = found
        return found

    for net in routes:
        upper_class(net)
    for net in leaves:
        classes[net] = "leaf"
    return classes, set(drivers.values()) - {"PIN"}


def main():
    args, sizes, design = read_inputs(__doc__, "clock_picture", routed_use="CLOCK")
    if not design["routes"]:
        sys.exit(f"clock_picture: no clock nets in {args.def_file}")
    dbu = design["dbu"]
    masters = {name: master for name, master, *_ in design["components"]}
    cells, srams = place_cells(design, sizes, "clock_picture")
    boxes = dict(cells)

    classes, drivers = classify(design["routes"], masters)
    gates = [name for name in drivers if GATE_MASTERS.match(masters.get(name, ""))]
    buffers = [name for name in drivers if name not in gates and name in boxes]
    clock_pins = [pin for lines in design["routes"].values()
                  for instance, pin in net_pins(lines) if instance == "PIN"]

    # Layout
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("clock")
    layers = {key: layout.layer(index + 1, 0) for index, (key, *_) in enumerate(CLASSES)}
    sram_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)
    core_layer = layout.layer(104, 0)
    buffer_layer = layout.layer(105, 0)
    gate_layer = layout.layer(106, 0)
    gate_frame_layer = layout.layer(107, 0)

    die = kdb.Box(*design["die"])
    top.shapes(outline_layer).insert(frame(die, round(2 * dbu)))
    core = kdb.Box()
    for site, x, y, count, step in design["rows"]:
        if site in sizes:
            core += kdb.Box(x, y, x + count * step, y + round(sizes[site][1] * dbu))
    if not core.empty():
        top.shapes(core_layer).insert(frame(core, round(1.5 * dbu)))

    generator = kdb.TextGenerator.default_generator()
    draw_srams(top, sram_layer, text_layer, generator, srams, dbu)

    # Wires
    widths = {key: round(width * dbu) for key, _, _, width in CLASSES}
    lengths = Counter()
    for net, lines in design["routes"].items():
        key = classes[net]
        for start, end in wire_segments(lines):
            if start == end:
                continue
            width = widths[key]
            wire = kdb.Path([kdb.Point(*start), kdb.Point(*end)], width, width // 2, width // 2)
            top.shapes(layers[key]).insert(wire)
            lengths[key] += abs(end[0] - start[0]) + abs(end[1] - start[1])

    # Buffers, gates and clock pins
    def marker(name, half_um):
        centre = boxes[name].center()
        half = round(half_um * dbu)
        return kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)

    for name in buffers:
        top.shapes(buffer_layer).insert(marker(name, 2.5))
    for name in gates:
        top.shapes(gate_layer).insert(marker(name, 4.5))
        top.shapes(gate_frame_layer).insert(frame(marker(name, 4.5), round(1.2 * dbu)))

    # Neighbouring pins are labelled on alternate sides
    half = round(10 * dbu)
    pins = sorted((x, y, name) for name, x, y in design["pins"] if name in clock_pins)
    for index, (x, y, name) in enumerate(pins):
        top.shapes(pin_layer).insert(kdb.Box(x - half, y - half, x + half, y + half))
        width = generator.text(name.upper(), 1.0 / dbu, 28.0).bbox().width()
        left = x - half - round(8 * dbu) - width if index % 2 == 0 else x + half + round(8 * dbu)
        add_text(top.shapes(text_layer), generator, name, left, die.bottom - round(38 * dbu), 28.0, dbu)

    entries = [(layers[key], text, False) for key, text, _, _ in reversed(CLASSES)]
    entries += [(buffer_layer, "clock buffers", False), (gate_layer, "clock gates", True),
                (pin_layer, "clock pins", False), (sram_layer, "SRAM", True), (core_layer, "core outline", False)]
    bottom = draw_legend(top, entries, text_layer, outline_layer, pin_layer, generator, die, dbu)

    # Rendering
    styles = [(sram_layer, SRAM_COLOUR, OUTLINE_COLOUR), (core_layer, CORE_COLOUR, CORE_COLOUR)]
    styles += [(layers[key], colour, colour) for key, _, colour, _ in CLASSES]
    styles += [(buffer_layer, BUFFER_COLOUR, BUFFER_COLOUR), (gate_layer, GATE_COLOUR, GATE_COLOUR),
               (gate_frame_layer, BUFFER_COLOUR, BUFFER_COLOUR), (pin_layer, PIN_COLOUR, PIN_COLOUR),
               (text_layer, TEXT_COLOUR, TEXT_COLOUR), (outline_layer, OUTLINE_COLOUR, OUTLINE_COLOUR)]
    area = die + kdb.Box(die.left, bottom, die.right, die.top)
    save_picture(layout, styles, area, args.width, args.png_file, [
        ("Title", f"tyne_mpa routed clock nets, from {Path(args.def_file).name}"),
        ("Software", "scripts/clock_picture.py (make clock_picture)"),
    ])

    counts = Counter(classes.values())
    print(f"clock_picture: {len(classes)} clock nets, {len(buffers)} buffers, {len(gates)} clock gates, "
          f"pins {' '.join(sorted(clock_pins))}; {args.png_file}")
    for key, text, _, _ in CLASSES:
        print(f"  {text:32s} {counts[key]:6d} nets {lengths[key] / dbu / 1000:8.1f} mm")


if __name__ == "__main__":
    main()
