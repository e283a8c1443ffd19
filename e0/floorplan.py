#!/usr/bin/env python3
# Revision E0 floorplan geometry
import math
import os
import re
import sys

# Keep the import from writing a bytecode cache into flow/, which the released revisions' digests walk
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import (CELL_LEFS, CORE_MARGIN, HALO, MACRO_Y_GRID, MACROS, PLACEMENT_GRID, PLATFORM,  # noqa: E402
                       ROW_HEIGHT, SITE_WIDTH, lef_sizes, netlist_cells, snap_down)

DIE_AREA_GOAL = 64000.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.002
# Widths west to east (um); each channel width is derived in runs/e0_floorplan.rst
PIN_STRIP = HALO
CAPTURE_CHANNEL = 10.0
FIELD_GAP = 2 * HALO
BANK_CHANNEL = 16.0
BANK_PAIR_GAP = 2 * HALO
TWIDDLE_CHANNEL = 10.0
SPECTRUM_GAP = 12.0
CODE_GAP = 12.0
MIN_RESERVE = 2.0
# The narrowest channel that takes M5 straps of both nets: two halos and one strap pitch
STRAP_PITCH = 5.4
MIN_CHANNEL = 2 * HALO + STRAP_PITCH
# Pins: A0's die, the pin layers' track pitches and the clearance above the code store's halo
A0_DIE = (314.496, 243.0)
PIN_PITCH = {"M4": 0.048, "M5": 0.048}
PIN_TRACK_OFFSET = {"M4": 0.012, "M5": 0.012}
PIN_MIN_TRACKS = 2
EAST_PIN_CLEARANCE = 2.0
PIN_CORNER = 4.0


def outline():
    # Size the core from the die goal, not from the cell area, so that added cells leave the die as it is
    rows = int(math.sqrt(DIE_AREA_GOAL / ASPECT) / ROW_HEIGHT) + 2
    while rows > 0:
        height = rows * ROW_HEIGHT
        width = round(height * ASPECT / (2 * SITE_WIDTH)) * 2 * SITE_WIDTH
        die = (width + 2 * CORE_MARGIN) * (height + 2 * CORE_MARGIN)
        if abs(width / height - ASPECT) <= ASPECT_TOLERANCE and die <= DIE_AREA_GOAL:
            return width, height
        rows -= 1
    sys.exit("floorplan: no outline meets the die goal")


def a0_pins(path):
    pins = []
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")
    with open(path) as source:
        for line in source:
            found = pattern.match(line)
            if found:
                name, layer, x, y, w, h = found.groups()
                pins.append((name, layer, float(x), float(y), w, h))
    if len(pins) < 300:
        sys.exit(f"floorplan: only {len(pins)} pins read from {path}")
    return pins


def spread(values, low, high, pitch, offset, tracks):
    # Snap sorted places to tracks, at least `tracks` tracks apart, within [low, high]
    placed = []
    step = pitch * tracks
    for value in values:
        track = offset + round((value - offset) / pitch) * pitch
        if placed and track < placed[-1] + step - 1e-6:
            track = placed[-1] + step
        placed.append(track)
    if placed and placed[-1] > high:
        sys.exit(f"floorplan: pins run past {high:.3f} um")
    if placed and placed[0] < low:
        sys.exit(f"floorplan: pins start before {low:.3f} um")
    return placed


