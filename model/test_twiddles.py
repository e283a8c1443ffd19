# Twiddle and carrier table checks

import math

import acq_model as am

SCALE = 2 ** 17


def test_table_against_exact():
    table = am.twiddle_table()
    assert len(table) == 2048
    worst = 0.0
    worst_k = 0
    for k, (cosine, sine) in enumerate(table):
        angle = 2 * math.pi * k / 16384
        error = max(abs(cosine - SCALE * math.cos(angle)),
                    abs(sine - SCALE * math.sin(angle)))
        if error > worst:
            worst, worst_k = error, k
        assert error <= 2.0, (k, cosine, sine, error)
    print(f"  2048 entries within 2 LSB, largest error {worst:.3f} LSB at k = {worst_k}")


def test_cordic_constants():
    angles = am.cordic_angles()
    assert angles[0] == 2 ** 23, angles[0]
    for i, value in enumerate(angles):
        exact = math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 26
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6, (i, exact)
        assert value == math.floor(exact + 0.5), (i, value)
    print(f"  20 angle constants, A[0] = {angles[0]}, A[19] = {angles[19]}")


def test_twiddle_word():
    for k in (0, 1, 1024, 2047):
        cosine, sine = am.twiddle_table()[k]
        word = am.twiddle_word(k)
        assert word >> 38 == 0, k
        field_c = (word >> 19) & 0x7FFFF
        field_s = word & 0x7FFFF
        assert field_c - (1 << 19 if field_c >> 18 else 0) == cosine, k
        assert field_s - (1 << 19 if field_s >> 18 else 0) == sine, k
    print("  39-bit words hold C in [37:19] and S in [18:0]")


def test_lookup_and_powers():
    assert am.twiddles(0) == ((SCALE, 0), (SCALE, 0), (SCALE, 0))
    assert am.twiddles(2048)[0] == (92682, -92682)
    worst = [0.0, 0.0, 0.0]
    for k in range(4096):
        forward = am.twiddles(k)
        inverse = am.twiddles(k, inverse=True)
        for power in range(3):
            angle = -2 * math.pi * (power + 1) * k / 16384
            re, im = forward[power]
            error = max(abs(re - SCALE * math.cos(angle)), abs(im - SCALE * math.sin(angle)))
            worst[power] = max(worst[power], error)
            assert error <= 4.0, (k, power, forward[power], error)
            assert inverse[power] == (re, -im), (k, power)
    print(f"  W**k, W**2k, W**3k for k < 4096 within {worst[0]:.2f}, {worst[1]:.2f}, "
          f"{worst[2]:.2f} LSB; k = 0 exactly 1; inverse is the conjugate")


def test_carrier_table():
    for q in range(64):
        for table, function in ((am.CARRIER_COS, math.cos), (am.CARRIER_SIN, math.sin)):
            exact = 7 * function(2 * math.pi * q / 64)
            # values on a half would make the floating-point rounding fragile
            assert abs(abs(exact - math.floor(exact)) - 0.5) > 1e-9, (q, exact)
            assert table[q] == math.floor(exact + 0.5), (q, table[q], exact)
            assert abs(table[q] - exact) <= 0.5, (q, table[q], exact)
    assert am.CARRIER_COS[:5] == [7, 7, 7, 7, 6], am.CARRIER_COS[:5]
    assert am.CARRIER_SIN[16] == 7 and am.CARRIER_COS[16] == 0
    print(f"  carrier table cos {am.CARRIER_COS[:17]}")
