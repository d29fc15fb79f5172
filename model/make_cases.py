#!/usr/bin/env python3
"""Write the test cases of tests/cases/ from the reference model."""

import argparse
import sys
import time
from itertools import combinations
from pathlib import Path

import numpy as np

from weevil_model import (CODES, COLUMNS, GENERATOR_WORDS, PATTERN_WORDS, Weevil, code_config,
                          decision_word, list_length, parity, pattern_entry, pattern_word, self_test)

ROOT = Path(__file__).resolve().parent.parent
PAC_POLYNOMIAL = 0o133


# codes

def polar_row(n, i):
    return sum(1 << j for j in range(n) if j & ~i == 0)


def beta_weight(i):
    return sum(2 ** (b / 4) for b in range(i.bit_length()) if i >> b & 1)


def polar_rows(n, k):
    information = sorted(range(n), key=lambda i: (-beta_weight(i), i))[:k]
    return [polar_row(n, i) for i in sorted(information)]


def pac_rows(n, k, polynomial=PAC_POLYNOMIAL):
    # rate profile by row weight, then by polarization weight
    profile = sorted(range(n), key=lambda i: (-i.bit_count(), -beta_weight(i), i))[:k]
    taps = [i for i in range(polynomial.bit_length()) if polynomial >> polynomial.bit_length() - 1 - i & 1]
    rows = []
    for a in sorted(profile):
        row = 0
        for i in taps:
            if a + i < n:
                row ^= polar_row(n, a + i)
        rows.append(row)
    return rows


def rank(vectors):
    pivots = {}
    for vector in vectors:
        while vector:
            top = vector.bit_length() - 1
            if top not in pivots:
                pivots[top] = vector
                break
            vector ^= pivots[top]
    return len(pivots)


