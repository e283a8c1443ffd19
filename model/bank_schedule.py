# Work bank schedule of the transform passes

POINTS = 16384
POINTS_PER_WORD = 8
WORDS = POINTS // POINTS_PER_WORD
BANKS = 8
PASSES = 7


def word_of(point):
    return point // POINTS_PER_WORD


def bank_of(word):
    return word % BANKS


def address_of(word):
    return word // BANKS


def stride(transform, p):
    return 4 ** (6 - p) if transform == "forward" else 4 ** p


def twiddle_index(transform, p, m):
    return m * 4 ** p if transform == "forward" else m * 4 ** (6 - p)


def butterflies(transform, p):
    """Return the butterflies of a pass in execution order as (points, k)."""
    s = stride(transform, p)
    result = []
    for base in range(0, POINTS, 4 * s):
        for m in range(s):
            points = (base + m, base + m + s, base + m + 2 * s, base + m + 3 * s)
            result.append((points, twiddle_index(transform, p, m)))
    return result


def group_size(s):
    if s >= 8:
        return 8
    return 4 if s == 4 else 2


def groups(transform, p):
    """Return consecutive butterfly groups of a pass with the words they touch."""
    order = butterflies(transform, p)
    size = group_size(stride(transform, p))
    result = []
    for start in range(0, len(order), size):
        members = order[start:start + size]
        words = sorted({word_of(point) for points, _ in members for point in points})
        result.append((members, words))
    return result


def accesses(transform, p, write_back=True):
    """Return the word accesses of a pass, one a cycle, as (cycle, kind, word)."""
    sequence = []
    for _, words in groups(transform, p):
        for word in words:
            sequence.append(("read", word))
        if write_back:
            for word in words:
                sequence.append(("write", word))
    return [(cycle, kind, word) for cycle, (kind, word) in enumerate(sequence)]


def pipelined_accesses(transform, p, latency, write_back=True):
    """Return reads on even cycles and writes on odd cycles, writes lagging by latency.

    A group's words are written in the order they were read, each no earlier
    than latency cycles after the last read of its group."""
    reads = []
    group_end = []
    for _, words in groups(transform, p):
        for word in words:
            reads.append(word)
        group_end.extend([len(reads) - 1] * len(words))
    result = [(2 * index, "read", word) for index, word in enumerate(reads)]
    if write_back:
        cycle = -1
        for index, word in enumerate(reads):
            earliest = 2 * group_end[index] + latency
            cycle = max(cycle + 2, earliest + ((earliest + 1) % 2))
            result.append((cycle, "write", word))
    return sorted(result)

