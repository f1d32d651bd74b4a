#!/usr/bin/env python3
# Layout figures of a finished build, as the RST section of doc/integration.rst
"""Usage: layout_figures.py LABEL [--root DIR] [--output FILE]

The Liberty views and the LEF must be those that sign-off read (their SHA-256
is in the report's inputs). A missing file, an unparsed line or a view of
another run stops the script with exit status 2.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import lef_view  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
MODE = "func"

REPORT = "build/signoff/tyne_mpa/report.json"
CLOCK_TREE = "build/own/logs/clock_tree.log"
NO_TOPMETAL2 = "build/own/logs/no_topmetal2.log"
SCAN_SHIFT = "build/own/logs/scan_shift.log"
SCAN_CHAINS = "build/orfs/results/ihp-sg13g2/tyne_mpa/base/scan_chains.txt"
LIBERTY = "views/tyne_mpa_{}.lib"
LEF = "views/tyne_mpa.lef"
FUNC_SDC = "views/tyne_mpa_func.sdc"
SHIFT_SDC = "views/tyne_mpa_shift.sdc"

# Load at which clock-to-output is read, in pF
LOAD_PF = 0.001


class Missing(Exception):
    """An input that is missing or does not parse."""


def read(root, name):
    path = root / name
    if not path.is_file():
        raise Missing(f"no {name} under {root}")
    return path.read_text()


def corner_parts(corner):
    """('slow', 1.08, 125) of slow_1p08V_125C."""
    match = re.fullmatch(r"([a-z]+)_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not match or match.group(1) not in CORNER_NAMES:
        raise Missing(f"corner name {corner} does not parse")
    kind, volts, decimals, minus, degrees = match.groups()
    return kind, float(f"{volts}.{decimals}"), -int(degrees) if minus else int(degrees)


def by_corner(values, unit="", decimals=3):
    """'a / b / c unit' in the order of CORNERS."""
    text = " / ".join(f"{value:.{decimals}f}" for value in values)
    return f"{text} {unit}" if unit else text


# Sign-off report

def report_items(report, check):
    if check not in report.get("checks", {}):
        raise Missing(f"{REPORT} has no check {check}")
    return {item.get("name"): item for item in report["checks"][check].get("items", [])}


def report_item(report, check, name, pattern):
    """Match of PATTERN on the text of item NAME of CHECK."""
    item = report_items(report, check).get(name)
    if item is None:
        raise Missing(f"{REPORT}: check {check} has no item {name}")
    match = re.fullmatch(pattern, item.get("text", ""))
    if not match:
        raise Missing(f"{REPORT}: {check} item {name} does not parse: {item.get('text')!r}")
    return item, match


def report_figure(report, check, name):
    figure = report["checks"][check].get("figures", {}).get(name)
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise Missing(f"{REPORT}: check {check} has no figure {name}")
    return float(figure["value"])


def check_views_of_run(root, report):
    """The Liberty views and the LEF are the files that sign-off read."""
    inputs = report.get("inputs", {})
    for name in [LIBERTY.format(kind) for kind in ("slow", "typ", "fast")] + [LEF]:
        if name not in inputs:
            raise Missing(f"{REPORT} does not list {name} among its inputs")
        path = root / name
        if not path.is_file():
            raise Missing(f"no {name} under {root}")
        if hashlib.sha256(path.read_bytes()).hexdigest() != inputs[name]:
            raise Missing(f"{name} is not the file that sign-off read (SHA-256 differs from {REPORT})")


def port_skew(report, corner):
    """(worst ns off the mean, limit ns, register, item) of clk in MODE."""
    item, match = report_item(
        report, "clocks", f"port_skew/{MODE}/{corner}/clk",
        r"([\d.eE+-]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); \d+ of \d+ port registers over")
    worst, limit, pin, _, _ = match.groups()
    return float(worst), float(limit), register_name(pin), item


def register_name(pin):
    """u_lane2.cand_valid of u_lane2.cand_valid$_SDFF_PN0_/CLK."""
    return re.sub(r"\$_\w+$", "", pin.rsplit("/", 1)[0])


def insertion_delay(report, clock, corner):
    """Mean register clock arrival of CLOCK in MODE, from the figure and the item's text."""
    value = report_figure(report, "clocks", f"clock_arrival_{clock}_{MODE}_{corner}_ns")
    _, match = report_item(report, "clocks", f"port_skew/{MODE}/{corner}/{clock}",
                           r".*, mean ([\d.]+); \d+ of \d+ port registers over")
    if abs(float(match.group(1)) - value) > 0.001:
        raise Missing(f"{REPORT}: {clock} mean arrival {value} at {corner} disagrees with its item's "
                      f"mean {match.group(1)}")
    return value


