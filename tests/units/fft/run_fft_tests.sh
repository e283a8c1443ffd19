#!/usr/bin/env bash
# FFT group unit tests
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/units/fft
BUILD=${BUILD:-$ROOT/build/fft}
VECTORS=$BUILD/vectors
THREADS=${THREADS:-4}

RTL="rtl/fft_control.sv rtl/bank_crossbar.sv rtl/butterfly.sv rtl/twiddle_product.sv
     rtl/spectrum_multiplier.sv rtl/twiddle.sv rtl/twiddle_generator.sv rtl/complex_square.sv
     rtl/complex_multiplier.sv rtl/sram_bank.sv rtl/sram_spectrum.sv rtl/sram_twiddle.sv"
MODELS="$HERE/models/fakeram_256x128.sv $HERE/models/fakeram7_256x256.sv $HERE/models/fakeram7_2048x39.sv"

# Take the files of FFT_RTL_OVERLAY in place of the rtl/ files of the same name (d0/rtl for revision D0)
OVERLAY=${FFT_RTL_OVERLAY:-}
if [ -n "$OVERLAY" ]; then
  if [ ! -d "$OVERLAY" ]; then
    echo "FAIL overlay folder $OVERLAY not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
  OVERLAY=$(cd "$OVERLAY" && pwd)
  chosen=""
  for file in $RTL; do
    if [ -f "$OVERLAY/$(basename "$file")" ]; then
      file="$OVERLAY/$(basename "$file")"
      echo "using $file"
    fi
    chosen="$chosen $file"
  done
  RTL=$chosen
fi

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

mkdir -p "$BUILD"
cd "$ROOT" || exit 1

echo "generating vectors in $VECTORS"
if ! python3 "$HERE/make_fft_vectors.py" "$VECTORS"; then
  echo "FAIL vector generation"
  failed=$((failed + 1))
  finish
fi

# Lint each unit on its own with every warning on
for unit in fft_control bank_crossbar butterfly twiddle spectrum_multiplier sram_bank sram_spectrum sram_twiddle; do
  # shellcheck disable=SC2086
  if verilator --lint-only -Wall --top-module "$unit" "$HERE/lint_waivers.vlt" $RTL $MODELS \
       > "$BUILD/lint_$unit.log" 2>&1; then
    echo "PASS lint $unit"
    passed=$((passed + 1))
  else
    grep "%" "$BUILD/lint_$unit.log" | head -10
    echo "FAIL lint $unit"
    failed=$((failed + 1))
  fi
done

echo "building the group bench"
# shellcheck disable=SC2086
if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps \
     --top-module fft_group_tb --Mdir "$BUILD/obj" -o fft_group_tb \
     $RTL $MODELS "$HERE/fft_group_tb.sv" > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "FAIL bench build"
  failed=$((failed + 1))
  finish
fi

# Run the bench and add its checks to the totals
echo "running the group bench"
"$BUILD/obj/fft_group_tb" +vectors="$VECTORS" > "$BUILD/run.log" 2>&1
grep -E "^(PASS|FAIL|table|job|FIGURE|  )" "$BUILD/run.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$BUILD/run.log" | tail -1)
if [ -z "$summary" ]; then
  echo "FAIL group bench: no summary line"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
fi

# Each check must fail once on a corrupted expected value
for broken in table spectrum lanes exponent; do
  "$BUILD/obj/fft_group_tb" +vectors="$VECTORS" +break="$broken" > "$BUILD/break_$broken.log" 2>&1
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$BUILD/break_$broken.log" | tail -1)
  caught=$(echo "$summary" | cut -d' ' -f3)
  if [ -n "$summary" ] && [ "${caught:-0}" -gt 0 ]; then
    echo "PASS corrupted $broken expectation is caught ($caught checks fail)"
    passed=$((passed + 1))
  else
    echo "FAIL corrupted $broken expectation is not caught"
    failed=$((failed + 1))
  fi
done

finish
