# Testbench case generator

import contextlib
import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

CASES = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))

import acq_model as am  # noqa: E402
import synthetic_signal as ss  # noqa: E402

REPLICA_CYCLES = 34000
BIN_CYCLES = 60000
CAPTURE_CYCLES = 2 * am.STROBE_WORDS
CODE_SEED = 1000
TIES_SEEDS = range(1, 200)
HALVES_SEEDS = range(600, 800)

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
    halves_variant: bool = False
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


# Negative exact halves at one butterfly output

HALVES_OUTPUT = 1


def output_q_unrounded(i_values, q_values, p, inverse):
    """Return output HALVES_OUTPUT's imaginary parts at 17 fraction bits, before rounding."""
    twiddle_re, twiddle_im = am._twiddle_arrays()
    stride = 4 ** p if inverse else 4 ** (6 - p)
    k = np.arange(stride, dtype=np.int64) * 4 ** ((6 - p) if inverse else p)
    x_i = i_values.reshape(-1, 4, stride)
    x_q = q_values.reshape(-1, 4, stride)
    a_i, b_i, c_i, d_i = (x_i[:, j, :] for j in range(4))
    a_q, b_q, c_q, d_q = (x_q[:, j, :] for j in range(4))
    if inverse:
        # rotate b, c and d by the conjugate twiddles, as the model does
        rotated = []
        for j, (v_i, v_q) in enumerate(((b_i, b_q), (c_i, c_q), (d_i, d_q))):
            w_re, w_im = twiddle_re[j][k], -twiddle_im[j][k]
            rotated.append((v_i * w_re - v_q * w_im, v_i * w_im + v_q * w_re))
        (b_i, b_q), (c_i, c_q), (d_i, d_q) = rotated
        a_q = a_q << am.TWIDDLE_FRACTION
        sums_q = [a_q + b_q + c_q + d_q, a_q + b_i - c_q - d_i,
                  a_q - b_q + c_q - d_q, a_q - b_i - c_q + d_i]
        return sums_q[HALVES_OUTPUT]
    sums = [(a_i + b_i + c_i + d_i, a_q + b_q + c_q + d_q),
            (a_i + b_q - c_i - d_q, a_q - b_i - c_q + d_i),
            (a_i - b_i + c_i - d_i, a_q - b_q + c_q - d_q),
            (a_i - b_q - c_i + d_q, a_q + b_i - c_q - d_i)]
    sum_i, sum_q = sums[HALVES_OUTPUT]
    w_re, w_im = twiddle_re[HALVES_OUTPUT - 1][k], twiddle_im[HALVES_OUTPUT - 1][k]
    return sum_i * w_im + sum_q * w_re


def negative_halves(values):
    half = 1 << (am.TWIDDLE_FRACTION - 1)
    return (values < 0) & ((values & (2 * half - 1)) == half)


@contextlib.contextmanager
def watch_halves(round_up=False):
    """Log the negative exact halves at output HALVES_OUTPUT, imaginary part, at shift 0.

    With round_up, those halves round up instead of away from zero, so that a
    case can show that its words depend on them."""
    found = []
    forward, inverse = am._forward_pass_arrays, am._inverse_pass_arrays

    def adjust(i_values, q_values, p, shift, out_q, is_inverse):
        if shift != 0:
            return out_q
        halves = negative_halves(output_q_unrounded(i_values, q_values, p, is_inverse))
        if halves.any():
            found.append(("inverse" if is_inverse else "forward", p, int(halves.sum())))
            if round_up:
                stride = 4 ** p if is_inverse else 4 ** (6 - p)
                out_q = out_q.reshape(-1, 4, stride).copy()
                out_q[:, HALVES_OUTPUT, :] += halves
                out_q = out_q.reshape(-1)
        return out_q

    def forward_pass(i_values, q_values, p, shift, spectrum=None):
        out_i, out_q = forward(i_values, q_values, p, shift)
        out_q = adjust(i_values, q_values, p, shift, out_q, False)
        if spectrum is not None:
            out_i, out_q = am._spectrum_multiply(out_i, out_q, spectrum)
        return out_i, out_q

    def inverse_pass(i_values, q_values, p, shift):
        out_i, out_q = inverse(i_values, q_values, p, shift)
        return out_i, adjust(i_values, q_values, p, shift, out_q, True)

    # wrap the model's passes, which have no rounding hook, and bypass the replica caches
    am._replica_spectrum_arrays.cache_clear()
    am._replica_exponent.cache_clear()
    am._forward_pass_arrays, am._inverse_pass_arrays = forward_pass, inverse_pass
    try:
        yield found
    finally:
        am._forward_pass_arrays, am._inverse_pass_arrays = forward, inverse
        am._replica_spectrum_arrays.cache_clear()
        am._replica_exponent.cache_clear()


