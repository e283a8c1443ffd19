#!/usr/bin/env python3
# Floorplan geometry
import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACROS = ["fakeram7_2048x39", "fakeram_256x128", "fakeram7_256x256"]

UTILIZATION = 0.53
ASPECT = 1.3
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 2.16
PIN_STRIP = 8.0
CAPTURE_CHANNEL = 14.0
BANK_CHANNEL = 16.0
BANK_PAIR_GAP = 4.0
FIELD_GAP = 8.0
TWIDDLE_CHANNEL = 14.0
SPECTRUM_GAP = 12.0
HALO = 2.0
# Macro origins sit on the M5 track pitch in x and on both the row height and the M4 pitch in y (2.16 um),
# so that every macro pin lies on a routing track.
PLACEMENT_GRID = 0.048
MACRO_Y_GRID = 2.16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path):
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, origin, grid):
    return origin + math.floor((value - origin) / grid + 1e-6) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Measure cells and macros
    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    sizes = lef_sizes(lefs)
    counts = netlist_cells(args.netlist)
    unknown = [cell for cell in counts if cell not in sizes]
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(sorted(unknown))}")

    macro_area = 0.0
    cell_area = 0.0
    flops = 0
    for cell, count in counts.items():
        width, height = sizes[cell]
        if cell in MACROS:
            macro_area += count * width * height
        elif cell.startswith("DFFHQNx1_ASAP7_75t_"):
            flavor = cell.rsplit("_", 1)[1]
            scan_width, scan_height = sizes["SDFHx1_ASAP7_75t_" + flavor]
            cell_area += count * scan_width * scan_height
            flops += count
        else:
            cell_area += count * width * height
    print(f"floorplan: {sum(counts.values())} instances, {flops} flops, "
          f"{cell_area:.1f} um2 of cells after scan, {macro_area:.1f} um2 of macros")

    # Size the core at the starting utilization
    core_area = (cell_area + macro_area) / UTILIZATION
    core_width = snap(math.sqrt(core_area * ASPECT), 2 * SITE_WIDTH)
    core_height = snap(core_width / ASPECT, ROW_HEIGHT)
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%, aspect {core_width / core_height:.3f}")

    capture_width, capture_height = sizes["fakeram7_2048x39"]
    bank_width, bank_height = sizes["fakeram_256x128"]
    wide_width, wide_height = sizes["fakeram7_256x256"]

    # Place macros west to east
    x0 = CORE_MARGIN
    y0 = CORE_MARGIN
    top = y0 + core_height
    right = x0 + core_width
    places = []

    capture_y = y0 + (core_height - capture_height) / 2
    capture0_x = x0 + PIN_STRIP
    capture1_x = capture0_x + capture_width + CAPTURE_CHANNEL
    places.append(("capture", 0, capture0_x, capture_y, "MY"))
    places.append(("capture", 1, capture1_x, capture_y, "R0"))

    field_x = capture1_x + capture_width + FIELD_GAP
    pair_width = 2 * bank_width + BANK_CHANNEL
    bank_columns = []
    for pair in range(2):
        left = field_x + pair * (pair_width + BANK_PAIR_GAP)
        bank_columns.append((left, "MY"))
        bank_columns.append((left + bank_width + BANK_CHANNEL, "R0"))
    for index in range(8):
        column, orientation = bank_columns[index % 4]
        row_y = top - bank_height if index < 4 else y0
        places.append(("bank", index, column, row_y, orientation))
    field_right = bank_columns[-1][0] + bank_width

    twiddle_x = field_right + TWIDDLE_CHANNEL
    places.append(("twiddle", 0, twiddle_x, capture_y, "R0"))

    spectrum_x = twiddle_x + capture_width + SPECTRUM_GAP
    places.append(("spectrum", 0, spectrum_x, top - wide_height, "R0"))
    places.append(("spectrum", 1, spectrum_x, y0, "R0"))
    code_x = right - wide_width
    places.append(("code", 0, code_x, y0, "R0"))

    if spectrum_x + wide_width + SPECTRUM_GAP > code_x:
        sys.exit(f"floorplan: the east macros need {spectrum_x + 2 * wide_width + SPECTRUM_GAP - x0:.1f} um "
                 f"of width, the core has {core_width:.1f}")
    if core_height < 2 * bank_height + 40 or core_height < capture_height + 2 * HALO:
        sys.exit(f"floorplan: core height {core_height:.1f} um leaves no datapath band")

    # Keep-out regions
    band = (field_x, y0 + bank_height + HALO, twiddle_x - HALO, top - bank_height - HALO)
    channels = []
    for pair in range(2):
        left = bank_columns[2 * pair][0] + bank_width + HALO
        right_edge = bank_columns[2 * pair + 1][0] - HALO
        channels.append((left, top - bank_height, right_edge, top))
        channels.append((left, y0, right_edge, y0 + bank_height))
    mouths = [(field_x - FIELD_GAP + HALO, band[1], field_x, band[3]),
              (field_right, band[1], twiddle_x - HALO, band[3])]

    with open(args.output, "w") as out:
        out.write("# Generated by flow/floorplan.py from the synthesized netlist; do not edit.\n")
        out.write(f"set floorplan_die {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set floorplan_core {{{x0:.3f} {y0:.3f} {right:.3f} {top:.3f}}}\n")
        out.write(f"set floorplan_halo {HALO}\n")
        out.write(f"set floorplan_utilization {utilization:.4f}\n")
        out.write(f"set floorplan_cell_area {cell_area:.2f}\n")
        out.write(f"set floorplan_macro_area {macro_area:.2f}\n")
        out.write("set floorplan_macros {\n")
        for role, index, x, y, orientation in places:
            x = snap_down(x, 0.0, PLACEMENT_GRID)
            y = snap_down(y, 0.0, MACRO_Y_GRID)
            out.write(f"    {{{role} {index} {x:.3f} {y:.3f} {orientation}}}\n")
        out.write("}\n")
        out.write("set floorplan_band {" + " ".join(f"{v:.3f}" for v in band) + "}\n")
        out.write("set floorplan_channels {\n")
        for box in channels + mouths:
            out.write("    {" + " ".join(f"{v:.3f}" for v in box) + "}\n")
        out.write("}\n")
        out.write(f"set floorplan_capture_channel {{{capture0_x + capture_width + HALO:.3f} {capture_y:.3f} "
                  f"{capture1_x - HALO:.3f} {capture_y + capture_height:.3f}}}\n")
    print(f"floorplan: wrote {args.output}")


if __name__ == "__main__":
    main()
