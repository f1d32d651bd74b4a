#!/usr/bin/env python3
# TopMetal2 in the block's GDS
"""Counts TopMetal2 shapes in the GDS and checks the wide-line spacing rule.

The Tyne-MPA specification (section "Power grid") draws nothing on
TopMetal2, which the chip keeps for its own straps. Layer numbers come from
the kit's KLayout layer map. Every shape on a TopMetal2 layer, in any cell,
is a miss. The rule in the style of TM2.bR is checked as well: TopMetal2
lines wider than 5 um that run side by side for over 50 um keep 5 um apart.
With no TopMetal2 it finds nothing, but it runs and reports all the same.

Run with $PYTHON_EXE, which has the klayout module. Exits 1 on a shape or a
violation, 2 when the check cannot run.
"""

import argparse
import os
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"

# Wide-line spacing, in um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(text, status=2):
    print(f"no_topmetal2: FAIL: {text}")
    sys.exit(status)


def relative(path):
    """The path from the project's root, symbolic links kept."""
    return os.path.relpath(os.path.abspath(path), ROOT)


def files_entry(key):
    """Path of files.KEY, with the configuration's [vars] and the environment."""
    config = tomllib.loads((ROOT / "signoff/tyne_mpa.toml").read_text())
    path = config["files"][key]
    for name, value in config.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    return ROOT / os.path.expandvars(path)


def topmetal2_layers(path):
    """Layer and datatypes of TopMetal2 in the map, metal ones apart."""
    numbers = set()
    metal = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0] != "TopMetal2":
            continue
        layer, datatype = int(fields[2]), int(fields[3])
        numbers.add(layer)
        if {"NET", "SPNET", "FILL"} & set(fields[1].split(",")):
            metal.add((layer, datatype))
    if not numbers or not metal:
        fail(f"{path.name} names no TopMetal2 layer")
    return numbers, metal


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?", type=Path, help="GDS (default: files.gds)")
    parser.add_argument("--map", type=Path, default=LAYER_MAP, help="KLayout layer map of the kit")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing; run with $PYTHON_EXE")

    gds = args.gds or files_entry("gds")
    if not gds.exists():
        fail(f"no GDS {relative(gds)}")
    if not args.map.exists():
        fail(f"no layer map {args.map.name}")
    numbers, metal = topmetal2_layers(args.map)

    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{relative(gds)} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    # TopMetal2 shapes in all cells
    found = {}
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        shapes = layout.begin_shapes(top, index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count
        if (info.layer, info.datatype) in metal:
            region.insert(db.Region(layout.begin_shapes(top, index)))
    region.merge()

    # Wide lines side by side
    half = int(round(WIDE_UM / 2 / dbu))
    wide = region.sized(-half).sized(half) & region
    pairs = wide.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Euclidian, None,
                             int(round(RUN_UM / dbu)), None)
    violations = pairs.count()

    print(f"TopMetal2 in {relative(gds)} (top cell {top.name}), layers {sorted(numbers)} of {args.map.name}")
    total = sum(found.values())
    for layer, count in sorted(found.items()):
        print(f"  MISS  {count} shapes on {layer}")
    print(f"  {'pass' if total == 0 else 'MISS'}  {total} TopMetal2 shapes")
    print(f"  {'pass' if violations == 0 else 'MISS'}  wide-line rule: {wide.count()} parts wider than "
          f"{WIDE_UM:g} um, {violations} pairs closer than {SPACE_UM:g} um over {RUN_UM:g} um")
    for pair in list(pairs.each())[:5]:
        print(f"        {pair.to_dtype(dbu)}")
    ok = total == 0 and violations == 0
    print(f"no_topmetal2: {'PASS' if ok else 'FAIL'}: {total} TopMetal2 shapes, {violations} wide-line "
          f"violations, {gds.name}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
