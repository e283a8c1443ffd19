#!/usr/bin/env bash
# D0 candidate list against C0's
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/units/d0_candidates
BUILD=${BUILD:-$ROOT/build/d0_candidates}
THREADS=${THREADS:-4}
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8"}
CYCLES=${CYCLES:-2000000}
CANDIDATES_FAULT=${CANDIDATES_FAULT:-}
SOURCES=$BUILD/src

passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ]; then
    echo "PASS d0 candidate list"
  else
    echo "FAIL d0 candidate list"
  fi
  [ "$failed" -eq 0 ]
  exit $?
}

fail_setup() {
  echo "FAIL $1"
  failed=$((failed + 1))
  finish
}

cd "$ROOT" || exit 1
rm -rf "$SOURCES"
mkdir -p "$SOURCES"

# Take C0's list under another module name
# C0 uses rtl/candidate_list.sv unless c0/rtl has its own, and the b0 patch must leave it alone.
reference=rtl/candidate_list.sv
[ -f c0/rtl/candidate_list.sv ] && reference=c0/rtl/candidate_list.sv
if grep -q "candidate_list.sv" eco/b0.patch; then
  fail_setup "eco/b0.patch changes the candidate list, so $reference is not C0's list"
fi
sed "s/^module candidate_list (/module candidate_list_reference (/" "$reference" \
  > "$SOURCES/candidate_list_reference.sv"
grep -q "^module candidate_list_reference (" "$SOURCES/candidate_list_reference.sv" \
  || fail_setup "could not rename the module of $reference"
echo "reference: $reference"

# Copy D0's list, with a wrong tie rule if asked
cp d0/rtl/candidate_list.sv "$SOURCES/candidate_list.sv"
case "$CANDIDATES_FAULT" in
  "") ;;
  tie)
    # The tie bit picks the other rule.
    sed -i "s/(tie_bit ? key_above\[k\] : order_above\[k\])/(tie_bit ? order_above[k] : key_above[k])/" \
      "$SOURCES/candidate_list.sv" ;;
  phase)
    # Equal keys are ordered by the higher code phase.
    sed -i "s/{peak_key, peak_phase_inverted} > {\([a-z_]*key[^,]*\), \([a-z_]*phase_inverted[^}]*\)}/{peak_key, peak_phase} > {\1, ~\2}/" \
      "$SOURCES/candidate_list.sv" ;;
  head)
    # Only the compare with the current candidate, which feeds the head, takes the other tie rule.
    sed -i "s/next_key_above\[0\] = peak_key >= candidate_key;/next_key_above[0] = peak_key > candidate_key;/" \
      "$SOURCES/candidate_list.sv" ;;
  *)
    fail_setup "no fault named $CANDIDATES_FAULT (tie, phase or head)" ;;
esac
if [ -n "$CANDIDATES_FAULT" ]; then
  if cmp -s d0/rtl/candidate_list.sv "$SOURCES/candidate_list.sv"; then
    fail_setup "the $CANDIDATES_FAULT fault did not apply"
  fi
  echo "fault $CANDIDATES_FAULT in the D0 list:"
  diff d0/rtl/candidate_list.sv "$SOURCES/candidate_list.sv" | grep "^>" | sed "s/^> */  /"
  if [ "$CANDIDATES_FAULT" = phase ] && [ "$(grep -c "{peak_key, peak_phase} >" "$SOURCES/candidate_list.sv")" -ne 2 ]; then
    fail_setup "the phase fault applied to fewer than both compares"
  fi
fi

# Lint the D0 list with every warning on
if verilator --lint-only -Wall --top-module candidate_list "$SOURCES/candidate_list.sv" rtl/power_key.sv \
     > "$BUILD/lint.log" 2>&1; then
  echo "PASS lint of the D0 list"
  passed=$((passed + 1))
else
  grep "%" "$BUILD/lint.log" | head -10
  echo "FAIL lint of the D0 list"
  failed=$((failed + 1))
fi

# Build the bench
echo "building the bench in $BUILD/obj"
if ! verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal \
     --top-module tb_candidate_lists --Mdir "$BUILD/obj" -o tb_candidate_lists \
     rtl/power_key.sv "$SOURCES/candidate_list_reference.sv" "$SOURCES/candidate_list.sv" \
     "$HERE/tb_candidate_lists.sv" > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  fail_setup "bench build"
fi

# Run the seeds, up to THREADS at a time
echo "running seeds $SEEDS at $CYCLES cycles each"
started=$(date +%s)
running=0
for seed in $SEEDS; do
  (
    timeout 600 "$BUILD/obj/tb_candidate_lists" +seed="$seed" +cycles="$CYCLES" 2>&1 \
      | tee "$BUILD/seed_$seed.log" | grep --line-buffered -E "^(MISMATCH|seed|PASS|FAIL)" | sed -u "s/^/  /"
    echo "${PIPESTATUS[0]}" > "$BUILD/seed_$seed.status"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$THREADS" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Count the verdicts, and fail a seed that gave none
for seed in $SEEDS; do
  status=$(cat "$BUILD/seed_$seed.status" 2>/dev/null || echo 1)
  if [ "$status" = 0 ] && grep -q "^PASS seed $seed:" "$BUILD/seed_$seed.log"; then
    passed=$((passed + 1))
  else
    if ! grep -q "^FAIL seed $seed:" "$BUILD/seed_$seed.log"; then
      echo "  FAIL seed $seed: no verdict (exit $status), log in $BUILD/seed_$seed.log"
    fi
    failed=$((failed + 1))
  fi
done
echo "seeds ran in $(( $(date +%s) - started )) s"

finish
