# Windows that sign-off's DRC runs covered, alone and together
#
# Usage: drc_windows.py COLUMNS ROWS LABEL=RUN_FOLDER [LABEL=RUN_FOLDER ...]
#
# A DRC run of sign-off cuts the die into COLUMNS x ROWS windows and runs the deck on a sample of them,
# each written as drc/windowN.gds with every shape that touches the window, long wires whole. Vias are
# small, so the box around the vias V1 to V8 of such a file lies within the window and a halo of under
# a micron; its centre names the grid cell. The script prints, for each run, its verdict, the judged markers, the stock
# markers and its windows, then the windows of all runs together. It fails when a run folder has no
# report, no window files, or a window whose cell can't be told.

import glob
import json
import os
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


def main():
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py COLUMNS ROWS LABEL=RUN_FOLDER ...")
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    together = set()
    for argument in sys.argv[3:]:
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
