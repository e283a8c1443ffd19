#!/usr/bin/env bash
# Front-end unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/front/units}
HERE=$ROOT/tests/units/front
VECTORS=$BUILD/vectors
THREADS=${THREADS:-4}
BENCHES=${*:-register_bridge_tb sample_port_tb capture_tb replica_tb wipe_fold_tb search_control_tb top_smoke_tb}

mkdir -p "$BUILD"
echo "generating vectors in $VECTORS"
python3 "$HERE/make_vectors.py" "$VECTORS" || { echo "vector generation failed"; echo "0 passed, 1 failed"; exit 1; }

# Sources of each bench
sources() {
  case $1 in
    register_bridge_tb) echo "rtl/reset_sync.sv rtl/sync_2ff.sv rtl/register_bridge.sv rtl/control_registers.sv" ;;
    sample_port_tb) echo "rtl/sample_port.sv" ;;
    capture_tb) echo "rtl/sample_port.sv rtl/sram_capture.sv rtl/capture.sv rtl/wipe_fold.sv" ;;
    replica_tb) echo "rtl/sram_code.sv rtl/code_store.sv rtl/replica_gen.sv" ;;
    wipe_fold_tb) echo "rtl/wipe_fold.sv" ;;
    search_control_tb) echo "rtl/search_control.sv" ;;
    top_smoke_tb) python3 "$ROOT/scripts/design_files.py" "$ROOT/design.json" ;;
    *) return 1 ;;
  esac
}

passed=0
failed=0
for bench in $BENCHES; do
  echo "== $bench"
  files=$(sources "$bench") || { echo "$bench: unknown bench"; failed=$((failed + 1)); continue; }
  rm -rf "$BUILD/$bench"
  if ! (cd "$ROOT" && verilator --binary --timing -j "$THREADS" -Wno-fatal --timescale 1ns/1ps \
        --x-assign unique --x-initial unique --top-module "$bench" -Mdir "$BUILD/$bench" -o "$bench" \
        tests/units/front/models/fakeram7_2048x39.sv tests/units/front/models/fakeram7_256x256.sv \
        tests/units/front/models/fakeram_256x128.sv \
        $files "tests/units/front/$bench.sv" > "$BUILD/$bench.build.log" 2>&1); then
    echo "$bench: build failed, see $BUILD/$bench.build.log"
    failed=$((failed + 1))
    continue
  fi
  # The top-level smoke test also searches one testbench case
  extra=""
  [ "$bench" = top_smoke_tb ] && extra="+case=tests/cases/seams"
  if (cd "$ROOT" && timeout 600 "$BUILD/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7 "+vectors=$VECTORS" $extra) > "$BUILD/$bench.log" 2>&1 \
      && grep -q "^$bench: PASS" "$BUILD/$bench.log" && ! grep -q "%Error\|FAIL" "$BUILD/$bench.log"; then
    grep -v "^- " "$BUILD/$bench.log" | tail -n 6
    passed=$((passed + 1))
  else
    grep -v "^- " "$BUILD/$bench.log" | tail -n 12
    echo "$bench: FAIL"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
