#!/usr/bin/env python3
"""Bit-exact reference model of the Weevil-OSD decoder.

The model has no lanes and no pipeline, because no decision depends on
them. Every pattern is evaluated, since a skip by bound never changes a
decision.
"""

import argparse
import sys
from collections import namedtuple
from pathlib import Path

import numpy as np

CODES = 8
COLUMNS = 128
GENERATOR_WORDS = CODES * COLUMNS
PATTERN_WORDS = 512
ENTRIES = 16

FRAMING = 1
DISABLED = 2
RANK_DEFICIENT = 4
SKIPPED = 8

Decision = namedtuple("Decision", "tag status metric data skips winner bound")


def parity(value):
    return value.bit_count() & 1


def code_config(n, k, enable=True):
    return int(enable) | int(n == 128) << 1 | k << 8


def parse_config(word):
    return bool(word & 1), 128 if word & 2 else 64, word >> 8 & 0x7F


def pattern_entry(a=0, a_valid=False, b=0, b_valid=False, valid=True):
    return a | int(a_valid) << 6 | b << 7 | int(b_valid) << 13 | int(valid) << 14


def pattern_word(entries, shared=0, shared_valid=False, end=False):
    word = shared | int(shared_valid) << 6 | int(end) << 7
    for e, entry in enumerate(entries):
        word |= entry << 16 + 15 * e
    return word


def list_length(words):
    for w, word in enumerate(words):
        if word >> 7 & 1:
            return w + 1
    return PATTERN_WORDS


class PatternList:

    def __init__(self, words):
        self.words = list(words)
        self.length = list_length(self.words)
        self.cache = {}

    def candidates(self, k):
        """Pattern indices, members (k marks an unused member) and skips."""
        if k in self.cache:
            return self.cache[k]
        indices = []
        members = []
        skips = 0
        for w in range(self.length):
            word = self.words[w]
            shared = [word & 63] if word >> 6 & 1 else []
            for e in range(ENTRIES):
                entry = word >> 16 + 15 * e & 0x7FFF
                if not entry >> 14 & 1:
                    continue
                positions = list(shared)
                if entry >> 6 & 1:
                    positions.append(entry & 63)
                if entry >> 13 & 1:
                    positions.append(entry >> 7 & 63)
                if max(positions, default=0) >= k or len(set(positions)) < len(positions):
                    skips += 1
                    continue
                indices.append(16 * w + e)
                members.append(positions + [k] * (3 - len(positions)))
        result = (np.array(indices, dtype=np.int64),
                  np.array(members, dtype=np.int64).reshape(-1, 3),
                  skips)
        self.cache[k] = result
        return result


def ranking(llrs):
    reliability = [min(abs(value), 127) for value in llrs]
    hard = [int(value < 0) for value in llrs]
    order = sorted(range(len(llrs)), key=lambda i: (-reliability[i], i))
    return order, reliability, hard


def reduce(vector, pivots):
    combination = 0
    while vector:
        top = vector.bit_length() - 1
        if top not in pivots:
            break
        pivot_vector, pivot_combination = pivots[top]
        vector ^= pivot_vector
        combination ^= pivot_combination
    return vector, combination


def most_reliable_basis(columns, order, k):
    """Basis and parity positions, parity columns in MRB coordinates.

    Each pivot is kept as a reduced vector with the set of MRB indices
    whose columns sum to it, so a parity column reduces to its column of
    P = G_B^-1 G_P directly.
    """
    pivots = {}
    basis = []
    parity_positions = []
    coordinates = {}
    for position in order:
        if len(basis) == k:
            parity_positions.append(position)
            continue
        vector, combination = reduce(columns[position], pivots)
        if vector:
            pivots[vector.bit_length() - 1] = (vector, combination | 1 << len(basis))
            basis.append(position)
        else:
            parity_positions.append(position)
            coordinates[position] = combination
    if len(basis) < k:
        return None

    for position in parity_positions:
        if position not in coordinates:
            vector, coordinates[position] = reduce(columns[position], pivots)
            assert vector == 0
    return basis, parity_positions, [coordinates[p] for p in parity_positions], pivots


def recover_message(pivots, codeword_basis):
    """Solve u G_B = c_B one pivot at a time, lowest pivot first."""
    message = 0
    for pivot in sorted(pivots):
        vector, combination = pivots[pivot]
        bit = parity(codeword_basis & combination) ^ parity(message & vector)
        message |= bit << pivot
    return message


