#!/usr/bin/env python3
# Drop map of one supply net
# Reads the routed DEF and the per-pin voltages of a static IR run (ir/NET.voltage.csv of sign-off), and prints
# the worst pins with their places, the drop against the distance from the nearest M5 strap of the net, and
# the worst 25 um tiles. The first shows how much of the drop builds up along the M1 and M2 rails.
import csv
import re
import sys
from bisect import bisect_left
from collections import defaultdict

if len(sys.argv) != 5:
    sys.exit("usage: ir_map.py DEF VOLTAGE_CSV NET VOLTS")
def_path, voltage_path, net_name, volts = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
ground = net_name == "VSS"

# Read the M5 straps of the net
units = 1000.0
straps = []
in_special = False
net = None
with open(def_path) as deff:
    for line in deff:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and line.lstrip().startswith("- "):
            net = line.split()[1]
        elif in_special and net == net_name:
            found = re.search(r"M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", line)
            if found and int(found.group(1)) > 0:
                x = int(found.group(2)) / units
                y1, y2 = sorted((int(found.group(3)) / units, int(found.group(5)) / units))
                straps.append((x, y1, y2))
if not straps:
    sys.exit(f"ir map: no M5 straps of {net_name} in {def_path}")
print(f"ir map {net_name}: {len(straps)} M5 strap segments")

# Read the pin voltages
pins = []
with open(voltage_path) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = voltage if ground else volts - voltage
        pins.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
if not pins:
    sys.exit(f"ir map: no pins in {voltage_path}")
pins.sort(reverse=True)
worst = pins[0]
print(f"worst drop {worst[0] * 1000:.1f} mV ({worst[0] / volts * 100:.2f}%) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")
print("worst pins:")
for drop, name, x, y in pins[:8]:
    print(f"  {drop * 1000:6.1f} mV  {name}  ({x:.1f}, {y:.1f})")

# Drop against the distance to the nearest strap
columns = sorted({x for x, _, _ in straps})
by_column = defaultdict(list)
for x, y1, y2 in straps:
    by_column[x].append((y1, y2))


def strap_distance(x, y):
    index = bisect_left(columns, x)
    best = None
    for near in columns[max(0, index - 3):index + 3]:
        if any(y1 - 1 <= y <= y2 + 1 for y1, y2 in by_column[near]):
            distance = abs(near - x)
            best = distance if best is None else min(best, distance)
    return best


bins = defaultdict(list)
for drop, name, x, y in pins:
    distance = strap_distance(x, y)
    if distance is not None:
        bins[min(int(distance), 8)].append(drop)
print("drop against distance from the nearest M5 strap:")
for key in sorted(bins):
    values = bins[key]
    label = f"{key}-{key + 1} um" if key < 8 else "8 um and more"
    print(f"  {label:>14}: {len(values):6d} pins, mean {sum(values) / len(values) * 1000:5.1f} mV, "
          f"worst {max(values) * 1000:5.1f} mV")

# Worst tiles
tiles = defaultdict(list)
for drop, name, x, y in pins:
    tiles[(int(x // 25) * 25, int(y // 25) * 25)].append(drop)
ranked = sorted(tiles.items(), key=lambda item: max(item[1]), reverse=True)
print("worst 25 um tiles:")
for (x, y), values in ranked[:6]:
    print(f"  ({x:3d}, {y:3d}): worst {max(values) * 1000:5.1f} mV, mean {sum(values) / len(values) * 1000:5.1f} mV, "
          f"{len(values)} pins")
