# Front-end unit test vectors

import argparse
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import acq_model  # noqa: E402

SEED = 20240611
REPLICA_SATELLITES = (0, 6, 15)
LOAD_CASES = ((0, 1), (0, -1), (1, 1), (2, -1), (3, 1), (-1, -1), (-2, 1),
              (-128, 1), (127, -1), (37, 1), (-77, -1), (64, 1))


def replica_reference(code_bits):
    """Replica points straight from the chip and half-chip formulas."""
    points = []
    for k in range(16384):
        chip = (k * 1023) // 4096
        half_chip = (k * 1023) // 2048
        code = -1 if code_bits[chip] else 1
        subcarrier = -1 if half_chip % 2 else 1
        points.append((64 * code * subcarrier, 0))
    return points


def load_reference(samples, b, h):
    """Folded and wiped points, one complex product at a time."""
    rotation = (-1j) ** (b % 4)
    carrier_bin = b - 2 if h == -1 else b
    points = []
    for n in range(16384):
        first = complex(*samples[n])
        second = complex(*samples[n + 16384]) * rotation
        folded = first + h * second
        fold_i, fold_q = int(round(folded.real)), int(round(folded.imag))
        angle = ((carrier_bin * n) % 65536) >> 10
        cosine = math.floor(7 * math.cos(2 * math.pi * angle / 64) + 0.5)
        sine = math.floor(7 * math.sin(2 * math.pi * angle / 64) + 0.5)
        points.append((fold_i * cosine + fold_q * sine, fold_q * cosine - fold_i * sine))
    return points


def word_lines(points):
    """128-bit load words, point j at bits 16j+15:16j, I in the upper byte."""
    lines = []
    for w in range(2048):
        value = 0
        for j in range(8):
            i_value, q_value = points[8 * w + j]
            value |= ((i_value & 0xFF) << 8 | (q_value & 0xFF)) << (16 * j)
        lines.append(f"{value:032x}")
    return lines


def compare(name, ours, model):
    """Count the points where the model and the formula disagree."""
    misses = [n for n, (a, b) in enumerate(zip(ours, model)) if tuple(a) != tuple(b)]
    if misses:
        n = misses[0]
        print(f"{name}: model and formula disagree at {len(misses)} points, first n = {n}: "
              f"formula {ours[n]}, model {tuple(model[n])}")
    return len(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    folder = parser.parse_args().folder
    folder.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(SEED)
    disagreements = 0

    # Write synthetic codes for every satellite
    codes = []
    for _ in range(16):
        bits = generator.integers(0, 2, 4096).tolist()
        bits[4092:] = [0, 0, 0, 0]
        codes.append(bits)
    chunks = [value for bits in codes for value in acq_model.code_data_writes(bits)]
    (folder / "code_chunks.hex").write_text("".join(f"{value:08x}\n" for value in chunks))
    print(f"wrote {len(chunks)} code chunks")

    # Expect the replica of a few satellites
    for satellite in REPLICA_SATELLITES:
        model = acq_model.replica_points(codes[satellite])
        disagreements += compare(f"replica {satellite}", replica_reference(codes[satellite]), model)
        (folder / f"replica_{satellite:02d}.hex").write_text("\n".join(word_lines(model)) + "\n")
    print(f"wrote replicas of satellites {REPLICA_SATELLITES}")

    # Capture random strobe words with a running time counter
    words = [int(value) for value in generator.integers(0, 1 << 63, 2048, dtype=np.uint64)]
    words = [value | (int(generator.integers(0, 2)) << 63) for value in words]
    (folder / "strobe_words.hex").write_text("".join(f"{value:016x}\n" for value in words))
    samples = acq_model.capture_from_words(words)

    # Expect the load phase of each bin and hypothesis
    case_lines = []
    for index, (b, h) in enumerate(LOAD_CASES):
        model = acq_model.load_points(samples, b & 0xFF, h)
        disagreements += compare(f"load b={b} h={h}", load_reference(samples, b, h), model)
        (folder / f"load_{index:02d}.hex").write_text("\n".join(word_lines(model)) + "\n")
        case_lines.append(f"{b & 0xFF:02x}{0 if h == 1 else 1:x}")
    (folder / "load_cases.hex").write_text("\n".join(case_lines) + "\n")
    print(f"wrote {len(LOAD_CASES)} load cases")

    if disagreements:
        print(f"FAIL: {disagreements} points differ between the model and the formulas")
        return 1
    print("model and formulas agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