def decode(columns, k, llrs, patterns):
    """Decision fields of one frame of a decoded code: (status, metric, data, skips, winner, bound)."""
    order, reliability, hard = ranking(llrs)
    found = most_reliable_basis(columns, order, k)
    if found is None:
        return RANK_DEFICIENT, 0, 0, 0, None, 0
    basis, parity_positions, coordinates, pivots = found

    m = len(parity_positions)
    shifts = np.arange(k, dtype=np.uint64)[:, None]
    rows = np.zeros((k + 1, m), dtype=np.uint8)
    if m:
        packed = np.array(coordinates, dtype=np.uint64)[None, :]
        rows[:k] = (packed >> shifts & np.uint64(1)).astype(np.uint8)

    hard_basis = sum(hard[p] << j for j, p in enumerate(basis))
    base = np.array([hard[p] ^ parity(c & hard_basis) for p, c in zip(parity_positions, coordinates)],
                    dtype=np.uint8)
    weight_parity = np.array([reliability[p] for p in parity_positions], dtype=np.int64)
    weight_basis = np.array([reliability[p] for p in basis] + [0], dtype=np.int64)

    winner = -1
    members = []
    metric = int(base.astype(np.int64) @ weight_parity)
    indices, sets, skips = patterns.candidates(k)
    if len(indices):
        discrepancy = base ^ rows[sets[:, 0]] ^ rows[sets[:, 1]] ^ rows[sets[:, 2]]
        metrics = discrepancy.astype(np.int64) @ weight_parity + weight_basis[sets].sum(axis=1)
        best = int(np.argmin(metrics))
        if metrics[best] < metric:
            winner = int(indices[best])
            metric = int(metrics[best])
            members = [int(j) for j in sets[best] if j < k]

    flip = sum(1 << j for j in members)
    bound = sum(reliability[basis[j]] for j in members)
    data = recover_message(pivots, hard_basis ^ flip)
    status = SKIPPED if skips else 0
    return status, metric, data, skips, winner, bound


def signed_llrs(beats, n):
    llrs = []
    for beat in beats:
        for i in range(8):
            byte = beat >> 8 * i & 0xFF
            llrs.append(byte - 256 if byte & 0x80 else byte)
    return llrs[:n]


def split_frames(beats):
    """Frames as lists of 64-bit beats, from (last, data) pairs."""
    frames = []
    current = []
    for last, data in beats:
        current.append(data)
        if last:
            frames.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a frame")
    return frames


class Weevil:

    def __init__(self, generator_words, pattern_words, configs):
        assert len(generator_words) == GENERATOR_WORDS
        assert len(pattern_words) == PATTERN_WORDS
        assert len(configs) == CODES
        self.generator = list(generator_words)
        self.patterns = PatternList(pattern_words)
        self.configs = list(configs)

    def columns(self, code, n, k):
        mask = (1 << k) - 1
        return [self.generator[COLUMNS * code + j] & mask for j in range(n)]

    def frame(self, beats):
        header = beats[0]
        tag = header & 0xFF
        code = header >> 8 & 7
        enable, n, k = parse_config(self.configs[code])
        if not enable:
            return Decision(tag, DISABLED, 0, 0, 0, None, 0)
        if len(beats) - 1 != n // 8:
            return Decision(tag, FRAMING, 0, 0, 0, None, 0)
        llrs = signed_llrs(beats[1:], n)
        return Decision(tag, *decode(self.columns(code, n, k), k, llrs, self.patterns))

    def run(self, beats):
        return [self.frame(frame) for frame in split_frames(beats)]


def decision_word(decision):
    return decision.status << 88 | decision.tag << 80 | decision.metric << 64 | decision.data


# registers by revision

REVISIONS = ("A0", "B0", "B1", "B2")
SKIPS_LIMIT = 0xFFFF_FFFF
SKIPS_ACCESSES = (None, "read", "write", "abandoned_read", "error_read")


def metal_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    return int(revision == "B2")


def identity(lanes, revision):
    return 0x5745 << 16 | metal_revision(revision) << 8 | lanes


