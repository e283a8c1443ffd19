#!/usr/bin/env bash
# Result stream unit tests of revision D0
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/units/d0_result
BUILD=${BUILD:-$ROOT/build/units/d0_result}
THREADS=${THREADS:-4}
SEEDS=${SEEDS:-1 2 3 4}
DUT=${D0_RESULT_RTL:-$ROOT/d0/rtl/result_stream.sv}
REFERENCE=$ROOT/rtl/result_stream.sv
FAULT=${D0_RESULT_FAULT:-}
SOURCES=$BUILD/src

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ]; then
    echo "PASS result stream unit tests"
    exit 0
  fi
  echo "FAIL result stream unit tests"
  exit 1
}

fail_now() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

mkdir -p "$SOURCES"
rm -f "$SOURCES"/*.sv

# Copy the unit under test and rename the reference
echo "unit under test: $DUT"
echo "reference: $REFERENCE as result_stream_c0"
cp "$DUT" "$SOURCES/result_stream.sv" || fail_now "copy of $DUT"
sed 's/^module result_stream (/module result_stream_c0 (/' "$REFERENCE" > "$SOURCES/result_stream_c0.sv"
grep -q "^module result_stream_c0 (" "$SOURCES/result_stream_c0.sv" || fail_now "rename of the reference module"

# Break the copy on request
# Each edit must change the copy, so that a fault run never tests the intact design.
if [ -n "$FAULT" ]; then
  echo "applying fault $FAULT to $SOURCES/result_stream.sv"
  python3 - "$SOURCES/result_stream.sv" "$FAULT" <<'EOF' || fail_now "fault $FAULT did not apply"
import sys

path, fault = sys.argv[1], sys.argv[2]
edits = {
    "drop_skid": [
        ("skid_valid <= result_valid & ~result_ready & (skid_valid | word_valid);", "skid_valid <= 1'b0;"),
    ],
    "registered_ready": [
        ("assign word_ready = ~skid_valid;", "assign word_ready = ~result_valid;"),
        ("skid_valid <= result_valid & ~result_ready & (skid_valid | word_valid);", "skid_valid <= 1'b0;"),
    ],
    "combinational_ready": [
        ("assign word_ready = ~skid_valid;", "assign word_ready = ~skid_valid & (~result_valid | result_ready);"),
    ],
    "overwrite_held": [
        ("assign output_load = (skid_valid | word_valid) & (~result_valid | result_ready);",
         "assign output_load = skid_valid | word_valid;"),
    ],
}
if fault not in edits:
    print(f"unknown fault {fault}, choose one of {' '.join(edits)}")
    sys.exit(1)
text = open(path).read()
for old, new in edits[fault]:
    if text.count(old) != 1:
        print(f"line not found: {old}")
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
print(f"fault {fault}: {len(edits[fault])} lines changed")
EOF
  cmp -s "$DUT" "$SOURCES/result_stream.sv" && fail_now "fault $FAULT left the copy unchanged"
fi

# Lint the unit under test with every warning on
echo "linting result_stream"
if verilator --lint-only -Wall --top-module result_stream "$SOURCES/result_stream.sv" > "$BUILD/lint.log" 2>&1; then
  echo "PASS lint result_stream"
  passed=$((passed + 1))
else
  grep "%" "$BUILD/lint.log" | head -10
  echo "FAIL lint result_stream"
  failed=$((failed + 1))
fi

echo "building the bench"
rm -rf "$BUILD/obj"
if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal \
     --top-module result_stream_tb --Mdir "$BUILD/obj" -o result_stream_tb \
     "$SOURCES/result_stream.sv" "$SOURCES/result_stream_c0.sv" "$HERE/result_stream_tb.sv" \
     > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  fail_now "bench build"
fi

# Run each seed and add its checks to the totals
for seed in $SEEDS; do
  log=$BUILD/run_seed$seed.log
  echo "running seed $seed, log in $log"
  timeout 600 "$BUILD/obj/result_stream_tb" +seed="$seed" > "$log" 2>&1
  status=$?
  grep -E "^(phase|  )" "$log"
  grep -E "^FAIL" "$log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    tail -5 "$log"
    echo "FAIL seed $seed: exit $status, no summary line"
    failed=$((failed + 1))
    continue
  fi
  echo "seed $seed: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

finish
