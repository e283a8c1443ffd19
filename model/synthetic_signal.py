# Synthetic test signal

import math
import random
from dataclasses import dataclass

import numpy as np

import acq_model

PERIOD = acq_model.POINTS
CARRIER_SCALE = 65536


def synthetic_code(seed):
    """Return 4,096 code bits: 4,092 random chips from the seed, then four zeros."""
    generator = random.Random(seed)
    chips = [generator.getrandbits(1) for _ in range(acq_model.CODE_CHIPS)]
    return chips + [0] * (acq_model.CODE_BITS - acq_model.CODE_CHIPS)


def code_waveform(code_bits):
    """Return the +1/-1 code and subcarrier waveform of one period (16,384 samples)."""
    i_values, _ = acq_model._replica_arrays(tuple(code_bits))
    return i_values // 64


@dataclass
class Component:
    """A code copy whose code period starts at sample delay (mod 16,384).

    The secondary chips of the three code periods that the capture touches
    are chips, or (+1, +1, sign) when chips is not given. A chip changes only
    where a code period starts, as in the broadcast signal."""
    code_bits: list
    delay: int
    bin: int
    sign: int
    amplitude: float
    carrier_phase: float = 0.0
    chips: tuple = None


def secondary_chips(component):
    return component.chips if component.chips is not None else (1, 1, component.sign)


def component_samples(component, length=acq_model.CAPTURE_SAMPLES):
    n = np.arange(length, dtype=np.int64)
    wave = code_waveform(component.code_bits)[(n - component.delay) % PERIOD]
    angle = 2 * math.pi * ((component.bin * n) % CARRIER_SCALE) / CARRIER_SCALE
    carrier = np.exp(1j * (angle + component.carrier_phase))
    start = component.delay % PERIOD
    period = np.where(n < start, 0, np.where(n < start + PERIOD, 1, 2))
    secondary = np.asarray(secondary_chips(component), dtype=np.int64)[period]
    return component.amplitude * wave * secondary * carrier


def gaussian_noise(length, sigma, seed):
    generator = random.Random(seed)
    values = [complex(generator.gauss(0.0, sigma), generator.gauss(0.0, sigma))
              for _ in range(length)]
    return np.array(values, dtype=np.complex128)


def quantize(values, level):
    """Return 2-bit sample values (-3, -1, +1, +3) of real values with the given level."""
    return np.where(values < -level, -3,
                    np.where(values < 0, -1,
                             np.where(values < level, 1, 3))).astype(np.int64)


def quantize_capture(values):
    """Return capture samples (I, Q) of complex values, thresholds at 0 and +-RMS."""
    level = math.sqrt(float(np.mean(values.real ** 2 + values.imag ** 2)) / 2)
    i_values = quantize(values.real, level)
    q_values = quantize(values.imag, level)
    return list(zip(i_values.tolist(), q_values.tolist()))


def make_capture(components, noise_sigma, seed):
    """Return 32,768 capture samples of signal components in Gaussian noise."""
    values = gaussian_noise(acq_model.CAPTURE_SAMPLES, noise_sigma, seed)
    for component in components:
        values = values + component_samples(component)
    return quantize_capture(values)


def folded_code(code_bits, period=4096):
    """Return the code waveform summed over its four 4,096-sample segments."""
    wave = code_waveform(code_bits)
    return wave.reshape(-1, period).sum(axis=0)


def make_periodic_capture(code_bits, components, noise_sigma, seed, period=4096):
    """Return a capture whose two code periods each repeat every 4,096 samples.

    Each component (delay, amplitude, sign) is the folded code, so the
    correlation peaks at the delay modulo 4,096 in every lane with exactly
    equal powers."""
    folded = folded_code(code_bits, period) / 2.0
    n = np.arange(period, dtype=np.int64)
    halves = []
    for half in range(2):
        values = gaussian_noise(period, noise_sigma, seed * 2 + half)
        for delay, amplitude, sign in components:
            secondary = sign if half else 1
            values = values + amplitude * secondary * folded[(n - delay) % period]
        halves.append(np.tile(values, PERIOD // period))
    return quantize_capture(np.concatenate(halves))
