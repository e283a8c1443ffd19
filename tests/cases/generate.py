# Testbench case generator

import pathlib
import sys
import time
from dataclasses import dataclass, field

CASES = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))

import acq_model as am  # noqa: E402
import synthetic_signal as ss  # noqa: E402

REPLICA_CYCLES = 34000
BIN_CYCLES = 60000
CAPTURE_CYCLES = 2 * am.STROBE_WORDS
CODE_SEED = 1000
TIES_SEEDS = range(1, 200)

KNOWN_MISSES = {}


@dataclass
class Case:
    name: str
    title: str
    capture: list
    codes: dict
    bin_first: int
    bin_count: int
    threshold: int = 4
    tie_variants: bool = False
    notes: list = field(default_factory=list)

    @property
    def sat_enable(self):
        return sum(1 << satellite for satellite in self.codes)

    @property
    def bin_range(self):
        return ((self.bin_count & 0xFF) << 8) | (self.bin_first & 0xFF)


def code(satellite):
    return ss.synthetic_code(CODE_SEED + satellite)


def run(case, tie_bit=1, detector_class=am.Detector):
    return am.search_details(case.capture, case.codes, case.sat_enable, case.bin_first,
                             case.bin_count, case.threshold, 0, tie_bit, detector_class)


def words_of(results):
    return [word for result in results for word in result.words]


class CrossTieDetector(am.Detector):
    """Detector whose new candidates lose ties only against other bins and hypotheses."""

    def _tie_bit(self, tie_bit, entry, bin_value, hypothesis):
        if (entry.bin, entry.hypothesis) != (bin_value, hypothesis):
            return 0
        return tie_bit


# Format results

def cycle_estimate(case):
    bins = len(am.search_bins(case.bin_first, case.bin_count))
    return len(case.codes) * (REPLICA_CYCLES + 2 * bins * BIN_CYCLES + am.WORDS_PER_SATELLITE)


def candidate_lines(result):
    floor = result.detector.floor_key
    lines = [f"satellite {result.satellite}: floor key 0x{floor:06x} (exponent {floor >> 15}), "
             f"block exponents {[(b, h, e) for b, h, e in result.exponents]}",
             "  rank  phase   bin  h   key       exponent  power  P(n-2)  P(n+2)  detected"]
    for rank, entry in enumerate(result.detector.entries):
        lines.append(f"  {rank:4d}  {entry.phase:5d}  {entry.bin:4d}  {'-' if entry.hypothesis else '+'}"
                     f"   0x{entry.key:06x}  {entry.key >> 15:8d}  {entry.power:5d}  "
                     f"{entry.minus2:6d}  {entry.plus2:6d}  {'yes' if entry.detected else 'no'}")
    return lines


def listed_lines(result):
    return ["  listed before the resolver (phase, bin, h, power): "
            + ", ".join(f"({e.phase}, {e.bin}, {'-' if e.hypothesis else '+'}, {e.power})"
                        for e in result.listed)]


def event_lines(result):
    events = result.detector.events
    lines = []
    for event in events:
        if event["type"] == "move":
            lines.append(f"  resolver moves phase {event['from']} to {event['to']} "
                         f"(bin {event['bin']}, h {'-' if event['hypothesis'] else '+'})")
        elif event["type"] == "merge":
            lines.append(f"  resolver merges the duplicate of phase {event['phase']} "
                         f"(bin {event['bin']}, h {'-' if event['hypothesis'] else '+'})")
    lane_ties = [e for e in events if e["type"] == "lane_tie"]
    list_ties = [e for e in events if e["type"] == "list_tie"]
    cross = [e for e in list_ties
             if any((b, h) != (e["bin"], e["hypothesis"]) for _, b, h in e["listed"])]
    lines.append(f"  {len(lane_ties)} lane ties, {len(list_ties)} equal-key insertions "
                 f"({len(cross)} against another bin or hypothesis)")
    for event in lane_ties[:3] + [e for e in lane_ties if e["m"] >= 4096]:
        lines.append(f"    lane tie at m = {event['m']}: phases {event['phases']} "
                     f"key 0x{event['key']:06x}")
    for event in cross[:6]:
        where = "dropped" if event["position"] is None else f"at position {event['position']}"
        lines.append(f"    phase {event['phase']} (bin {event['bin']}, h "
                     f"{'-' if event['hypothesis'] else '+'}) key 0x{event['key']:06x} "
                     f"equals listed {event['listed']}, {where}")
    return lines


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, words, words_b0, report):
    folder = CASES / case.name
    folder.mkdir(exist_ok=True)
    write_hex(folder / "config.hex",
              [case.sat_enable, case.bin_range, case.threshold, len(words)], 8)
    writes = []
    for satellite in sorted(case.codes):
        writes.extend(am.code_data_writes(case.codes[satellite]))
    write_hex(folder / "codes.hex", writes, 8)
    write_hex(folder / "samples.hex", am.words_from_capture(case.capture), 16)
    write_hex(folder / "expected.hex", words, 16)
    if words_b0 is not None:
        write_hex(folder / "expected_b0.hex", words_b0, 16)
    (folder / "summary.txt").write_text(
        f"Generated by tests/cases/generate.py: {case.title}\n"
        + "".join(f"{line}\n" for line in report))


