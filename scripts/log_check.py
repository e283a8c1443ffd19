#!/usr/bin/env python3
# Stage log check
# A stage fails on an error, a constraint that matches nothing, an unconstrained endpoint or a supply that
# does not reach every pin.
import re
import sys

FATAL = [
    (re.compile(r"\[ERROR [A-Z]+-\d+\]"), "error"),
    (re.compile(r"(not found|matched no|matches no|no (ports|pins|cells|nets|clocks) (matched|found))", re.I),
     "constraint that matches nothing"),
    (re.compile(r"unconstrained endpoint", re.I), "unconstrained endpoint"),
    (re.compile(r"unclocked register|no clock", re.I), "unclocked register"),
    (re.compile(r"combinational loop", re.I), "combinational loop"),
    (re.compile(r"\[(WARNING|ERROR) PSM-00(38|39|40|69)\]|unconnected (instance|terminal|pin)s?", re.I),
     "unconnected supply"),
]

path = sys.argv[1]
failures = []
with open(path, errors="replace") as log:
    for number, line in enumerate(log, 1):
        for pattern, meaning in FATAL:
            if pattern.search(line):
                failures.append(f"{path}:{number}: {meaning}: {line.strip()}")
for failure in failures[:40]:
    print(failure)
if failures:
    print(f"log check: {len(failures)} problems in {path}")
    sys.exit(1)
print(f"log check: {path} clean")
