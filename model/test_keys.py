# Key and floor checks

import random

import numpy as np

import acq_model as am


def sign(value):
    return (value > 0) - (value < 0)


def test_key_order_against_magnitudes():
    generator = random.Random(21)
    pairs = [(0, 0), (1, 0), (1, 2), (4, 0), (32767, 84), (16384, 84), (2, 84)]
    for _ in range(4000):
        width = generator.randint(0, 15)
        power = generator.randint(0, (1 << width) - 1) if width else 0
        pairs.append((power, 2 * generator.randint(0, 42)))

    # add pairs of equal P * 2**X from different exponents
    for _ in range(500):
        power = generator.randint(1, 2047)
        exponent = 2 * generator.randint(2, 40)
        pairs.append((power, exponent))
        pairs.append((power * 4, exponent - 2))
        pairs.append((power * 16, exponent - 4))
    keys = [am.power_key(power, exponent) for power, exponent in pairs]
    values = [power << exponent for power, exponent in pairs]
    assert all(0 <= key < 1 << 22 for key in keys)
    array_keys = am._key_array(np.array([p for p, _ in pairs]), 0)
    assert array_keys.tolist() == [am.power_key(p, 0) for p, _ in pairs]
    checked = 0
    equal = 0
    for i in range(0, len(pairs), 3):
        for j in range(len(pairs) - 1, 0, -7):
            assert sign(keys[i] - keys[j]) == sign(values[i] - values[j]), (pairs[i], pairs[j])
            checked += 1
            equal += keys[i] == keys[j]
    print(f"  {checked} comparisons agree with P * 2**X, {equal} of them equal")


def test_key_fields():
    assert am.power_key(0, 40) == 0
    assert am.power_key(1, 0) == (14 << 15) | (1 << 14)
    assert am.power_key(32767, 2) == ((2 + 14 + 14) << 15) | 32767
    assert am.power_key(3, 10) == ((10 + 1 + 14) << 15) | (3 << 13)
    print("  key fields: exponent X + lz + 14 above the normalized mantissa")


def test_floor_key_is_mean_power():
    generator = random.Random(22)
    for _ in range(2000):
        power = generator.randint(1, 32767)
        exponent = 2 * generator.randint(0, 42)
        assert am.floor_key(power * am.POINTS, exponent) == am.power_key(power, exponent)
    assert am.floor_key(0, 30) == 0
    assert am.floor_key(1, 0) == 1 << 14
    assert am.floor_key((1 << 20) + 12345, 4) == ((4 + 20) << 15) | (((1 << 20) + 12345) >> 6)

    # check truncation keeps the order of sums
    totals = sorted(generator.randint(0, 1 << 28) for _ in range(2000))
    keys = [am.floor_key(total, 8) for total in totals]
    assert keys == sorted(keys)
    print("  floor key of 16384 * P equals the key of P; truncated keys keep the order")


def test_threshold_key():
    floor = am.floor_key(5000 * am.POINTS, 10)
    limit = am.threshold_key(floor, 4)
    assert limit == floor + (4 << 15)
    assert am.power_key(5000, 14) == limit
    assert am.threshold_key((125 << 15) | 0x4123, 4) == (127 << 15) | 0x4123
    assert am.threshold_key(0, 4) == 4 << 15
    print("  threshold adds THRESHOLD to the floor exponent and saturates at 127")
