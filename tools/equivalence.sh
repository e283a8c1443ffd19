#!/bin/sh
# Equivalence of a layout netlist with the RTL
# Usage: tools/equivalence.sh NETLIST OUTPUT_FOLDER RTL_FILES...
# The checker refuses paths through links and inputs in its own folder, so it runs in the real output folder
# with its inputs one folder below.
set -e
netlist=$1
out=$2
shift 2
mkdir -p "$out"
real=$(realpath "$out")
rm -rf "$real/in"
mkdir -p "$real/in"

libdir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for flavor in R L SL; do
    libs="$libs $libdir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib"
    for kind in AO INVBUF OA SIMPLE; do
        libs="$libs $(ls $libdir/asap7sc7p5t_${kind}_${flavor}VT_SS_nldm_*.lib.gz)"
    done
done
for macro in fakeram7_2048x39 fakeram_256x128 fakeram7_256x256; do
    libs="$libs $libdir/$macro.lib"
done
lib_args=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
done

echo "equivalence: reference from $# RTL files"
gatesyn ref --top nannygai_acq $lib_args --remove-port scan_out -o "$real/in/ref.v" "$@" > "$real/ref.log" 2>&1 || {
    tail -20 "$real/ref.log"
    exit 1
}

echo "equivalence: candidate from $netlist"
python3 scripts/equivalence_netlist.py "$netlist" "$real/in/net.v"
stages=$(dirname "$netlist")/../synth/stages
if [ -d "$stages" ]; then
    cp -r "$stages" "$real/in/stages"
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'nannygai_acq'"
    echo "verilog_design2_top: 'nannygai_acq'"
    printf "liberty_files: ["
    first=1
    for lib in $libs; do
        [ $first = 1 ] || printf ", "
        printf "'%s'" "$lib"
        first=0
    done
    echo "]"
    echo "mode: reset"
    echo "reset: {rst_core_n: 0, rst_reg_n: 0}"
    echo "reset_cycles: 8"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_reg']"
    echo "control_rule: off"
    echo "clock_gates: as_enables"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    if [ -d "$real/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
} > "$real/job.yaml"

echo "equivalence: proving in $real"
cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
