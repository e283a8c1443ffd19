#!/usr/bin/env python3
# Standard cells in each region of a routed layout
import os
import re
import sys

# Keep the import from writing a bytecode cache into flow/, which the released revisions' digests walk
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import CELL_LEFS, MACROS, PLATFORM, lef_sizes  # noqa: E402

if len(sys.argv) < 3:
    sys.exit("usage: channel_cells.py ROUTED_DEF NAME=x0,y0,x1,y1 ...")
sizes = lef_sizes([os.path.join(PLATFORM, "lef", n) for n in CELL_LEFS] + [os.path.join(PLATFORM, "lef", m + ".lef") for m in MACROS])
def_path = sys.argv[1]
regions = {}
for e in sys.argv[2:]:
    n, v = e.split("="); regions[n] = tuple(map(float, v.split(",")))
area = {r: 0.0 for r in regions}; flops = {r: 0 for r in regions}; count = {r: 0 for r in regions}
inside = False
rec = ""
for line in open(def_path):
    if line.startswith("COMPONENTS"): inside = True; continue
    if line.startswith("END COMPONENTS"): break
    if not inside: continue
    rec += line
    if not rec.rstrip().endswith(";"): continue
    m = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\d+)\s+(\d+)\s*\)", rec, re.S)
    rec = ""
    if not m: continue
    master = m.group(2)
    if master not in sizes or master in MACROS or master.startswith(("FILLER", "TAPCELL", "DECAP")): continue
    w, h = sizes[master]
    x, y = int(m.group(3)) / 1000 + w / 2, int(m.group(4)) / 1000 + h / 2
    for r, (a, b, c, d) in regions.items():
        if a <= x <= c and b <= y <= d:
            area[r] += w * h; count[r] += 1
            if master.startswith(("SDFH", "DFF")): flops[r] += 1
for r, (a, b, c, d) in regions.items():
    rows = (c - a) * (d - b)
    print(f"{r:22s} {c-a:6.1f} x {d-b:6.1f}: {count[r]:5d} cells, {flops[r]:4d} flops, {area[r]:7.1f} um2, density {100*area[r]/rows:5.1f}%")
