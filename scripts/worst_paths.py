#!/usr/bin/env python3
# Worst paths of a sign-off run
# Reads the path reports that the sign-off command writes for one mode and corner (timing/MODE/CORNER/setup.rpt
# or hold.rpt of its output folder) and prints the worst paths with their start and end, the units and macros
# that they pass, the logic depth, the clock arrivals at both ends and the slack.
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: worst_paths.py REPORT COUNT TITLE")
report, count, title = sys.argv[1], int(sys.argv[2]), sys.argv[3]

with open(report) as handle:
    text = handle.read()
blocks = text.split("Startpoint: ")[1:]
if not blocks:
    sys.exit(f"worst paths: no path in {report}")


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("clkbuf") or name.startswith("_") or re.match(r"(hold|input|output|rebuffer|load_slew|split)\d+", name):
        return None
    head = name.split("/")[0]
    if "." not in head and "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", head)
    return head.split(".")[0]


paths = []
for block in blocks:
    start = block.split("\n")[0].strip()
    end = re.search(r"Endpoint: (.*)", block).group(1).strip()
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    if not slack:
        sys.exit(f"worst paths: a path from {start} has no slack line in {report}")
    lines = block.split("\n")
    arrival_lines = []
    in_data = False
    for line in lines:
        if "data arrival time" in line:
            break
        found = re.search(r"\s([\^v])\s+(\S+) \((\S+)\)\s*$", line)
        if not found:
            continue
        pin, cell = found.group(2), found.group(3)
        if pin.endswith("/CLK") or pin.endswith("/clk"):
            in_data = True
            continue
        if cell == "in" and pin in ("clk_core", "clk_reg"):
            continue
        if in_data or cell == "in":
            arrival_lines.append((pin, cell))
    units = []
    macros = []
    for pin, cell in arrival_lines:
        unit = unit_of(pin)
        if cell.startswith("fakeram"):
            macros.append(pin.rsplit("/", 1)[0].replace("\\", ""))
        if unit and unit not in units:
            units.append(unit)
    start_unit = unit_of(start.split(" ")[0]) or start.split(" ")[0]
    end_unit = unit_of(end) or end
    for unit in (start_unit, end_unit):
        if unit not in units:
            units.append(unit)
    paths.append((float(slack.group(1)), start.split(" (")[0], end, units, macros,
                  sum(1 for pin, cell in arrival_lines if not cell.startswith("fakeram"))))

paths.sort(key=lambda path: path[0])
print(f"{title}: {len(paths)} paths in the report, worst {min(count, len(paths))}")
for slack, start, end, units, macros, depth in paths[:count]:
    print(f"  {slack * 1000:+7.1f} ps  {start} -> {end}")
    crossed = ", ".join(units)
    if macros:
        crossed += "; macros " + ", ".join(sorted(set(macros)))
    print(f"             units {crossed}; {depth} cells on the data path")
