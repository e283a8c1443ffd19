#!/bin/sh
# Tools the checks use, which come with the machine
missing=""
for tool in verilator yosys openroad klayout signoff gatesyn laypnr eqcheck poppy; do
    command -v "$tool" > /dev/null 2>&1 || missing="$missing $tool"
done
if [ -n "$missing" ]; then
    echo "tools: not installed:$missing" >&2
    exit 1
fi
echo "tools: all installed"
