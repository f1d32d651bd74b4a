#!/usr/bin/env python3
# Checks of the hand-off views against the final database
"""Own checks of the hand-off views that make views writes (flow/views.mk).

  wrapper NETLIST OUT     writes a top module with the block's ports around one
                          tyne_mpa instance, to time the Liberty view alone
  pins                    view_pins: the LEF's pins, the netlists' ports and the
                          GDS's pin labels agree
  timing                  view_timing: each Liberty view's clock-to-output,
                          setup and hold agree with flat timing at its corner
  sdc                     view_sdc: each stand-alone SDC times every port as the
                          project's SDC of its mode does, at every corner

Each check prints one verdict line 'NAME: PASS|FAIL ...' and exits 1 on a miss,
2 when it cannot run.
"""

import argparse
import os
import re
import sys
from pathlib import Path

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
SUPPLIES = ("VDD", "VSS")
OBS_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

# Interfaces whose ports view_timing judges: name patterns as in the sign-off limits
INTERFACES = {
    "stations": r"st[123]_",
    "candidates": r"cand_",
    "overlap": r"ovl_",
    "register port": r"cfg_(?!clk$|rst_n$)",
    "scan": r"scan_(in|out)\[",
}


def fail(name, text, status=2):
    print(f"{name}: FAIL: {text}")
    sys.exit(status)


def verdict(name, misses, summary):
    for miss in misses[:40]:
        print(f"  MISS  {miss}")
    if len(misses) > 40:
        print(f"  ... and {len(misses) - 40} more")
    print(f"{name}: {'PASS' if not misses else 'FAIL'}: {f'{len(misses)} misses; ' if misses else ''}{summary}")
    sys.exit(1 if misses else 0)


# Netlists

def netlist_ports(path):
    """{bit name: direction} of the netlist's first module, buses split into bits."""
    ports = {}
    for direction, width, name in port_declarations(path)[1]:
        if width:
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def port_declarations(path):
    """[(direction, width, name)] of the netlist's first module, in order."""
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        return None, []
    found = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(3), re.M):
        found += [(direction, width.replace(" ", ""), name.strip()) for name in names.split(",")]
    return module.group(1), found