# Format results

def cycle_estimate(case):
    bins = len(am.search_bins(case.bin_first, case.bin_count))
    return len(case.codes) * (2 * REPLICA_CYCLES + 2 * bins * BIN_CYCLES + am.WORDS_PER_SATELLITE)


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
        if event["type"] == "merge":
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
    write_hex(folder / "expected_b0.hex", words_b0, 16)
    (folder / "summary.txt").write_text(
        f"Generated by tests/cases/generate.py: {case.title}\n"
        + "".join(f"{line}\n" for line in report))


# Cases

def workload_case():
    satellite = 5
    codes = {satellite: code(satellite)}
    capture = ss.make_capture([ss.Component(codes[satellite], 6000, 0, 1, 0.12, 0.4,
                                            (1, -1, 1))], 1.0, 501)
    return Case("workload", "one satellite, bins -1 and 0, signal at phase 6000, bin 0, "
                "secondary chips +1 -1 +1", capture, codes, -1, 2)


def multi_case():
    codes = {0: code(0), 15: code(15)}
    capture = ss.make_capture([ss.Component(codes[0], 1234, 0, 1, 0.12, 1.1),
                               ss.Component(codes[15], 11111, 0, 1, 0.12, 2.5, (-1, 1, -1))],
                              1.0, 502)
    return Case("multi", "satellites 0 and 15, bin 0, signals at phase 1234 (chips +1 +1 +1) "
                "and 11111 (chips -1 +1 -1)", capture, codes, 0, 1)


SECONDARY_PHASE = 8192


def secondary_case():
    satellite = 4
    codes = {satellite: code(satellite)}
    capture = ss.make_capture([ss.Component(codes[satellite], SECONDARY_PHASE, 0, 1, 0.12, 0.9,
                                            (1, -1, 1))], 1.0, 507)
    return Case("secondary", f"one satellite, bins -1 to 1, signal at phase {SECONDARY_PHASE}, "
                "bin 0, secondary chips +1 -1 +1 (the fold of h = +1 is zero)",
                capture, codes, -1, 3)


# Both copies reach the detector in cycle m = 100, in lanes 0 and 1.
LANES_PEAKS = {100: 0.20, 4196: 0.17}


def lanes_case():
    satellite = 8
    codes = {satellite: code(satellite)}
    components = [ss.Component(codes[satellite], delay, 0, 1, amplitude, 0.5 * index)
                  for index, (delay, amplitude) in enumerate(LANES_PEAKS.items())]
    capture = ss.make_capture(components, 1.0, 508)
    return Case("lanes", "one satellite, bin 0, code copies at delays "
                f"{sorted(LANES_PEAKS)} that peak in the same cycle", capture, codes, 0, 1)


# Every delay lies in a seam window, and no two lie within one chip (four samples),
# because the detector lists only the strongest power within one chip.
SEAM_DELAYS = {2: 0.30, 4093: 0.26, 8192: 0.36, 12290: 0.33, 16380: 0.23}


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
                f"peak at {SIDEPEAK_WEAK} in the cycle of the side peak {SIDEPEAK_STRONG - 2}",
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


HALVES_SATELLITE = 9
HALVES_PHASE = 5000


def halves_case(seed):
    codes = {HALVES_SATELLITE: code(HALVES_SATELLITE)}
    capture = ss.make_capture([ss.Component(codes[HALVES_SATELLITE], HALVES_PHASE, 0, 1, 0.15,
                                            0.7)], 1.0, seed)
    return Case("halves", f"one satellite, bin 0, signal at phase {HALVES_PHASE} (noise seed "
                f"{seed}), with a negative exact half at butterfly output {HALVES_OUTPUT}, "
                "imaginary part, in a pass at shift 0", capture, codes, 0, 1, halves_variant=True)