def random_bits(rng, count):
    value = 0
    for _ in range((count + 31) // 32):
        value = value << 32 | int(rng.randint(0, 1 << 32, dtype=np.uint64))
    return value & (1 << count) - 1


def random_rows(rng, n, k):
    while True:
        rows = [random_bits(rng, n) for _ in range(k)]
        if rank(rows) == k:
            return rows


def columns_of(rows, n):
    return [sum((row >> j & 1) << r for r, row in enumerate(rows)) for j in range(n)]


def rows_of(columns, k):
    return [sum((column >> r & 1) << j for j, column in enumerate(columns)) for r in range(k)]


class Code:

    def __init__(self, n, k, rows=None, columns=None, enable=True, name=""):
        self.n = n
        self.k = k
        self.columns = columns if columns is not None else columns_of(rows, n)
        self.enable = enable
        self.name = name

    def encode(self, message):
        return [parity(message & column) for column in self.columns]


# pattern lists

def single(position):
    return pattern_entry(position, True)


def pair(a, b):
    return pattern_entry(a, True, b, True)


def by_likelihood(sets, k):
    # a high MRB index is a less reliable position
    return sorted((s for s in sets if max(s) < k), key=lambda s: (-sum(s), -max(s), s))


def merged(orders):
    seen = set()
    result = []
    for group in zip(*orders):
        for item in group:
            if item not in seen:
                seen.add(item)
                result.append(item)
    for order in orders:
        for item in order:
            if item not in seen:
                seen.add(item)
                result.append(item)
    return result


def osd_list(dimensions, words, pair_words=None, end=True):
    """Weight 1 to 3 patterns for codes of the given dimensions, every entry valid."""
    top = max(dimensions)
    singles = list(range(top))
    pairs = merged([by_likelihood(combinations(range(top), 2), k) for k in dimensions])
    single_words = len(singles) // 16
    if pair_words is None:
        pair_words = min(len(pairs) // 16, words - single_words)
    pairs = pairs[:16 * pair_words]
    flat = [single(p) for p in singles] + [pair(a, b) for a, b in pairs]
    table = [pattern_word(flat[16 * w:16 * w + 16]) for w in range(single_words + pair_words)]

    # triples as a shared position with 16 pairs, greedy by likelihood
    triples = merged([by_likelihood(combinations(range(top), 3), k) for k in dimensions])
    used = set()
    cursor = 0
    while len(table) < words:
        while triples[cursor] in used:
            cursor += 1
        shared = max(triples[cursor])
        chosen = []
        for triple in triples[cursor:]:
            if shared in triple and triple not in used:
                chosen.append(triple)
                if len(chosen) == 16:
                    break
        used.update(chosen)
        entries = [pair(*sorted(set(triple) - {shared})) for triple in chosen]
        table.append(pattern_word(entries, shared, True))
    if end:
        table[-1] |= 1 << 7
    return table + [0] * (PATTERN_WORDS - len(table))


def random_list(rng, words, dimensions):
    def position():
        # mostly near the least reliable end of one of the codes
        if rng.rand() < 0.3:
            return int(rng.randint(64))
        return max(0, dimensions[rng.randint(len(dimensions))] - 1 - int(rng.randint(8)))

    table = []
    for w in range(words):
        entries = []
        for _ in range(16):
            a = position()
            b = a if rng.rand() < 0.1 else position()
            entries.append(pattern_entry(a, rng.rand() < 0.8, b, rng.rand() < 0.5, rng.rand() < 0.85))
        table.append(pattern_word(entries, position(), rng.rand() < 0.4, w == words - 1))
    return table + [0] * (PATTERN_WORDS - words)


# frames

def to_llrs(rng, bits, sigma, scale):
    y = 1 - 2 * np.array(bits, dtype=float) + sigma * rng.standard_normal(len(bits))
    return [int(v) for v in np.clip(np.floor(scale * y + 0.5), -128, 127)]


def header(tag, code, reserved=0):
    return reserved << 11 | code << 8 | tag


def beats_of(head, llrs):
    beats = [head]
    for start in range(0, len(llrs), 8):
        beats.append(sum((llrs[start + i] & 0xFF) << 8 * i for i in range(8)))
    return beats


class Case:

    def __init__(self, name, codes, table):
        self.name = name
        self.codes = codes
        self.table = table
        self.frames = []
        self.sent = []
        self.llrs = []
        self.tags = 0

    def generator(self):
        words = [0] * GENERATOR_WORDS
        for c, code in enumerate(self.codes):
            if code is not None:
                for j in range(code.n):
                    words[COLUMNS * c + j] = code.columns[j]
        return words

    def configs(self):
        return [code_config(64, 32, False) if code is None else code_config(code.n, code.k, code.enable)
                for code in self.codes]

    def next_tag(self):
        self.tags += 1
        return self.tags - 1 & 0xFF

    def add(self, code_number, llrs, message=None, reserved=0, beats=None):
        head = header(self.next_tag(), code_number, reserved)
        frame = beats_of(head, llrs) if beats is None else [head] + beats
        self.frames.append(frame)
        self.sent.append(message)
        self.llrs.append(llrs)

    def noisy(self, rng, code_number, sigma, scale):
        code = self.codes[code_number]
        message = random_bits(rng, code.k)
        return message, to_llrs(rng, code.encode(message), sigma, scale)

    def add_noisy(self, rng, code_number, sigma, scale, reserved=0):
        message, llrs = self.noisy(rng, code_number, sigma, scale)
        self.add(code_number, llrs, message, reserved)

    def model(self):
        return Weevil(self.generator(), self.table, self.configs())

    def decide(self):
        model = self.model()
        return [model.frame(frame) for frame in self.frames]

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        decisions = self.decide()
        beats = [(int(i == len(frame) - 1), data) for frame in self.frames for i, data in enumerate(frame)]
        skips = sum(d.skips for d in decisions)
        files = {
            "gen.hex": [f"{word:016x}" for word in self.generator()],
            "pat.hex": [f"{word:064x}" for word in self.table],
            "cfg.hex": [f"{word:08x}" for word in self.configs()],
            "frames.hex": [f"{last:x}{data:016x}" for last, data in beats],
            "expect.hex": [f"{decision_word(d):023x}" for d in decisions],
            "count.hex": [f"{len(beats):x}", f"{len(self.frames):x}", f"{list_length(self.table):x}", f"{skips:x}"],
        }
        for file_name, lines in files.items():
            text = f"// generated by model/make_cases.py, case {self.name}; do not edit\n"
            (folder / file_name).write_text(text + "".join(line + "\n" for line in lines))
        return decisions

    def summary(self, decisions):
        decoded = [i for i, d in enumerate(decisions) if d.winner is not None]
        error_free = 0
        wrong = 0
        for i in decoded:
            code = self.codes[self.frames[i][0] >> 8 & 7]
            codeword = code.encode(self.sent[i])
            error_free += all(bit == int(v < 0) for bit, v in zip(codeword, self.llrs[i]))
            wrong += decisions[i].data != self.sent[i]
        return {
            "frames": len(decisions),
            "decoded": len(decoded),
            "error-free": error_free,
            "corrected": sum(decisions[i].metric > 0 for i in decoded),
            "pattern wins": sum(decisions[i].winner >= 0 for i in decoded),
            "wrong": wrong,
            "skips": sum(d.skips for d in decisions),
            "-128": sum(llrs.count(-128) for llrs in self.llrs),
        }


# cases

def workload():
    rng = np.random.RandomState(101)
    codes = [Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)"),
             Code(64, 32, polar_rows(64, 32), name="polar (64, 32)")] + [None] * 6
    case = Case("workload", codes, osd_list([64, 32], PATTERN_WORDS, end=False))
    code = 0
    while len(case.frames) < 48:
        for _ in range(min(int(rng.randint(1, 5)), 48 - len(case.frames))):
            # clean and noisy frames, so that both order 0 and the list win
            case.add_noisy(rng, code, 0.38 if rng.rand() < 0.4 else 0.8, 48)
        code ^= 1
    return case


def random_case(name, seed, kinds):
    rng = np.random.RandomState(seed)
    codes = []
    for kind, n, k in kinds:
        if kind == "polar":
            codes.append(Code(n, k, polar_rows(n, k), name=f"polar ({n}, {k})"))
        elif kind == "pac":
            codes.append(Code(n, k, pac_rows(n, k), name=f"PAC ({n}, {k})"))
        else:
            codes.append(Code(n, k, random_rows(rng, n, k), name=f"random ({n}, {k})"))
    codes += [None] * (CODES - len(codes))
    used = [c for c, code in enumerate(codes) if code is not None]
    case = Case(name, codes, random_list(rng, 24, [codes[c].k for c in used]))
    model = case.model()
    for _ in range(24):
        # about half the frames are drawn again until a pattern of the list wins
        pattern_wanted = rng.rand() < 0.5
        for _ in range(200):
            code_number = used[rng.randint(len(used))]
            sigma = 0.35 if rng.rand() < 0.3 else rng.uniform(0.6, 0.85)
            message, llrs = case.noisy(rng, code_number, sigma, rng.uniform(16, 72))
            if not pattern_wanted or model.frame(beats_of(header(0, code_number), llrs)).winner >= 0:
                break
        reserved = random_bits(rng, 53) if rng.rand() < 0.5 else 0
        case.add(code_number, llrs, message, reserved)
    return case


def random1():
    return random_case("random1", 201, [("polar", 64, 24), ("pac", 128, 64), ("random", 64, 40),
                                        ("pac", 64, 16), ("random", 128, 64), ("polar", 128, 64)])


def random2():
    return random_case("random2", 202, [("random", 64, 8), ("polar", 64, 48), ("pac", 64, 32),
                                        ("random", 128, 64), ("polar", 64, 64), ("random", 64, 60),
                                        ("pac", 128, 64), ("polar", 64, 12)])


def dependent_code(rng, n, k):
    """A random code with repeats and sums among 16 chosen positions."""
    while True:
        columns = columns_of(random_rows(rng, n, k), n)
        group = [int(p) for p in rng.permutation(n)[:16]]
        a, b, c = columns[group[0]], columns[group[8]], columns[group[9]]
        for p in group[1:8]:
            columns[p] = a
        columns[group[10]] = a ^ b
        columns[group[11]] = b ^ c
        columns[group[12]] = a ^ b ^ c
        columns[group[13]] = a ^ c
        columns[group[14]] = b
        if rank(rows_of(columns, k)) == k:
            return Code(n, k, columns=columns, name=f"dependent ({n}, {k})"), group


def dependent():
    rng = np.random.RandomState(301)
    first, first_group = dependent_code(rng, 64, 32)
    second, second_group = dependent_code(rng, 128, 64)
    codes = [first, second] + [None] * 6
    groups = [first_group, second_group]
    case = Case("dependent", codes, osd_list([32, 64], 16, pair_words=6))
    for number in range(12):
        code_number = number % 2
        code = codes[code_number]
        group = groups[code_number]
        # repeats first, sums first, or shuffled
        style = number // 2 % 3
        if style == 0:
            top = group
        elif style == 1:
            top = group[8:] + group[:8]
        else:
            top = [group[int(i)] for i in rng.permutation(16)]
        message = random_bits(rng, code.k)
        bits = code.encode(message)
        llrs = to_llrs(rng, bits, 0.5, 20)
        llrs = [max(-60, min(60, v)) for v in llrs]
        magnitudes = sorted((int(m) for m in rng.randint(70, 128, 16)), reverse=True)
        if number % 4 == 3:
            magnitudes = [100] * 16
        # a one sent at full reliability is written as -128
        for position, magnitude in zip(top, magnitudes):
            llrs[position] = -magnitude - (magnitude == 127) if bits[position] else magnitude
        case.add(code_number, llrs, message)
    return case


def feedback():
    rng = np.random.RandomState(401)
    codes = [Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)"),
             Code(64, 32, polar_rows(64, 32), name="polar (64, 32)")] + [None] * 6
    case = Case("feedback", codes, osd_list([64, 32], 32, pair_words=14))
    model = case.model()
    for number in range(6):
        clean_code = number % 2
        noisy_code = number // 2 % 2
        while True:
            message = random_bits(rng, codes[clean_code].k)
            llrs = to_llrs(rng, codes[clean_code].encode(message), 0.4, 40)
            decision = model.frame(beats_of(header(0, clean_code), llrs))
            if decision.metric == 0:
                break
        case.add(clean_code, llrs, message)
        while True:
            message = random_bits(rng, codes[noisy_code].k)
            llrs = to_llrs(rng, codes[noisy_code].encode(message), 0.55, 40)
            decision = model.frame(beats_of(header(0, noisy_code), llrs))
            if decision.winner >= 0 and decision.bound > 0:
                break
        case.add(noisy_code, llrs, message)
    return case


