#!/bin/sh
# Simulation of a bench that ends on a PASS line
# Usage: tools/simulate.sh WORK_FOLDER TOP PASS_LINE FILE...
# Compiles and runs the files in four states with one seed, keeps the log in the work folder, prints its last
# lines, and passes only when the simulator exits 0 and the log has PASS_LINE at the start of a line.
set -e
work=$1
top=$2
pass=$3
shift 3
mkdir -p "$work"
: > "$work/files.f"
for file in "$@"; do
    echo "$file" >> "$work/files.f"
done
status=0
poppy sim -f "$work/files.f" --top "$top" --seed 1 > "$work/run.log" 2>&1 || status=$?
grep -vE "^\s*$" "$work/run.log" | tail -8
if [ "$status" -ne 0 ]; then
    echo "simulate: the simulator exited $status"
    exit 1
fi
grep -q "^$pass" "$work/run.log"