# Cases

def workload_case():
    satellite = 5
    codes = {satellite: code(satellite)}
    capture = ss.make_capture([ss.Component(codes[satellite], 6000, 0, -1, 0.12, 0.4)],
                              1.0, 501)
    return Case("workload", "one satellite, bins -1 and 0, signal at phase 6000, bin 0, "
                "secondary sign -1", capture, codes, -1, 2)


def multi_case():
    codes = {0: code(0), 15: code(15)}
    capture = ss.make_capture([ss.Component(codes[0], 1234, 0, 1, 0.12, 1.1),
                               ss.Component(codes[15], 11111, 0, -1, 0.12, 2.5)],
                              1.0, 502)
    return Case("multi", "satellites 0 and 15, bin 0, signals at phase 1234 (sign +1) and "
                "11111 (sign -1)", capture, codes, 0, 1)


# Delay 0 is left out because it lies one sample from 16383 and half a chip
# from 2, so the three would form one peak, and it shares cycle m = 4096 with 8192.
SEAM_DELAYS = {2: 0.30, 4094: 0.26, 4097: 0.33, 8192: 0.36, 16383: 0.23}


def seams_case():
    satellite = 3
    codes = {satellite: code(satellite)}
    components = [ss.Component(codes[satellite], delay, 0, 1, amplitude, 0.3 * index)
                  for index, (delay, amplitude) in enumerate(SEAM_DELAYS.items())]
    capture = ss.make_capture(components, 0.5, 503)
    return Case("seams", "one satellite, bin 0, code copies at delays "
                f"{sorted(SEAM_DELAYS)}", capture, codes, 0, 1)


SIDEPEAK_WEAK = 3000
SIDEPEAK_STRONG = SIDEPEAK_WEAK + 4096 + 2


def sidepeak_case():
    satellite = 7
    codes = {satellite: code(satellite)}
    capture = ss.make_capture(
        [ss.Component(codes[satellite], SIDEPEAK_STRONG, 0, 1, 0.34, 0.2),
         ss.Component(codes[satellite], SIDEPEAK_WEAK, 0, 1, 0.12, 1.9)], 1.0, 504)
    return Case("sidepeak", f"one satellite, bin 0, strong peak at {SIDEPEAK_STRONG}, weak "
                f"peak at {SIDEPEAK_WEAK} whose side peak {SIDEPEAK_STRONG - 2} takes its cycle",
                capture, codes, 0, 1)


TIES_PEAKS = [(2, 0.5, 1), (1000, 0.5, -1)]


def ties_case(seed):
    satellite = 12
    codes = {satellite: code(satellite)}
    capture = ss.make_periodic_capture(codes[satellite], TIES_PEAKS, 1.0, seed)
    return Case("ties", "one satellite, bin 0, both code periods 4096-sample periodic "
                f"(noise seed {seed}), folded-code peaks (delay, amplitude, sign) "
                f"{TIES_PEAKS}", capture, codes, 0, 1, tie_variants=True)


def noise_case():
    satellite = 2
    codes = {satellite: code(satellite)}
    capture = ss.make_capture([], 1.0, 506)
    return Case("noise", "one satellite, bin 0, noise only", capture, codes, 0, 1)


# Checks

def check_workload(results, _):
    best = results[0].detector.entries[0]
    return ((best.phase, best.bin, best.hypothesis, best.detected) == (6000, 0, 1, True),
            f"rank 0 at phase {best.phase}, bin {best.bin}, hypothesis bit {best.hypothesis}")


def check_multi(results, _):
    expected = {0: (1234, 0, 0), 15: (11111, 0, 1)}
    found = {r.satellite: (r.detector.entries[0].phase, r.detector.entries[0].bin,
                           r.detector.entries[0].hypothesis, r.detector.entries[0].detected)
             for r in results}
    ok = all(found[s][:3] == expected[s] and found[s][3] for s in expected)
    return ok, f"rank 0 of each satellite (phase, bin, h bit, detected): {found}"


