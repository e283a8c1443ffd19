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
        windows = [powers[(lane - 1) % 4][-4:] + powers[lane] + powers[(lane + 1) % 4][:8]
                   for lane in range(4)]
        pending = [None] * 4
        for m in range(4, 4100 + 4):
            # serve the oldest pending maximum, the lowest lane first among equals
            waiting = [(-item["age"], lane) for lane, item in enumerate(pending) if item]
            if waiting:
                _, lane = min(waiting)
                self.insert(pending[lane], tie_bit)
                pending[lane] = None
            for item in pending:
                if item:
                    item["age"] += 1
            if m >= 4100:
                continue

            # offer each lane's window maximum
            for lane in range(4):
                window = windows[lane]
                center = window[m + 4]
                if not all(center > window[m + 4 - d] and center >= window[m + 4 + d]
                           for d in range(1, 5)):
                    continue
                assert pending[lane] is None, "a pending maximum was overwritten"
                phase = (4096 * lane + m) % 16384
                pending[lane] = dict(age=0, entry=dict(
                    key=reference_key(center, exponent), phase=phase, power=center, bin=b,
                    hypothesis=int(h == -1), exponent=exponent,
                    minus2=window[m + 2], plus2=window[m + 6]))
        assert not any(pending)

    def insert(self, item, tie_bit):
        entry = item["entry"]
        for index, listed in enumerate(self.entries):
            if (entry["key"], tie_bit, 16383 - entry["phase"]) > \
                    (listed["key"], 0, 16383 - listed["phase"]):
                self.entries.insert(index, entry)
                break
        else:
            self.entries.append(entry)
        del self.entries[8:]


def entry_fields(entry):
    return dict(key=entry.key, phase=entry.phase, power=entry.power, bin=entry.bin,
                hypothesis=entry.hypothesis, exponent=entry.exponent,
                minus2=entry.minus2, plus2=entry.plus2)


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

    # expect 2, 4095 and 16382 inside stronger windows, and 0 beside 8192 in cycle m = 4096
    phases = [e.phase for e in model.entries]
    assert sorted(phases) == [0, 4097, 8192], phases
    by_phase = {e.phase: e for e in model.entries}
    assert by_phase[0].minus2 == 25 and by_phase[0].plus2 == 16
    assert by_phase[4097].minus2 == 49 and by_phase[4097].plus2 == 0
    assert by_phase[8192].minus2 == 0 and by_phase[8192].power == 36
    print(f"  seam and wrap peaks listed in order {phases}")


def test_same_cycle_maxima_all_listed():
    lanes = [tuple((0, 0) for _ in range(4)) for _ in range(LANE_LENGTH)]
    rows = {100: [(20, 0), (12, 0), (3, 0), (2, 0)],
            105: [(2, 0), (11, 0), (13, 0), (4, 0)],
            110: [(19, 0), (10, 0), (14, 0), (9, 0)]}
    for m, row in rows.items():
        lanes[m] = tuple(row)
    model = am.Detector()
    model.run_bin(lanes, 10, 0, 1, 1)
    reference = ReferenceDetector()
    reference.run_bin(lanes, 10, 0, 1, 1)
    assert [entry_fields(e) for e in model.entries] == reference.entries
    listed = sorted(e.phase for e in model.entries)
    assert len(listed) == 8 and {100, 4196, 110, 8302, 12398} <= set(listed), listed
    print(f"  four lanes peaking in one cycle are all offered; listed {listed}")


def make_entry(phase, power, minus2, plus2, exponent=20, b=0, hypothesis=0):
    return am.Entry(key=am.power_key(power, exponent), power=power, phase=phase, bin=b,
                    hypothesis=hypothesis, exponent=exponent, minus2=minus2, plus2=plus2)


def test_resolver_rules():
    detector = am.Detector()
    detector.entries = [
        make_entry(100, 1000, 50, 40),
        make_entry(200, 250, 30, 20),
        make_entry(0, 400, 200, 100),
        make_entry(16383, 100, 9, 50),
        make_entry(100, 1000, 8, 250, b=1, hypothesis=1),
        make_entry(500, 60, 2, 60),
        make_entry(700, 61, 61, 60),
    ]
    detector.floor_key = am.floor_key(20 * am.POINTS, 20)
    resolved = am.resolve(detector, 4)
    summary = [(e.phase, e.power, e.minus2, e.plus2, e.bin) for e in resolved]
    assert summary == [
        (100, 1000, 50, 40, 0),
        (0, 400, 200, 100, 0),
        (200, 250, 30, 20, 0),
        (16383, 100, 9, 50, 0),
        (700, 61, 61, 60, 0),
        (500, 60, 2, 60, 0),
    ], summary
    assert [e.detected for e in resolved] == [True, True, False, False, False, False]
    merges = [(e["phase"], e["bin"]) for e in detector.events if e["type"] == "merge"]
    assert merges == [(100, 1)], merges
    print(f"  re-sorted by key, merge {merges}, equal keys keep list order")


def test_result_words():
    detector = am.Detector()
    entry = make_entry(6000, 5000, 100, 200, exponent=24, b=-1, hypothesis=1)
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
