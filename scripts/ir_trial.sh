#!/bin/sh
# Static drop of a grid variant on a routed database
# Usage: scripts/ir_trial.sh ROUTED_ODB GRID_TCL POWER_TSV OUT_FOLDER
# An estimate for choosing a grid: it rebuilds the grid, places the bump feed points on the new M9 straps as
# the project's power sources do, and solves both nets with the instance powers of a sign-off power report.
set -e
db=$1
grid=$2
power=$3
out=$4
mkdir -p "$out"
: "${LAYOUT:?set LAYOUT to the layout command, as make does}"

echo "ir trial: building the grid of $grid"
DB=$db GRID=$grid OUT=$out $LAYOUT scripts/ir_trial.tcl > "$out/grid.log" 2>&1 || { tail -5 "$out/grid.log"; exit 1; }

echo "ir trial: feed points on the new M9 straps"
python3 scripts/power_sources.py "$out/grid.def" "$out/power.toml" > /dev/null
python3 - "$out" <<'PY'
import sys
import tomllib
out = sys.argv[1]
with open(f"{out}/power.toml", "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
with open(f"{out}/sources.tcl", "w") as handle:
    handle.write("set sources [dict create]\n")
    for net, points in sources.items():
        handle.write(f"dict set sources {net} {{{' '.join('{%s %s %s}' % tuple(point) for point in points)}}}\n")
PY

echo "ir trial: solving VDD and VSS"
DB=$out/grid.odb GRID= POWER=$power SOURCES=$out/sources.tcl OUT=$out $LAYOUT scripts/ir_trial.tcl > "$out/ir.log" 2>&1 \
    || { tail -5 "$out/ir.log"; exit 1; }
grep -E "^(Net|Worstcase IR drop|Percentage drop)" "$out/ir.log"
