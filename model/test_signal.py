# Synthetic signal acquisition checks

import math

import acq_model as am
import synthetic_signal as ss

TRIALS = [
    # satellite, delay, bin, secondary chips of the three periods, amplitude, first bin,
    # bin count, bins of tolerance
    (5, 6000, 0, (1, -1, 1), 0.15, -1, 3, 0),
    (9, 12345, 2, (1, 1, 1), 0.15, 0, 4, 0),
    (14, 77, -3, (1, 1, -1), 0.2, -4, 3, 0),
    (3, 8192, 1, (1, -1, 1), 0.15, 0, 3, 0),
    (6, 6000, 0, (1, 1, -1), 0.15, -1, 3, 1),
]


def test_signal_found_where_placed():
    for trial, (satellite, delay, b, chips, amplitude, first, count, tolerance) \
            in enumerate(TRIALS):
        code = ss.synthetic_code(1000 + satellite)
        component = ss.Component(code, delay, b, 1, amplitude, 0.7, chips)
        capture = ss.make_capture([component], 1.0, 40 + trial)
        words = am.search(capture, {satellite: code}, 1 << satellite, first, count, 4, 0)
        fields = am.decode_words(words)
        best = fields[2]
        assert best["valid"] and best["detected"], best
        assert best["phase"] == delay and abs(best["bin"] - b) <= tolerance, (trial, best)
        if chips[0] == chips[2]:
            assert best["hypothesis"] == int(chips[0] != chips[1]), (trial, best)
        ranks = [(f["phase"], f["bin"], f["hypothesis"], f["detected"])
                 for f in fields if f["word"] == "candidate" and f["valid"]]
        print(f"  satellite {satellite}: placed at phase {delay}, bin {b}, chips {chips}; "
              f"listed {ranks}")


def test_alternating_chips_keep_the_peak():
    code = ss.synthetic_code(1004)
    keys = {}
    for chips in ((1, 1, 1), (1, -1, 1)):
        component = ss.Component(code, 8192, 0, 1, 0.12, 0.3, chips)
        capture = ss.make_capture([component], 1.0, 77)
        words = am.search(capture, {4: code}, 1 << 4, 0, 1, 4, 0)
        best = am.decode_words(words)[2]
        assert (best["phase"], best["bin"], best["detected"]) == (8192, 0, 1), (chips, best)
        keys[chips] = best["key"]

    # compare the keys as powers in dB
    def power_db(key):
        return 10 * math.log10(((key & 0x7FFF) / 2 ** 14) * 2.0 ** (key >> 15))
    loss = power_db(keys[(1, 1, 1)]) - power_db(keys[(1, -1, 1)])
    assert abs(loss) < 1.5, loss
    print(f"  chips +1 -1 +1 from code phase 8192 peak at the true bin under h = -1, "
          f"{loss:.2f} dB below chips +1 +1 +1")
