#!/usr/bin/env python3
# Detector group unit tests

"""Generate the cases, build the benches with the simulator and run them.

Four runs on altered expectations must fail, to show that the bench sees a
wrong result word, a wrong list entry, a wrong tie rule and maxima offered in
the wrong order."""

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402

GROUP_SOURCES = ["power_key", "lane_window", "candidate_list", "noise_floor", "detector",
                 "peak_resolver", "result_stream"]
SIMULATION_TIMEOUT = 600


def build(bench, sources, folder):
    """Build one bench with the simulator and return the executable."""
    print(f"build {bench}", flush=True)
    files = [str(ROOT / "rtl" / f"{name}.sv") for name in sources]
    files.append(str(HERE / f"{bench}.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wall", "-Wno-fatal", "--top-module", bench, "-Mdir",
               str(folder / f"obj_{bench}"), "-o", bench] + files
    result = subprocess.run(command, capture_output=True, text=True)
    rtl_warnings = [line for line in result.stderr.splitlines()
                    if line.startswith("%Warning") and "/rtl/" in line]
    for line in rtl_warnings:
        print(f"  {line}")
    if result.returncode != 0:
        print(result.stderr[-4000:])
        raise SystemExit(f"build of {bench} failed")
    if rtl_warnings:
        raise SystemExit(f"build of {bench} has warnings in the RTL")
    return folder / f"obj_{bench}" / bench


def simulate(executable, case):
    """Run one case and return (passed, last lines)."""
    try:
        result = subprocess.run([str(executable), f"+case={case}"], capture_output=True,
                                text=True, timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, ["time-out"]
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL) ", line)]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("PASS")
    return passed, lines


def alter(source, target, pattern, replacement):
    """Copy a case file with the first match of a line pattern replaced."""
    lines = source.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(pattern, line):
            lines[index] = replacement(line)
            target.write_text("\n".join(lines) + "\n")
            return
    raise SystemExit(f"no line of {source.name} matches {pattern}")


def swap(source, target, pattern):
    """Copy a case file with the first two adjacent lines that match a pattern swapped."""
    lines = source.read_text().splitlines()
    for index in range(len(lines) - 1):
        if re.fullmatch(pattern, lines[index]) and re.fullmatch(pattern, lines[index + 1]) \
                and lines[index] != lines[index + 1]:
            lines[index], lines[index + 1] = lines[index + 1], lines[index]
            target.write_text("\n".join(lines) + "\n")
            return
    raise SystemExit(f"no two adjacent lines of {source.name} match {pattern}")


def write_key_case(path):
    """Every power at four block exponents, with the model's keys."""
    lines = []
    for exponent in (0, 1, 24, 49):
        for power in range(1 << 15):
            lines.append(f"{power} {exponent} {model.power_key(power, 2 * exponent):06x}")
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "detector")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    folder = args.build.resolve()
    cases = folder / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    for stale in cases.glob("*.txt"):
        stale.unlink()

    print("generate cases", flush=True)
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), str(cases), "--seed",
                    str(args.seed)], check=True)
    write_key_case(cases / "power_keys.txt")

    group = build("tb_detector_group", GROUP_SOURCES, folder)
    keys = build("tb_power_key", ["power_key"], folder)

    results = []

    def record(name, passed, lines):
        results.append((name, passed))
        print(f"{'pass' if passed else 'FAIL'} {name}", flush=True)
        if not passed:
            for line in lines[-25:]:
                print(f"  {line}")

    # Run the power keys and the group cases
    passed, lines = simulate(keys, cases / "power_keys.txt")
    record("power_keys", passed, lines)
    for case in sorted(cases.glob("*.txt")):
        if case.stem == "power_keys" or case.stem.startswith("altered_"):
            continue
        passed, lines = simulate(group, case)
        record(case.stem, passed, lines)

    # Check that altered expectations fail
    altered = [
        ("altered_word", "random", r"[0-9a-f]{16}",
         lambda line: line[:-1] + format(int(line[-1], 16) ^ 1, "x")),
        ("altered_entry", "seams", r"[0-9a-f]{6} \d+ .*",
         lambda line: format(int(line[:6], 16) ^ 0x8000, "06x") + line[6:]),
        ("altered_tie_bit", "ties_new_ahead", r"satellite .*",
         lambda line: re.sub(r"^(satellite \d+ \d+) 1 ", r"\1 0 ", line)),
    ]
    for name, source, pattern, change in altered:
        target = cases / f"{name}.txt"
        alter(cases / f"{source}.txt", target, pattern, change)
        passed, lines = simulate(group, target)
        caught = any(line.startswith("FAIL ") for line in lines)
        record(f"{name} is caught", caught and not passed, lines if not caught else [])

    # Check that a swap of two equal-key entries, which only the arrival order sets, fails
    target = cases / "altered_order.txt"
    swap(cases / "pending_order.txt", target, r"[0-9a-f]{6} \d+ .*")
    passed, lines = simulate(group, target)
    caught = any(line.startswith("FAIL ") for line in lines)
    record("altered_order is caught", caught and not passed, lines if not caught else [])

    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
