# Detector, resolver and word format checks

import random

import acq_model as am

LANE_LENGTH = 4096


def reference_key(power, exponent):
    if power == 0:
        return 0
    lead = power.bit_length() - 1
    return ((exponent + lead + 14) << 15) | (power << (14 - lead))


class ReferenceDetector:
    """Lane windows and insertion loop, one cycle at a time."""

    def __init__(self):
        self.entries = []
        self.floor = (1 << 22) - 1

    def run_bin(self, lanes, block_exponent, b, h, tie_bit):
        exponent = 2 * block_exponent
        powers = [[i * i + q * q for i, q in (row[lane] for row in lanes)] for lane in range(4)]
        total = sum(sum(lane) for lane in powers)
        if total:
            lead = total.bit_length() - 1
            mantissa = total >> (lead - 14) if lead >= 14 else total << (14 - lead)
            self.floor = min(self.floor, ((exponent + lead) << 15) | mantissa)
        windows = [powers[lane] + powers[(lane + 1) % 4][:8] for lane in range(4)]
        for m in range(4, 4100):
            candidates = []
            for lane in range(4):
                window = windows[lane]
                if window[m] > window[m - 1] and window[m] >= window[m + 1]:
                    phase = (4096 * lane + m) % 16384
                    candidates.append((reference_key(window[m], exponent), -phase, lane))
            if not candidates:
                continue
            key, negative_phase, lane = max(candidates)
            window = windows[lane]
            entry = dict(key=key, phase=-negative_phase, power=window[m], bin=b,
                         hypothesis=int(h == -1), exponent=exponent,
                         minus4=window[m - 4], minus2=window[m - 2],
                         plus2=window[m + 2], plus4=window[m + 4])
            for index, listed in enumerate(self.entries):
                if (key, tie_bit, 16383 - entry["phase"]) > \
                        (listed["key"], 0, 16383 - listed["phase"]):
                    self.entries.insert(index, entry)
                    break
            else:
                self.entries.append(entry)
            del self.entries[8:]


def entry_fields(entry):
    return dict(key=entry.key, phase=entry.phase, power=entry.power, bin=entry.bin,
                hypothesis=entry.hypothesis, exponent=entry.exponent,
                minus4=entry.minus4, minus2=entry.minus2, plus2=entry.plus2,
                plus4=entry.plus4)


def random_lanes(generator, limit, periodic=False):
    if periodic:
        row = [(generator.randint(-limit, limit), generator.randint(-limit, limit))
               for _ in range(LANE_LENGTH)]
        return [tuple([point] * 4) for point in row]
    return [tuple((generator.randint(-limit, limit), generator.randint(-limit, limit))
                  for _ in range(4)) for _ in range(LANE_LENGTH)]


def test_lane_windows_against_reference():
    generator = random.Random(31)
    for tie_bit in (1, 0):
        model = am.Detector()
        reference = ReferenceDetector()
        bins = [(2, -3, 1, False), (1, -3, -1, True), (2, -2, 1, False),
                (3, -2, -1, True), (1, 4, 1, False)]
        for limit, b, h, periodic in bins:
            lanes = random_lanes(generator, limit, periodic)
            exponent = generator.randint(5, 9)
            model.run_bin(lanes, exponent, b, h, tie_bit)
            reference.run_bin(lanes, exponent, b, h, tie_bit)
            assert [entry_fields(e) for e in model.entries] == reference.entries, (tie_bit, b, h)
            assert model.floor_key == reference.floor, (tie_bit, b, h)
        lane_ties = sum(1 for e in model.events if e["type"] == "lane_tie")
        list_ties = sum(1 for e in model.events if e["type"] == "list_tie")
        print(f"  tie bit {tie_bit}: 5 bins agree with the cycle reference, "
              f"{lane_ties} lane ties and {list_ties} list ties seen")


def test_zero_floor_bin_is_skipped():
    detector = am.Detector()
    detector.start_satellite()
    silent = [[(0, 0)] * 4 for _ in range(LANE_LENGTH)]
    detector.run_bin(silent, 3, 0, 1, 1)
    assert detector.floor_key == am.FLOOR_START, hex(detector.floor_key)
    noisy = [[(m % 5, 1)] * 4 for m in range(LANE_LENGTH)]
    detector.run_bin(noisy, 3, 1, 1, 1)
    assert detector.floor_key < am.FLOOR_START
    kept = detector.floor_key
    detector.run_bin(silent, 3, 2, 1, 1)
    assert detector.floor_key == kept