def positions():
    rng = np.random.RandomState(501)
    codes = [Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)"),
             Code(64, 32, polar_rows(64, 32), name="polar (64, 32)")] + [None] * 6
    table = []
    for w in range(16):
        shared = int(rng.randint(24, 64))
        shared_valid = w % 2 == 1
        entries = []
        for e in range(16):
            a = int(rng.randint(16, 64))
            b = int(rng.randint(16, 64))
            kind = rng.randint(6)
            if kind == 0:
                entries.append(pair(a, a))
            elif kind == 1 and shared_valid:
                entries.append(single(shared))
            elif kind == 2:
                entries.append(single(a))
            elif kind == 3:
                entries.append(pattern_entry(a, False, b, True))
            else:
                entries.append(pair(a, b))
        table.append(pattern_word(entries, shared, shared_valid, w == 15))
    table[0] = pattern_word([single(40), pair(40, 40), pair(31, 40), single(63), pair(62, 63), single(31),
                             pair(30, 31), pair(29, 31), single(30), pair(32, 33), single(32), pair(5, 5),
                             single(29), pair(28, 31), pattern_entry(40, False, 40, True), pair(63, 0)])
    table += [0] * (PATTERN_WORDS - len(table))
    case = Case("positions", codes, table)
    model = case.model()
    indices, members, _ = model.patterns.candidates(64)
    wide = {int(index): any(32 <= j < 64 for j in row) for index, row in zip(indices, members)}
    for number in range(12):
        # every frame is won by the list, a k = 64 frame by a position of 32 or more
        code_number = number % 2
        while True:
            message, llrs = case.noisy(rng, code_number, 0.75, 40)
            winner = model.frame(beats_of(header(0, code_number), llrs)).winner
            if winner >= 0 and (code_number == 1 or wide[winner]):
                break
        case.add(code_number, llrs, message)
    return case


