# Nannygai-ACQ bit-exact model

import functools
import math
from dataclasses import dataclass, replace

import numpy as np

POINTS = 16384
LANES = 4
LANE_LENGTH = 4096
PASSES = 7
CAPTURE_SAMPLES = 32768
STROBE_WORDS = 2048
SAMPLES_PER_WORD = 16
CODE_CHIPS = 4092
CODE_BITS = 4096
SATELLITES = 16
LIST_SIZE = 8
WORDS_PER_SATELLITE = 18
PHASE_MASK = POINTS - 1
TWIDDLE_ENTRIES = 2048
TWIDDLE_FRACTION = 17
TWIDDLE_DIAGONAL = 92682
EXPONENT_LIMIT = 127
FLOOR_START = (1 << 22) - 1


class SpecClaimError(AssertionError):
    """A value left a range that the specification guarantees."""


def claim(condition, message):
    if not condition:
        raise SpecClaimError(message)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def _rnd_array(values, shift):
    # Data rounds half away from zero, so that rounding adds no offset to a spectrum
    if shift == 0:
        return values
    return (values + (1 << (shift - 1)) - (values < 0)) >> shift


def bitlen(value):
    return int(value).bit_length()


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def pass_shift(max_component):
    return max(0, bitlen(max_component) - 4)


def digitrev4(index, digits=PASSES):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


# Sample words

def unpack_strobe_word(word):
    """Return the 16 samples (I, Q) of a 64-bit strobe word, earliest first."""
    samples = []
    for j in range(SAMPLES_PER_WORD):
        nibble = (word >> (4 * j)) & 0xF
        samples.append((2 * (nibble >> 2) - 3, 2 * (nibble & 3) - 3))
    return samples


