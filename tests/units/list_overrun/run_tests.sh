#!/usr/bin/env bash
# Candidate list and overrun tests on several source trees
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD NAME:DESIGN_JSON:EXPECT ..." >&2
  echo "  EXPECT is pass (every test passes) or fail (every test shows its fault)" >&2
  exit 2
fi

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/units/list_overrun
BUILD=$(mkdir -p "$1" && cd "$1" && pwd)
shift
TESTS="list_one_search list_two_searches overrun_sweep"
TEST_SECONDS=${TEST_SECONDS:-600}

now() { date +%s.%N; }
since() { awk -v a="$1" -v b="$(now)" 'BEGIN { printf "%.1f", b - a }'; }

# Check the arguments before any work
for tree in "$@"; do
  IFS=: read -r name design expect <<< "$tree"
  if [ -z "$name" ] || [ -z "$design" ] || { [ "$expect" != pass ] && [ "$expect" != fail ]; }; then
    echo "bad tree argument '$tree', expected NAME:DESIGN_JSON:pass or NAME:DESIGN_JSON:fail" >&2
    exit 2
  fi
done

# Generate the cases once
echo "generating cases in $BUILD/cases"
if ! python3 "$HERE/make_cases.py" "$BUILD/cases" > "$BUILD/cases.log" 2>&1; then
  tail -n 20 "$BUILD/cases.log"
  echo "case generation failed, see $BUILD/cases.log"
  echo "0 passed, $(( $# * 3 )) failed"
  exit 1
fi
grep -E "^(check|case|[0-9]+ checks)" "$BUILD/cases.log"

passed=0
failed=0
unmet=0
table=""

# Record one test outcome against the tree's expectation
record() {
  local name=$1 expect=$2 test=$3 outcome=$4 seconds=$5 detail=$6 verdict
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if [ "$expect" = pass ] && [ "$outcome" = pass ]; then
    verdict="passed as expected"
  elif [ "$expect" = fail ] && [ "$outcome" = fault ]; then
    verdict="fault seen"
  elif [ "$expect" = fail ] && [ "$outcome" = pass ]; then
    verdict="ERROR: passed, the fault was not seen"
    unmet=$((unmet + 1))
  else
    verdict="ERROR: $outcome"
    unmet=$((unmet + 1))
  fi
  echo "  $name $test: $verdict ($seconds s)${detail:+, $detail}"
  table="$table$(printf '%-12s %-18s %-6s %-40s %6s s' "$name" "$test" "$expect" "$verdict" "$seconds")"$'\n'
}

for tree in "$@"; do
  IFS=: read -r name design expect <<< "$tree"
  out=$BUILD/$name
  echo "== $name: $design, expected to $expect"

  # Resolve the tree's sources
  if [ ! -f "$ROOT/$design" ] && [ ! -f "$design" ]; then
    for test in $TESTS; do record "$name" "$expect" "$test" "missing design file $design" 0 ""; done
    continue
  fi
  if [ -f "$ROOT/$design" ]; then
    design=$ROOT/$design
  else
    design=$(realpath "$design")
  fi
  if ! files=$(cd "$ROOT" && python3 scripts/design_files.py "$design"); then
    for test in $TESTS; do record "$name" "$expect" "$test" "unreadable design file $design" 0 ""; done
    continue
  fi
  missing=""
  for file in $files; do
    [ -f "$ROOT/$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    for test in $TESTS; do record "$name" "$expect" "$test" "missing RTL files:$missing" 0 ""; done
    continue
  fi

  # Build one executable for the three tests
  rm -rf "$out"
  mkdir -p "$out"
  echo "  building $(echo "$files" | wc -w) RTL files, log in $out/build.log"
  started=$(now)
  if ! (cd "$ROOT" && verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
        --x-assign unique --x-initial unique --top-module list_overrun_tb -Mdir "$out/obj" -o list_overrun_tb \
        tests/units/front/models/fakeram7_2048x39.sv tests/units/front/models/fakeram7_256x256.sv \
        tests/units/front/models/fakeram_256x128.sv \
        $files tests/units/list_overrun/list_overrun_tb.sv) > "$out/build.log" 2>&1; then
    tail -n 10 "$out/build.log"
    for test in $TESTS; do record "$name" "$expect" "$test" "build failed" "$(since "$started")" ""; done
    continue
  fi
  seconds=$(since "$started")
  echo "  built in $seconds s"
  table="$table$(printf '%-12s %-18s %-6s %-40s %6s s' "$name" "(build)" "" "built" "$seconds")"$'\n'

  # Run the tests
  for test in $TESTS; do
    log=$out/$test.log
    started=$(now)
    (cd "$ROOT" && timeout "$TEST_SECONDS" "$out/obj/list_overrun_tb" +verilator+rand+reset+2 +verilator+seed+7 \
        "+test=$test" "+cases=$BUILD/cases") > "$log" 2>&1
    status=$?
    seconds=$(since "$started")
    last=$(grep -E "^list_overrun_tb: (PASS|FAIL) " "$log" | tail -n 1)
    detail=""
    if [ "$status" = 124 ]; then
      outcome="time-out after $TEST_SECONDS s"
    elif [ "$status" = 0 ] && [ "$last" = "list_overrun_tb: PASS $test" ]; then
      outcome=pass
    elif [ "$status" != 0 ] && echo "$last" | grep -qE "^list_overrun_tb: FAIL $test [1-9][0-9]* result errors, 0 other errors"; then
      # Take a failure as the fault only in its known form: leaked entries, or triggers accepted and flagged
      detail=${last#*other errors: }
      case $test in
        overrun_sweep) form="^(STATUS b at offset -?[0-9]+(, |$))+$" ;;
        *) form="^([0-9]+ words of [a-z_]+ differ, leak of [0-9] entr(y|ies)(, |$))+$" ;;
      esac
      if echo "$detail" | grep -qE "$form"; then
        outcome=fault
      else
        outcome="failed, but not in the fault's form: $detail"
        detail=""
      fi
    elif [ -n "$last" ]; then
      outcome="unexpected result: ${last#list_overrun_tb: }"
    else
      outcome="crash, exit $status without a result line"
    fi
    if [ "$test" = list_one_search ]; then
      detail="$detail${detail:+; }$(grep -oE "[0-9]+ cycles later" "$log" | head -n 1)"
    elif [ "$test" = overrun_sweep ]; then
      detail="$detail${detail:+; }$(grep -oE "accepted and flagged at:.*" "$log" | head -n 1)"
    fi
    record "$name" "$expect" "$test" "$outcome" "$seconds" "$detail"
    [ "$outcome" = pass ] || [ "$outcome" = fault ] || grep -v "^- " "$log" | tail -n 8
  done
done

echo
printf '%-12s %-18s %-6s %-40s %8s\n' tree test expect result time
printf '%s' "$table"
echo "$passed passed, $failed failed"
if [ "$unmet" -ne 0 ]; then
  echo "$unmet unmet expectations"
  exit 1
fi
echo "every expectation met"
