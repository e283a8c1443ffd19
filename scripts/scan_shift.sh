#!/bin/sh
# Scan shift simulation of a layout netlist
# Usage: scripts/scan_shift.sh NETLIST CHAINS_FILE WORK_FOLDER
# The kit ships cell models for RVT alone, so LVT and SLVT cells are simulated with the RVT model of the
# same function, and the sequential cells come from tests/scan/sequential_cells.v.
set -e
netlist=$1
chains=$2
work=$3
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog

echo "scan shift: mapping cell flavors of $netlist"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

lengths=""
for chain in $(seq 0 15); do
    count=$(awk -v c=$chain '$1 == c' "$chains" | wc -l)
    lengths="$lengths +length$chain=$count"
done
echo "scan shift: chain lengths$lengths"

echo "scan shift: building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module scan_shift_tb \
    -Mdir "$work/obj" -o scan_shift_tb \
    $models/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v $models/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $models/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v tests/scan/sequential_cells.v \
    $models/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $models/stdcell/empty.v \
    tests/units/fft/models/fakeram_256x128.sv tests/units/fft/models/fakeram7_256x256.sv \
    tests/units/fft/models/fakeram7_2048x39.sv \
    "$work/netlist.v" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "scan shift: FAIL (build)"
    exit 1
}

echo "scan shift: running"
"$work/obj/scan_shift_tb" $lengths > "$work/run.log" 2>&1 || true
cat "$work/run.log" | grep -vE "^- " | tail -24
grep -q "^SCAN PASS" "$work/run.log"
