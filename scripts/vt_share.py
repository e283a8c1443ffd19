#!/usr/bin/env python3
# Threshold flavors of a layout and their leakage
import glob
import gzip
import os
import re
import sys

LIBDIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(text):
    print(f"vt share: FAIL {text}", flush=True)
    sys.exit(1)


def read_leakage(flavor):
    # Mean leakage over the library's states, in pW, and area of every cell of a flavor at TT
    cells = {}
    paths = glob.glob(f"{LIBDIR}/asap7sc7p5t_*_{flavor}_TT_nldm_2*.lib*")
    paths = [path for path in paths if re.search(r"_(SEQ|AO|INVBUF|OA|SIMPLE)_", path)]
    if len(paths) != 5:
        fail(f"expected 5 TT libraries of {flavor}, found {len(paths)}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block.split(")", 1)[0].strip()
            values = [float(value) for value in re.findall(r"leakage_power \(\) \{[^}]*?value : ([0-9.eE+-]+)", block)]
            area = re.search(r"area : ([0-9.]+)", block)
            if not values or not area:
                fail(f"no leakage or area for {name} in {os.path.basename(path)}")
            cells[name] = (sum(values) / len(values), float(area.group(1)))
    return cells


def read_components(def_path):
    masters = []
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters.append((match.group(1), match.group(2)))
    if not masters:
        fail(f"no components in {def_path}")
    return masters


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py DEF")
    masters = read_components(sys.argv[1])
    library = {}
    for flavor in SUFFIX.values():
        library.update(read_leakage(flavor))

    # Sum cells, area and leakage by flavor
    totals = {key: [0, 0.0, 0.0] for key in SUFFIX}
    twin_leakage = 0.0
    logic = 0
    units = {}
    for name, master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not match:
            continue
        flavor = match.group(1)
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in library:
            fail(f"no TT view of {master}")
        leakage, area = library[master]
        logic += 1
        totals[flavor][0] += 1
        totals[flavor][1] += area
        totals[flavor][2] += leakage
        if flavor == "SL":
            unit = re.match(r"(u_\w+|\w+?)[.\[$]", name.replace("\\", ""))
            unit = unit.group(1) if unit and unit.group(1).startswith("u_") else "added by the flow"
            units[unit] = units.get(unit, 0) + 1
            twin = master[:-2] + "L"
            if twin not in library:
                fail(f"no LVT twin of {master}")
            twin_leakage += library[twin][0]

    print(f"vt share: {logic} standard cells without taps and fill, leakage at TT from the libraries' mean state values")
    for flavor, (count, area, leakage) in totals.items():
        print(f"vt {SUFFIX[flavor]}: {count} cells ({100.0 * count / logic:.1f}%), {area:.1f} um2, "
              f"leakage {leakage * 1e-6:.1f} uW")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        print(f"vt SLVT in {unit}: {count} cells")
    cost = (totals["SL"][2] - twin_leakage) * 1e-6
    print(f"vt SLVT cost: {cost:.1f} uW of leakage at TT over the same cells in LVT")


if __name__ == "__main__":
    main()