def pack_strobe_word(samples):
    """Return the 64-bit strobe word of 16 samples (I, Q), earliest first."""
    claim(len(samples) == SAMPLES_PER_WORD, "a strobe word holds 16 samples")
    word = 0
    for j, (i_value, q_value) in enumerate(samples):
        claim(i_value in (-3, -1, 1, 3) and q_value in (-3, -1, 1, 3),
              f"sample {j} ({i_value}, {q_value}) is not a 2-bit value")
        word |= (((i_value + 3) // 2) << 2 | ((q_value + 3) // 2)) << (4 * j)
    return word


def capture_from_words(words):
    """Return the 32,768 capture samples of 2,048 strobe words."""
    claim(len(words) == STROBE_WORDS, "a capture holds 2048 strobe words")
    samples = []
    for word in words:
        samples.extend(unpack_strobe_word(word))
    return samples


def words_from_capture(capture):
    """Return the 2,048 strobe words of 32,768 capture samples."""
    samples = list(capture)
    claim(len(samples) == CAPTURE_SAMPLES, "a capture holds 32768 samples")
    return [pack_strobe_word(samples[w * 16:(w + 1) * 16])
            for w in range(STROBE_WORDS)]


def _point_arrays(points):
    array = np.asarray(points, dtype=np.int64)
    return array[:, 0].copy(), array[:, 1].copy()


def _point_list(i_values, q_values):
    return list(zip(i_values.tolist(), q_values.tolist()))


# Code store

def code_data_writes(code_bits):
    """Return the 128 CODE_DATA values of one satellite, word 0 chunk 0 first."""
    claim(len(code_bits) == CODE_BITS, "a satellite code holds 4096 bits")
    writes = []
    for chunk_start in range(0, CODE_BITS, 32):
        value = 0
        for i in range(32):
            value |= (code_bits[chunk_start + i] & 1) << i
        writes.append(value)
    return writes


# Twiddles

def cordic_angles():
    return [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 26 + 0.5)
            for i in range(20)]


def cordic_entry(k, angles=None):
    angles = angles or cordic_angles()
    x = math.floor(0.6072529350088813 * 2 ** 21 + 0.5)
    y = 0
    z = k << 12
    for i in range(20):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
    return rnd(x, 4), rnd(y, 4)


@functools.lru_cache(maxsize=1)
def _table():
    angles = cordic_angles()
    return tuple(cordic_entry(k, angles) for k in range(TWIDDLE_ENTRIES))


def twiddle_table():
    """Return the 2,048 (C, S) entries of the twiddle table."""
    return list(_table())


def twiddle_word(k):
    """Return the 39-bit twiddle table word of entry k."""
    cosine, sine = _table()[k]
    return ((cosine & 0x7FFFF) << 19) | (sine & 0x7FFFF)


def twiddle_lookup(k):
    claim(0 <= k < 2 * TWIDDLE_ENTRIES, f"twiddle index {k} out of range")
    table = _table()
    if k < TWIDDLE_ENTRIES:
        cosine, sine = table[k]
        return cosine, -sine
    if k == TWIDDLE_ENTRIES:
        return TWIDDLE_DIAGONAL, -TWIDDLE_DIAGONAL
    cosine, sine = table[2 * TWIDDLE_ENTRIES - k]
    return sine, -cosine


def cmul(x, y):
    return (rnd(x[0] * y[0] - x[1] * y[1], TWIDDLE_FRACTION),
            rnd(x[0] * y[1] + x[1] * y[0], TWIDDLE_FRACTION))


def twiddles(k, inverse=False):
    """Return (W**k, W**2k, W**3k) as (re, im) pairs, conjugated for the inverse."""
    first = twiddle_lookup(k)
    second = cmul(first, first)
    third = cmul(second, first)
    values = (first, second, third)
    if inverse:
        values = tuple((re, -im) for re, im in values)
    return values


@functools.lru_cache(maxsize=1)
def _twiddle_arrays():
    values = np.array([twiddles(k) for k in range(2 * TWIDDLE_ENTRIES)],
                      dtype=np.int64)
    return values.transpose(2, 1, 0).copy()


# Replica

# Twist of the h = -1 replica, n/32768 turn in steps of 1/64 turn over the half turn
TWIST_COS = [math.floor(64 * math.cos(2 * math.pi * q / 64) + 0.5) for q in range(32)]
TWIST_SIN = [math.floor(64 * math.sin(2 * math.pi * q / 64) + 0.5) for q in range(32)]
_TWIST_COS = np.array(TWIST_COS, dtype=np.int64)
_TWIST_SIN = np.array(TWIST_SIN, dtype=np.int64)


def replica_points(code_bits, twisted=False):
    """Return the 16,384 replica points (I, Q) of a satellite code, twisted for h = -1."""
    return _point_list(*_replica_arrays(tuple(code_bits), twisted))


def _replica_arrays(code_bits, twisted=False):
    claim(len(code_bits) == CODE_BITS, "a satellite code holds 4096 bits")
    bits = np.asarray(code_bits, dtype=np.int64) & 1
    k = np.arange(POINTS, dtype=np.int64)
    chip = (k * 1023) // 4096
    half_chip = (k * 1023) // 2048
    code = 1 - 2 * bits[chip]
    subcarrier = 1 - 2 * (half_chip & 1)
    sign = code * subcarrier
    if not twisted:
        return 64 * sign, np.zeros(POINTS, dtype=np.int64)

    # rotate point k by floor(k / 512) / 64 turn
    q = k >> 9
    return sign * _TWIST_COS[q], sign * _TWIST_SIN[q]


# Fold and carrier wipe-off

CARRIER_COS = [math.floor(7 * math.cos(2 * math.pi * q / 64) + 0.5)
               for q in range(64)]
CARRIER_SIN = [math.floor(7 * math.sin(2 * math.pi * q / 64) + 0.5)
               for q in range(64)]
_CARRIER_COS = np.array(CARRIER_COS, dtype=np.int64)
_CARRIER_SIN = np.array(CARRIER_SIN, dtype=np.int64)


def _capture_arrays(capture):
    i_values, q_values = _point_arrays(capture)
    claim(i_values.shape == (CAPTURE_SAMPLES,), "a capture holds 32768 samples")
    claim(bool(np.all(np.abs(i_values) <= 3) and np.all(np.abs(q_values) <= 3)),
          "capture samples lie in -3 to +3")
    return i_values, q_values


def load_points(capture, b, h):
    """Return the 16,384 folded and wiped points of bin b and hypothesis h."""
    return _point_list(*_load_arrays(_capture_arrays(capture), b, h))


def _load_arrays(capture, b, h):
    claim(h in (1, -1), "the hypothesis is +1 or -1")
    b = signed8(b)
    i_values, q_values = capture
    first_i, first_q = i_values[:POINTS], q_values[:POINTS]
    second_i, second_q = i_values[POINTS:], q_values[POINTS:]

    # rotate the second period by (-j)**(b mod 4)
    turn = b % 4
    if turn == 0:
        rot_i, rot_q = second_i, second_q
    elif turn == 1:
        rot_i, rot_q = second_q, -second_i
    elif turn == 2:
        rot_i, rot_q = -second_i, -second_q
    else:
        rot_i, rot_q = -second_q, second_i
    fold_i = first_i + h * rot_i
    fold_q = first_q + h * rot_q
    claim(bool(np.all(np.abs(fold_i) <= 6) and np.all(np.abs(fold_q) <= 6)),
          "fold components lie in -6 to +6")

    # wipe the carrier, two bins lower for h = -1
    # The extra n/32768 turn is the twist that makes the h = -1 correlation negacyclic.
    carrier_bin = b - 2 if h == -1 else b
    n = np.arange(POINTS, dtype=np.int64)
    q = ((carrier_bin * n) % 65536) >> 10
    cosine = _CARRIER_COS[q]
    sine = _CARRIER_SIN[q]
    out_i = fold_i * cosine + fold_q * sine
    out_q = fold_q * cosine - fold_i * sine
    claim(bool(np.all(np.abs(out_i) <= 84) and np.all(np.abs(out_q) <= 84)),
          "wiped components lie in -84 to +84")
    return out_i, out_q


# Transforms

def _check_point_range(i_values, q_values, where):
    low = min(int(i_values.min()), int(q_values.min()))
    high = max(int(i_values.max()), int(q_values.max()))
    claim(low >= -128 and high <= 127,
          f"{where}: output {low if low < -128 else high} does not fit 8 bits")


def _max_component(i_values, q_values):
    return int(max(np.abs(i_values).max(), np.abs(q_values).max()))


def _spectrum_multiply(y_i, y_q, spectrum):
    r_i, r_q = spectrum
    z_i = _rnd_array(y_i * r_i - y_q * r_q, 4)
    z_q = _rnd_array(y_i * r_q + y_q * r_i, 4)
    claim(bool(np.all(np.abs(z_i) <= 80) and np.all(np.abs(z_q) <= 80)),
          "spectrum products lie in -80 to +80")
    return z_i, z_q


def _forward_pass_arrays(i_values, q_values, p, shift, spectrum=None):
    stride = 4 ** (6 - p)
    k = np.arange(stride, dtype=np.int64) * 4 ** p
    w_re, w_im = _twiddle_arrays()[:, :, k]
    x_i = i_values.reshape(-1, 4, stride)
    x_q = q_values.reshape(-1, 4, stride)
    a_i, b_i, c_i, d_i = (x_i[:, j, :] for j in range(4))
    a_q, b_q, c_q, d_q = (x_q[:, j, :] for j in range(4))

    # form the four butterfly sums
    sums = [
        (a_i + b_i + c_i + d_i, a_q + b_q + c_q + d_q),
        (a_i + b_q - c_i - d_q, a_q - b_i - c_q + d_i),
        (a_i - b_i + c_i - d_i, a_q - b_q + c_q - d_q),
        (a_i - b_q - c_i + d_q, a_q + b_i - c_q - d_i),
    ]

    # apply the twiddles and round
    out_i = np.empty_like(x_i)
    out_q = np.empty_like(x_q)
    scale = TWIDDLE_FRACTION + shift
    out_i[:, 0, :] = _rnd_array(sums[0][0], shift)
    out_q[:, 0, :] = _rnd_array(sums[0][1], shift)
    for r in range(1, 4):
        s_i, s_q = sums[r]
        out_i[:, r, :] = _rnd_array(s_i * w_re[r - 1] - s_q * w_im[r - 1], scale)
        out_q[:, r, :] = _rnd_array(s_i * w_im[r - 1] + s_q * w_re[r - 1], scale)
    out_i = out_i.reshape(-1)
    out_q = out_q.reshape(-1)
    _check_point_range(out_i, out_q, f"forward pass {p}")
    if spectrum is not None:
        claim(p == PASSES - 1, "the spectrum multiplication is in the last pass")
        out_i, out_q = _spectrum_multiply(out_i, out_q, spectrum)
    return out_i, out_q


def _inverse_pass_arrays(i_values, q_values, p, shift):
    stride = 4 ** p
    k = np.arange(stride, dtype=np.int64) * 4 ** (6 - p)
    w_re, w_im = _twiddle_arrays()[:, :, k]
    w_im = -w_im
    x_i = i_values.reshape(-1, 4, stride)
    x_q = q_values.reshape(-1, 4, stride)
    one = 1 << TWIDDLE_FRACTION

    # rotate b, c and d by the conjugate twiddles
    a_i = x_i[:, 0, :] * one
    a_q = x_q[:, 0, :] * one
    rotated = []
    for j in range(1, 4):
        v_i = x_i[:, j, :]
        v_q = x_q[:, j, :]
        rotated.append((v_i * w_re[j - 1] - v_q * w_im[j - 1],
                        v_i * w_im[j - 1] + v_q * w_re[j - 1]))
    (b_i, b_q), (c_i, c_q), (d_i, d_q) = rotated

    # form the four outputs and round
    sums = [
        (a_i + b_i + c_i + d_i, a_q + b_q + c_q + d_q),
        (a_i - b_q - c_i + d_q, a_q + b_i - c_q - d_i),
        (a_i - b_i + c_i - d_i, a_q - b_q + c_q - d_q),
        (a_i + b_q - c_i - d_q, a_q - b_i - c_q + d_i),
    ]
    out_i = np.empty_like(x_i)
    out_q = np.empty_like(x_q)
    scale = TWIDDLE_FRACTION + shift
    for r in range(4):
        out_i[:, r, :] = _rnd_array(sums[r][0], scale)
        out_q[:, r, :] = _rnd_array(sums[r][1], scale)
    out_i = out_i.reshape(-1)
    out_q = out_q.reshape(-1)
    _check_point_range(out_i, out_q, f"inverse pass {p}")
    return out_i, out_q


def forward_pass(points, p, shift, spectrum=None):
    """Return the points after forward pass p with the given shift.

    With a spectrum (list of (RI, RQ)), pass 6 multiplies its outputs by it."""
    i_values, q_values = _point_arrays(points)
    if spectrum is not None:
        spectrum = _point_arrays(spectrum)
    return _point_list(*_forward_pass_arrays(i_values, q_values, p, shift,
                                             spectrum))


def inverse_pass(points, p, shift):
    """Return the points after inverse pass p with the given shift."""
    return _point_list(*_inverse_pass_arrays(*_point_arrays(points), p, shift))


def _forward_transform(i_values, q_values, spectrum=None):
    shifts = []
    for p in range(PASSES):
        shift = pass_shift(_max_component(i_values, q_values))
        shifts.append(shift)
        multiply = spectrum if p == PASSES - 1 else None
        i_values, q_values = _forward_pass_arrays(i_values, q_values, p, shift,
                                                  multiply)
    return i_values, q_values, shifts


def _inverse_transform(i_values, q_values):
    shifts = []
    for p in range(PASSES):
        shift = pass_shift(_max_component(i_values, q_values))
        shifts.append(shift)
        i_values, q_values = _inverse_pass_arrays(i_values, q_values, p, shift)
    return i_values, q_values, shifts


# Replica spectrum

@functools.lru_cache(maxsize=64)
def _replica_spectrum_arrays(code_bits, twisted=False):
    i_values, q_values, _ = _forward_transform(*_replica_arrays(code_bits, twisted))
    shift = max(0, bitlen(_max_component(i_values, q_values)) - 3)
    r_i = np.clip(_rnd_array(i_values, shift), -7, 7)
    r_q = -np.clip(_rnd_array(q_values, shift), -7, 7)
    r_i.setflags(write=False)
    r_q.setflags(write=False)
    return r_i, r_q


@functools.lru_cache(maxsize=64)
def _replica_exponent(code_bits, twisted=False):
    i_values, q_values, shifts = _forward_transform(*_replica_arrays(code_bits, twisted))
    return sum(shifts) + max(0, bitlen(_max_component(i_values, q_values)) - 3)


def replica_exponent(code_bits, twisted=False):
    """Return the replica's block exponent: its pass shifts and its store shift."""
    return _replica_exponent(tuple(code_bits), twisted)


def replica_spectrum(code_bits, twisted=False):
    """Return the 16,384 stored replica spectrum points (RI, RQ)."""
    return _point_list(*_replica_spectrum_arrays(tuple(code_bits), twisted))


def spectrum_words(spectrum):
    """Return the replica spectrum macro words as (macro, word, 256-bit value)."""
    r_i, r_q = _point_arrays(spectrum)
    words = []
    for start in range(0, POINTS, 32):
        value = 0
        for j in range(32):
            nibbles = ((int(r_i[start + j]) & 0xF) << 4) | (int(r_q[start + j]) & 0xF)
            value |= nibbles << (8 * j)
        words.append((start // 8192, (start % 8192) // 32, value))
    return words


# Correlation

def _correlate_arrays(capture, spectrum, b, h, replica_exponent=0):
    i_values, q_values = _load_arrays(capture, b, h)
    i_values, q_values, forward = _forward_transform(i_values, q_values,
                                                     spectrum)
    i_values, q_values, inverse = _inverse_transform(i_values, q_values)
    return i_values, q_values, replica_exponent + sum(forward) + sum(inverse)


def correlate(capture, spectrum, b, h, replica_exponent=0):
    """Return (lanes, E): 4,096 tuples of the four lane points, and the block exponent.

    E starts from the replica's exponent, so that both hypotheses' replicas give
    powers on one scale."""
    spectrum_arrays = _point_arrays(spectrum)
    i_values, q_values, exponent = _correlate_arrays(_capture_arrays(capture),
                                                     spectrum_arrays, b, h,
                                                     replica_exponent)
    return _lanes_from_arrays(i_values, q_values), exponent


def _lanes_from_arrays(i_values, q_values):
    lane_i = i_values.reshape(LANES, LANE_LENGTH).T.tolist()
    lane_q = q_values.reshape(LANES, LANE_LENGTH).T.tolist()
    return [tuple(zip(row_i, row_q)) for row_i, row_q in zip(lane_i, lane_q)]


def _arrays_from_lanes(lanes):
    array = np.asarray(lanes, dtype=np.int64)
    claim(array.shape == (LANE_LENGTH, LANES, 2), "lanes are 4096 x 4 points")
    return (array[:, :, 0].T.reshape(-1).copy(),
            array[:, :, 1].T.reshape(-1).copy())


# Keys

def power_key(power, exponent):
    """Return the 22-bit key of power P at power exponent X."""
    claim(0 <= power < 1 << 15, f"power {power} does not fit 15 bits")
    if power == 0:
        return 0
    lead = power.bit_length() - 1
    key_exponent = exponent + lead + 14
    claim(key_exponent <= EXPONENT_LIMIT, "key exponent does not fit 7 bits")
    return (key_exponent << 15) | (power << (14 - lead))


def floor_key(total, exponent):
    """Return the floor key of the power sum F at power exponent X."""
    if total == 0:
        return 0
    lead = total.bit_length() - 1
    key_exponent = exponent + lead
    claim(key_exponent <= EXPONENT_LIMIT, "floor exponent does not fit 7 bits")
    if lead >= 14:
        mantissa = total >> (lead - 14)
    else:
        mantissa = total << (14 - lead)
    return (key_exponent << 15) | mantissa


def threshold_key(floor, threshold):
    """Return the floor key with THRESHOLD added to its exponent."""
    key_exponent = min(EXPONENT_LIMIT, (floor >> 15) + (threshold & 0xF))
    return (key_exponent << 15) | (floor & 0x7FFF)


_LEAD = np.array([max(v.bit_length() - 1, 0) for v in range(1 << 15)],
                 dtype=np.int64)


def _key_array(powers, exponent):
    lead = _LEAD[powers]
    keys = ((exponent + lead + 14) << 15) | (powers << (14 - lead))
    keys[powers == 0] = 0
    return keys


# Detector

@dataclass
class Entry:
    key: int
    power: int
    phase: int
    bin: int
    hypothesis: int  # 1 for h = -1
    exponent: int  # power exponent X
    minus2: int
    plus2: int
    detected: bool = False


def _window_phases():
    m = np.arange(4, LANE_LENGTH + 4, dtype=np.int64)
    return (np.arange(LANES, dtype=np.int64)[:, None] * LANE_LENGTH + m) % POINTS


_CENTER_PHASES = _window_phases()


class Detector:
    """Candidate list and noise floor of one satellite."""

    def __init__(self):
        self.start_satellite()

    def start_satellite(self):
        self.entries = []
        self.floor_key = FLOOR_START
        self.events = []
        self.bin_floors = []

    def run_bin(self, lanes, E, b, h, tie_bit=1):
        """Feed the lane outputs of one bin and hypothesis with block exponent E."""
        self._run_arrays(*_arrays_from_lanes(lanes), E, b, h, tie_bit)

    def _tie_bit(self, tie_bit, entry, bin_value, hypothesis):
        return tie_bit

    def _run_arrays(self, i_values, q_values, exponent, b, h, tie_bit):
        b = signed8(b)
        hypothesis = 1 if h == -1 else 0
        x = 2 * exponent
        claim(0 <= exponent < 64, "block exponent does not fit 6 bits")
        powers = i_values * i_values + q_values * q_values
        claim(int(powers.max()) < 1 << 15, "power does not fit 15 bits")
        keys = _key_array(powers, x)
        claim(int(keys.max()) >> 15 <= EXPONENT_LIMIT,
              "key exponent does not fit 7 bits")

        # fold the noise floor
        total = int(powers.sum())
        bin_floor = floor_key(total, x)
        self.bin_floors.append((b, hypothesis, bin_floor))
        if total:
            self.floor_key = min(self.floor_key, bin_floor)

        # find the maxima of the nine-power windows, earliest on a tie
        local = np.ones(POINTS, dtype=bool)
        for distance in range(1, 5):
            local &= powers > np.roll(powers, distance)
            local &= powers >= np.roll(powers, -distance)
        center = _CENTER_PHASES
        found = local[center]
        for cycle in np.nonzero(found.sum(axis=0) > 1)[0].tolist():
            phases = center[:, cycle][found[:, cycle]]
            cycle_keys = keys[phases]
            for key in set(cycle_keys.tolist()):
                equal = sorted(int(p) for p in phases[cycle_keys == key])
                if len(equal) > 1:
                    self.events.append({"type": "lane_tie", "bin": b,
                                        "hypothesis": hypothesis, "m": cycle + 4,
                                        "key": key, "phases": equal})

        # insert every maximum, by cycle and then by lane
        for cycle, lane in np.argwhere(found.T).tolist():
            phase = int(center[lane, cycle])
            key = int(keys[phase])
            if len(self.entries) == LIST_SIZE and key < self.entries[-1].key:
                continue
            entry = Entry(key=key, power=int(powers[phase]), phase=phase, bin=b,
                          hypothesis=hypothesis, exponent=x,
                          minus2=int(powers[(phase - 2) % POINTS]),
                          plus2=int(powers[(phase + 2) % POINTS]))
            self._insert(entry, tie_bit, cycle + 4)

    def _insert(self, entry, tie_bit, cycle):
        equal = [listed for listed in self.entries if listed.key == entry.key]
        position = None
        for index, listed in enumerate(self.entries):
            tie = self._tie_bit(tie_bit, listed, entry.bin, entry.hypothesis)
            new_value = (entry.key, tie, PHASE_MASK - entry.phase)
            listed_value = (listed.key, 0, PHASE_MASK - listed.phase)
            if new_value > listed_value:
                position = index
                break
        if position is None and len(self.entries) < LIST_SIZE:
            position = len(self.entries)
        if equal:
            self.events.append({"type": "list_tie", "bin": entry.bin,
                                "hypothesis": entry.hypothesis, "m": cycle,
                                "phase": entry.phase, "key": entry.key,
                                "listed": [(e.phase, e.bin, e.hypothesis) for e in equal],
                                "position": position})
        if position is None:
            return
        self.entries.insert(position, entry)
        del self.entries[LIST_SIZE:]


# Resolver and threshold

def resolve(detector, threshold):
    """Re-sort, merge duplicates and mark detections.

    Every entry is the strongest power within one chip, so none sits on a BOC
    side peak of a stronger main peak and no entry moves. Returns the resolved
    list, which also replaces detector.entries."""
    checked = list(detector.entries)

    # sort by key and merge equal phases
    ordered = sorted(checked, key=lambda e: -e.key)
    resolved = []
    for entry in ordered:
        if any(kept.phase == entry.phase for kept in resolved):
            detector.events.append({"type": "merge", "phase": entry.phase,
                                    "bin": entry.bin, "hypothesis": entry.hypothesis})
            continue
        resolved.append(entry)

    limit = threshold_key(detector.floor_key, threshold)
    for entry in resolved:
        entry.detected = entry.key > limit
    detector.entries = resolved
    return resolved


# Result words

def result_words(satellite, detector, floor, tag, threshold):
    """Return the 18 result words of a resolved satellite."""
    limit = threshold_key(floor, threshold)
    entries = detector.entries
    claim(len(entries) <= LIST_SIZE, "the list holds at most eight entries")
    detected = [entry.key > limit for entry in entries]
    satellite_field = (satellite & 0xF) << 58
    words = [(1 << 62) | satellite_field | (sum(detected) << 54) | (tag & ((1 << 48) - 1)),
             satellite_field | (floor & 0x3FFFFF)]
    for rank in range(LIST_SIZE):
        rank_field = rank << 55
        if rank >= len(entries):
            words.append((2 << 62) | satellite_field | rank_field)
            words.append((3 << 62) | satellite_field | rank_field)
            continue
        entry = entries[rank]
        words.append((2 << 62) | satellite_field | rank_field | (1 << 54)
                     | (int(detected[rank]) << 53) | (entry.hypothesis << 52)
                     | ((entry.bin & 0xFF) << 44) | (entry.phase << 22) | entry.key)
        words.append((3 << 62) | satellite_field | rank_field | (entry.exponent << 45)
                     | (entry.minus2 << 30) | (entry.plus2 << 15) | entry.power)
    return words


def decode_words(words):
    """Return the fields of result words as dictionaries."""
    decoded = []
    for word in words:
        kind = word >> 62
        fields = {"satellite": (word >> 58) & 0xF}
        if kind == 1:
            fields.update(word="header", detected=(word >> 54) & 0xF,
                          tag=word & ((1 << 48) - 1))
        elif kind == 0:
            fields.update(word="floor", floor_key=word & 0x3FFFFF)
        elif kind == 2:
            fields.update(word="candidate", rank=(word >> 55) & 7,
                          valid=(word >> 54) & 1, detected=(word >> 53) & 1,
                          hypothesis=(word >> 52) & 1, bin=signed8(word >> 44),
                          phase=(word >> 22) & PHASE_MASK, key=word & 0x3FFFFF)
        else:
            fields.update(word="neighbor", rank=(word >> 55) & 7,
                          exponent=(word >> 45) & 0x7F, minus2=(word >> 30) & 0x7FFF,
                          plus2=(word >> 15) & 0x7FFF, power=word & 0x7FFF)
        decoded.append(fields)
    return decoded


# Search

@dataclass
class SatelliteResult:
    satellite: int
    detector: Detector
    listed: list
    exponents: list
    words: list


def search_bins(bin_first, bin_count):
    count = bin_count & 0xFF or 1
    return [signed8(bin_first + i) for i in range(count)]


def search_details(capture, codes, sat_enable, bin_first, bin_count, threshold,
                   tag, tie_bit=1, detector_class=Detector):
    """Run a search and return a SatelliteResult for every enabled satellite."""
    capture_arrays = _capture_arrays(capture)
    results = []
    for satellite in range(SATELLITES):
        if not (sat_enable >> satellite) & 1:
            continue
        detector = detector_class()
        exponents = []
        for h in (1, -1):
            spectrum = _replica_spectrum_arrays(tuple(codes[satellite]), h == -1)
            offset = _replica_exponent(tuple(codes[satellite]), h == -1)
            for b in search_bins(bin_first, bin_count):
                i_values, q_values, exponent = _correlate_arrays(capture_arrays,
                                                                 spectrum, b, h, offset)
                exponents.append((b, h, exponent))
                detector._run_arrays(i_values, q_values, exponent, b, h, tie_bit)
        listed = [replace(entry) for entry in detector.entries]
        resolve(detector, threshold)
        words = result_words(satellite, detector, detector.floor_key, tag, threshold)
        results.append(SatelliteResult(satellite, detector, listed, exponents, words))
    return results


def search(capture, codes, sat_enable, bin_first, bin_count, threshold, tag,
           tie_bit=1):
    """Return the result words of a whole search."""
    words = []
    for result in search_details(capture, codes, sat_enable, bin_first, bin_count,
                                 threshold, tag, tie_bit):
        words.extend(result.words)
    return words