class SkipsCounter:
    """The SKIPS counter of one revision, stepped once per core cycle. The fast grade is B1."""

    def __init__(self, revision):
        metal_revision(revision)
        self.revision = revision
        self.count = 0

    def step(self, skips, access=None):
        """Count one core cycle with its skips and access, and return the value read or None."""
        if access not in SKIPS_ACCESSES:
            raise ValueError(f"unknown access {access!r}")
        before = self.count
        if self.revision == "B2":
            restart = access in ("read", "write", "abandoned_read")
            self.count = min((0 if restart else before) + skips, SKIPS_LIMIT)
        elif access == "write":
            self.count = 0
        else:
            self.count = min(before + skips, SKIPS_LIMIT)
        return before if access == "read" else None


# case files

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def check_case(folder):
    folder = Path(folder)
    model = Weevil(read_hex(folder / "gen.hex"), read_hex(folder / "pat.hex"), read_hex(folder / "cfg.hex"))
    beats = [(word >> 64, word & (1 << 64) - 1) for word in read_hex(folder / "frames.hex")]
    expected = read_hex(folder / "expect.hex")
    counts = read_hex(folder / "count.hex")
    decisions = model.run(beats)
    failures = 0
    if len(decisions) != len(expected):
        print(f"{folder.name}: {len(decisions)} frames, expect.hex has {len(expected)}")
        return 1
    for number, (decision, word) in enumerate(zip(decisions, expected)):
        if decision_word(decision) != word:
            failures += 1
            print(f"{folder.name}: frame {number} gives {decision_word(decision):023x}, expected {word:023x}")
    skips = sum(decision.skips for decision in decisions)
    actual_counts = [len(beats), len(decisions), model.patterns.length, skips]
    if counts != actual_counts:
        failures += 1
        print(f"{folder.name}: counts {actual_counts}, count.hex has {counts}")
    print(f"{folder.name}: {len(decisions)} frames, {failures} mismatches")
    return failures


# self-test

def brute_force(columns, k, llrs, pattern_words):
    """Winner (metric, index, message) and skips, by enumerating every information word.

    Shares no code with the decoder: the basis comes from the span of the
    columns taken so far, and each candidate is the codeword that differs
    from the hard decisions on the basis exactly in its set.
    """
    n = len(llrs)
    values = np.array(llrs, dtype=np.int64)
    reliability = np.minimum(np.abs(values), 127)
    hard = (values < 0).astype(np.int64)
    order = np.lexsort((np.arange(n), -reliability))

    span = {0}
    basis = []
    for position in order:
        column = columns[position]
        if column in span:
            continue
        span |= {x ^ column for x in span}
        basis.append(int(position))
        if len(basis) == k:
            break
    if len(basis) < k:
        return None

    matrix = np.array([[columns[j] >> r & 1 for j in range(n)] for r in range(k)], dtype=np.int64)
    messages = np.arange(1 << k, dtype=np.int64)
    codewords = (messages[:, None] >> np.arange(k)) & 1
    errors = codewords @ matrix % 2 ^ hard
    distances = errors @ reliability
    keys = errors[:, basis] @ (1 << np.arange(k, dtype=np.int64))
    lookup = {int(key): row for row, key in enumerate(keys)}
    assert len(lookup) == 1 << k

    candidates = [(-1, 0)]
    skips = 0
    for w in range(PATTERN_WORDS):
        word = pattern_words[w]
        header = word & 0xFFFF
        for e in range(ENTRIES):
            entry = word >> 16 + 15 * e & 0x7FFF
            if entry & 0x4000 == 0:
                continue
            fields = [(header & 0x7F), (entry & 0x7F), (entry >> 7 & 0x7F)]
            chosen = [field & 63 for field in fields if field & 64]
            if any(j >= k for j in chosen) or len(chosen) != len(set(chosen)):
                skips += 1
            else:
                candidates.append((16 * w + e, sum(1 << j for j in chosen)))
        if header & 0x80:
            break

    metric, index, row = min((int(distances[lookup[mask]]), index, lookup[mask]) for index, mask in candidates)
    return metric, index, row, skips


def random_generator(rng, n, k, repeats=0):
    columns = [int.from_bytes(rng.bytes(8), "little") & (1 << k) - 1 for _ in range(n)]
    for _ in range(repeats):
        target, source = rng.choice(n, 2, replace=False)
        if rng.random() < 0.5:
            columns[target] = columns[source]
        else:
            columns[target] = columns[source] ^ columns[int(rng.integers(n))]
    return columns


