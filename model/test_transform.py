# Transform, load and replica checks

import math
import random

import numpy as np

import acq_model as am

N = am.POINTS


def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift if shift else value


def reference_forward_pass(points, p, shift, spectrum=None):
    out = list(points)
    s = 4 ** (6 - p)
    for base in range(0, N, 4 * s):
        for m in range(s):
            k = m * 4 ** p
            index = [base + m + j * s for j in range(4)]
            a, b, c, d = (complex(*points[i]) for i in index)
            sums = [a + b + c + d, a - 1j * b - c + 1j * d,
                    a - b + c - d, a + 1j * b - c - 1j * d]
            powers = am.twiddles(k)
            for r in range(4):
                re, im = int(sums[r].real), int(sums[r].imag)
                if r == 0 or k == 0:
                    y = (rnd(re, shift), rnd(im, shift))
                else:
                    w_re, w_im = powers[r - 1]
                    y = (rnd(re * w_re - im * w_im, 17 + shift),
                         rnd(re * w_im + im * w_re, 17 + shift))
                if spectrum is not None:
                    r_i, r_q = spectrum[index[r]]
                    y = (rnd(y[0] * r_i - y[1] * r_q, 4), rnd(y[0] * r_q + y[1] * r_i, 4))
                out[index[r]] = y
    return out


def reference_inverse_pass(points, p, shift):
    out = list(points)
    s = 4 ** p
    for base in range(0, N, 4 * s):
        for m in range(s):
            k = m * 4 ** (6 - p)
            index = [base + m + j * s for j in range(4)]
            a = points[index[0]]
            if k == 0:
                terms = [points[i] for i in index]
                fraction = 0
            else:
                terms = [(a[0] << 17, a[1] << 17)]
                for j, (w_re, w_im) in enumerate(am.twiddles(k, inverse=True)):
                    v_i, v_q = points[index[j + 1]]
                    terms.append((v_i * w_re - v_q * w_im, v_i * w_im + v_q * w_re))
                fraction = 17
            a, b, c, d = (complex(*t) for t in terms)
            outputs = [a + b + c + d, a + 1j * b - c - 1j * d,
                       a - b + c - d, a - 1j * b - c + 1j * d]
            for r in range(4):
                out[index[r]] = (rnd(int(outputs[r].real), fraction + shift),
                                 rnd(int(outputs[r].imag), fraction + shift))
    return out


def random_points(generator, limit):
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit))
            for _ in range(N)]


def max_component(points):
    return max(max(abs(i), abs(q)) for i, q in points)


def test_passes_against_reference():
    generator = random.Random(11)
    spectrum = [(generator.randint(-7, 7), generator.randint(-7, 7)) for _ in range(N)]
    for p in range(7):
        points = random_points(generator, 127 if p % 2 else 84)
        shift = am.pass_shift(max_component(points))
        assert am.forward_pass(points, p, shift) == reference_forward_pass(points, p, shift), p
        assert am.inverse_pass(points, p, shift) == reference_inverse_pass(points, p, shift), p
        print(f"  pass {p}, shift {shift}: forward and inverse equal the butterfly reference")
    points = random_points(generator, 90)
    shift = am.pass_shift(max_component(points))
    assert am.forward_pass(points, 6, shift, spectrum) == \
        reference_forward_pass(points, 6, shift, spectrum)
    print("  forward pass 6 with the spectrum multiplication equals the reference")


def transform(points, kind):
    shifts = []
    for p in range(7):
        shift = am.pass_shift(max_component(points))
        shifts.append(shift)
        if kind == "forward":
            points = am.forward_pass(points, p, shift)
        else:
            points = am.inverse_pass(points, p, shift)
    return points, shifts


def relative_error(values, expected):
    return float(np.sqrt(np.mean(np.abs(values - expected) ** 2))
                 / np.sqrt(np.mean(np.abs(expected) ** 2)))


def as_complex(points):
    array = np.array(points, dtype=np.float64)
    return array[:, 0] + 1j * array[:, 1]


def test_fft_against_numpy():
    generator = random.Random(12)
    order = np.array([am.digitrev4(i) for i in range(N)])
    for trial in range(3):
        points = random_points(generator, 84)
        x = as_complex(points)
        spectrum, forward_shifts = transform(points, "forward")
        exponent = sum(forward_shifts)
        expected = np.fft.fft(x)[order]
        forward_error = relative_error(as_complex(spectrum) * 2.0 ** exponent, expected)
        assert forward_error < 0.25, (trial, forward_error)

        back, inverse_shifts = transform(spectrum, "inverse")
        exponent += sum(inverse_shifts)
        inverse_error = relative_error(as_complex(back) * 2.0 ** exponent, N * x)
        assert inverse_error < 0.3, (trial, inverse_error)
        print(f"  trial {trial}: forward shifts {forward_shifts} error {forward_error:.4f}, "
              f"inverse shifts {inverse_shifts} error {inverse_error:.4f}")


