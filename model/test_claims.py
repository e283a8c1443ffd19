# Range claim checks

import random

import acq_model as am
import synthetic_signal as ss


def expect_claim_error(action, label):
    try:
        action()
    except am.SpecClaimError as error:
        print(f"  {label}: raised '{error}'")
        return
    raise AssertionError(f"{label}: no range claim was raised")


def test_violations_raise():
    generator = random.Random(41)
    points = [(generator.randint(-127, 127), generator.randint(-127, 127))
              for _ in range(am.POINTS)]
    expect_claim_error(lambda: am.forward_pass(points, 0, 0), "forward pass without shift")
    expect_claim_error(lambda: am.inverse_pass(points, 3, 1), "inverse pass with shift 1")
    spectrum = [(7, 7)] * am.POINTS
    large = [(31, -31)] * am.POINTS
    expect_claim_error(lambda: am.forward_pass(large, 6, 0, spectrum),
                       "spectrum product beyond 80")
    capture = [(1, 1)] * am.CAPTURE_SAMPLES
    capture[100] = (5, 1)
    expect_claim_error(lambda: am.load_points(capture, 0, 1), "sample value 5")
    expect_claim_error(lambda: am.power_key(1 << 15, 0), "power of 16 bits")
    expect_claim_error(lambda: am.power_key(1, 120), "key exponent beyond 127")


def test_extreme_inputs_hold_claims():
    code = ss.synthetic_code(4242)
    spectra = {twisted: am.replica_spectrum(code, twisted) for twisted in (False, True)}
    replica = ss.code_waveform(code).tolist()
    captures = {
        "constant +3": [(3, 3)] * am.CAPTURE_SAMPLES,
        "alternating": [((-1) ** n * 3, -(-1) ** n * 3) for n in range(am.CAPTURE_SAMPLES)],
        "impulse": [(3, 3) if n == 0 else (1, -1) for n in range(am.CAPTURE_SAMPLES)],
        "replica": [(3 * replica[n % am.POINTS], 3 * replica[n % am.POINTS])
                    for n in range(am.CAPTURE_SAMPLES)],
    }
    for label, capture in captures.items():
        exponents = []
        for b in (0, 1, 2, 3, -1, 100):
            for h in (1, -1):
                twisted = h == -1
                lanes, exponent = am.correlate(capture, spectra[twisted], b, h,
                                               am.replica_exponent(code, twisted))
                assert exponent < 64, exponent
                exponents.append(exponent)
                assert all(-128 <= v <= 127 for row in lanes for point in row for v in point)
        print(f"  {label}: 12 correlations within every range claim, block exponents "
              f"{min(exponents)} to {max(exponents)}")