def wrapper(args):
    name, ports = port_declarations(args.netlist)
    if not ports:
        fail("view_wrapper", f"no module with ports in {args.netlist}")
    lines = [f"// Wrapper of the {name} view, written by scripts/check_views.py wrapper",
             f"module {name}_view ({', '.join(port for _, _, port in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for direction, width, port in ports]
    connections = ",\n    ".join(f".{port}({port})" for _, _, port in ports)
    lines += [f"  {name} u_view (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))


# LEF

def lef_view(path):
    """Pins {name: (direction, use, [(layer, rect)])}, the die size, the OBS layers."""
    pins = {}
    size = None
    obs_layers = []
    section = None
    pin = None
    layer = None
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            section = pin = None
        elif words[0] == "DIRECTION" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "USE" and section == "pin":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obs_layers.append(layer)
        elif words[0] == "RECT" and section == "pin":
            pins[pin][2].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return pins, size, obs_layers


def gds_labels(path):
    """{text: [(layer name, x, y)]} of the top cell's pin and text labels, in um."""
    import klayout.db as kdb
    names = {}
    for line in LAYER_MAP.read_text().splitlines():
        fields = line.split()
        # Label layers: NAME Metal2/PIN 10 25
        if len(fields) >= 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            names[(int(fields[2]), int(fields[3]))] = fields[1].split("/")[0]
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = names.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.text
            found.setdefault(text.string, []).append(
                (layer, text.x * layout.dbu, text.y * layout.dbu))
    return found


def inside(rect, x, y, slack=0.001):
    return rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack


def pins(args):
    name = "view_pins"
    for path in (args.lef, args.netlist, args.lvs_netlist, args.gds):
        if not Path(path).exists():
            fail(name, f"no {path}")
    lef, size, obs_layers = lef_view(args.lef)
    if not lef or size is None:
        fail(name, f"no pins or no SIZE in {args.lef}")
    netlist = netlist_ports(args.netlist)
    lvs = netlist_ports(args.lvs_netlist)
    if not netlist or not lvs:
        fail(name, "a netlist has no module with ports")
    labels = gds_labels(args.gds)
    misses = []
    lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

    signals = {pin for pin, (_, use, _) in lef.items() if use not in ("POWER", "GROUND")}
    supplies = set(lef) - signals
    for what, names in (("netlist", set(netlist)), ("LVS netlist", set(lvs) - set(SUPPLIES))):
        for pin in sorted(signals - names):
            misses.append(f"LEF pin {pin} is not a port of the {what}")
        for pin in sorted(names - signals):
            misses.append(f"{what} port {pin} is not a LEF pin")
    if supplies != set(SUPPLIES):
        misses.append(f"LEF supply pins {sorted(supplies)}, not {list(SUPPLIES)}")
    for supply in SUPPLIES:
        if lvs.get(supply) != "inout":
            misses.append(f"the LVS netlist has no inout port {supply}")
        if supply in netlist:
            misses.append(f"the simulation netlist has a port {supply}")

    width, height = size
    for pin, (direction, use, shapes) in sorted(lef.items()):
        if not shapes:
            misses.append(f"LEF pin {pin} has no shape")
            continue
        if pin in signals:
            if lef_directions.get(direction) != netlist.get(pin):
                misses.append(f"{pin} is {direction} in the LEF but {netlist.get(pin)} in the netlist")
            on_edge = any(rect[0] <= 0 or rect[1] <= 0 or rect[2] >= width or rect[3] >= height
                          for _, rect in shapes)
            if not on_edge:
                misses.append(f"LEF pin {pin} is not on a side of the block")
            if any(layer not in OBS_LAYERS for layer, _ in shapes):
                misses.append(f"LEF pin {pin} is not on Metal1 to Metal5")
        elif any(layer != SUPPLY_LAYER for layer, _ in shapes):
            misses.append(f"LEF supply pin {pin} has shapes off {SUPPLY_LAYER}")
        placed = [(layer, x, y) for layer, x, y in labels.get(pin, [])
                  if any(layer == shape_layer and inside(rect, x, y) for shape_layer, rect in shapes)]
        if not labels.get(pin):
            misses.append(f"the GDS has no label {pin}")
        elif not placed:
            layer, x, y = labels[pin][0]
            misses.append(f"the GDS label {pin} at ({x:.3f}, {y:.3f}) on {layer} is on no LEF shape of the pin")
    for text in sorted(set(labels) - set(lef)):
        if any(layer in OBS_LAYERS + (SUPPLY_LAYER, FREE_LAYER) for layer, _, _ in labels[text]):
            misses.append(f"the GDS label {text} names no LEF pin")
    if sorted(set(obs_layers)) != sorted(OBS_LAYERS):
        misses.append(f"LEF obstructions on {', '.join(obs_layers) or 'no layer'}, not on {', '.join(OBS_LAYERS)}")
    if FREE_LAYER in Path(args.lef).read_text():
        misses.append(f"the LEF names {FREE_LAYER}")
    labelled = sum(1 for pin in lef if labels.get(pin))
    verdict(name, misses, f"{len(signals)} signal pins and {len(supplies)} supply pins in the LEF, "
            f"compared with both netlists and {labelled} GDS labels; obstructions on "
            f"{', '.join(dict.fromkeys(obs_layers)) or 'no layer'}")


# Timing

def read_tsv(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        rows[tuple(fields[:3])] = fields[3:]
    return rows


def tsv_pairs(name, pairs):
    """(label, first rows, second rows) of each LABEL:FIRST:SECOND argument."""
    for pair in pairs:
        label, first, second = pair.split(":")
        for path in (first, second):
            if not Path(path).exists():
                fail(name, f"no {path}")
        yield label, read_tsv(first), read_tsv(second)


def number(text):
    return None if text == "none" else float(text)


def timing(args):
    """The tolerance of each figure, in ns.

    Inputs: a setup or hold arc is a scalar that write_timing_model takes from
    the same database, SPEF and zero input slew as the flat timing, so only the
    Liberty's rounding (5 decimals) parts them; the bar is sign-off's own for
    rebuilt Liberty, 0.5 ps.
    Outputs: the view lumps the port's net into a pin capacitance and the
    timer interpolates the table at it, where the flat timing has the net's RC:
    the driver sees less than the whole capacitance and the net adds its own
    delay. The two effects are of opposite sign and each at most the net's own
    delay (WIRE, from the flat run), so the bar is that delay plus the 0.5 ps.
    """
    name = "view_timing"
    floor = 0.0005
    misses = []
    compared = 0
    worst = (0.0, "")
    covered = {interface: 0 for interface in INTERFACES}
    for corner, flat, model in tsv_pairs(name, args.pairs):
        for key, values in sorted(flat.items()):
            kind, port, edge = key
            interface = next((label for label, pattern in INTERFACES.items() if re.match(pattern, port)), None)
            if interface is None:
                continue
            if key not in model:
                misses.append(f"{corner}: {port} has no {kind} timing in the view")
                continue
            labels = ("clock to output late", "clock to output early") if kind == "output" else ("setup", "hold")
            wire = number(values[2]) if kind == "output" else 0.0
            limit = floor + (wire or 0.0)
            for label, flat_value, model_value in zip(labels, values[:2], model[key][:2]):
                flat_value, model_value = number(flat_value), number(model_value)
                if flat_value is None and model_value is None:
                    continue
                compared += 1
                if flat_value is None or model_value is None:
                    misses.append(f"{corner}: {port} {edge} {label} is {flat_value} flat but {model_value} in the view")
                    continue
                difference = abs(model_value - flat_value)
                share = difference / limit
                if share > worst[0]:
                    worst = (share, f"{corner} {port} {edge} {label}: {1e3 * difference:.2f} ps of {1e3 * limit:.2f}")
                if difference > limit:
                    misses.append(f"{corner}: {port} {edge} {label} {model_value:.5f} ns in the view, "
                                  f"{flat_value:.5f} ns flat ({1e3 * difference:.2f} ps, over {1e3 * limit:.2f} ps)")
                else:
                    covered[interface] += 1
    for interface, count in covered.items():
        if not count:
            misses.append(f"no figure of the {interface} agrees")
    corners = ", ".join(pair.split(":")[0] for pair in args.pairs)
    verdict(name, misses, f"{compared} figures at {corners}, against 0.5 ps plus the port net's delay "
            f"(largest against its bar: {worst[1] or 'none'})")


def sdc(args):
    """A stand-alone SDC must give every port and clock the slack of the project's SDC.

    Slacks are written to 0.1 ps, and the stand-alone SDC's arrivals too, so the
    two differ by rounding only: 0.2 ps is the bar.
    """
    name = "view_sdc"
    limit = 0.0002
    misses = []
    compared = 0
    worst = 0.0
    for label, project, alone in tsv_pairs(name, args.pairs):
        for key, values in sorted(project.items()):
            if key[0] not in ("slack", "worst"):
                continue
            if key not in alone:
                misses.append(f"{label}: {' '.join(key)} is missing with the stand-alone SDC")
                continue
            theirs, ours = number(values[0]), number(alone[key][0])
            compared += 1
            if theirs is None or ours is None:
                if theirs != ours:
                    misses.append(f"{label}: {' '.join(key[1:])} slack {theirs} with the project's SDC, {ours} alone")
                continue
            worst = max(worst, abs(theirs - ours))
            if abs(theirs - ours) > limit:
                misses.append(f"{label}: {' '.join(key[1:])} slack {theirs:.4f} ns with the project's SDC, "
                              f"{ours:.4f} ns alone")
    verdict(name, misses, f"{compared} port and clock slacks of {len(args.pairs)} modes and corners, "
            f"against 0.2 ps (largest difference {1e3 * worst:.2f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("netlist")
    command.add_argument("out")
    command = commands.add_parser("pins")
    command.add_argument("--lef", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--lvs-netlist", required=True)
    command.add_argument("--gds", required=True)
    command = commands.add_parser("timing")
    command.add_argument("pairs", nargs="+", metavar="CORNER:FLAT_TSV:MODEL_TSV")
    command = commands.add_parser("sdc")
    command.add_argument("pairs", nargs="+", metavar="LABEL:PROJECT_TSV:ALONE_TSV")
    args = parser.parse_args()
    {"wrapper": wrapper, "pins": pins, "timing": timing, "sdc": sdc}[args.command](args)


if __name__ == "__main__":
    main()
