# Bank schedule checks

from collections import Counter

import bank_schedule as bs

TRANSFORMS = ("forward", "inverse")
PIPELINE_LATENCY = 12


def write_back(transform, p):
    return not (transform == "inverse" and p == bs.PASSES - 1)


def test_butterfly_points():
    for transform in TRANSFORMS:
        for p in range(bs.PASSES):
            s = bs.stride(transform, p)
            order = bs.butterflies(transform, p)
            assert len(order) == 4096, (transform, p, len(order))

            # check each butterfly against the block base and offset
            index = 0
            for base in range(0, bs.POINTS, 4 * s):
                for m in range(s):
                    points, k = order[index]
                    assert points == tuple(base + m + j * s for j in range(4)), \
                        (transform, p, base, m, points)
                    expected_k = m * 4 ** p if transform == "forward" else m * 4 ** (6 - p)
                    assert k == expected_k and 0 <= k < 4096, (transform, p, m, k)
                    index += 1

            # check every point is touched once
            touched = Counter(point for points, _ in order for point in points)
            assert len(touched) == bs.POINTS and set(touched.values()) == {1}, (transform, p)
        print(f"  {transform}: butterfly points and twiddle indexes match for 7 passes")


def test_groups_cover_words():
    for transform in TRANSFORMS:
        for p in range(bs.PASSES):
            s = bs.stride(transform, p)
            grouped = bs.groups(transform, p)
            size = bs.group_size(s)
            expected_words = {8: 4, 4: 2, 2: 1}[size]
            flat = [member for members, _ in grouped for member in members]
            assert flat == bs.butterflies(transform, p), (transform, p)
            for members, words in grouped:
                assert len(members) == size, (transform, p, len(members))
                assert len(words) == expected_words, (transform, p, words)
                points = sorted(point for points, _ in members for point in points)
                word_points = sorted(point for word in words
                                     for point in range(8 * word, 8 * word + 8))
                assert points == word_points, (transform, p, words)
            print(f"  {transform} pass {p}: stride {s}, {len(grouped)} groups of "
                  f"{size} butterflies on {expected_words} words")


def check_schedule(transform, p, schedule, pipelined):
    cycles = Counter(cycle for cycle, _, _ in schedule)
    assert max(cycles.values()) == 1, (transform, p, "two accesses in one cycle")
    banks = Counter((cycle, bs.bank_of(word)) for cycle, _, word in schedule)
    assert max(banks.values()) == 1, (transform, p, "bank accessed twice in a cycle")

    # check each word is read once and written once
    reads = {word: cycle for cycle, kind, word in schedule if kind == "read"}
    writes = {word: cycle for cycle, kind, word in schedule if kind == "write"}
    assert len([1 for _, kind, _ in schedule if kind == "read"]) == bs.WORDS
    assert sorted(reads) == list(range(bs.WORDS)), (transform, p)
    if write_back(transform, p):
        assert len([1 for _, kind, _ in schedule if kind == "write"]) == bs.WORDS
        assert sorted(writes) == list(range(bs.WORDS)), (transform, p)
    else:
        assert not writes, (transform, p, "last inverse pass writes back")

    # check a group is written only after all its reads
    for _, words in bs.groups(transform, p):
        last_read = max(reads[word] for word in words)
        for word in words:
            if writes:
                assert writes[word] > last_read, (transform, p, word)
                if pipelined:
                    assert writes[word] >= last_read + PIPELINE_LATENCY, (transform, p, word)

    # check reads and writes alternate
    if pipelined:
        assert all(cycle % 2 == 0 for cycle, kind, _ in schedule if kind == "read")
        assert all(cycle % 2 == 1 for cycle, kind, _ in schedule if kind == "write")
    return max(cycles) + 1


def test_sequential_schedule():
    for transform in TRANSFORMS:
        for p in range(bs.PASSES):
            schedule = bs.accesses(transform, p, write_back(transform, p))
            length = check_schedule(transform, p, schedule, pipelined=False)
            expected = 4096 if write_back(transform, p) else 2048
            assert length == expected, (transform, p, length)
            print(f"  {transform} pass {p}: {length} cycles, one word a cycle, no bank twice")


def test_pipelined_schedule():
    for transform in TRANSFORMS:
        for p in range(bs.PASSES):
            schedule = bs.pipelined_accesses(transform, p, PIPELINE_LATENCY,
                                             write_back(transform, p))
            length = check_schedule(transform, p, schedule, pipelined=True)
            read_banks = [bs.bank_of(word) for _, kind, word in schedule if kind == "read"]
            print(f"  {transform} pass {p}: {length} cycles with write latency "
                  f"{PIPELINE_LATENCY}, banks of the first reads {read_banks[:8]}")