def pin_plan(path, die_width, die_height, east_floor):
    # Keep each pin on A0's edge and in A0's order, scaled to E0's edges, with the east pins above the code store
    pins = a0_pins(path)
    a0_width, a0_height = A0_DIE
    scale_x, scale_y = die_width / a0_width, die_height / a0_height
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, layer, x, y, w, h in pins:
        if x < 1.0:
            side = "west"
        elif x > a0_width - 1.0:
            side = "east"
        elif y < 1.0:
            side = "south"
        else:
            side = "north"
        sides[side].append((name, layer, x, y, w, h))
    if sides["north"]:
        sys.exit("floorplan: A0 has no pins on the north edge")
    commands = []
    summary = {}
    for side, members in sides.items():
        if not members:
            continue
        vertical = side in ("west", "east")
        members.sort(key=lambda pin: pin[3] if vertical else pin[2])
        layer = members[0][1]
        if any(pin[1] != layer for pin in members):
            sys.exit(f"floorplan: the {side} edge mixes pin layers")
        if vertical:
            values = [pin[3] * scale_y for pin in members]
            if side == "east" and values[0] < east_floor:
                lift = east_floor - values[0]
                values = [value + lift for value in values]
            limit = die_height - PIN_CORNER
        else:
            values = [pin[2] * scale_x for pin in members]
            limit = die_width - PIN_CORNER
        places = spread(values, PIN_CORNER, limit, PIN_PITCH[layer], PIN_TRACK_OFFSET[layer], PIN_MIN_TRACKS)
        for (name, _, x, y, w, h), place in zip(members, places):
            if side == "west":
                location = (float(w) / 2, place)
            elif side == "east":
                location = (die_width - float(w) / 2, place)
            else:
                location = (place, float(h) / 2)
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                            f"-location {{{location[0]:.4f} {location[1]:.4f}}} -pin_size {{{w} {h}}}")
        summary[side] = (len(members), places[0], places[-1])
    return commands, summary


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan.py NETLIST PLAN.tcl PINS.tcl")
    netlist, output, pins_output = sys.argv[1:]
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

    lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS]
    lefs += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    sizes = lef_sizes(lefs)
    counts = netlist_cells(netlist)
    unknown = [cell for cell in counts if cell not in sizes]
    if unknown:
        sys.exit(f"floorplan: no LEF size for {', '.join(sorted(unknown))}")
    macro_area = 0.0
    cell_area = 0.0
    for cell, count in counts.items():
        width, height = sizes[cell]
        if cell in MACROS:
            macro_area += count * width * height
        elif cell.startswith("DFFHQNx1_ASAP7_75t_"):
            scan_width, scan_height = sizes["SDFHx1_ASAP7_75t_" + cell.rsplit("_", 1)[1]]
            cell_area += count * scan_width * scan_height
        else:
            cell_area += count * width * height

    core_width, core_height = outline()
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    utilization = (cell_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2 "
          f"(goal {DIE_AREA_GOAL:.0f}), core {core_width:.3f} x {core_height:.3f} um, aspect "
          f"{core_width / core_height:.4f}")
    print(f"floorplan: {cell_area:.1f} um2 of cells after scan, {macro_area:.1f} um2 of macros, "
          f"starting utilization {100 * utilization:.1f}%")

    capture_width, capture_height = sizes["fakeram7_2048x39"]
    bank_width, bank_height = sizes["fakeram_256x128"]
    wide_width, wide_height = sizes["fakeram7_256x256"]
    x0 = y0 = CORE_MARGIN
    top = y0 + core_height
    right = x0 + core_width

    def grid_x(value):
        return snap_down(value + 1e-6, 0.0, PLACEMENT_GRID) if value % PLACEMENT_GRID else value

    def up_x(value):
        # Snap up to the placement grid, so that no planned width shrinks
        return math.ceil(value / PLACEMENT_GRID - 1e-6) * PLACEMENT_GRID

    places = []
    capture_y = snap_down(y0 + (core_height - capture_height) / 2, 0.0, MACRO_Y_GRID)
    capture0_x = up_x(x0 + PIN_STRIP)
    capture1_x = up_x(capture0_x + capture_width + CAPTURE_CHANNEL)
    places.append(("capture", 0, capture0_x, capture_y, "MY"))
    places.append(("capture", 1, capture1_x, capture_y, "R0"))

    field_x = up_x(capture1_x + capture_width + FIELD_GAP)
    bank_columns = []
    left = field_x
    for pair in range(2):
        bank_columns.append((left, "MY"))
        right_bank = up_x(left + bank_width + BANK_CHANNEL)
        bank_columns.append((right_bank, "R0"))
        left = up_x(right_bank + bank_width + BANK_PAIR_GAP)
    top_bank_y = snap_down(top - bank_height, 0.0, MACRO_Y_GRID)
    for index in range(8):
        column, orientation = bank_columns[index % 4]
        places.append(("bank", index, column, top_bank_y if index < 4 else y0, orientation))
    field_right = bank_columns[-1][0] + bank_width

    twiddle_x = up_x(field_right + TWIDDLE_CHANNEL)
    places.append(("twiddle", 0, twiddle_x, capture_y, "R0"))
    spectrum_x = up_x(twiddle_x + capture_width + SPECTRUM_GAP)
    top_wide_y = snap_down(top - wide_height, 0.0, MACRO_Y_GRID)
    places.append(("spectrum", 0, spectrum_x, top_wide_y, "R0"))
    places.append(("spectrum", 1, spectrum_x, y0, "R0"))
    code_x = snap_down(right - wide_width, 0.0, PLACEMENT_GRID)
    places.append(("code", 0, code_x, y0, "R0"))

    # Check the width budget; what is left goes to the channel in front of the code store's pins
    code_gap = code_x - (spectrum_x + wide_width)
    reserve = code_gap - CODE_GAP
    needed = (PIN_STRIP + 2 * capture_width + CAPTURE_CHANNEL + FIELD_GAP + 4 * bank_width + 2 * BANK_CHANNEL
              + BANK_PAIR_GAP + TWIDDLE_CHANNEL + capture_width + SPECTRUM_GAP + 2 * wide_width + CODE_GAP)
    print(f"floorplan: the macro row needs {needed:.3f} um of the core's {core_width:.3f}; reserve {reserve:.3f} um "
          f"in front of the code store's pins")
    if reserve < MIN_RESERVE:
        sys.exit(f"floorplan: the width reserve is {reserve:.3f} um, under {MIN_RESERVE} um")

    # Every gap between macros side by side, and between a macro and the core's edge
    boxes = [(role, index, x, y, x + (capture_width if role in ("capture", "twiddle") else bank_width if role == "bank"
                                       else wide_width),
              y + (capture_height if role in ("capture", "twiddle") else bank_height if role == "bank" else wide_height))
             for role, index, x, y, _ in places]
    # A gap leaves a row segment once it exceeds the halos by a site; such a segment must be at least one
    # strap pitch wide
    table = []
    faults = []
    for role, index, left_x, bottom, right_x, upper in boxes:
        neighbours = [box for box in boxes if box[2] >= right_x - 1e-6 and box[3] < upper and box[5] > bottom]
        if neighbours:
            east = min(neighbours, key=lambda box: box[2])
            gap = east[2] - right_x
            name = f"{role} {index} to {east[0]} {east[1]}"
        else:
            gap = right - right_x
            name = f"{role} {index} to the east core edge"
        table.append((name, gap))
        if not neighbours and HALO + SITE_WIDTH <= gap < HALO + STRAP_PITCH:
            faults.append(f"{name}: {gap:.3f} um")
        if neighbours and 2 * HALO + SITE_WIDTH <= gap < MIN_CHANNEL - 1e-3:
            faults.append(f"{name}: {gap:.3f} um")
        if not any(box[4] <= left_x + 1e-6 and box[3] < upper and box[5] > bottom for box in boxes):
            west_gap = left_x - x0
            table.append((f"west core edge to {role} {index}", west_gap))
            if HALO + SITE_WIDTH <= west_gap < HALO + STRAP_PITCH:
                faults.append(f"west core edge to {role} {index}: {west_gap:.3f} um")
    for name, gap in table:
        print(f"floorplan: gap {name}: {gap:.3f} um")
    if faults:
        sys.exit("floorplan: gaps that leave row segments too short for both nets' straps: " + "; ".join(faults))
    if core_height < 2 * bank_height + 4 * HALO + 20:
        sys.exit(f"floorplan: core height {core_height:.1f} um leaves no datapath band")

    # Density regions: the datapath band, the bank channels, the east mouth of the field, the capture
    # channel, the twiddle channel and the east strip above the code store
    band = (field_x, y0 + bank_height + HALO, twiddle_x - HALO, top_bank_y - HALO)
    channels = []
    for pair in range(2):
        left_edge = bank_columns[2 * pair][0] + bank_width + HALO
        right_edge = bank_columns[2 * pair + 1][0] - HALO
        channels.append((left_edge, top_bank_y, right_edge, top))
        channels.append((left_edge, y0, right_edge, y0 + bank_height))
    capture_channel = (capture0_x + capture_width + HALO, capture_y, capture1_x - HALO, capture_y + capture_height)
    twiddle_channel = (field_right + HALO, capture_y, twiddle_x - HALO, capture_y + capture_height)
    east_strip = (spectrum_x + wide_width + HALO, y0 + wide_height + HALO, right, top)
    spectrum_channel = (twiddle_x + capture_width + HALO, y0, spectrum_x - HALO, top)
    code_channel = (spectrum_x + wide_width + HALO, y0, code_x - HALO, y0 + wide_height)

    code_top = y0 + wide_height
    commands, summary = pin_plan(os.path.join(root, "c0", "a0_pins.tcl"), die_width, die_height,
                                 code_top + HALO + EAST_PIN_CLEARANCE)
    for side, (count, first, last) in summary.items():
        print(f"floorplan: {count} pins on the {side} edge from {first:.3f} to {last:.3f} um")

    with open(output, "w") as out:
        out.write("# Generated by e0/floorplan.py from the synthesized netlist; do not edit.\n")
        out.write(f"set floorplan_die {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set floorplan_core {{{x0:.3f} {y0:.3f} {right:.3f} {top:.3f}}}\n")
        out.write(f"set floorplan_halo {HALO}\n")
        out.write(f"set floorplan_utilization {utilization:.4f}\n")
        out.write(f"set floorplan_cell_area {cell_area:.2f}\n")
        out.write(f"set floorplan_macro_area {macro_area:.2f}\n")
        out.write(f"set floorplan_reserve {reserve:.3f}\n")
        out.write("set floorplan_macros {\n")
        for role, index, x, y, orientation in places:
            out.write(f"    {{{role} {index} {x:.3f} {y:.3f} {orientation}}}\n")
        out.write("}\n")
        out.write("set floorplan_band {" + " ".join(f"{v:.3f}" for v in band) + "}\n")
        out.write("set floorplan_channels {\n")
        for box in channels:
            out.write("    {" + " ".join(f"{v:.3f}" for v in box) + "}\n")
        out.write("}\n")
        out.write("set floorplan_capture_channel {" + " ".join(f"{v:.3f}" for v in capture_channel) + "}\n")
        out.write("set floorplan_twiddle_channel {" + " ".join(f"{v:.3f}" for v in twiddle_channel) + "}\n")
        out.write("set floorplan_spectrum_channel {" + " ".join(f"{v:.3f}" for v in spectrum_channel) + "}\n")
        out.write("set floorplan_code_channel {" + " ".join(f"{v:.3f}" for v in code_channel) + "}\n")
        out.write("set floorplan_east_strip {" + " ".join(f"{v:.3f}" for v in east_strip) + "}\n")
        out.write("set floorplan_gaps {\n")
        for name, gap in table:
            out.write(f"    {{{{{name}}} {gap:.3f}}}\n")
        out.write("}\n")
    with open(pins_output, "w") as out:
        out.write("# Signal pins of E0: A0's edges and order, scaled to E0's edges\n")
        out.write("# Generated by e0/floorplan.py from c0/a0_pins.tcl; do not edit.\n")
        out.write("\n".join(commands) + "\n")
    print(f"floorplan: wrote {output} and {pins_output}")


if __name__ == "__main__":
    main()
