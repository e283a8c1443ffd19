#!/usr/bin/env python3
# Routed nets across each channel of a routed layout
import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: channel_usage.py ROUTED_DEF PLAN.tcl [NAME=x0,y0,x1,y1 ...]")
def_path, plan_path = sys.argv[1], sys.argv[2]
plan = open(plan_path).read()
def boxes(name):
    m = re.search(r"set %s \{(.*?)\n\}" % name, plan, re.S)
    return [tuple(map(float, b.split())) for b in re.findall(r"\{([^{}]+)\}", m.group(1))]
macros = [tuple(b.split()) for b in re.findall(r"\{(\w+ \d+ [\d.]+ [\d.]+ \w+)\}", plan)]
chan = boxes("floorplan_channels")
band = tuple(map(float, re.search(r"set floorplan_band \{([^}]+)\}", plan).group(1).split()))
cap = tuple(map(float, re.search(r"set floorplan_capture_channel \{([^}]+)\}", plan).group(1).split()))
regions = {"capture channel": cap, "band": band}
names = ["bank channel 0 north", "bank channel 0 south", "bank channel 1 north", "bank channel 1 south", "west mouth", "east mouth"]
for n, b in zip(names, chan):
    regions[n] = b
unit = 1000.0
vertical = {"M3", "M5", "M7"}
horizontal = {"M2", "M4", "M6"}
cross_v = {r: {} for r in regions}   # nets crossing the horizontal midline on vertical layers
cross_h = {r: {} for r in regions}
extra = sys.argv[3:]  # name=x0,y0,x1,y1
for e in extra:
    n, v = e.split("=")
    regions[n] = tuple(map(float, v.split(",")))
    cross_v[n] = {}; cross_h[n] = {}
inside = False; net = None; layer = None
pt = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
for line in open(def_path):
    if line.startswith("NETS "): inside = True; continue
    if line.startswith("END NETS"): break
    if not inside: continue
    s = line.strip()
    if s.startswith("- "): net = s.split()[1]; continue
    m = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d)\s+(.*)", s)
    if not m: continue
    layer = m.group(1)
    pts = pt.findall(m.group(2))
    if len(pts) < 2: continue
    (x1, y1), (x2, y2) = pts[0], pts[1]
    x1 = float(x1) / unit; y1 = float(y1) / unit
    x2 = x1 if x2 == "*" else float(x2) / unit
    y2 = y1 if y2 == "*" else float(y2) / unit
    for r, (a, b, c, d) in regions.items():
        mx, my = (a + c) / 2, (b + d) / 2
        if layer in vertical and x1 == x2 and a <= x1 <= c and min(y1, y2) <= my <= max(y1, y2):
            cross_v[r].setdefault(layer, set()).add(net)
        if layer in horizontal and y1 == y2 and b <= y1 <= d and min(x1, x2) <= mx <= max(x1, x2):
            cross_h[r].setdefault(layer, set()).add(net)
pitch = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
for r, (a, b, c, d) in regions.items():
    w, h = c - a, d - b
    v = " ".join(f"{l}:{len(cross_v[r].get(l, ()))}/{int(w / pitch[l])}" for l in sorted(vertical))
    hz = " ".join(f"{l}:{len(cross_h[r].get(l, ()))}/{int(h / pitch[l])}" for l in sorted(horizontal))
    print(f"{r:22s} {w:6.1f} x {h:6.1f}  across the midline (nets/tracks) vertical {v} | horizontal {hz}")
