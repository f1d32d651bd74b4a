#!/usr/bin/env python3
"""Print the RTL file list of tyne_mpa as absolute paths for the flow."""
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
files = []
design = root / "design.json"
if design.exists():
    files = json.loads(design.read_text()).get("files") or []
if not files:
    files = sorted(str(p.relative_to(root)) for p in (root / "rtl").glob("*.sv"))
print(" ".join(str(root / f) for f in files))