def order0_table(empty):
    entries = []
    if empty:
        entries.append(pattern_entry(17, False, 9, False))
    else:
        entries.append(pattern_entry(17, True, 9, True, valid=False))
    entries += [single(p) for p in range(31, -1, -1)] + [single(p) for p in range(63, 31, -1)]
    pairs = merged([by_likelihood(combinations(range(64), 2), k) for k in (32, 64)])
    entries += [pair(a, b) for a, b in pairs[:112 - len(entries)]]
    table = [pattern_word(entries[16 * w:16 * w + 16]) for w in range(7)]
    last = [pair(28, 29), pair(60, 61)]
    if empty:
        last.append(pattern_entry(3, False, 3, False))
    table.append(pattern_word(last, 5, False, end=True))
    return table + [0] * (PATTERN_WORDS - len(table))


def order0_case(name, empty):
    rng = np.random.RandomState(601)
    codes = [Code(64, 32, polar_rows(64, 32), name="polar (64, 32)"),
             Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)")] + [None] * 6
    case = Case(name, codes, order0_table(empty))
    for number in range(8):
        code_number = number // 2 % 2
        code = codes[code_number]
        message = random_bits(rng, code.k)
        bits = code.encode(message)
        magnitudes = rng.randint(1, 128, code.n)
        llrs = [-int(m) if bit else int(m) for bit, m in zip(bits, magnitudes)]
        if number % 2:
            # one error, in the basis or among the parity positions
            order = sorted(range(code.n), key=lambda i: (-abs(llrs[i]), i))
            position = order[code.k // 2 + 3] if number % 4 == 1 else order[-5]
            llrs[position] = -llrs[position]
        case.add(code_number, llrs, message)
    return case


def malformed():
    rng = np.random.RandomState(701)
    deficient_rows = random_rows(rng, 64, 24)
    deficient_rows[23] = deficient_rows[0] ^ deficient_rows[5]
    wide_rows = random_rows(rng, 128, 64)
    wide_rows[40] = wide_rows[3]
    codes = [Code(64, 32, polar_rows(64, 32), name="polar (64, 32)"),
             Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)"),
             Code(64, 16, random_rows(rng, 64, 16), enable=False, name="disabled (64, 16)"),
             Code(64, 24, deficient_rows, name="rank deficient (64, 24)"),
             Code(128, 64, wide_rows, name="rank deficient (128, 64)")] + [None] * 3
    table = osd_list([32], 8, pair_words=2)
    table[3] = pattern_word([single(40), pair(3, 3), single(31), pair(31, 30)] + [pair(a, 31) for a in range(12)])
    case = Case("malformed", codes, table)

    def llr_beats(count):
        return [random_bits(rng, 64) for _ in range(count)]

    def good(code_number):
        case.add_noisy(rng, code_number, 0.5, 40, random_bits(rng, 53))

    good(0)
    case.add(0, [], beats=llr_beats(7))
    good(1)
    case.add(1, [], beats=llr_beats(17))
    case.add(0, [], beats=[])
    case.add(1, [], beats=[])
    good(0)
    case.add(2, [], beats=llr_beats(8))
    case.add(2, [], beats=llr_beats(3))
    good(1)
    case.add(3, [], beats=llr_beats(8))
    case.add(2, [], beats=[])
    case.add(5, [], beats=llr_beats(8))
    good(0)
    case.add(4, [], beats=llr_beats(16))
    case.add(0, [], beats=llr_beats(1))
    case.add(1, [], beats=llr_beats(8))
    good(1)
    case.add(3, [], beats=llr_beats(9))
    case.add(0, [], beats=llr_beats(9))
    case.add(7, [], beats=[])
    case.add(0, [], beats=[])
    good(0)
    good(1)
    return case


