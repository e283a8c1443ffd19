#!/usr/bin/env python3
# Detector group test cases

"""Write the lane data and the expected lists, floors and result words of the
detector group cases, computed with the project's bit-exact model.

Each case file holds satellites, each satellite its bins, and each bin 4,096
lane words with the idle cycles before them. The files are generated into the
build folder and are not kept in the repository."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import acq_model as model  # noqa: E402

POINTS = model.POINTS
LANE_LENGTH = model.LANE_LENGTH
LANES = model.LANES

READY_MODES = {"always": 0, "random": 1, "stall": 2}


class Bin:
    """One bin and hypothesis: its block exponent, its points and its gaps."""

    def __init__(self, exponent, bin_value, hypothesis, i_values, q_values, gaps=None):
        self.exponent = exponent
        self.bin_value = bin_value
        self.hypothesis = hypothesis
        self.i_values = np.asarray(i_values, dtype=np.int64)
        self.q_values = np.asarray(q_values, dtype=np.int64)
        self.gaps = gaps if gaps is not None else np.zeros(LANE_LENGTH, dtype=np.int64)

    def lanes(self):
        i_lanes = self.i_values.reshape(LANES, LANE_LENGTH)
        q_lanes = self.q_values.reshape(LANES, LANE_LENGTH)
        return [tuple((int(i_lanes[q, m]), int(q_lanes[q, m])) for q in range(LANES))
                for m in range(LANE_LENGTH)]

    def words(self):
        i_lanes = self.i_values.reshape(LANES, LANE_LENGTH) & 0xFF
        q_lanes = self.q_values.reshape(LANES, LANE_LENGTH) & 0xFF
        words = np.zeros(LANE_LENGTH, dtype=object)
        for q in range(LANES):
            point = (i_lanes[q] << 8) | q_lanes[q]
            words = words + np.array([int(v) << (16 * q) for v in point], dtype=object)
        return words


class Satellite:
    """One satellite: its settings and bins."""

    def __init__(self, satellite, threshold, tie_bit, tag, bins, ready="random",
                 reset_after=-1):
        self.satellite = satellite
        self.threshold = threshold
        self.tie_bit = tie_bit
        self.tag = tag
        self.bins = bins
        self.ready = ready
        self.reset_after = reset_after


# Signal shapes

def noise(rng, sigma, limit=127):
    i_values = np.clip(np.rint(rng.normal(0, sigma, POINTS)), -limit, limit).astype(np.int64)
    q_values = np.clip(np.rint(rng.normal(0, sigma, POINTS)), -limit, limit).astype(np.int64)
    return i_values, q_values


def plant(i_values, q_values, phase, shape):
    """Write points around a phase; shape maps offsets to (I, Q)."""
    for offset, (i_value, q_value) in shape.items():
        i_values[(phase + offset) % POINTS] = i_value
        q_values[(phase + offset) % POINTS] = q_value


def boc_peak(amplitude):
    """Main peak with the two BOC side peaks half a chip away."""
    half = amplitude // 2
    return {-3: (half // 4, 0), -2: (-half, 0), -1: (amplitude // 5, 0), 0: (amplitude, 0),
            1: (amplitude // 5, 0), 2: (-half, 0), 3: (half // 4, 0)}


def random_gaps(rng, busy):
    """Idle cycles before each lane word; busy cases have none."""
    if busy:
        return np.zeros(LANE_LENGTH, dtype=np.int64)
    return rng.choice([0, 0, 0, 0, 0, 0, 1, 2, 3, 7], LANE_LENGTH).astype(np.int64)


# Cases

def case_random(rng):
    satellites = []
    for satellite in (3, 12):
        bins = []
        for b in (-2, 1):
            for h in (1, -1):
                i_values, q_values = noise(rng, rng.uniform(4, 30))
                for _ in range(rng.integers(2, 12)):
                    plant(i_values, q_values, int(rng.integers(POINTS)),
                          boc_peak(int(rng.integers(40, 90))))
                bins.append(Bin(int(rng.integers(0, 41)), b, h, i_values, q_values,
                                random_gaps(rng, False)))
        satellites.append(Satellite(satellite, int(rng.integers(0, 16)), 1,
                                    int(rng.integers(1 << 48)), bins, "random"))
    return satellites


def case_full_scale(rng):
    bins = []
    for b, h in ((127, 1), (127, -1), (-128, 1)):
        i_values = rng.integers(-127, 128, POINTS)
        q_values = rng.integers(-127, 128, POINTS)
        bins.append(Bin(int(rng.integers(0, 50)), b, h, i_values, q_values,
                        random_gaps(rng, True)))
    return [Satellite(15, 15, 1, (1 << 48) - 1, bins, "always")]


def seam_bin(rng, exponent, b, h, phases, sigma=2):
    i_values, q_values = noise(rng, sigma)
    for index, phase in enumerate(phases):
        amplitude = 60 + 5 * index
        plant(i_values, q_values, phase, {-4: (9, 1), -3: (7, 2), -2: (20, 3), -1: (11, 0),
                                          0: (amplitude, 4), 1: (13, 0), 2: (25, 1),
                                          3: (6, 0), 4: (10, 2)})
    return Bin(exponent, b, h, i_values, q_values, random_gaps(rng, False))


def case_seams(rng):
    bins = [seam_bin(rng, 12, 5, 1, (0, 4094, 8192, 12287)),
            seam_bin(rng, 12, 5, -1, (2, 4097, 16383, 8191)),
            seam_bin(rng, 11, 6, 1, (4095, 12288, 16380)),
            seam_bin(rng, 11, 6, -1, (4096, 8194, 1))]
    # Put flat and stepped peaks across the wrap, where the window spans lanes 3 and 0
    i_values, q_values = noise(rng, 2)
    plant(i_values, q_values, 16383, {-2: (10, 0), -1: (3, 0), 0: (40, 0), 1: (50, 0),
                                      2: (3, 0), 3: (55, 0), 4: (4, 0), 5: (2, 0)})
    plant(i_values, q_values, 4095, {-2: (3, 0), -1: (2, 0), 0: (41, 0), 1: (4, 0),
                                     2: (50, 0), 3: (60, 0), 4: (1, 0)})
    bins.append(Bin(13, 7, 1, i_values, q_values, random_gaps(rng, True)))

    # Four maxima in each of the last two windows, so four are pending when the seam ends
    i_values, q_values = noise(rng, 1)
    for lane in range(LANES):
        for m, amplitude in ((4094, 70 + lane), (4099, 80 + lane)):
            plant(i_values, q_values, LANE_LENGTH * lane + m, {0: (amplitude, 0)})
    bins.append(Bin(13, 8, -1, i_values, q_values, random_gaps(rng, True)))
    return [Satellite(1, 3, 1, 0x123456789ABC, bins, "random")]


def tie_bins(rng):
    """Equal powers across lanes in one cycle and equal keys across bins."""
    bins = []

    # Equal peaks in lanes 0, 2 and 3 at m = 700, and in lanes 1 and 3 at m = 2000
    i_values, q_values = noise(rng, 3)
    shape = {-1: (10, 0), 0: (50, 10), 1: (12, 0)}
    for phase in (700, 8892, 12988, 6096, 14288):
        plant(i_values, q_values, phase, shape)
    # Equal peaks at the wrapped phase 1 (lane 3) and at 4097 (lane 0)
    for phase in (1, 4097):
        plant(i_values, q_values, phase, {-1: (5, 0), 0: (48, 0), 1: (7, 0)})
    bins.append(Bin(10, 20, 1, i_values, q_values, random_gaps(rng, False)))

    # The same powers again, same exponent, some at new phases
    i_values2, q_values2 = noise(rng, 3)
    for phase in (700, 3000, 9000):
        plant(i_values2, q_values2, phase, shape)
    plant(i_values2, q_values2, 4097, {-1: (5, 0), 0: (48, 0), 1: (7, 0)})
    bins.append(Bin(10, 20, -1, i_values2, q_values2, random_gaps(rng, False)))

    # Four times the power at one exponent less gives equal keys
    i_values3, q_values3 = noise(rng, 3)
    for phase in (500, 8892, 15000):
        plant(i_values3, q_values3, phase, {-1: (20, 0), 0: (100, 20), 1: (24, 0)})
    bins.append(Bin(9, 21, 1, i_values3, q_values3, random_gaps(rng, False)))

    # A full list of equal keys, then more of the same key
    i_values4, q_values4 = noise(rng, 2)
    for phase in range(100, 16384, 1200):
        plant(i_values4, q_values4, phase, {-1: (5, 0), 0: (50, 10), 1: (5, 0)})
    bins.append(Bin(10, 21, -1, i_values4, q_values4, random_gaps(rng, True)))
    return bins


def case_ties(rng, tie_bit):
    return [Satellite(7, 2, tie_bit, 0xA5A5A5A5A5A5, tie_bins(rng), "random")]


def case_side_peaks(rng):
    # Side peaks beside their main peak, and the same main peak in the next bin
    bins = []
    for b, amplitude in ((-5, 80), (-4, 79)):
        i_values, q_values = noise(rng, 2)
        plant(i_values, q_values, 1000, boc_peak(amplitude))
        bins.append(Bin(8, b, 1, i_values, q_values, random_gaps(rng, False)))
    first = Satellite(9, 1, 1, 0x0000DEADBEEF, bins, "random")

    # Peaks with a stronger power two to four positions away, and a staircase
    i_values, q_values = noise(rng, 2)
    plant(i_values, q_values, 2000, {-4: (10, 0), -3: (3, 0), -2: (30, 0), -1: (28, 0),
                                     0: (45, 0), 1: (47, 0), 2: (20, 0), 3: (2, 0)})
    plant(i_values, q_values, 7000, {-3: (2, 0), -2: (20, 0), -1: (47, 0), 0: (45, 0),
                                     1: (28, 0), 2: (30, 0), 3: (3, 0), 4: (10, 0)})
    plant(i_values, q_values, 11000, {-5: (2, 0), -4: (40, 0), -3: (3, 0), -2: (35, 0),
                                      -1: (2, 0), 0: (30, 0), 1: (1, 0), 2: (29, 0),
                                      3: (1, 0), 4: (3, 0)})
    second = Satellite(10, 2, 1, 0x00000000BEEF,
                       [Bin(9, 3, -1, i_values, q_values, random_gaps(rng, False))], "random")

    # Equal side peaks above a weaker center, and flat-topped peaks, also across seams
    i_values, q_values = noise(rng, 2)
    plant(i_values, q_values, 3000, {-4: (5, 0), -3: (45, 0), -2: (40, 0), -1: (10, 0),
                                     0: (30, 0), 1: (10, 0), 2: (40, 0), 3: (45, 0),
                                     4: (5, 0)})
    for phase, amplitude in ((6000, 50), (4095, 49), (16383, 48), (12287, 47)):
        plant(i_values, q_values, phase, {-1: (5, 0), 0: (amplitude, 0), 1: (0, amplitude),
                                          2: (4, 0)})
    third = Satellite(11, 4, 1, 0x00000000CAFE,
                      [Bin(5, 60, 1, i_values, q_values, random_gaps(rng, False))], "always")
    return [first, second, third]


def case_sparse(rng):
    zeros = np.zeros(POINTS, dtype=np.int64)
    bins = [Bin(3, 0, 1, zeros, zeros, random_gaps(rng, False))]
    i_values = zeros.copy()
    q_values = zeros.copy()
    plant(i_values, q_values, 5, {0: (3, 0)})
    plant(i_values, q_values, 9000, {-2: (1, 1), 0: (2, 0), 2: (2, 1)})
    bins.append(Bin(3, 0, -1, i_values, q_values, random_gaps(rng, False)))
    first = Satellite(0, 0, 1, 42, bins, "always")

    # One power alone gives a key equal to the threshold at THRESHOLD = 14
    bins = []
    for h, phase, amplitude in ((1, 77, 3), (-1, 99, 1)):
        i_values = zeros.copy()
        q_values = zeros.copy()
        plant(i_values, q_values, phase, {0: (amplitude, 3)})
        bins.append(Bin(3, 1, h, i_values, q_values, random_gaps(rng, True)))
    second = Satellite(8, 14, 1, 43, bins, "random")

    # Silent bins only: the floor keeps its start value
    third = Satellite(13, 4, 1, 44, [Bin(0, 2, h, zeros, zeros, random_gaps(rng, True))
                                     for h in (1, -1)], "always")
    return [first, second, third]


def case_high_exponent(rng):
    bins = []
    for h in (1, -1):
        i_values, q_values = noise(rng, 60)
        plant(i_values, q_values, int(rng.integers(POINTS)), boc_peak(127))
        bins.append(Bin(49, 100, h, i_values, q_values, random_gaps(rng, True)))
    return [Satellite(5, 15, 0, 0x800000000001, bins, "always")]


def case_stall_reset(rng):
    satellites = []
    for satellite, ready, reset_after in ((2, "stall", -1), (4, "random", 7), (6, "stall", -1)):
        i_values, q_values = noise(rng, 10)
        for _ in range(10):
            plant(i_values, q_values, int(rng.integers(POINTS)),
                  boc_peak(int(rng.integers(40, 90))))
        bins = [Bin(int(rng.integers(5, 30)), 30, 1, i_values, q_values,
                    random_gaps(rng, False))]
        satellites.append(Satellite(satellite, 4, 1, int(rng.integers(1 << 48)), bins,
                                    ready, reset_after))
    return satellites


def case_window_edges(rng):
    """Pairs of peaks d = 1 to 5 apart: equal, later stronger, earlier stronger.

    A center must exceed the four earlier powers and be at least the four later
    ones, so of an equal pair only the earlier is a maximum unless d = 5. The
    pairs lie inside lane 2, across the seam of lanes 0 and 1 and across the
    wrap of lane 3."""
    satellites = []
    zeros = np.zeros(POINTS, dtype=np.int64)
    for d in range(1, 6):
        i_values = zeros.copy()
        q_values = zeros.copy()
        for phase, first, second in ((4093, (40, 0), (40, 0)),
                                     (16381, (30, 0), (30, 1)),
                                     (9000, (20, 1), (20, 0))):
            plant(i_values, q_values, phase, {0: first, d: second})
        bins = [Bin(6 + d, d, 1, i_values, q_values, random_gaps(rng, d % 2 == 0))]
        satellites.append(Satellite(d, 1, 1, int(rng.integers(1 << 48)), bins, "always"))
    return satellites


def case_pending_order(rng):
    """Maxima of equal key, so that with tie bit 1 the list shows their arrival order.

    Each new candidate goes ahead of the equal entries already listed, so the
    list holds the last eight maxima in reverse order of arrival."""
    zeros = np.zeros(POINTS, dtype=np.int64)
    satellites = []
    groups = (
        # Two lanes per window, and ages staggered against the lane order
        ((500, (0, 2)), (501, (1, 3)), (600, (3,)), (601, (0, 1)), (602, (2,))),
        # Every lane at every fifth position, the fastest that maxima can come
        ((700, (0, 1, 2, 3)), (705, (0, 1, 2, 3)), (710, (0, 1, 2, 3))),
        # Every lane in the last two windows, across the seams and the wrap
        ((4094, (0, 1, 2, 3)), (4099, (0, 1, 2, 3))),
    )
    for satellite, group in enumerate(groups):
        i_values = zeros.copy()
        q_values = zeros.copy()
        for m, lanes in group:
            for lane in lanes:
                plant(i_values, q_values, LANE_LENGTH * lane + m, {0: (33, 7)})
        bins = [Bin(12, -3, -1, i_values, q_values, random_gaps(rng, satellite > 0))]
        satellites.append(Satellite(12 + satellite, 0, 1, int(rng.integers(1 << 48)), bins,
                                    "random"))
    return satellites


CASES = {
    "random": case_random,
    "full_scale": case_full_scale,
    "seams": case_seams,
    "ties_new_ahead": lambda rng: case_ties(rng, 1),
    "ties_listed_kept": lambda rng: case_ties(rng, 0),
    "side_peaks_merges": case_side_peaks,
    "window_edges": case_window_edges,
    "pending_order": case_pending_order,
    "sparse": case_sparse,
    "high_exponent": case_high_exponent,
    "stall_reset": case_stall_reset,
}


# Expected results

def entry_line(entry):
    return (f"{entry.key:06x} {entry.phase} {entry.power} {entry.bin & 0xFF} "
            f"{entry.hypothesis} {entry.exponent} {entry.minus2} {entry.plus2}")


def write_case(path, satellites):
    """Write one case file and return the model's events of the case."""
    events = []
    lines = []
    for satellite in satellites:
        lines.append(f"satellite {satellite.satellite} {satellite.threshold} "
                     f"{satellite.tie_bit} {satellite.tag:012x} {len(satellite.bins)} "
                     f"{READY_MODES[satellite.ready]} {satellite.reset_after}")
        detector = model.Detector()
        for item in satellite.bins:
            detector.run_bin(item.lanes(), item.exponent, item.bin_value, item.hypothesis,
                             satellite.tie_bit)
            hypothesis = 1 if item.hypothesis == -1 else 0
            lines.append(f"bin {item.exponent} {item.bin_value & 0xFF} {hypothesis}")
            lines.extend(f"{gap} {word:016x}" for gap, word in zip(item.gaps, item.words()))
            lines.append(f"list {len(detector.entries)}")
            lines.extend(entry_line(entry) for entry in detector.entries)
            lines.append(f"floor {detector.floor_key:06x}")
        model.resolve(detector, satellite.threshold)
        words = model.result_words(satellite.satellite, detector, detector.floor_key,
                                   satellite.tag, satellite.threshold)
        lines.append("words")
        lines.extend(f"{word:016x}" for word in words)
        events.extend(detector.events)
    lines.append("end")
    path.write_text("\n".join(lines) + "\n")
    return events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        rng = np.random.default_rng([args.seed, sorted(CASES).index(name)])
        events = write_case(args.folder / f"{name}.txt", CASES[name](rng))
        counts = {}
        for event in events:
            counts[event["type"]] = counts.get(event["type"], 0) + 1
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
        print(f"case {name}: {summary or 'no ties or merges'}", flush=True)


if __name__ == "__main__":
    main()