def test_inverse_against_numpy():
    generator = random.Random(13)
    order = np.array([am.digitrev4(i) for i in range(N)])
    points = random_points(generator, 80)
    spectrum = as_complex(points)
    natural = np.empty(N, dtype=np.complex128)
    natural[order] = spectrum
    back, shifts = transform(points, "inverse")
    error = relative_error(as_complex(back) * 2.0 ** sum(shifts), np.fft.ifft(natural) * N)
    assert error < 0.25, error
    print(f"  digit-reversed input, shifts {shifts}, error {error:.4f}")


def test_digit_reversed_order():
    for k0 in (0, 1, 5, 300, 4097, 16383):
        n = np.arange(N)
        tone = 80 * np.exp(2j * math.pi * k0 * n / N)
        points = [(int(round(v.real)), int(round(v.imag))) for v in tone]
        spectrum, _ = transform(points, "forward")
        magnitude = np.abs(as_complex(spectrum))
        peak = int(np.argmax(magnitude))
        assert peak == am.digitrev4(k0), (k0, peak, am.digitrev4(k0))
        rest = np.delete(magnitude, peak).max()
        assert rest < 0.1 * magnitude[peak], (k0, rest, magnitude[peak])
        back, _ = transform(spectrum, "inverse")
        error = relative_error(as_complex(back), tone * np.vdot(tone, as_complex(back))
                               / np.vdot(tone, tone))
        assert error < 0.1, (k0, error)
        print(f"  tone {k0} lands on point {peak} and returns in natural order "
              f"(error {error:.3f})")


def reference_load(capture, b, h):
    cosine = [math.floor(7 * math.cos(2 * math.pi * q / 64) + 0.5) for q in range(64)]
    sine = [math.floor(7 * math.sin(2 * math.pi * q / 64) + 0.5) for q in range(64)]
    rotation = [1, -1j, -1, 1j][b % 4]
    points = []
    for n in range(N):
        f = complex(*capture[n]) + h * rotation * complex(*capture[n + N])
        f_i, f_q = int(f.real), int(f.imag)
        q = (((b - 2 if h == -1 else b) * n) % 65536) >> 10
        points.append((f_i * cosine[q] + f_q * sine[q], f_q * cosine[q] - f_i * sine[q]))
    return points


def test_load_against_reference():
    generator = random.Random(14)
    capture = [(generator.choice((-3, -1, 1, 3)), generator.choice((-3, -1, 1, 3)))
               for _ in range(am.CAPTURE_SAMPLES)]
    for b in (-128, -7, -1, 0, 1, 2, 3, 45, 127):
        for h in (1, -1):
            assert am.load_points(capture, b, h) == reference_load(capture, b, h), (b, h)
    print("  load points equal the fold and wipe reference for 9 bins and both hypotheses")


def test_replica_against_reference():
    generator = random.Random(15)
    code = [generator.getrandbits(1) for _ in range(am.CODE_BITS)]
    expected = []
    for k in range(N):
        chip = k * 1023 // 4096
        half_chip = k * 1023 // 2048
        value = (1 - 2 * code[chip]) * (1 if half_chip % 2 == 0 else -1)
        expected.append((64 * value, 0))
    assert am.replica_points(code) == expected
    assert max(k * 1023 // 4096 for k in range(N)) == am.CODE_CHIPS - 1

    # quantize the replica spectrum by the store rule
    points, _ = transform(expected, "forward")
    largest = max_component(points)
    shift = max(0, largest.bit_length() - 3)
    clamp = lambda v: max(-7, min(7, v))
    stored = [(clamp(rnd(i, shift)), -clamp(rnd(q, shift))) for i, q in points]
    assert am.replica_spectrum(code) == stored
    words = am.spectrum_words(stored)
    assert len(words) == 512 and words[256][:2] == (1, 0)
    first = words[0][2]
    assert (first >> 4) & 0xF == stored[0][0] & 0xF and first & 0xF == stored[0][1] & 0xF
    print(f"  replica points and stored spectrum match, store shift {shift}, "
          f"largest component {largest}")

    # twist the replica by n/32768 turn for h = -1
    twisted = am.replica_points(code, twisted=True)
    for k in (0, 511, 512, 8191, 8192, 12345, 16383):
        angle = 2 * math.pi * (k >> 9) / 64
        sign = expected[k][0] // 64
        assert twisted[k] == (sign * math.floor(64 * math.cos(angle) + 0.5),
                              sign * math.floor(64 * math.sin(angle) + 0.5)), k
    error = max(abs(complex(*twisted[k]) - 64 * (expected[k][0] // 64)
                    * np.exp(1j * math.pi * k / N)) for k in range(N))
    assert error < 2 * math.pi + 1, error
    print(f"  twisted replica within {error:.1f} of 64 exp(j pi n / 16384) times the code")
