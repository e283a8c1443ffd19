#!/bin/sh
# Equivalence of a layout netlist with the RTL
# Usage: tools/equivalence.sh SYNTH_NETLIST LAYOUT_NETLIST OUTPUT_FOLDER RTL_FILES...
# Two proofs: the RTL against the synthesized netlist, with synthesis's stages as hints, then the synthesized
# netlist against the layout netlist, register by register. The checker refuses paths through links and
# inputs in its own folder, so each proof runs in a real folder with its inputs one folder below.
set -e
synth=$1
layout=$2
out=$3
shift 3
mkdir -p "$out"
real=$(realpath "$out")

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
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Write one job file
job() {
    folder=$1
    mode=$2
    hints=$3
    {
        echo "input_paths:"
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
        echo "verilog_design1_top: 'nannygai_acq'"
        echo "verilog_design2_top: 'nannygai_acq'"
        echo "liberty_files: [$lib_list]"
        if [ -n "$mode" ]; then
            echo "mode: $mode"
        fi
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: ['clk_core', 'clk_reg']"
        echo "control_rule: off"
        echo "clock_gates: as_enables"
        echo "constants: {scan_en: 0, test_mode: 0}"
        if [ -n "$hints" ]; then
            echo "hints: ['$hints']"
        fi
        echo "budget_wall_s: 1200"
        echo "threads: 4"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$folder/job.yaml"
}

# Run one proof
prove() {
    folder=$1
    echo "equivalence: proving in $folder"
    start=$(date +%s)
    status=0
    (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep -E "Verdict" "$folder/run.log" | tail -1
    echo "equivalence: exit $status after $(( $(date +%s) - start )) s"
    return $status
}

# Proof 1: RTL against the synthesized netlist
# The reference reads the clock gate and tie wrappers as their cell views, as synthesis does.
first=$real/rtl_synth
rm -rf "$first"
mkdir -p "$first/in"
stages=$(dirname "$synth")/stages
if [ ! -f "$stages/ladder.txt" ] || [ ! -f "$stages/hints.lec" ]; then
    echo "equivalence: no synthesis stages in $stages"
    exit 1
fi
sources=""
for file in "$@"; do
    name=$(basename "$file" .sv)
    if [ -f "flow/cells/$name.v" ]; then
        sources="$sources flow/cells/$name.v"
    else
        sources="$sources $file"
    fi
done
echo "equivalence: reference from $# RTL files"
gatesyn ref --top nannygai_acq $lib_args --remove-port scan_out --findings "$first/findings.txt" \
    -o "$first/in/golden.v" $sources > "$first/ref.log" 2>&1 || {
    tail -20 "$first/ref.log"
    exit 1
}
grep -vE "^(wire|memory|module|file|box) " "$first/findings.txt" | sed 's/^/equivalence: reference finding: /'
python3 scripts/equivalence_netlist.py "$synth" "$first/in/candidate.v"
cp -r "$stages" "$first/in/stages"

# Registers that synthesis removed as unused have no partner in the netlist, so strict pairing stops at them.
# Prove with free registers instead (mode replace): every power-up of the netlist must act as some power-up of
# the RTL, and the ladder of the stages leads the search to the pairs by name.
removed=$(awk -F '\t' '$2 == "removed"' "$stages/ladder.txt" | wc -l)
echo "equivalence: $removed register bits removed by synthesis, left without a partner"
job "$first" replace in/stages

# Proof 2: synthesized netlist against the layout netlist
second=$real/synth_layout
rm -rf "$second"
mkdir -p "$second/in"
python3 scripts/equivalence_netlist.py "$synth" "$second/in/golden.v"
cp "$first/in/golden.v.boxes" "$second/in/golden.v.boxes"
python3 scripts/equivalence_netlist.py "$layout" "$second/in/candidate.v"
job "$second" "" ""

failed=0
prove "$second" || failed=1
prove "$first" || failed=1
if [ $failed -ne 0 ]; then
    echo "equivalence: FAIL"
    exit 1
fi
echo "equivalence: PASS"
