#!/usr/bin/env python3
# FFT group test vectors from the bit-exact model

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

import acq_model as am  # noqa: E402
import synthetic_signal as sig  # noqa: E402

WORDS = am.POINTS // 8


def point_bits(i_value, q_value):
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def load_words(points):
    words = []
    for w in range(WORDS):
        value = 0
        for j in range(8):
            i_value, q_value = points[8 * w + j]
            value |= point_bits(i_value, q_value) << (16 * j)
        words.append(value)
    return words


def lane_words(lanes):
    words = []
    for row in lanes:
        value = 0
        for q, (i_value, q_value) in enumerate(row):
            value |= point_bits(i_value, q_value) << (16 * q)
        words.append(value)
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def transform_points(points, spectrum, replica_exponent):
    """Run the forward and inverse transforms on any load points; return (lanes, E)."""
    exponent = replica_exponent
    current = list(points)
    for p in range(am.PASSES):
        shift = am.pass_shift(max(max(abs(i), abs(q)) for i, q in current))
        exponent += shift
        current = am.forward_pass(current, p, shift,
                                  spectrum if p == am.PASSES - 1 else None)
    for p in range(am.PASSES):
        shift = am.pass_shift(max(max(abs(i), abs(q)) for i, q in current))
        exponent += shift
        current = am.inverse_pass(current, p, shift)
    lanes = [tuple(current[q * am.LANE_LENGTH + m] for q in range(am.LANES))
             for m in range(am.LANE_LENGTH)]
    return lanes, exponent


def spectrum_of(points):
    """Return the spectrum, store scale and block exponent of a replica job of any load points."""
    i_values, q_values = am._point_arrays(points)
    i_values, q_values, shifts = am._forward_transform(i_values, q_values)
    scale = max(0, am.bitlen(am._max_component(i_values, q_values)) - 3)
    r_i = np.clip(am._rnd_array(i_values, scale), -7, 7)
    r_q = -np.clip(am._rnd_array(q_values, scale), -7, 7)
    return am._point_list(r_i, r_q), scale, sum(shifts) + scale


def random_points(seed, low, high):
    generator = random.Random(seed)
    return [(generator.randint(low, high), generator.randint(low, high))
            for _ in range(am.POINTS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1709)
    args = parser.parse_args()
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    # Twiddle table
    print("writing the twiddle table", flush=True)
    write_hex(out / "twiddle_table.hex",
              [am.twiddle_word(k) for k in range(am.TWIDDLE_ENTRIES)], 10)

    jobs = []

    # Replica job
    print("writing the replica job", flush=True)
    code = sig.synthetic_code(args.seed)
    spectrum = am.replica_spectrum(code)
    replica_exponent = am.replica_exponent(code)
    write_hex(out / "job0_load.hex", load_words(am.replica_points(code)), 32)
    write_hex(out / "job0_spectrum.hex",
              [value for _, _, value in am.spectrum_words(spectrum)], 64)
    jobs.append((0, 0))

    # Correlation jobs of a signal in noise: the true bin, then a wrong one
    # A correlation starts from the block exponent of the last replica job.
    capture = sig.make_capture(
        [sig.Component(code_bits=code, delay=5183, bin=-3, sign=-1, amplitude=0.6)],
        noise_sigma=1.0, seed=args.seed + 1)
    for number, (bin_value, hypothesis) in enumerate([(-3, -1), (17, 1)], start=1):
        print(f"writing correlation job {number}: bin {bin_value}, h {hypothesis:+d}",
              flush=True)
        lanes, exponent = am.correlate(capture, spectrum, bin_value & 0xFF, hypothesis,
                                       replica_exponent)
        write_hex(out / f"job{number}_load.hex",
                  load_words(am.load_points(capture, bin_value & 0xFF, hypothesis)), 32)
        write_hex(out / f"job{number}_lanes.hex", lane_words(lanes), 16)
        jobs.append((1, exponent))

    # The bench loads job 2 in descending word order with gaps
    jobs[2] = (jobs[2][0] | 2, jobs[2][1])

    # Correlation jobs of random points over the wiped range and over the
    # whole 8-bit range, whose first pass shifts by 4
    for number, low, high in [(3, -84, 84), (4, -128, 127)]:
        print(f"writing correlation job {number}: random points in {low}..{high}", flush=True)
        points = random_points(args.seed + number, low, high)
        lanes, exponent = transform_points(points, spectrum, replica_exponent)
        write_hex(out / f"job{number}_load.hex", load_words(points), 32)
        write_hex(out / f"job{number}_lanes.hex", lane_words(lanes), 16)
        jobs.append((1, exponent))

    # Replica job of random points (spectrum scale 2), then a correlation with it
    points = random_points(args.seed + 5, -2, 2)
    spectrum, scale, replica_exponent = spectrum_of(points)
    print(f"writing replica job 5: random points in -2..2, spectrum scale {scale}", flush=True)
    write_hex(out / "job5_load.hex", load_words(points), 32)
    write_hex(out / "job5_spectrum.hex",
              [value for _, _, value in am.spectrum_words(spectrum)], 64)
    jobs.append((0, 0))
    print("writing correlation job 6: random points in -84..84", flush=True)
    points = random_points(args.seed + 6, -84, 84)
    lanes, exponent = transform_points(points, spectrum, replica_exponent)
    write_hex(out / "job6_load.hex", load_words(points), 32)
    write_hex(out / "job6_lanes.hex", lane_words(lanes), 16)
    jobs.append((1, exponent))

    # Replica job of an impulse (spectrum scale 1)
    points = [(0, 0)] * am.POINTS
    points[0] = (127, -128)
    spectrum, scale, _ = spectrum_of(points)
    print(f"writing replica job 7: an impulse, spectrum scale {scale}", flush=True)
    write_hex(out / "job7_load.hex", load_words(points), 32)
    write_hex(out / "job7_spectrum.hex",
              [value for _, _, value in am.spectrum_words(spectrum)], 64)
    jobs.append((0, 0))

    # Job list: the count, then per job bit 8 for a correlation, bit 9 for a
    # scrambled load order and the block exponent in bits 7:0
    write_hex(out / "jobs.hex", [len(jobs)] + [(mode << 8) | exponent for mode, exponent in jobs], 3)
    print(f"{len(jobs)} jobs written to {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
