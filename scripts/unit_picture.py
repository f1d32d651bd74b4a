#!/usr/bin/env python3
"""Picture of the placed cells of tyne_mpa coloured by unit, from a DEF.

Spare cells (instances named spare_gNN_...) are drawn in a colour of their own
on top of the logic, each group framed, whether or not a change has wired them in.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

# Units by the first level of the instance name, drawn in this order
UNITS = [
    ("other", "other", "#c8c8c8"),
    ("u_station1", "station 1", "#1f5fa8"),
    ("u_station2", "station 2", "#4fa3e0"),
    ("u_station3", "station 3", "#9cc9ef"),
    ("u_former", "former", "#8e5bc4"),
    ("u_lane0", "lane 0", "#2a9a3a"),
    ("u_lane1", "lane 1", "#8fd67e"),
    ("u_lane2", "lane 2", "#b8b82a"),
    ("u_overlap", "overlap", "#d62728"),
    ("u_regs", "regs", "#ff8c1a"),
    ("u_cfg_port", "cfg port", "#e377c2"),
    ("clock", "clock tree", "#5a3a22"),
    ("spare", "spare cells", "#00d8ff"),
]
UNIT_NAMES = {key: text for key, text, _ in UNITS}
CLOCK_NAMES = re.compile(r"(clkbuf_|clkload|clock_balance_|clock_slew_|sram_clkbuf_|delaybuf_|eco\d+_clkbuf)")
UNNAMED = re.compile(r"_\d+_|(fanout|hold|wire|input|output|rebuffer|load_slew|split|clone|max_length|max_cap)\d+")
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna)")
SPARE_NAMES = re.compile(r"spare_g(\d+)_")
SPARE_FRAME_COLOUR = "#000000"
SRAM_COLOUR = "#f2f2f2"
PIN_COLOUR = "#000000"
TEXT_COLOUR = "#202020"

# Label spreading
# The netlist is flattened in synthesis, so most logic cells have names such as
# _12345_ and only registers, ties and clock gates keep their unit, as do none of
# the buffers that repair adds. Such a cell takes the unit of most of its
# neighbours on nets of at most MAX_FANOUT pins, in rounds. The fanout bound keeps
# resets, scan enables and clocks from tying units together.
MAX_FANOUT = 16
ROUNDS = 30


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, routed_use=None):
    design = {"components": [], "pins": [], "nets": [], "routes": {}, "rows": []}
    section = None
    entry = None
    routed = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", text)][:4]
                elif text.startswith("ROW "):
                    words = text.split()
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS) ", text):
                    section = text.split()[0]
                continue
            if text == "END " + section:
                section = None
                continue

            # A net's members come before its first option
            if section == "NETS":
                # Nets of routed_use keep their whole text, wires included
                if routed:
                    routed.append(text)
                    if text.endswith(";"):
                        routed = None
                    continue
                if text.startswith("- "):
                    entry = text
                elif entry is None:
                    continue
                else:
                    entry += " " + text
                if "+" in entry or entry.endswith(";"):
                    body = re.split(r"\s\+\s|;", entry)[0]
                    members = [m for m in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body) if m != "PIN"]
                    design["nets"].append((entry.split()[1], members))
                    if routed_use and "+ USE " + routed_use in entry:
                        routed = design["routes"].setdefault(entry.split()[1], [entry])
                        if entry.endswith(";"):
                            routed = None
                    entry = None
                continue

            entry = text if text.startswith("- ") else (entry or "") + " " + text
            if text.endswith(";"):
                parse_entry(section, entry, design)
                entry = None
    return design


def parse_entry(section, entry, design):
    words = entry.split()
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
    if section == "COMPONENTS" and place:
        design["components"].append(
            (words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    elif section == "PINS" and place and "USE SIGNAL" in entry:
        design["pins"].append((words[1], int(place.group(1)), int(place.group(2))))


def unit_of(name):
    if SPARE_NAMES.match(name):
        return "spare"
    if CLOCK_NAMES.match(name):
        return "clock"
    if UNNAMED.fullmatch(name):
        return None
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") and first in UNIT_NAMES else "other"


def spread_units(labels, nets):
    labels = dict(labels)
    neighbours = {}
    for _, members in nets:
        if len(members) > MAX_FANOUT:
            continue
        for member in members:
            neighbours.setdefault(member, []).extend(other for other in members if other != member)

    for _ in range(ROUNDS):
        found = {}
        for name, label in labels.items():
            if label is not None:
                continue
            votes = Counter(labels.get(other) for other in neighbours.get(name, ()))
            for ignored in (None, "clock", "other", "spare"):
                votes.pop(ignored, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)

    return {name: label or "other" for name, label in labels.items()}


def footprint(x, y, orient, size, dbu):
    width, height = (round(value * dbu) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return kdb.Box(x, y, x + width, y + height)


def frame(box, width):
    corners = [box.p1, kdb.Point(box.left, box.top), box.p2, kdb.Point(box.right, box.bottom), box.p1]
    return kdb.Path(corners, width)


def add_text(shapes, generator, text, x, y, height_um, dbu):
    region = generator.text(text.upper(), 1.0 / dbu, height_um)
    shapes.insert(region.moved(x, y))


# tEXt chunks right after the header chunk
def add_png_text(path, pairs):
    data = Path(path).read_bytes()
    chunks = b""
    for key, value in pairs:
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body
        chunks += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    header_end = 8 + 25
    Path(path).write_bytes(data[:header_end] + chunks + data[header_end:])


def place_cells(design, sizes, program):
    cells = []
    srams = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if PHYSICAL_MASTERS.match(master) and not SPARE_NAMES.match(name):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        box = footprint(x, y, orient, sizes[master], design["dbu"])
        if master.startswith("RM_IHPSG13"):
            srams.append((name, box))
        else:
            cells.append((name, box))
    if missing:
        sys.exit(f"{program}: no size for {', '.join(sorted(missing))}; add its LEF")
    return cells, srams


def draw_srams(top, sram_layer, text_layer, generator, srams, dbu):
    for name, box in srams:
        top.shapes(sram_layer).insert(box)
        label = UNIT_NAMES.get(name.split(".", 1)[0], "")
        add_text(top.shapes(text_layer), generator, label + " SRAM",
                 box.left + round(12 * dbu), box.center().y - round(12 * dbu), 24.0, dbu)


# Legend and scale bar under the die, returning their bottom edge
def draw_legend(top, entries, text_layer, outline_layer, bar_layer, generator, die, dbu, columns=4):
    column_width = die.width() // columns
    row_height = round(56 * dbu)
    swatch = round(36 * dbu)
    legend_top = die.bottom - round(40 * dbu)
    for index, (layer, text, outlined) in enumerate(entries):
        column, row = index % columns, index // columns
        x = die.left + column * column_width
        y = legend_top - (row + 1) * row_height
        square = kdb.Box(x, y, x + swatch, y + swatch)
        top.shapes(layer).insert(square)
        if outlined:
            top.shapes(outline_layer).insert(frame(square, round(1.5 * dbu)))
        add_text(top.shapes(text_layer), generator, text, x + swatch + round(14 * dbu), y + round(4 * dbu), 28.0, dbu)
    rows = (len(entries) + columns - 1) // columns
    legend_bottom = legend_top - rows * row_height - round(20 * dbu)

    bar = round(200 * dbu)
    bar_y = legend_bottom - round(10 * dbu)
    top.shapes(bar_layer).insert(kdb.Box(die.left, bar_y, die.left + bar, bar_y + round(8 * dbu)))
    add_text(top.shapes(text_layer), generator, "200 um", die.left + bar + round(14 * dbu), bar_y - round(10 * dbu),
             28.0, dbu)
    return bar_y - round(30 * dbu)


# Styles are (layer, fill, frame) in drawing order, the last on top
def save_picture(layout, styles, area, width, png_file, metadata):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, border in styles:
        node = klay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(border[1:], 16)
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    dbu = 1.0 / layout.dbu
    area = area.enlarged(round(25 * dbu), round(25 * dbu))
    height = round(width * area.height() / area.width())
    view.max_hier()
    view.save_image_with_options(png_file, width, height, 0, 2, 0,
                                 kdb.DBox(area.left / dbu, area.bottom / dbu, area.right / dbu, area.top / dbu), False)
    add_png_text(png_file, metadata)


def read_inputs(description, program, routed_use=None):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and site sizes, repeated")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file, routed_use)
    if "die" not in design or not design["components"]:
        sys.exit(f"{program}: no die area or components in {args.def_file}")
    return args, sizes, design


def main():
    args, sizes, design = read_inputs(__doc__, "unit_picture")
    dbu = design["dbu"]

    # Cells and their units
    cells, srams = place_cells(design, sizes, "unit_picture")
    labels = {name: unit_of(name) for name, _ in cells}
    unnamed = sum(label is None for label in labels.values())
    units = spread_units(labels, design["nets"])
    counts = Counter(units.values())

    # Layout
    layout = kdb.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("units")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(UNITS)}
    sram_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)

    for name, box in cells:
        top.shapes(layers[units[name]]).insert(box)

    # A frame round each spare group, 4 um outside its cells
    spare_frame_layer = layout.layer(104, 0)
    groups = {}
    for name, box in cells:
        match = SPARE_NAMES.match(name)
        if match:
            groups[match.group(1)] = groups[match.group(1)] + box if match.group(1) in groups else box
    for box in groups.values():
        top.shapes(spare_frame_layer).insert(frame(box.enlarged(round(4 * dbu), round(4 * dbu)), round(2 * dbu)))

    generator = kdb.TextGenerator.default_generator()
    draw_srams(top, sram_layer, text_layer, generator, srams, dbu)

    half = round(4 * dbu)
    for _, x, y in design["pins"]:
        top.shapes(pin_layer).insert(kdb.Box(x - half, y - half, x + half, y + half))

    die = kdb.Box(*design["die"])
    top.shapes(outline_layer).insert(frame(die, round(2 * dbu)))

    entries = [(layers[key], text, False) for key, text, _ in UNITS[1:] + UNITS[:1]]
    entries += [(sram_layer, "SRAM", True), (pin_layer, "signal pins", False)]
    bottom = draw_legend(top, entries, text_layer, outline_layer, pin_layer, generator, die, dbu)

    # Rendering
    styles = [(layers[key], colour, colour) for key, _, colour in UNITS]
    styles += [(spare_frame_layer, SPARE_FRAME_COLOUR, SPARE_FRAME_COLOUR),
               (sram_layer, SRAM_COLOUR, "#404040"), (pin_layer, PIN_COLOUR, PIN_COLOUR),
               (text_layer, TEXT_COLOUR, TEXT_COLOUR), (outline_layer, "#404040", "#404040")]
    area = die + kdb.Box(die.left, bottom, die.right, die.top)
    save_picture(layout, styles, area, args.width, args.png_file, [
        ("Title", f"tyne_mpa cells by unit, from {Path(args.def_file).name}"),
        ("Software", "scripts/unit_picture.py (make unit_picture)"),
    ])

    left = sum(labels[name] is None and units[name] == "other" for name in labels)
    print(f"unit_picture: {len(cells)} cells, {unnamed} named by no unit, of which {unnamed - left} take their "
          f"neighbours' unit; {len(srams)} SRAMs, {len(design['pins'])} pins, {len(groups)} spare groups; "
          f"{args.png_file}")
    for key, text, _ in UNITS:
        print(f"  {text:32s} {counts[key]:6d}")


if __name__ == "__main__":
    main()
