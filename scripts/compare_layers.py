# Layer comparison of two GDS files
#
# Usage: compare_layers.py BASE.gds CHANGED.gds LAYERS.lyp REPORT.txt [--identical]
# Exits non-zero when a layer below M1 differs, a cell placement differs, or a file can't be read.
# With --identical (two builds of the same inputs), every layer must be identical too.

import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", handle.read()):
            names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
    if not names:
        raise SystemExit(f"compare: no layer names in {path}")
    return names


def wiring_layer(name):
    # Metal and via layers from M1 and V1 up may change in a metal-only respin
    return re.match(r"^[MV]([1-9])\b", name) is not None


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"compare: {path} has {len(top)} top cells")
    return layout, top[0]


def cell_layers(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    if len(sys.argv) not in (5, 6) or (len(sys.argv) == 6 and sys.argv[5] != "--identical"):
        raise SystemExit("usage: compare_layers.py BASE.gds CHANGED.gds LAYERS.lyp REPORT.txt [--identical]")
    base_path, changed_path, lyp, report_path = sys.argv[1:5]
    identical = len(sys.argv) == 6
    names = layer_names(lyp)
    lines = []
    failures = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    say(f"compare: reading {base_path} and {changed_path}")
    layouts = [read(base_path), read(changed_path)]

    # Split the child cells into wiring (vias) and placed cells
    placed = []
    for layout, top in layouts:
        kinds = {}
        for child in top.each_child_cell():
            cell = layout.cell(child)
            kinds[cell.name] = all(wiring_layer(names.get(key, "?")) for key in cell_layers(layout, cell))
        placed.append({name for name, is_wiring in kinds.items() if not is_wiring})

    # Compare the placed cells: the same cells, drawn alike, at the same places
    if placed[0] != placed[1]:
        failures.append("placed cell masters differ")
        say(f"compare: placed cells only in base {sorted(placed[0] - placed[1])[:10]}, "
            f"only in changed {sorted(placed[1] - placed[0])[:10]}")
    placements = []
    for (layout, top), names_placed in zip(layouts, placed):
        items = []
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name in names_placed:
                items.append((name, str(instance.cplx_trans), instance.size()))
        placements.append(sorted(items))
    moved = len(set(placements[0]) ^ set(placements[1]))
    say(f"compare: {len(placements[0])} placed instances in base, {len(placements[1])} in changed, "
        f"{moved} differ")
    if moved:
        failures.append(f"{moved} placements differ")
    redrawn = 0
    for name in sorted(placed[0] & placed[1]):
        cells = [layout.cell(layout.cell_by_name(name)) for layout, _ in layouts]
        for key in sorted(cell_layers(layouts[0][0], cells[0]) | cell_layers(layouts[1][0], cells[1])):
            regions = []
            for (layout, _), cell in zip(layouts, cells):
                index = layout.find_layer(key[0], key[1])
                regions.append(db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region())
            if not (regions[0] ^ regions[1]).is_empty():
                redrawn += 1
                say(f"compare: cell {name} differs on {names.get(key, key)}")
    if redrawn:
        failures.append(f"{redrawn} cell layers redrawn")

    # Compare the wiring of the top cell, layer by layer
    keys = set()
    for (layout, top) in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in sorted(keys):
        regions = []
        for (layout, top), names_placed in zip(layouts, placed):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(db.Region())
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells([layout.cell_by_name(name) for name in names_placed])
            regions.append(db.Region(shapes))
        difference = regions[0] ^ regions[1]
        name = names.get(key, f"{key[0]}/{key[1]}")
        if difference.is_empty():
            say(f"compare: {name:16s} ({key[0]}/{key[1]}) identical")
            continue
        area = difference.merged().area() * layouts[0][0].dbu ** 2
        say(f"compare: {name:16s} ({key[0]}/{key[1]}) differs, {difference.count()} shapes, {area:.3f} um2")
        if identical or not wiring_layer(name):
            failures.append(f"{name} differs")

    verdict = "PASS" if not failures else "FAIL " + ", ".join(failures)
    scope = "every layer" if identical else "every layer below M1"
    say(f"compare: {verdict}: {scope} {'identical' if not failures else 'checked'}")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
