#!/usr/bin/env python3
"""Bit-exact reference model of the Grus-FME matching engine."""

import argparse
import sys

FP32_INF = 0x7F800000
BF16_INF = 0x7F80
DIMS = 128
BEATS = 32
SEGMENTS = 4
MAX_COUNT = 256
MAX_INDEX = 511


# Exact rounding of a non-negative value n * 2^e

def _round_significand(n, e, bits):
    """Round n * 2^e to a significand of the given width, to nearest even.

    Returns (m, x) with value m * 2^x and 2^(bits-1) <= m < 2^bits, or
    (0, 0) for zero.
    """
    if n == 0:
        return 0, 0
    shift = n.bit_length() - bits
    if shift <= 0:
        return n << -shift, e + shift
    m = n >> shift
    rest = n & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (m & 1)):
        m += 1
        if m == 1 << bits:
            m >>= 1
            shift += 1
    return m, e + shift


def fp32_from_exact(n, e):
    """FP32 pattern of n * 2^e: nearest even, flush to zero, +Inf on overflow."""
    m, x = _round_significand(n, e, 24)
    if m == 0:
        return 0
    biased = x + 23 + 127
    if biased >= 255:
        return FP32_INF
    if biased <= 0:
        return 0
    return (biased << 23) | (m & 0x7FFFFF)