def halves_variant(case):
    """Return the halves of a case and its words with those halves rounded up."""
    with watch_halves() as found:
        run(case)
    with watch_halves(round_up=True):
        rounded_up = words_of(run(case))
    return found, rounded_up


def find_halves_case():
    for seed in HALVES_SEEDS:
        case = halves_case(seed)
        found, rounded_up = halves_variant(case)
        differing = [index for index, (a, b) in enumerate(zip(words_of(run(case)), rounded_up))
                     if a != b]
        if differing:
            print(f"  halves: seed {seed} has halves {found}, rounding them up changes words "
                  f"{differing}")
            return case
        if found:
            print(f"  halves: seed {seed} has halves {found}, which change no word")
    raise SystemExit("no seed gives a negative exact half that changes a result word")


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


def check_secondary(results, _):
    best = results[0].detector.entries[0]
    found = (best.phase, best.bin, best.hypothesis, best.detected)
    return found == (SECONDARY_PHASE, 0, 1, True), (
        f"rank 0 (phase, bin, h bit, detected) {found}")


def check_lanes(results, _):
    listed = [e.phase for e in results[0].listed]
    final = [e.phase for e in results[0].detector.entries]
    ranks = [final.index(delay) if delay in final else None for delay in LANES_PEAKS]
    return ranks == [0, 1], f"ranks of delays {sorted(LANES_PEAKS)}: {ranks}; listed {listed}"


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
    entries = {e.phase: e for e in results[0].detector.entries}
    sides = [p for p in (SIDEPEAK_STRONG - 2, SIDEPEAK_STRONG + 2) if p in entries]
    strong = entries.get(SIDEPEAK_STRONG)
    ok = SIDEPEAK_WEAK in entries and strong is not None and not sides and \
        strong.minus2 > 0 and strong.plus2 > 0
    neighbors = (strong.minus2, strong.plus2) if strong else None
    return ok, (f"weak peak listed: {SIDEPEAK_WEAK in entries}; side peaks listed {sides}; "
                f"neighbors of the strong peak (n - 2, n + 2) {neighbors}")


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


def check_halves(results, variants):
    found, rounded_up = variants
    differing = [index for index, (a, b) in enumerate(zip(words_of(results), rounded_up))
                 if a != b]
    return bool(found) and bool(differing), (
        f"negative exact halves (transform, pass, count) {found}; rounded up instead of away "
        f"from zero, words {differing} differ")


CHECKS = {
    "workload": check_workload,
    "multi": check_multi,
    "secondary": check_secondary,
    "lanes": check_lanes,
    "seams": check_seams,
    "sidepeak": check_sidepeak,
    "ties": check_ties,
    "noise": check_noise,
    "halves": check_halves,
}


def main():
    start = time.time()
    builders = [workload_case, multi_case, secondary_case, lanes_case, seams_case,
                sidepeak_case, find_ties_case, noise_case, find_halves_case]
    misses = []
    for builder in builders:
        case = builder()
        print(f"case {case.name}: {case.title}", flush=True)
        results = run(case)
        words = words_of(results)
        results_b0 = run(case, tie_bit=0)
        words_b0 = words_of(results_b0)
        variants = None
        if case.tie_variants:
            variants = (words_b0, words_of(run(case, detector_class=CrossTieDetector)))
        if case.halves_variant:
            variants = halves_variant(case)
        ok, message = CHECKS[case.name](results, variants)

        # collect the printed report
        report = [f"SAT_ENABLE 0x{case.sat_enable:04x}, BIN_RANGE 0x{case.bin_range:04x}, "
                  f"THRESHOLD {case.threshold}, {len(words)} result words",
                  f"search estimate about {cycle_estimate(case):,} cycles after a capture "
                  f"of at least {CAPTURE_CYCLES:,} cycles"]
        for result in results:
            report += candidate_lines(result) + listed_lines(result) + event_lines(result)
        differing = sum(a != b for a, b in zip(words, words_b0))
        report.append(f"with tie bit 0 (B0), {differing} of {len(words)} words differ:")
        if case.tie_variants:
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
