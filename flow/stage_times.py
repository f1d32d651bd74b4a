#!/usr/bin/env python3
"""Print the wall time of each flow stage from the stamps in the stage folder."""
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
total = 0
for stage in ("synth", "floorplan", "place", "cts", "grt", "route", "eco", "gds"):
    start, end = folder / f"{stage}.start", folder / f"{stage}.end"
    if start.exists() and end.exists():
        seconds = int(end.read_text()) - int(start.read_text())
        total += seconds
        print(f"{stage:10s} {seconds // 60:3d} min {seconds % 60:02d} s")
print(f"{'total':10s} {total // 60:3d} min {total % 60:02d} s")