def check_seams(results, _):
    listed = {e.phase for e in results[0].listed}
    final = {e.phase for e in results[0].detector.entries}
    direct = [delay for delay in SEAM_DELAYS if delay in listed]
    missing = [delay for delay in SEAM_DELAYS if delay not in final]
    seam_phases = {p for p in listed | final if p % 4096 < 4 or p % 4096 > 4091}
    return not missing and len(direct) >= 4, (
        f"delays listed before the resolver {direct}, missing from the final list "
        f"{missing}; seam phases listed {sorted(seam_phases)}")


def check_sidepeak(results, _):
    detector = results[0].detector
    moves = [e for e in detector.events if e["type"] == "move"]
    merges = [e for e in detector.events if e["type"] == "merge"]
    survivors = [e for e in detector.entries if e.phase == SIDEPEAK_WEAK]
    listed_weak = [e for e in results[0].listed if e.phase == SIDEPEAK_WEAK]
    moved_in = [m for m in moves if m["to"] == SIDEPEAK_WEAK]
    ok = bool(moved_in and survivors and not listed_weak and merges)
    if survivors:
        entry = survivors[0]
        before = [e for e in results[0].listed if e.phase == moved_in[0]["from"]][0] \
            if moved_in else None
        ok = ok and before is not None and \
            (entry.minus2, entry.plus2) != (before.minus2, before.plus2)
    return ok, (f"{len(moves)} moves, {len(merges)} merges; entry moved to {SIDEPEAK_WEAK} "
                f"survives: {bool(survivors)}; weak main peak listed before the resolver: "
                f"{bool(listed_weak)}")


def check_noise(results, _):
    detected = [(e.phase, e.bin, e.hypothesis) for e in results[0].detector.entries
                if e.detected]
    return not detected, f"detected candidates {detected}"


def check_ties(results, variants):
    words_b0, words_cross = variants
    lane_ties = [e for e in results[0].detector.events if e["type"] == "lane_tie"]
    differs = words_of(results) != words_b0
    cross = words_of(results) != words_cross
    return differs and cross and bool(lane_ties), (
        f"A0 and B0 words differ: {differs}; a tie against another hypothesis changes "
        f"the A0 list: {cross}; lane ties: {len(lane_ties)}")


def find_ties_case():
    for seed in TIES_SEEDS:
        case = ties_case(seed)
        results = run(case)
        words = words_of(results)
        words_b0 = words_of(run(case, tie_bit=0))
        words_cross = words_of(run(case, detector_class=CrossTieDetector))
        if words != words_b0 and words != words_cross:
            print(f"  ties: seed {seed} gives a decisive tie against another hypothesis")
            return case
        print(f"  ties: seed {seed} differs between A0 and B0: {words != words_b0}, "
              f"across hypotheses: {words != words_cross}")
    raise SystemExit("no seed gives a decisive tie across hypotheses")


CHECKS = {
    "workload": check_workload,
    "multi": check_multi,
    "seams": check_seams,
    "sidepeak": check_sidepeak,
    "ties": check_ties,
    "noise": check_noise,
}


def main():
    start = time.time()
    builders = [workload_case, multi_case, seams_case, sidepeak_case, find_ties_case,
                noise_case]
    misses = []
    for builder in builders:
        case = builder()
        print(f"case {case.name}: {case.title}", flush=True)
        results = run(case)
        words = words_of(results)
        words_b0 = None
        variants = None
        if case.tie_variants:
            results_b0 = run(case, tie_bit=0)
            words_b0 = words_of(results_b0)
            variants = (words_b0, words_of(run(case, detector_class=CrossTieDetector)))
        ok, message = CHECKS[case.name](results, variants)

        # collect the printed report
        report = [f"SAT_ENABLE 0x{case.sat_enable:04x}, BIN_RANGE 0x{case.bin_range:04x}, "
                  f"THRESHOLD {case.threshold}, {len(words)} result words",
                  f"search estimate about {cycle_estimate(case):,} cycles after a capture "
                  f"of at least {CAPTURE_CYCLES:,} cycles"]
        for result in results:
            report += candidate_lines(result) + listed_lines(result) + event_lines(result)
        if words_b0 is not None:
            report.append("with tie bit 0:")
            for result in results_b0:
                report += candidate_lines(result)
        if ok:
            report.append(f"check met: {message}")
        elif case.name in KNOWN_MISSES:
            report.append(f"check missed: {message}; known cause: {KNOWN_MISSES[case.name]}")
            misses.append((case.name, True))
        else:
            report.append(f"check missed: {message}")
            misses.append((case.name, False))
        for line in report:
            print(f"  {line}")
        write_case(case, words, words_b0, report)
        print(f"  wrote {CASES / case.name} ({time.time() - start:.1f} s)", flush=True)

    unknown = [name for name, known in misses if not known]
    print(f"{len(builders)} cases written, {len(builders) - len(misses)} checks met, "
          f"{len(misses)} missed ({', '.join(name for name, _ in misses) or 'none'})")
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