def with_junk(rng, code):
    # rows k and above of a generator word are ignored, so fill them
    if code.k < 64:
        code.columns = [column | random_bits(rng, 64 - code.k) << code.k for column in code.columns]
        code.name += " with junk rows"
    return code


def deficient_rows(rng, n, k):
    rows = random_rows(rng, n, k)
    rows[k - 1] = rows[0] ^ rows[k // 2]
    return rows


def mixed():
    rng = np.random.RandomState(801)
    codes = [with_junk(rng, Code(64, 31, polar_rows(64, 31), name="polar (64, 31)")),
             Code(128, 64, pac_rows(128, 64), name="PAC (128, 64)"),
             with_junk(rng, Code(64, 13, random_rows(rng, 64, 13), name="random (64, 13)")),
             with_junk(rng, Code(64, 21, deficient_rows(rng, 64, 21), name="rank deficient (64, 21)")),
             Code(128, 64, polar_rows(128, 64), name="polar (128, 64)"),
             with_junk(rng, Code(64, 12, pac_rows(64, 12), name="PAC (64, 12)")),
             with_junk(rng, Code(64, 27, pac_rows(64, 27), name="PAC (64, 27)")),
             with_junk(rng, Code(64, 45, deficient_rows(rng, 64, 45), name="rank deficient (64, 45)"))]
    case = Case("mixed", codes, osd_list([31, 64, 13, 12, 27], 32, pair_words=12))

    # every run of up to four decoded and rank-deficient frames occurs, back to back
    deficient = [int(bit) for bit in "0000100110101111" * 2]
    decodable = [2, 6, 0, 5, 1, 4]
    used = 0
    for number, bit in enumerate(deficient):
        if bit:
            code_number = 3 if number % 3 else 7
        else:
            code_number = decodable[used % len(decodable)]
            used += 1
        case.add_noisy(rng, code_number, 0.4 if number % 4 == 0 else 0.85, 40)
    return case


CASES = {
    "workload": workload,
    "random1": random1,
    "random2": random2,
    "dependent": dependent,
    "feedback": feedback,
    "positions": positions,
    "order0": lambda: order0_case("order0", True),
    "order0_plain": lambda: order0_case("order0_plain", False),
    "malformed": malformed,
    "mixed": mixed,
}


def main():
    parser = argparse.ArgumentParser(description="write the test cases from the reference model")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="folder of the cases")
    parser.add_argument("--only", nargs="*", choices=sorted(CASES), help="write these cases only")
    parser.add_argument("--summary", action="store_true", help="print per-case figures")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        figures = self_test()
    except AssertionError as error:
        print(f"self-test failed, no case written: {error}")
        return 1
    print("self-test passed: {} frames compared, {} won by a pattern, {} rank deficient".format(*figures))

    for name in arguments.only or CASES:
        case = CASES[name]()
        decisions = case.write(arguments.out / name)
        line = f"{name}: {len(decisions)} frames"
        if arguments.summary:
            line += ", " + ", ".join(f"{key} {value}" for key, value in case.summary(decisions).items())
            line += "\n    codes: " + ", ".join(f"{c} {code.name}" for c, code in enumerate(case.codes) if code)
        print(line)
    print(f"done in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