def test_seam_windows():
    lanes = [tuple((0, 0) for _ in range(4)) for _ in range(LANE_LENGTH)]
    peaks = {0: 9, 2: 4, 4095: 7, 4097: 8, 8192: 6, 16382: 5}
    for phase, amplitude in peaks.items():
        row = list(lanes[phase % 4096])
        row[phase // 4096] = (amplitude, 0)
        lanes[phase % 4096] = tuple(row)
    model = am.Detector()
    model.run_bin(lanes, 10, 0, 1, 1)
    reference = ReferenceDetector()
    reference.run_bin(lanes, 10, 0, 1, 1)
    assert [entry_fields(e) for e in model.entries] == reference.entries
    # expect 8192 to lose cycle m = 4096 to phase 0 in lane 3
    phases = [e.phase for e in model.entries]
    assert sorted(phases) == [0, 2, 4095, 4097, 16382], phases
    by_phase = {e.phase: e for e in model.entries}
    assert by_phase[0].minus2 == 25 and by_phase[0].plus2 == 16 and by_phase[0].minus4 == 0
    assert by_phase[16382].plus2 == 81 and by_phase[16382].plus4 == 16
    assert by_phase[4095].plus2 == 64 and by_phase[4097].minus2 == 49
    print(f"  seam and wrap peaks listed in order {phases}, 8192 lost to 0 in cycle 4096")


def make_entry(phase, power, minus4, minus2, plus2, plus4, exponent=20, b=0, hypothesis=0):
    return am.Entry(key=am.power_key(power, exponent), power=power, phase=phase, bin=b,
                    hypothesis=hypothesis, exponent=exponent, minus4=minus4,
                    minus2=minus2, plus2=plus2, plus4=plus4)


def test_resolver_rules():
    detector = am.Detector()
    detector.entries = [
        make_entry(100, 1000, 10, 50, 40, 5),
        make_entry(200, 250, 30, 1000, 20, 7),
        make_entry(0, 300, 11, 900, 900, 13),
        make_entry(1, 100, 9, 200, 50, 3),
        make_entry(198, 1000, 6, 8, 250, 30, b=1, hypothesis=1),
        make_entry(500, 60, 1, 2, 60, 70),
        make_entry(700, 61, 1, 61, 60, 70),
    ]
    detector.floor_key = am.floor_key(20 * am.POINTS, 20)
    resolved = am.resolve(detector, 4)
    summary = [(e.phase, e.power, e.minus4, e.minus2, e.plus2, e.plus4, e.bin)
               for e in resolved]
    assert summary == [
        (100, 1000, 10, 50, 40, 5, 0),
        (198, 1000, 0, 30, 250, 20, 0),
        (2, 900, 900, 300, 13, 0, 0),
        (16383, 200, 0, 9, 100, 50, 0),
        (700, 61, 1, 61, 60, 70, 0),
        (500, 60, 1, 2, 60, 70, 0),
    ], summary
    assert [e.key for e in resolved] == [am.power_key(e.power, 20) for e in resolved]
    assert [e.detected for e in resolved] == [True, True, True, False, False, False]
    moves = [(e["from"], e["to"]) for e in detector.events if e["type"] == "move"]
    merges = [(e["phase"], e["bin"]) for e in detector.events if e["type"] == "merge"]
    assert moves == [(200, 198), (0, 2), (1, 16383)], moves
    assert merges == [(198, 1)], merges
    print(f"  moves {moves}, merge {merges}, wrap to 16383, ties keep list order")


def test_result_words():
    detector = am.Detector()
    entry = make_entry(6000, 5000, 1, 100, 200, 3, exponent=24, b=-1, hypothesis=1)
    detector.entries = [entry]
    floor = am.floor_key(10 * am.POINTS, 24)
    words = am.result_words(5, detector, floor, 0x123456789ABC, 4)
    assert len(words) == 18
    assert words[0] == (1 << 62) | (5 << 58) | (1 << 54) | 0x123456789ABC
    assert words[1] == (5 << 58) | floor
    assert entry.key == 0x194E20, hex(entry.key)
    assert words[2] == 0x947FF005DC194E20, hex(words[2])
    assert words[3] == 0xD403001900641388, hex(words[3])
    for rank in range(1, 8):
        assert words[2 + 2 * rank] == (2 << 62) | (5 << 58) | (rank << 55)
        assert words[3 + 2 * rank] == (3 << 62) | (5 << 58) | (rank << 55)
    decoded = am.decode_words(words)
    assert decoded[2]["phase"] == 6000 and decoded[2]["bin"] == -1
    assert decoded[3]["power"] == 5000 and decoded[3]["exponent"] == 24
    print(f"  header {words[0]:016x}, candidate {words[2]:016x}, neighbor {words[3]:016x}")


def test_sample_and_code_words():
    word = 0x6C
    samples = am.unpack_strobe_word(word)
    assert samples[0] == (3, -3) and samples[1] == (-1, 1)
    assert samples[2:] == [(-3, -3)] * 14
    assert am.pack_strobe_word(samples) == word
    generator = random.Random(32)
    words = [generator.getrandbits(64) for _ in range(am.STROBE_WORDS)]
    assert am.words_from_capture(am.capture_from_words(words)) == words

    code = [0] * am.CODE_BITS
    code[0] = code[33] = code[4091] = 1
    writes = am.code_data_writes(code)
    assert len(writes) == 128
    assert writes[0] == 1 and writes[1] == 2 and writes[127] == 1 << 27
    assert sum(1 for value in writes if value) == 3
    print("  sample 0 at bits [3:0] with I above Q; chip 32c+i at bit i of chunk c")