def random_list(rng, words, k_limit):
    table = []
    for w in range(words):
        entries = []
        for _ in range(ENTRIES):
            entries.append(pattern_entry(int(rng.integers(k_limit)), rng.random() < 0.7,
                                         int(rng.integers(k_limit)), rng.random() < 0.5,
                                         rng.random() < 0.8))
        table.append(pattern_word(entries, int(rng.integers(k_limit)), rng.random() < 0.5,
                                  w == words - 1))
    return table + [0] * (PATTERN_WORDS - words)


def random_llrs(rng, n, codeword_columns, k):
    style = rng.integers(3)
    if style == 0:
        return [int(v) for v in rng.integers(-3, 4, n)]
    if style == 1:
        return [int(v) for v in rng.choice([-128, -127, 127, 126, -1, 0, 1], n)]
    message = int.from_bytes(rng.bytes(8), "little") & (1 << k) - 1
    bits = [parity(message & column) for column in codeword_columns]
    y = 1 - 2 * np.array(bits) + rng.normal(0, rng.uniform(0.3, 0.9), n)
    return [int(v) for v in np.clip(np.floor(rng.uniform(10, 80) * y + 0.5), -128, 127)]


# name, revision, cycles as (skips, access), values returned, count after
SKIPS_CASES = [
    ("B1 read", "B1", [(3, None), (2, "read"), (1, None)], [None, 3, None], 6),
    ("B2 read", "B2", [(3, None), (2, "read"), (1, None)], [None, 3, None], 3),
    ("B1 write", "B1", [(3, None), (2, "write"), (1, None)], [None, None, None], 1),
    ("B2 write", "B2", [(3, None), (2, "write"), (1, None)], [None, None, None], 3),
    ("B1 abandoned read", "B1", [(3, None), (2, "abandoned_read"), (1, None)], [None, None, None], 6),
    ("B2 abandoned read", "B2", [(3, None), (2, "abandoned_read"), (1, None)], [None, None, None], 3),
    ("B1 read with ERROR", "B1", [(3, None), (0, "error_read"), (1, None)], [None, None, None], 4),
    ("B2 read with ERROR", "B2", [(3, None), (0, "error_read"), (1, None)], [None, None, None], 4),
    ("B1 saturated read", "B1", [(SKIPS_LIMIT - 1, None), (4, None), (1, "read")],
     [None, None, SKIPS_LIMIT], SKIPS_LIMIT),
    ("B2 saturated read", "B2", [(SKIPS_LIMIT - 1, None), (4, None), (1, "read")],
     [None, None, SKIPS_LIMIT], 1),
    ("A0 write", "A0", [(3, None), (2, "write")], [None, None], 0),
    ("B0 read", "B0", [(3, None), (2, "read")], [None, 3], 5),
]

# lanes, revision, ID
IDENTITY_CASES = [
    (8, "A0", 0x5745_0008),
    (8, "B0", 0x5745_0008),
    (8, "B1", 0x5745_0008),
    (8, "B2", 0x5745_0108),
    (16, "B2", 0x5745_0110),
]


def check_registers(rng, cycles=2000):
    for name, revision, steps, returned, count in SKIPS_CASES:
        counter = SkipsCounter(revision)
        got = [counter.step(skips, access) for skips, access in steps]
        assert (got, counter.count) == (returned, count), \
            f"{name}: returned {got} and kept {counter.count}, expected {returned} and {count}"

    for lanes, revision, word in IDENTITY_CASES:
        assert identity(lanes, revision) == word, \
            f"ID of {revision} at {lanes} lanes: {identity(lanes, revision):#010x}, expected {word:#010x}"

    # sampling by reads alone keeps every skip in B2
    skips = [int(count) for count in rng.integers(0, 5, cycles)]
    reads = rng.random(cycles) < 0.05
    reads[-4:] = False
    counter = SkipsCounter("B2")
    sampled = sum(counter.step(count, "read" if read else None) or 0 for count, read in zip(skips, reads))
    assert sampled + counter.count == sum(skips), \
        f"B2 reads: {sampled} sampled and {counter.count} kept of {sum(skips)} skips"

    # read then write loses the skips from the read's cycle to the write's in B1
    counter = SkipsCounter("B1")
    sampled = 0
    lost = 0
    pending = None
    for cycle, (count, read) in enumerate(zip(skips, reads)):
        if pending is not None and cycle == pending + 3:
            counter.step(count, "write")
            lost += sum(skips[pending:cycle + 1])
            pending = None
        elif pending is None and read:
            sampled += counter.step(count, "read")
            pending = cycle
        else:
            counter.step(count)
    assert sampled + counter.count + lost == sum(skips), \
        f"B1 read and write: {sampled} sampled, {counter.count} kept and {lost} lost of {sum(skips)} skips"


