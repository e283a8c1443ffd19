# Windows that sign-off's DRC runs covered, alone and together
#
# Usage: drc_windows.py [--def DEF] COLUMNS ROWS LABEL=RUN_FOLDER [LABEL=RUN_FOLDER ...]
#
# A DRC run of sign-off cuts the die into COLUMNS x ROWS windows and runs the deck on a sample of them,
# each written as drc/windowN.gds with every shape that touches the window, long wires whole. Vias are
# small, so the box around the vias V1 to V8 of such a file lies within the window and a halo of under
# a micron; its centre names the grid cell. The script prints, for each run, its verdict, the judged markers, the stock
# markers and its windows, then the windows of all runs together. With --def, it also counts the windows
# that lie wholly inside an SRAM macro of the DEF (black boxes, whose insides the deck can't see) and how
# many of the covered windows are such. It fails when a run folder has no
# report, no window files, or a window whose cell can't be told.

import glob
import json
import os
import re
import sys

import klayout.db as db


# V1 to V8 of the kit's layer map
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def fail(text):
    print(f"drc windows: {text}", flush=True)
    sys.exit(1)


def window_cell(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    box = db.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in VIA_LAYERS:
            box += tops[0].dbbox_per_layer(index)
    if box.empty():
        fail(f"{path}: no vias, so no window can be told")
    if box.width() > 1.5 * width / columns or box.height() > 1.5 * height / rows:
        fail(f"{path}: the vias span {box}, more than a window")
    centre = box.center()
    column, row = int(centre.x // (width / columns)), int(centre.y // (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path}: window centre {centre} lies off the die")
    return column, row


def macro_boxes(def_path):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "fakeram*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {def_path}")
    boxes = []
    for match in re.finditer(r"- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if match.group(2) not in sizes:
            fail(f"no LEF size of {match.group(2)}")
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / int(units.group(1)), int(match.group(4)) / int(units.group(1))
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail(f"no SRAM macro in {def_path}")
    return boxes


def main():
    arguments = sys.argv[1:]
    def_path = None
    if arguments[:1] == ["--def"]:
        if len(arguments) < 2:
            fail("--def needs a DEF")
        def_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail("usage: drc_windows.py [--def DEF] COLUMNS ROWS LABEL=RUN_FOLDER ...")
    columns, rows = int(arguments[0]), int(arguments[1])
    together = set()
    die_size = None
    for argument in arguments[2:]:
        label, _, folder = argument.partition("=")
        report_path = os.path.join(folder, "report.json")
        if not os.path.isfile(report_path):
            fail(f"{label}: no report in {folder}")
        with open(report_path) as handle:
            report = json.load(handle)
        check = report["checks"].get("drc")
        if check is None:
            fail(f"{label}: the run has no drc check")
        figures = {name: item["value"] for name, item in check.get("figures", {}).items()}
        if "drc_violations" not in figures:
            fail(f"{label}: the drc check gives no drc_violations figure")
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not paths:
            fail(f"{label}: no window files in {folder}/drc")
        # The die from the outline layer of the first window
        layout = db.Layout()
        layout.read(paths[0])
        outline = layout.find_layer(235, 0)
        if outline is None:
            fail(f"{paths[0]} has no outline layer")
        die = layout.top_cells()[0].dbbox_per_layer(outline)
        die_size = (die.width(), die.height())
        cells = {window_cell(path, die.width(), die.height(), columns, rows) for path in paths}
        if len(cells) != len(paths):
            fail(f"{label}: {len(paths)} window files fall in {len(cells)} grid cells")
        new = len(cells - together)
        together |= cells
        print(f"{label}: drc {check['status']}, {figures['drc_violations']} judged markers, "
              f"{figures.get('drc_stock_markers', 'no')} stock markers, {len(cells)} windows, "
              f"{new} not in the runs above; together {len(together)} of {columns * rows}")
    print(f"together: {len(together)} of {columns * rows} windows "
          f"({100.0 * len(together) / (columns * rows):.1f}% of the die)")
    if def_path:
        boxes = macro_boxes(def_path)
        width, height = die_size[0] / columns, die_size[1] / rows
        inside = {(column, row) for column in range(columns) for row in range(rows)
                  if any(x0 <= column * width and y0 <= row * height and x1 >= (column + 1) * width
                         and y1 >= (row + 1) * height for x0, y0, x1, y1 in boxes)}
        print(f"inside SRAMs: {len(inside)} of {columns * rows} windows lie wholly inside one of "
              f"{len(boxes)} SRAM macros; {len(together & inside)} of them were covered; "
              f"{len(together - inside)} of the {columns * rows - len(inside)} other windows were covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
