#!/usr/bin/env python3
# Setup endpoints by unit and by start and end register group
import collections
import re
import sys


def unit(pin):
    match = re.match(r"(u_\w+|\w+)", pin.replace("\\", ""))
    if not match:
        sys.exit(f"slack by unit: FAIL cannot read the unit of {pin}")
    return match.group(1)


def group(pin):
    return re.sub(r"\[\d+\]", "[*]", pin.split("$")[0].split("/")[0])


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: slack_by_unit.py ENDPOINTS.tsv [BOUND_PS]")
    bound = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    rows = []
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"slack by unit: FAIL line {number} has {len(fields)} fields")
            rows.append((float(fields[0]), fields[1], fields[2]))
    rows = [row for row in rows if row[0] < bound]
    print(f"{len(rows)} endpoints under {bound:g} ps")

    # Worst slack and count by the endpoint's unit
    count = collections.Counter()
    worst = {}
    for slack, end, start in rows:
        name = unit(end)
        count[name] += 1
        worst[name] = min(worst.get(name, slack), slack)
    print(f"{'unit':28s} {'endpoints':>9s} {'worst ps':>9s}")
    for name in sorted(count, key=lambda item: worst[item]):
        print(f"{name:28s} {count[name]:9d} {worst[name]:9.1f}")

    # Worst slack and count by start and end register group
    count = collections.Counter()
    worst = {}
    for slack, end, start in rows:
        key = (group(start), group(end))
        count[key] += 1
        worst[key] = min(worst.get(key, slack), slack)
    print()
    print(f"{'worst ps':>9s} {'endpoints':>9s}  start -> end")
    for key in sorted(count, key=lambda item: worst[item]):
        print(f"{worst[key]:9.1f} {count[key]:9d}  {key[0]} -> {key[1]}")


if __name__ == "__main__":
    main()