def self_test(frames=400, seed=7):
    rng = np.random.default_rng(seed)
    compared = 0
    pattern_wins = 0
    rank_deficient = 0

    # small codes against enumeration
    for number in range(frames):
        k = int(rng.integers(1, 13))
        columns = random_generator(rng, 64, k, repeats=int(rng.integers(0, 40)))
        words = random_list(rng, int(rng.integers(1, 6)), 16)
        llrs = random_llrs(rng, 64, columns, k)
        status, metric, data, skips, winner, bound = decode(columns, k, llrs, PatternList(words))
        expected = brute_force(columns, k, llrs, words)
        if expected is None:
            assert status == RANK_DEFICIENT, f"frame {number}: rank deficient missed"
            rank_deficient += 1
            continue
        assert status != RANK_DEFICIENT, f"frame {number}: false rank deficiency"
        got = (metric, winner, data, skips)
        assert got == expected, f"frame {number} (k {k}): decoder {got}, enumeration {expected}"
        compared += 1
        pattern_wins += winner >= 0

    # large codes against re-encoding
    for number in range(frames // 4):
        n = 128 if number % 3 == 0 else 64
        k = 64 if n == 128 else int(rng.integers(13, 65))
        columns = random_generator(rng, n, k, repeats=int(rng.integers(0, 20)))
        words = random_list(rng, int(rng.integers(1, 40)), 64)
        llrs = random_llrs(rng, n, columns, k)
        status, metric, data, skips, winner, bound = decode(columns, k, llrs, PatternList(words))
        if status == RANK_DEFICIENT:
            rank_deficient += 1
            continue
        assert data < 1 << k
        codeword = [parity(data & column) for column in columns]
        distance = sum(min(abs(v), 127) for v, bit in zip(llrs, codeword) if bit != int(v < 0))
        assert distance == metric, f"large frame {number}: metric {metric}, re-encoded distance {distance}"
        assert bound <= metric
        compared += 1
        pattern_wins += winner >= 0

    # framing and status
    configs = [code_config(64, 8, True), code_config(64, 8, False), code_config(128, 64, True),
               code_config(64, 16, True)] + [0] * 4
    generator = [0] * GENERATOR_WORDS
    for j in range(64):
        generator[j] = 1 << j % 8
        generator[3 * COLUMNS + j] = 1 << j % 8
    for j in range(128):
        generator[2 * COLUMNS + j] = 1 << j % 64
    model = Weevil(generator, [0] * PATTERN_WORDS, configs)
    beats = [(0, 0x011), *[(0, 0)] * 7, (1, 0),
             (1, 0x012),
             (0, 0x013), *[(0, 0)] * 8, (1, 0),
             (1, 0x114),
             (0, 0x115), (1, 0),
             (0, 0x316), *[(0, 0)] * 7, (1, 0),
             (0, 0x217), *[(0, 0x80808080_80808080)] * 15, (1, 0x80808080_80808080),
             (1, 0x518)]
    statuses = [(d.tag, d.status, d.metric) for d in model.run(beats)]
    assert statuses == [(0x11, 0, 0), (0x12, FRAMING, 0), (0x13, FRAMING, 0), (0x14, DISABLED, 0),
                        (0x15, DISABLED, 0), (0x16, RANK_DEFICIENT, 0), (0x17, 0, 0), (0x18, DISABLED, 0)], statuses

    check_registers(rng)
    return compared, pattern_wins, rank_deficient


def main():
    parser = argparse.ArgumentParser(description="Weevil-OSD reference model")
    parser.add_argument("--self-test", action="store_true",
                        help="check the decoder against enumeration and the registers by revision")
    parser.add_argument("cases", nargs="*", help="case folders whose expect.hex and count.hex are checked")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.cases:
        parser.error("give --self-test or case folders")

    failures = 0
    if arguments.self_test:
        try:
            figures = self_test()
        except AssertionError as error:
            print(f"self-test failed: {error}")
            return 1
        print("self-test passed: {} frames compared, {} won by a pattern, {} rank deficient".format(*figures))
        print(f"registers passed: {len(SKIPS_CASES)} SKIPS cases, {len(IDENTITY_CASES)} ID cases, "
              "sampling by reads in B2 and by read and write in B1")
    for folder in arguments.cases:
        failures += check_case(folder)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