def ir_drops(report):
    """{rail: (percent, limit percent, mV, x, y)} of the ir check."""
    drops = {}
    for rail in ("VDD", "VSS"):
        _, match = report_item(report, "ir", f"drop/{rail}",
                               r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at \S+ \(([-\d.]+), ([-\d.]+)\)")
        drops[rail] = tuple(float(value) for value in match.groups())
    return drops


def ir_feeds(report):
    """(kind of analysis, {rail: feed points}) from the ir check's notes."""
    notes = " ".join(report["checks"]["ir"].get("notes", []))
    feeds = {rail: int(count) for rail, count in re.findall(r"\b(VDD|VSS) at the (\d+) points\b", notes)}
    if set(feeds) != {"VDD", "VSS"}:
        raise Missing(f"{REPORT}: the ir check's notes give no feed points of both rails: {notes!r}")
    if not notes.startswith("static"):
        raise Missing(f"{REPORT}: the ir check's notes do not say the analysis is static: {notes!r}")
    return "static", feeds


# Own checks

def clock_tree(root):
    """Rows {(mode, corner, clock): (sinks, min, mean, max)} and SRAM pins {(mode, corner): (count, low, high)}."""
    text = read(root, CLOCK_TREE)
    if not re.search(r"^clock_tree: (PASS|FAIL): ", text, re.M):
        raise Missing(f"{CLOCK_TREE} has no verdict line: the check did not finish")
    for miss in re.findall(r"^\s+MISS\s+(.*)$", text, re.M):
        if re.search(r"session failed|no figures|have no arrival", miss):
            raise Missing(f"{CLOCK_TREE}: {miss}")
    rows = {}
    for mode, corner, clock, sinks, low, mean, high in re.findall(
            r"^\s+(\w+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s*$", text, re.M):
        rows[(mode, corner, clock)] = (int(sinks), float(low), float(mean), float(high))
    srams = {}
    for mode, corner, clock, count, low, high in re.findall(
            r"^\s+(\w+)\s+(\S+)\s+(\S+)\s+(\d+) SRAM clock pins from ([-\d.]+) to ([-\d.]+) ns\s*$", text, re.M):
        srams[(mode, corner)] = (int(count), float(low), float(high))
    for corner in CORNERS:
        for clock in ("clk", "cfg_clk"):
            if (MODE, corner, clock) not in rows:
                raise Missing(f"{CLOCK_TREE} has no row of {clock} in {MODE} at {corner}")
        if (MODE, corner) not in srams:
            raise Missing(f"{CLOCK_TREE} has no SRAM clock pins line of {MODE} at {corner}")
    return rows, srams


def no_topmetal2(root):
    text = read(root, NO_TOPMETAL2)
    match = re.search(r"^no_topmetal2: (PASS|FAIL): (\d+) TopMetal2 shapes, (\d+) wide-line violations", text, re.M)
    if not match:
        raise Missing(f"{NO_TOPMETAL2} has no verdict line with the shape and violation counts")
    return int(match.group(2)), int(match.group(3))


def scan_chains(root):
    """[(chain, clock, flops)] of scan_chains.txt, checked against the scan_shift log."""
    chains = []
    for number, line in enumerate(read(root, SCAN_CHAINS).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Missing(f"{SCAN_CHAINS} line {number} does not parse")
        if int(fields[2]) != len(fields) - 3:
            raise Missing(f"{SCAN_CHAINS} line {number}: chain {fields[0]} says {fields[2]} flops "
                          f"but names {len(fields) - 3}")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        raise Missing(f"{SCAN_CHAINS} names no chain")
    shifted = {(int(chain), clock): int(length) for chain, clock, length in re.findall(
        r"^\s+\w+\s+chain (\d+) on (\S+): length (\d+),", read(root, SCAN_SHIFT), re.M)}
    for chain, clock, flops in chains:
        if shifted.get((chain, clock)) != flops:
            raise Missing(f"{SCAN_SHIFT} gives chain {chain} on {clock} length {shifted.get((chain, clock))}, "
                          f"{SCAN_CHAINS} {flops}")
    return chains


# Liberty

def liberty_tokens(text):
    """[(token, line)] of a Liberty file, comments and line continuations dropped."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\s+', text, re.S):
        token = match.group(0)
        if not token.isspace():
            tokens.append((token, line))
        line += token.count("\n")
    return tokens


def liberty_parse(text, name):
    """Nested groups [kind, [args], {attribute: [values]}, [groups]] of a Liberty file."""
    tokens = liberty_tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Missing(f"{name} ends inside a group")
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise Missing(f"{name} line {line}: '{expected}' expected, found '{token}'")
        position += 1
        return token

    def arguments():
        values = []
        take("(")
        while tokens[position][0] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            token = take()
            if token == "}":
                return group
            after = tokens[position][0] if position < len(tokens) else None
            if after == ":":
                take(":")
                values = []
                while tokens[position][0] != ";":
                    values.append(take().strip('"'))
                take(";")
                group[2].setdefault(token, []).append(" ".join(values))
            elif after == "(":
                values = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    take("{")
                    group[3].append(body([token, values, {}, []]))
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        take(";")
                    group[2].setdefault(token, []).append(values)
            else:
                raise Missing(f"{name} line {tokens[position - 1][1]}: '{token}' starts no statement")

    try:
        kind = take()
        values = arguments()
        take("{")
        return body([kind, values, {}, []])
    except IndexError:
        raise Missing(f"{name} ends inside a statement")


def groups(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(text):
    try:
        return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]
    except ValueError:
        raise Missing(f"Liberty values '{text}' are not numbers")


def liberty_view(root, kind, corner):
    """Clock-to-output and setup and hold of the overlap pins of one Liberty view."""
    name = LIBERTY.format(kind)
    library = liberty_parse(read(root, name), name)
    attributes = library[2]
    _, volts, degrees = corner_parts(corner)
    try:
        nominal = (float(attributes["nom_voltage"][0]), float(attributes["nom_temperature"][0]))
        time_unit = attributes["time_unit"][0]
        load_unit = attributes["capacitive_load_unit"][0]
    except (KeyError, ValueError):
        raise Missing(f"{name} has no nom_voltage, nom_temperature, time_unit or capacitive_load_unit")
    if abs(nominal[0] - volts) > 1e-6 or abs(nominal[1] - degrees) > 1e-6:
        raise Missing(f"{name} is at {nominal[0]} V and {nominal[1]} C, not at corner {corner}")
    if time_unit != "1ns":
        raise Missing(f"{name} has time_unit {time_unit}, not 1ns")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load_unit[1].lower() if len(load_unit) == 2 else "")
    if scale is None or float(load_unit[0]) <= 0:
        raise Missing(f"{name} has capacitive_load_unit {load_unit}, neither pF nor fF")
    load = LOAD_PF / (float(load_unit[0]) * scale)
    templates = {template[1][0]: template for template in groups(library, "lu_table_template")}
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise Missing(f"{name} has {len(cells)} cells, not one")
    pins = {}
    for pin in groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus, "pin")]:
        pins[pin[1][0]] = pin

    outputs = {pin: group for pin, group in pins.items() if pin.startswith("ovl_out_")}
    inputs = {pin: group for pin, group in pins.items() if pin.startswith("ovl_in_")}
    for kind_of_pin, found in (("ovl_out_*", outputs), ("ovl_in_*", inputs)):
        if not found:
            raise Missing(f"{name} has no {kind_of_pin} pins")

    latest, earliest = [], []
    loads = set()
    for pin, group in sorted(outputs.items()):
        arcs = [arc for arc in groups(group, "timing") if arc[2].get("related_pin") == ["clk"]
                and arc[2].get("timing_type") == ["rising_edge"]]
        if len(arcs) != 1:
            raise Missing(f"{name}: {pin} has {len(arcs)} rising_edge arcs from clk, not one")
        for table_kind in ("cell_rise", "cell_fall"):
            tables = groups(arcs[0], table_kind)
            if len(tables) != 1:
                raise Missing(f"{name}: {pin} has no {table_kind} table from clk")
            value, at = table_at_load(tables[0], templates, load, f"{name}: {pin} {table_kind}")
            latest.append(value)
            earliest.append(value)
            loads.add(at)
    setup, hold = [], []
    for pin, group in sorted(inputs.items()):
        for timing_type, found in (("setup_rising", setup), ("hold_rising", hold)):
            arcs = [arc for arc in groups(group, "timing") if arc[2].get("related_pin") == ["clk"]
                    and arc[2].get("timing_type") == [timing_type]]
            if len(arcs) != 1:
                raise Missing(f"{name}: {pin} has {len(arcs)} {timing_type} arcs from clk, not one")
            for table_kind in ("rise_constraint", "fall_constraint"):
                tables = groups(arcs[0], table_kind)
                values = [number for table in tables for text in table[2].get("values", [[]])[0]
                          for number in numbers(text)]
                if len(tables) != 1 or not values:
                    raise Missing(f"{name}: {pin} has no {table_kind} of {timing_type} from clk")
                found.append(max(values))
    return {"latest": max(latest), "earliest": min(earliest), "setup": max(setup), "hold": max(hold),
            "loads": loads, "outputs": set(outputs), "inputs": set(inputs)}


def table_at_load(table, templates, load, label):
    """Value of a one-axis load table at the index nearest LOAD, and that index in pF."""
    values = [number for text in table[2].get("values", [[]])[0] for number in numbers(text)]
    if table[1] == ["scalar"]:
        if len(values) != 1:
            raise Missing(f"{label}: a scalar table with {len(values)} values")
        return values[0], LOAD_PF
    template = templates.get(table[1][0] if table[1] else None)
    if template is None:
        raise Missing(f"{label}: no lu_table_template {table[1]}")
    if template[2].get("variable_1") != ["total_output_net_capacitance"] or "variable_2" in template[2]:
        raise Missing(f"{label}: template {table[1][0]} is not a table of output load alone")
    index = table[2].get("index_1", template[2].get("index_1"))
    if not index:
        raise Missing(f"{label}: no index_1")
    index = numbers(index[0][0])
    if len(index) != len(values):
        raise Missing(f"{label}: {len(index)} indices but {len(values)} values")
    nearest = min(range(len(index)), key=lambda position: abs(index[position] - load))
    return values[nearest], index[nearest] * LOAD_PF / load


# SDC

def sdc_value(root, name, pattern, what):
    match = re.search(pattern, read(root, name), re.M)
    if not match:
        raise Missing(f"{name} has no {what}")
    return float(match.group(1))


# LEF

EDGES = ("north", "south", "west", "east")


def lef_pins(root):
    """Pins and die size of the LEF view."""
    pins, size, _ = lef_view(root / LEF)
    if size is None:
        raise Missing(f"{LEF} has no SIZE")
    return pins, size


def pin_places(lef, pattern):
    """[(pin, edge, layer, position along the edge in um)] of the LEF pins whose name matches."""
    pins, (width, height) = lef
    places = []
    for pin, (_, _, shapes) in sorted(pins.items()):
        if not re.fullmatch(pattern, pin):
            continue
        if len(shapes) != 1:
            raise Missing(f"{LEF}: pin {pin} has {len(shapes)} shapes, not one")
        layer, (x0, y0, x1, y1) = shapes[0]
        edge = [name for name, on in zip(EDGES, (y1 >= height, y0 <= 0, x0 <= 0, x1 >= width)) if on]
        if len(edge) != 1:
            raise Missing(f"{LEF}: pin {pin} is on no single edge of the block")
        along = (x0 + x1) / 2 if edge[0] in ("north", "south") else (y0 + y1) / 2
        places.append((pin, edge[0], layer, along))
    if not places:
        raise Missing(f"{LEF} has no pin matching {pattern}")
    return places


def placement(places):
    """'north edge, Metal2' of the places' edges and layers."""
    edges = sorted({place[1] for place in places})
    layers = sorted({place[2] for place in places})
    return f"{' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}, {' and '.join(layers)}"


def span(places):
    """'x = a to b' of places along one kind of edge."""
    axes = {"x" if place[1] in ("north", "south") else "y" for place in places}
    if len(axes) != 1:
        raise Missing(f"{LEF}: pins {places[0][0]} to {places[-1][0]} lie along both x and y")
    positions = [place[3] for place in places]
    low, high = min(positions), max(positions)
    text = f"{low:.2f} um" if low == high else f"{low:.2f} to {high:.2f} um"
    return axes.pop(), text, (low + high) / 2


# Table

def figures(root, label):
    """[(figure, value, source)] of the table, in the order of the section."""
    report_text = read(root, REPORT)
    try:
        report = json.loads(report_text)
    except json.JSONDecodeError as error:
        raise Missing(f"{REPORT} does not parse: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Missing(f"{REPORT} has no checks")
    check_views_of_run(root, report)
    for check in ("clocks", "ir", "power", "slack"):
        report_items(report, check)
    rows = []
    names = [CORNER_NAMES[corner_parts(corner)[0]] for corner in CORNERS]
    corner_list = " / ".join(names)
    tree, srams = clock_tree(root)

    # Insertion delay, sign-off
    for clock in ("clk", "cfg_clk"):
        sinks = {tree[(MODE, corner, clock)][0] for corner in CORNERS}
        if len(sinks) != 1:
            raise Missing(f"{CLOCK_TREE}: {clock} has {sorted(sinks)} register clock pins at different corners")
        rows.append((f"``{clock}`` insertion delay, mean of the {sinks.pop():,} register clock pins, {corner_list}",
                     by_corner([insertion_delay(report, clock, corner) for corner in CORNERS], "ns"),
                     "sign-off ``clocks``; pin count from own check ``clock_tree``"))

    # Arrivals with the derate, own check
    late = {sdc_value(root, FUNC_SDC, rf"^set_timing_derate -late -{kind} ([\d.]+)\s*$", f"late {kind} derate")
            for kind in ("cell_delay", "net_delay")}
    if len(late) != 1:
        raise Missing(f"{FUNC_SDC} derates cells and nets late by different factors {sorted(late)}")
    derate = f"{round((late.pop() - 1) * 100):g}%"
    rows.append((f"``clk`` register clock pins with the {derate} late derate, earliest / mean / latest",
                 ", ".join(f"{name} " + " / ".join(f"{value:.3f}" for value in tree[(MODE, corner, "clk")][1:])
                           + " ns" for name, corner in zip(names, CORNERS)),
                 "own check ``clock_tree``"))
    rows.append((f"SRAM clock pins with the {derate} late derate, earliest to latest",
                 ", ".join(f"{name} {srams[(MODE, corner)][1]:.3f} to {srams[(MODE, corner)][2]:.3f} ns"
                           for name, corner in zip(names, CORNERS)),
                 "own check ``clock_tree``"))

    # Port registers off the mean arrival
    skews = [port_skew(report, corner) for corner in CORNERS]
    limits = {skew[1] for skew in skews}
    if len(limits) != 1:
        raise Missing(f"{REPORT}: the clocks check allows port skew {sorted(limits)} at different corners")
    if any("pending" in skew[3] for skew in skews):
        state = "pending"
    elif all(skew[3].get("status") == "pass" for skew in skews):
        state = "met"
    else:
        state = "missed"
    registers = {}
    for name, skew in zip(names, skews):
        registers.setdefault(skew[2], []).append(name)
    if len(registers) == 1:
        where = f"``{skews[0][2]}``"
    else:
        where = ", ".join(f"``{register}`` {' and '.join(corners)}" for register, corners in registers.items())
    rows.append((f"port registers off the mean ``clk`` arrival, at most ({limits.pop():g} ns allowed, {state})",
                 f"{by_corner([skew[0] for skew in skews], 'ns', 2)} ({where})",
                 "sign-off ``clocks``"))

    # Liberty views
    views = [liberty_view(root, corner_parts(corner)[0], corner) for corner in CORNERS]
    for view in views[1:]:
        if view["outputs"] != views[0]["outputs"] or view["inputs"] != views[0]["inputs"]:
            raise Missing("the Liberty views have different ovl_* pins")
    loads = set().union(*(view["loads"] for view in views))
    if len(loads) != 1:
        raise Missing(f"the Liberty views' tables have different loads nearest {LOAD_PF * 1e3:g} fF")
    at = f"{loads.pop() * 1e3:g} fF"
    period = report_figure(report, "slack", "period_clk_ns")
    rows.append((f"``clk`` to ``ovl_out_*`` at {at}, latest / earliest, {corner_list}",
                 ", ".join(f"{view['latest']:.3f} / {view['earliest']:.3f}" for view in views) + " ns",
                 f"Liberty views of {label} (``views/``)"))
    rows.append((f"``ovl_in_*`` setup and hold, worst, {corner_list}",
                 "setup " + ", ".join(f"{view['setup']:.3f}" for view in views) + " ns, hold "
                 + ", ".join(f"{view['hold']:.3f}" for view in views) + " ns",
                 f"Liberty views of {label}"))
    rows.append((f"room for the chip's record path ({period:g} ns less the latest clock to output and the "
                 f"worst setup) and hold margin (earliest clock to output less the worst hold), {corner_list}",
                 by_corner([period - view["latest"] - view["setup"] for view in views], "ns", 2)
                 + ", hold " + by_corner([view["earliest"] - view["hold"] for view in views], "ns", 2),
                 f"Liberty views of {label}; period from sign-off ``slack``"))

    # LEF
    lef = lef_pins(root)
    ovl_in = pin_places(lef, r"ovl_in_.*")
    ovl_out = pin_places(lef, r"ovl_out_.*")
    axis, in_text, in_middle = span(ovl_in)
    out_axis, out_text, out_middle = span(ovl_out)
    if out_axis != axis:
        raise Missing(f"{LEF}: ovl_in_* and ovl_out_* pins lie along different axes")
    rows.append((f"overlap pins, {placement(ovl_in + ovl_out)}",
                 f"``ovl_in_*`` {axis} = {in_text}, ``ovl_out_*`` {axis} = {out_text}, "
                 f"about {round(abs(out_middle - in_middle), -1):.0f} um apart",
                 f"LEF of {label} (``views/tyne_mpa.lef``)"))
    port_pins = [pin_places(lef, pattern) for pattern in ("clk", "rst_n", r"cfg_.*")]
    texts = [span(places) for places in port_pins]
    every = port_pins[0] + port_pins[1] + port_pins[2]
    rows.append((f"clock, reset and register port pins, {placement(every)}",
                 f"``clk`` {texts[0][0]} = {texts[0][1]}, ``rst_n`` {texts[1][1]}, ``cfg_*`` {texts[2][1]}; "
                 "every other pin in the LEF",
                 f"LEF of {label}"))

    # Static drop
    _, power = report_item(report, "power", "total",
                           r"([\d.]+) mW on the run \S+, mode \w+, corner (\S+)")
    power_mw, power_corner = float(power.group(1)), power.group(2)
    kind, volts, _ = corner_parts(power_corner)
    analysis, feeds = ir_feeds(report)
    drops = ir_drops(report)
    for rail, (percent, _, millivolts, _, _) in drops.items():
        if millivolts >= 0.5 and abs(millivolts / percent * 0.1 - volts) > 0.02 * volts:
            raise Missing(f"{REPORT}: {rail} drop {millivolts} mV is {percent}% of another supply "
                          f"than {volts:.2f} V of {power_corner}")
    feed_text = (f"{feeds['VDD']} feed points a rail" if feeds["VDD"] == feeds["VSS"]
                 else f"{feeds['VDD']} feed points on VDD and {feeds['VSS']} on VSS")
    rows.append((f"{analysis} drop, {CORNER_NAMES[kind]} corner, {power_mw:.1f} mW, {feed_text}",
                 ", ".join(f"{rail} {mv:.2f} mV ({percent:.2f}%) at ({x:.2f}, {y:.2f}) um"
                           for rail, (percent, _, mv, x, y) in drops.items()),
                 "sign-off ``ir``, power of sign-off ``power``"))
    limits = {limit for _, limit, _, _, _ in drops.values()}
    if len(limits) != 1:
        raise Missing(f"{REPORT}: the ir check allows VDD and VSS different drops {sorted(limits)}")
    limit = limits.pop()
    budget = limit / 100 * volts * 1e3
    rows.append((f"left for the chip's grid of the {limit:g}% ({budget:.0f} mV at {volts:.2f} V)",
                 ", ".join(f"{rail} {budget - mv:.1f} mV ({limit - percent:.2f}%)"
                           for rail, (percent, _, mv, _, _) in drops.items()),
                 "from sign-off ``ir``"))

    # TopMetal2
    shapes, violations = no_topmetal2(root)
    rows.append(("TopMetal2 shapes in the GDS", f"{shapes}, and {violations} wide-line spacing violations",
                 "own check ``no_topmetal2``"))

    # Scan chains
    chains = scan_chains(root)
    clocks = [clock for _, clock, _ in chains]
    usual = max(set(clocks), key=clocks.count)
    runs = []
    for chain, clock, flops in chains:
        if runs and runs[-1][1] == clock and runs[-1][2] == flops and runs[-1][0][-1] == chain - 1:
            runs[-1][0].append(chain)
        else:
            runs.append(([chain], clock, flops))
    parts = []
    for numbers_run, clock, flops in runs:
        tag = "" if clock == usual else f" (``{clock}``)"
        if len(numbers_run) == 1:
            parts.append(f"chain {numbers_run[0]}{tag} {flops:,} flops")
        else:
            parts.append(f"chains {numbers_run[0]} to {numbers_run[-1]}{tag} {flops:,} flops each")
    rows.append(("scan chain lengths",
                 ", ".join(parts) + f", {sum(flops for _, _, flops in chains):,} in all",
                 f"``scan_chains.txt`` of {label} (``flow/scan_stitch.tcl``), own check ``scan_shift``"))
    _, longest_clock, longest = max(chains, key=lambda chain: chain[2])
    shift_ns = sdc_value(root, SHIFT_SDC, rf"^create_clock -name {longest_clock} -period ([\d.]+) ",
                         f"create_clock of {longest_clock}")
    rows.append(("shift of the longest chain",
                 f"{longest:,} cycles, {longest * shift_ns / 1e3:.2f} us at {shift_ns:g} ns",
                 "from the chain lengths and the shift SDC (``views/tyne_mpa_shift.sdc``)"))
    return rows


def section(label, rows):
    corners = [corner_parts(corner) for corner in CORNERS]
    parts = [f"{CORNER_NAMES[kind]} ({volts:.2f} V, {degrees} C)" for kind, volts, degrees in corners]
    corner_text = ", ".join(parts[:-1]) + " and " + parts[-1]
    title = f"Layout figures of run {label}"
    lines = [title, "-" * len(title), ""]
    paragraph = (
        f"This section is generated by ``scripts/layout_figures.py {label}`` from the files of run "
        f"``{label}``: sign-off's ``{REPORT}``, the own checks' logs ``{CLOCK_TREE}``, "
        f"``{NO_TOPMETAL2}`` and ``{SCAN_SHIFT}``, the flow's ``{SCAN_CHAINS}``, and the hand-off views "
        f"``views/tyne_mpa_slow.lib``, ``views/tyne_mpa_typ.lib``, ``views/tyne_mpa_fast.lib``, "
        f"``{LEF}``, ``{FUNC_SDC}`` and ``{SHIFT_SDC}``. Do not edit it by hand: when the layout is "
        f"rebuilt, run the script again and replace the section as a whole. Corners are {corner_text}.")
    lines += wrap(paragraph, 78, "") + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - figure", f"     - {label}", "     - source"]
    for figure, value, source in rows:
        lines += wrap(figure, 75, "   * - ", "       ")
        lines += wrap(value, 75, "     - ", "       ")
        lines += wrap(source, 75, "     - ", "       ")
    return "\n".join(lines) + "\n"


def wrap(text, width, first, rest=None):
    """Lines of TEXT at most WIDTH long where a word allows, the first after FIRST, the others after REST."""
    rest = first if rest is None else rest
    lines, line, start = [], first, first
    for word in text.split():
        if line != start and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = start = rest
        line += word if line == start else " " + word
    lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("label", help="run label, e.g. full-3, for the heading and the column")
    parser.add_argument("--root", type=Path, default=ROOT,
                        help="folder holding build/ and views/ (default: the project)")
    parser.add_argument("--output", type=Path, help="file to write (default: print)")
    args = parser.parse_args()
    try:
        text = section(args.label, figures(args.root.resolve(), args.label))
    except Missing as error:
        print(f"layout_figures: FAIL: {error}", file=sys.stderr)
        sys.exit(2)
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