def fp32_exact(bits):
    """(n, e) with value n * 2^e of a non-negative finite FP32 pattern."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return 0, 0
    return (1 << 23) | fraction, exponent - 127 - 23


def fp32_add(a, b):
    """Sum of two non-negative FP32 patterns as the engine computes it."""
    if a >= FP32_INF or b >= FP32_INF:
        return FP32_INF
    na, ea = fp32_exact(a)
    nb, eb = fp32_exact(b)
    if na == 0:
        return fp32_from_exact(nb, eb)
    if nb == 0:
        return fp32_from_exact(na, ea)
    low = min(ea, eb)
    return fp32_from_exact((na << (ea - low)) + (nb << (eb - low)), low)


def fp32_to_float(bits):
    sign = -1.0 if bits >> 31 else 1.0
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 255:
        return sign * float("inf") if fraction == 0 else float("nan")
    if exponent == 0:
        return sign * fraction * 2.0 ** -149
    return sign * (1 + fraction / 2.0 ** 23) * 2.0 ** (exponent - 127)


# BF16 values

def bf16_special(bits):
    return (bits >> 7) & 0xFF == 0xFF


def bf16_exact(bits):
    """(sign, n, e) with value (-1)^sign * n * 2^e; subnormals read as zero."""
    sign = bits >> 15 & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return sign, 0, 0
    return sign, 0x80 | fraction, exponent - 127 - 7


def bf16_from_float(value):
    """Nearest-even BF16 pattern of a Python float (for building test data)."""
    if value != value:
        return 0x7FC0
    sign = 0x8000 if value < 0 or (value == 0 and str(value).startswith("-")) else 0
    magnitude = abs(value)
    if magnitude == float("inf"):
        return sign | BF16_INF
    if magnitude == 0:
        return sign
    mantissa, exponent = _float_exact(magnitude)
    m, x = _round_significand(mantissa, exponent, 8)
    biased = x + 7 + 127
    if biased >= 255:
        return sign | BF16_INF
    if biased <= 0:
        return sign
    return sign | (biased << 7) | (m & 0x7F)


def _float_exact(value):
    numerator, denominator = value.as_integer_ratio()
    return numerator, -(denominator.bit_length() - 1)


def bf16_to_float(bits):
    return fp32_to_float(bits << 16)


def bf16_difference(q, c):
    """|q - c| rounded to BF16 as (n, e), or None when infinite."""
    sq, nq, eq = bf16_exact(q)
    sc, nc, ec = bf16_exact(c)
    if nq == 0:
        eq = ec
    if nc == 0:
        ec = eq
    low = min(eq, ec)
    vq = (nq << (eq - low)) * (-1 if sq else 1)
    vc = (nc << (ec - low)) * (-1 if sc else 1)
    m, x = _round_significand(abs(vq - vc), low, 8)
    if m == 0:
        return 0, 0
    biased = x + 7 + 127
    if biased >= 255:
        return None
    if biased <= 0:
        return 0, 0
    return m, x


_square_cache = {}


def square_term(q, c):
    """FP32 pattern of the square of the rounded difference in one dimension."""
    key = (q << 16) | c
    hit = _square_cache.get(key)
    if hit is not None:
        return hit
    if bf16_special(q) or bf16_special(c):
        result = FP32_INF
    else:
        difference = bf16_difference(q, c)
        if difference is None:
            result = FP32_INF
        else:
            m, x = difference
            result = _square_pattern(m * m, 2 * x)
    _square_cache[key] = result
    return result


def _square_pattern(n, e):
    # the square is exact, so only the range rules apply
    if n == 0:
        return 0
    top = n.bit_length() - 1 + e
    if top >= 128:
        return FP32_INF
    if top < -126:
        return 0
    return fp32_from_exact(n, e)


# Distance

def beat_sums(query, candidate):
    sums = []
    for beat in range(BEATS):
        s = [square_term(query[4 * beat + k], candidate[4 * beat + k]) for k in range(4)]
        sums.append(fp32_add(fp32_add(s[0], s[1]), fp32_add(s[2], s[3])))
    return sums


def segment_sums_from_beats(sums):
    segments = []
    for g in range(SEGMENTS):
        p = sums[8 * g:8 * g + 8]
        even = fp32_add(fp32_add(fp32_add(p[0], p[2]), p[4]), p[6])
        odd = fp32_add(fp32_add(fp32_add(p[1], p[3]), p[5]), p[7])
        segments.append(fp32_add(even, odd))
    return segments


def totals_from_segments(segments):
    totals = [segments[0]]
    for g in range(1, SEGMENTS):
        totals.append(fp32_add(totals[-1], segments[g]))
    return totals


def partial_totals(query, candidate):
    """Running totals T0..T3 of a candidate; T3 is the distance."""
    totals = totals_from_segments(segment_sums_from_beats(beat_sums(query, candidate)))
    if any(bf16_special(v) for v in query) or any(bf16_special(v) for v in candidate):
        totals[3] = FP32_INF
    return totals


def distance(query, candidate):
    return partial_totals(query, candidate)[3]


# Matching

class Result:
    """Fields of one result packet."""

    def __init__(self, tag, best=None, second=None, count_error=False,
                 index_error=False, length_error=False):
        self.tag = tag & 0xFFFF
        self.best = best
        self.second = second
        self.count_error = count_error
        self.index_error = index_error
        self.length_error = length_error

    @property
    def error(self):
        return self.count_error or self.index_error or self.length_error

    def beats(self):
        beat0 = self.tag << 48
        beat1 = 0
        if self.best is not None:
            beat0 |= (self.best[1] << 32) | self.best[0]
            beat1 |= 1 << 48
        if self.second is not None:
            beat1 |= (self.second[1] << 32) | self.second[0] | (1 << 49)
        beat1 |= int(self.count_error) << 50
        beat1 |= int(self.index_error) << 51
        beat1 |= int(self.length_error) << 52
        return beat0, beat1

    def __eq__(self, other):
        return self.beats() == other.beats()

    def __repr__(self):
        beat0, beat1 = self.beats()
        return "Result(%016x %016x)" % (beat0, beat1)


def rank(query, store, indices):
    """(distance, index) keys of the first two places, or None for empty."""
    keys = sorted((distance(query, store[i]), i) for i in indices)
    best = keys[0] if len(keys) > 0 else None
    second = keys[1] if len(keys) > 1 else None
    return best, second


def match(tag, query, store, indices):
    best, second = rank(query, store, indices)
    return Result(tag, best, second)


# Packets, as lists of (data, last) beats

def pack_words(values, width):
    word = 0
    for k, v in enumerate(values):
        word |= (v & ((1 << width) - 1)) << (width * k)
    return word


def descriptor_words(descriptor):
    return [pack_words(descriptor[8 * w:8 * w + 8], 16) for w in range(16)]


def query_packet(tag, descriptor, indices, count=None, header_junk=0, fill=0):
    """Well-formed query packet unless count disagrees with the list."""
    n = len(indices) if count is None else count
    beats = [((header_junk << 32) | ((n & 0xFFFF) << 16) | (tag & 0xFFFF), False)]
    beats += [(w, False) for w in descriptor_words(descriptor)]
    for j in range(0, len(indices), 8):
        entries = list(indices[j:j + 8])
        entries += [fill] * (8 - len(entries))
        beats.append((pack_words(entries, 16), False))
    data, _ = beats[-1]
    beats[-1] = (data, True)
    return beats


def load_packet(index, descriptor, header_junk=0):
    beats = [((header_junk << 16) | (index & 0xFFFF), False)]
    beats += [(w, False) for w in descriptor_words(descriptor)]
    data, _ = beats[-1]
    beats[-1] = (data, True)
    return beats


def result_packet(result):
    beat0, beat1 = result.beats()
    return [(beat0, False), (beat1, True)]


# Stream parsing as the engine does it

def split_packets(beats):
    packets, current = [], []
    for data, last in beats:
        current.append((data, last))
        if last:
            packets.append(current)
            current = []
    return packets, current


def _unpack(word, count, width):
    return [(word >> (width * k)) & ((1 << width) - 1) for k in range(count)]


def query_result(packet, store):
    """Result of one query packet (beats up to and including tlast)."""
    header = packet[0][0]
    tag = header & 0xFFFF
    n = (header >> 16) & 0xFFFF
    if n > MAX_COUNT:
        return Result(tag, count_error=True)
    expected = 16 + (n + 7) // 8 + 1
    length_error = len(packet) != expected
    beats = packet[:expected]
    listed = []
    for data, _ in beats[17:]:
        listed += _unpack(data, 8, 16)
    listed = listed[:n]
    index_error = any(i > MAX_INDEX for i in listed)
    if length_error or index_error:
        return Result(tag, index_error=index_error, length_error=length_error)
    descriptor = []
    for data, _ in beats[1:17]:
        descriptor += _unpack(data, 8, 16)
    return match(tag, descriptor, store, listed)


def apply_load(packet, store, blank=None):
    """Write a load packet (beats up to tlast, or cut short) into the store.

    Returns True when the packet is malformed.
    """
    index = packet[0][0] & 0xFFFF
    words = [data for data, _ in packet[1:17]]
    malformed = len(packet) != 17 or index > MAX_INDEX
    if index > MAX_INDEX:
        return malformed
    old = store.get(index, blank if blank is not None else [0] * DIMS)
    new = list(old)
    for w, data in enumerate(words):
        new[8 * w:8 * w + 8] = _unpack(data, 8, 16)
    store[index] = new
    return malformed


# Self-test

def _descriptor(pairs, fill=0):
    d = [fill] * DIMS
    for dim, value in pairs.items():
        d[dim] = value
    return d


def _check(name, seen, expected, failures):
    if seen != expected:
        failures.append("%s: got %s, expected %s" % (name, _show(seen), _show(expected)))


def _show(value):
    if isinstance(value, int):
        return "0x%08x" % value
    if isinstance(value, list):
        return "[" + ", ".join(_show(v) for v in value) + "]"
    return repr(value)


def self_test():
    failures = []
    one = bf16_from_float(1.0)
    two = bf16_from_float(2.0)

    # FP32 additions: ties to even, overflow, plain sums
    _check("1 + 2^-24 ties to 1", fp32_add(0x3F800000, 0x33800000), 0x3F800000, failures)
    _check("1+2^-23 + 2^-24 ties up", fp32_add(0x3F800001, 0x33800000), 0x3F800002, failures)
    _check("2^-24 + 2^-24", fp32_add(0x33800000, 0x33800000), 0x34000000, failures)
    _check("1 + 3*2^-25 rounds up", fp32_add(0x3F800000, 0x33C00000), 0x3F800001, failures)
    _check("max + max", fp32_add(0x7F7FFFFF, 0x7F7FFFFF), FP32_INF, failures)
    _check("max + half ulp", fp32_add(0x7F7FFFFF, 0x73000000), FP32_INF, failures)
    _check("max + quarter ulp", fp32_add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF, failures)
    _check("Inf + 1", fp32_add(FP32_INF, 0x3F800000), FP32_INF, failures)
    _check("1.5 + 2.25", fp32_add(0x3FC00000, 0x40100000), 0x40700000, failures)

    # BF16 differences and squares
    _check("(2-1)^2", square_term(two, one), 0x3F800000, failures)
    _check("(1-1)^2", square_term(one, one), 0, failures)
    _check("(1-(-1))^2", square_term(one, 0xBF80), 0x40800000, failures)
    # 1 - (-2^-8) ties to even 1, (1 + 2^-7) - (-2^-8) ties up to 1 + 2^-6
    _check("difference tie to even", square_term(0x3F80, 0xBB80), 0x3F800000, failures)
    _check("difference tie up", square_term(0x3F81, 0xBB80), 0x3F840800, failures)
    _check("subnormal input", square_term(0x0001, 0), 0, failures)
    _check("subnormal difference", square_term(0x00C0, 0x0080), 0, failures)
    _check("square below 2^-126", square_term(bf16_from_float(2.0 ** -64), 0), 0, failures)
    _check("square at 2^-126", square_term(bf16_from_float(2.0 ** -63), 0), 0x00800000, failures)
    _check("square at 2^128", square_term(bf16_from_float(2.0 ** 64), 0), FP32_INF, failures)
    _check("square below 2^128", square_term(bf16_from_float(1.5 * 2.0 ** 63), 0), 0x7F100000, failures)
    _check("difference overflow", square_term(0x7F7F, 0xFF7F), FP32_INF, failures)
    _check("Inf input", square_term(BF16_INF, 0), FP32_INF, failures)
    _check("NaN input", square_term(0x7FC1, 0), FP32_INF, failures)

    # rounding case of a stalled accumulator: beat sums 1, 2^-24, 2^-24 on
    # beats 0, 2 and 4 give E = 1 and S = 1; the wrong parity gives 1 + 2^-23
    tiny = bf16_from_float(2.0 ** -12)
    query = [0] * DIMS
    candidate = _descriptor({0: one, 8: tiny, 16: tiny})
    sums = beat_sums(query, candidate)
    _check("beat sums", sums[:5], [0x3F800000, 0, 0x33800000, 0, 0x33800000], failures)
    _check("segment", segment_sums_from_beats(sums)[0], 0x3F800000, failures)
    _check("distance", distance(query, candidate), 0x3F800000, failures)
    shifted = _descriptor({0: one, 12: tiny, 20: tiny})
    _check("wrong parity", distance(query, shifted), 0x3F800001, failures)

    # segments and running totals
    candidate = _descriptor({0: one, 32: two, 64: one, 100: two})
    _check("totals", partial_totals(query, candidate),
           [0x3F800000, 0x40A00000, 0x40C00000, 0x41200000], failures)
    candidate = _descriptor({5: BF16_INF})
    _check("Inf distance", distance(query, candidate), FP32_INF, failures)
    candidate = _descriptor({127: 0xFFC0})
    _check("NaN distance", distance(query, candidate), FP32_INF, failures)
    big = bf16_from_float(1.5 * 2.0 ** 63)
    candidate = _descriptor({k: big for k in range(8)})
    _check("sum overflow", distance(query, candidate), FP32_INF, failures)

    # ranking, ties and empty places
    store = {
        3: _descriptor({0: two}),
        7: _descriptor({1: two}),
        9: _descriptor({2: one}),
    }
    result = match(0x1234, query, store, [3, 7, 9])
    _check("rank", (result.best, result.second), ((0x3F800000, 9), (0x40800000, 3)), failures)
    result = match(1, query, store, [7, 3])
    _check("tie to lower index", (result.best, result.second),
           ((0x40800000, 3), (0x40800000, 7)), failures)
    result = match(1, query, store, [7, 7])
    _check("duplicate", (result.best, result.second),
           ((0x40800000, 7), (0x40800000, 7)), failures)
    _check("one candidate", match(2, query, store, [9]).beats(),
           ((2 << 48) | (9 << 32) | 0x3F800000, 1 << 48), failures)
    _check("no candidate", match(5, query, store, []).beats(), (5 << 48, 0), failures)

    # packets: malformed cases
    packet = query_packet(0x55, query, [3, 7, 9])
    _check("packet length", len(packet), 18, failures)
    _check("good packet", query_result(packet, store), match(0x55, query, store, [3, 7, 9]), failures)
    _check("count error", query_result(query_packet(6, query, [3] * 257), store).beats(),
           (6 << 48, 1 << 50), failures)
    _check("index error", query_result(query_packet(6, query, [3, 512]), store).beats(),
           (6 << 48, 1 << 51), failures)
    ignored = query_packet(6, query, [3, 7], fill=0xFFFF)
    _check("ignored entries", query_result(ignored, store), match(6, query, store, [3, 7]), failures)
    early = query_packet(6, query, [3, 7])[:10]
    early[-1] = (early[-1][0], True)
    _check("tlast early", query_result(early, store).beats(), (6 << 48, 1 << 52), failures)
    late = query_packet(6, query, [3, 7])
    late[-1] = (late[-1][0], False)
    late.append((0, True))
    _check("tlast missing", query_result(late, store).beats(), (6 << 48, 1 << 52), failures)
    both = query_packet(6, query, [600] * 9)[:18]
    both[-1] = (both[-1][0], True)
    _check("index and length", query_result(both, store).beats(), (6 << 48, 3 << 51), failures)

    # loads
    scratch = {}
    descriptor = [one] * DIMS
    _check("load", apply_load(load_packet(40, descriptor), scratch), False, failures)
    _check("load data", scratch[40], descriptor, failures)
    cut = load_packet(40, [two] * DIMS)[:5]
    _check("short load", apply_load(cut, scratch), True, failures)
    _check("short load data", scratch[40], [two] * 32 + [one] * 96, failures)
    _check("bad index", apply_load(load_packet(512, descriptor), scratch), True, failures)
    _check("bad index writes nothing", sorted(scratch), [40], failures)

    for line in failures:
        print("FAIL " + line)
    print("self-test: %d failures" % len(failures))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
