#!/bin/sh
# Four-state simulation of a layout netlist after reset
# Usage: tools/four_state.sh NETLIST WORK_FOLDER
# Runs the simulator in four states from unknown flops, with the kit's RVT models for every flavor.
set -e
netlist=$1
work=$2
mkdir -p "$work"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
{
    echo "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
    echo "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
    echo "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    echo "$models/empty.v"
    echo "tests/scan/sequential_cells.v"
    echo "tests/units/fft/models/fakeram_256x128.sv"
    echo "tests/units/fft/models/fakeram7_256x256.sv"
    echo "tests/units/fft/models/fakeram7_2048x39.sv"
    echo "$work/netlist.v"
    echo "tests/four_state/four_state_tb.sv"
} > "$work/files.f"
echo "four-state: simulating $netlist"
poppy sim -f "$work/files.f" -nospecify --top four_state_tb --seed 1 > "$work/run.log" 2>&1 || true
grep -vE "^\s*$" "$work/run.log" | tail -14
grep -q "^FOUR-STATE PASS" "$work/run.log"
