#!/usr/bin/env python3
# Cases of the list and overrun bench
import pathlib
import sys
import time
from dataclasses import replace

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "cases"))

import generate as gen  # noqa: E402
from generate import am, ss  # noqa: E402

# B0, C0 and D0 tie new candidates low
TIE_BIT = 0

ONE_PHASE = 3000
TWO_PHASE = 9000


def one_search_case():
    codes = {0: gen.code(0), 4: gen.code(4)}
    capture = ss.make_capture([ss.Component(codes[0], ONE_PHASE, 0, 1, 0.4, 0.3)], 1.0, 901)
    return gen.Case("list_one_search", f"satellites 0 and 4, bin 0, satellite 0 at phase {ONE_PHASE} "
                    "with amplitude 0.4, nothing of satellite 4", capture, codes, 0, 1)


def two_search_cases():
    signal = ss.Component(gen.code(14), TWO_PHASE, 0, 1, 0.6, 0.8)
    first = gen.Case("list_two_first", f"satellite 14, bin 0, satellite 14 at phase {TWO_PHASE} "
                     "with amplitude 0.6", ss.make_capture([signal], 1.0, 902),
                     {14: gen.code(14)}, 0, 1)
    second = gen.Case("list_two_second", f"satellite 2, bin 0, a new capture that again holds only "
                      f"satellite 14 at phase {TWO_PHASE}", ss.make_capture([signal], 1.0, 903),
                      {2: gen.code(2)}, 0, 1)
    return first, second


def leak_detector(entries):
    """Return a detector class whose list starts with the given entries."""

    class LeakDetector(am.Detector):
        def start_satellite(self):
            super().start_satellite()
            self.entries = [replace(entry, detected=False) for entry in entries]

    return LeakDetector


def leak_words(case, satellite, entries):
    """Return the words of one satellite whose list starts with another satellite's entries."""
    alone = replace(case, codes={satellite: case.codes[satellite]})
    return gen.words_of(gen.run(alone, tie_bit=TIE_BIT, detector_class=leak_detector(entries)))


def write_case(folder, case, words, leaks, code_order):
    folder.mkdir(parents=True, exist_ok=True)
    gen.write_hex(folder / "config.hex", [case.sat_enable, case.bin_range, case.threshold, len(words)], 8)
    writes = []
    for satellite in code_order:
        writes.extend(am.code_data_writes(case.codes[satellite]))
    gen.write_hex(folder / "codes.hex", writes, 8)
    gen.write_hex(folder / "samples.hex", am.words_from_capture(case.capture), 16)
    gen.write_hex(folder / "expected.hex", words, 16)
    for count, leaked in leaks.items():
        gen.write_hex(folder / f"leak{count}.hex", leaked, 16)


def describe(case, results):
    lines = [f"SAT_ENABLE 0x{case.sat_enable:04x}, BIN_RANGE 0x{case.bin_range:04x}, "
             f"THRESHOLD {case.threshold}, tie bit {TIE_BIT}"]
    for result in results:
        lines += gen.candidate_lines(result) + gen.listed_lines(result)
    return lines


def detected_phases(result):
    return [entry.phase for entry in result.detector.entries if entry.detected]


def build(case, checks, previous=None):
    """Run a case, and the words of its last satellite with the previous satellite's entries left in."""
    results = gen.run(case, tie_bit=TIE_BIT)
    words = gen.words_of(results)
    previous = previous or results[0]
    leaks = {}
    for count in (1, 2):
        leaked = previous.listed[:count]
        head = words[:-am.WORDS_PER_SATELLITE]
        leaks[count] = head + leak_words(case, results[-1].satellite, leaked)
        same = sum(a == b for a, b in zip(words[-am.WORDS_PER_SATELLITE:],
                                          leaks[count][-am.WORDS_PER_SATELLITE:]))
        leaked_text = "first entry" if count == 1 else f"first {count} entries"
        checks.append((leaks[count] != words,
                       f"{case.name}: satellite {results[-1].satellite} with the {leaked_text} of "
                       f"satellite {previous.satellite} leaked in, {same} of "
                       f"{am.WORDS_PER_SATELLITE} words unchanged"))
    return results, words, leaks


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py FOLDER")
    folder = pathlib.Path(sys.argv[1])
    start = time.time()
    checks = []

    # One search of satellites 0 and 4
    case = one_search_case()
    print(f"case {case.name}: {case.title}", flush=True)
    results, words, leaks = build(case, checks)
    checks.append((detected_phases(results[0])[:1] == [ONE_PHASE],
                   f"{case.name}: satellite 0 detects {detected_phases(results[0])}"))
    checks.append((not detected_phases(results[1]),
                   f"{case.name}: satellite 4 detects {detected_phases(results[1])}"))
    for line in describe(case, results):
        print(f"  {line}")
    write_case(folder / case.name, case, words, leaks, sorted(case.codes))
    print(f"  wrote {folder / case.name}, {len(words)} words ({time.time() - start:.1f} s)", flush=True)

    # Two searches, satellite 14 and then satellite 2
    first, second = two_search_cases()
    print(f"case {first.name}: {first.title}", flush=True)
    first_results = gen.run(first, tie_bit=TIE_BIT)
    first_words = gen.words_of(first_results)
    checks.append((detected_phases(first_results[0])[:1] == [TWO_PHASE],
                   f"{first.name}: satellite 14 detects {detected_phases(first_results[0])}"))
    for line in describe(first, first_results):
        print(f"  {line}")
    write_case(folder / first.name, first, first_words, {}, sorted(first.codes))
    print(f"  wrote {folder / first.name}, {len(first_words)} words ({time.time() - start:.1f} s)",
          flush=True)

    print(f"case {second.name}: {second.title}", flush=True)
    second_results, second_words, second_leaks = build(second, checks, first_results[0])
    checks.append((not detected_phases(second_results[0]),
                   f"{second.name}: satellite 2 detects {detected_phases(second_results[0])}"))
    for line in describe(second, second_results):
        print(f"  {line}")
    write_case(folder / second.name, second, second_words, second_leaks, sorted(second.codes))
    print(f"  wrote {folder / second.name}, {len(second_words)} words ({time.time() - start:.1f} s)",
          flush=True)

    # Report the checks of the cases
    missed = 0
    for ok, message in checks:
        print(f"check {'met' if ok else 'MISSED'}: {message}")
        missed += not ok
    print(f"{len(checks)} checks, {missed} missed, cases in {folder}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
