# Synthetic signal acquisition checks

import acq_model as am
import synthetic_signal as ss

TRIALS = [
    # satellite, delay, bin, sign, amplitude, first bin, bin count
    (5, 6000, 0, -1, 0.15, -1, 3),
    (9, 12345, 2, 1, 0.15, 0, 4),
    (14, 77, -3, -1, 0.2, -4, 3),
]


def test_signal_found_where_placed():
    for trial, (satellite, delay, b, sign, amplitude, first, count) in enumerate(TRIALS):
        code = ss.synthetic_code(1000 + satellite)
        capture = ss.make_capture([ss.Component(code, delay, b, sign, amplitude, 0.7)],
                                  1.0, 40 + trial)
        words = am.search(capture, {satellite: code}, 1 << satellite, first, count, 4, 0)
        fields = am.decode_words(words)
        best = fields[2]
        assert best["valid"] and best["detected"], best
        assert (best["phase"], best["bin"], best["hypothesis"]) == \
            (delay, b, int(sign == -1)), (trial, best)
        ranks = [(f["phase"], f["bin"], f["hypothesis"], f["detected"])
                 for f in fields if f["word"] == "candidate" and f["valid"]]
        print(f"  satellite {satellite}: placed at phase {delay}, bin {b}, sign {sign}; "
              f"listed {ranks}")
