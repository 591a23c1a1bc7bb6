#!/usr/bin/env python3
# FP32 adder reference and vectors

import argparse
import random
import sys
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
MIN_EXP = -126
MAX_EXP = 127


def unpack(bits):
    sign = bits >> 31 & 1
    biased_exp = bits >> 23 & 0xFF
    frac = bits & 0x7FFFFF
    if biased_exp == 0xFF:
        return ("nan" if frac else "inf", sign, 0)
    if biased_exp == 0:
        return ("zero", sign, 0)
    value = Fraction((1 << 23) | frac) * Fraction(2) ** (biased_exp - 150)
    return ("num", sign, -value if sign else value)


def round_to_float(value):
    # round a nonzero exact value to 24 bits, nearest even, unbounded exponent
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    msb_exp = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** msb_exp > magnitude:
        msb_exp -= 1
    while Fraction(2) ** (msb_exp + 1) <= magnitude:
        msb_exp += 1
    ulp = Fraction(2) ** (msb_exp - 23)
    steps = magnitude / ulp
    kept = steps.numerator // steps.denominator
    rest = steps - kept
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and kept % 2 == 1):
        kept += 1
    if kept == 1 << 24:
        kept >>= 1
        msb_exp += 1
    if msb_exp < MIN_EXP:
        return sign << 31
    if msb_exp > MAX_EXP:
        return sign << 31 | 0xFF << 23
    return sign << 31 | (msb_exp + 127) << 23 | (kept - (1 << 23))


def fadd(a, b):
    kind_a, sign_a, value_a = unpack(a)
    kind_b, sign_b, value_b = unpack(b)
    if "nan" in (kind_a, kind_b):
        return CANONICAL_NAN
    if kind_a == "inf" and kind_b == "inf":
        return CANONICAL_NAN if sign_a != sign_b else sign_a << 31 | 0xFF << 23
    if kind_a == "inf":
        return sign_a << 31 | 0xFF << 23
    if kind_b == "inf":
        return sign_b << 31 | 0xFF << 23
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    exact = value_a + value_b
    if exact == 0:
        return 0
    return round_to_float(exact)


# Check against the host's float32 addition where both follow the same rules

def numpy_sum(a, b):
    import numpy
    pair = numpy.array([a, b], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(over="ignore", invalid="ignore"):
        total = numpy.float32(pair[0] + pair[1])
    return int(numpy.array([total], dtype=numpy.float32).view(numpy.uint32)[0])


def host_comparable(a, b, result):
    # the host keeps subnormals and rounds on their grid, and its NaNs differ
    for bits in (a, b, result):
        biased_exp = bits >> 23 & 0xFF
        if biased_exp == 0 and bits & 0x7FFFFF:
            return False
        if biased_exp == 0xFF and bits & 0x7FFFFF:
            return False
    return result & 0x7FFFFFFF == 0 or result >> 23 & 0xFF > 1


def self_check(vectors):
    try:
        import numpy  # noqa: F401
    except ImportError:
        print("self-check: numpy missing, host comparison skipped")
        return False
    compared = 0
    failures = 0
    for a, b, expected in vectors:
        host = numpy_sum(a, b)
        if not host_comparable(a, b, host):
            continue
        compared += 1
        if host != expected:
            failures += 1
            if failures <= 10:
                print(f"host mismatch {a:08x} + {b:08x}: model {expected:08x} host {host:08x}")
    print(f"self-check: {compared} of {len(vectors)} vectors against the host, {failures} failures")
    return failures == 0 and compared > len(vectors) // 3


# Vector generation

SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x40490FDB, 0x00FFFFFF, 0x33800000,
]


class VectorGenerator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []

    def bits(self, count):
        return self.rng.getrandbits(count)

    def between(self, low, high):
        return self.rng.randint(low, high)

    def normal(self, low_exp=1, high_exp=254):
        return self.bits(1) << 31 | self.between(low_exp, high_exp) << 23 | self.bits(23)

    def add(self, a, b):
        self.vectors.append((a, b, fadd(a, b)))

    # Every pair of special values
    def specials(self):
        for a in SPECIALS:
            for b in SPECIALS:
                self.add(a, b)

    # Random words, many of them NaN, infinite or subnormal
    def random_words(self, count):
        for _ in range(count):
            self.add(self.bits(32), self.bits(32))

    # Operands whose exponents are close, where alignment matters
    def nearby(self, count):
        for _ in range(count):
            a = self.normal(2, 253)
            exp_b = min(max((a >> 23 & 0xFF) + self.between(-30, 30), 1), 254)
            b = self.bits(1) << 31 | exp_b << 23 | self.bits(23)
            self.add(a, b)

    # Exact and near cancellation, including results below 2^-126
    def cancellation(self, count):
        for index in range(count):
            low_exp = 1 if index % 4 == 0 else 2
            a = self.normal(low_exp, low_exp + 40 if index % 2 else 254)
            step = self.rng.choice([0, 0, 1, -1, 2, -3, 1 << 12, -(1 << 20)])
            magnitude = (a & 0x7FFFFFFF) + step
            if not 0x00800000 <= magnitude < 0x7F800000:
                magnitude = a & 0x7FFFFFFF
            self.add(a, (a & 0x80000000 ^ 0x80000000) | magnitude)

    # Ties and near ties of round to nearest even
    def ties(self, count):
        for _ in range(count):
            a = self.normal(30, 220)
            shift = self.between(1, 26)
            exp_b = (a >> 23 & 0xFF) - shift
            if exp_b < 1:
                continue
            frac_b = self.rng.choice([0, 1 << 22, (1 << 22) - 1, (1 << 22) + 1, self.bits(23)])
            sign_b = self.bits(1) << 31 if self.bits(2) else a & 0x80000000
            self.add(a, sign_b | exp_b << 23 | frac_b)

    # Sums at the top of the range
    def overflow(self, count):
        for _ in range(count):
            a = self.bits(1) << 31 | 254 << 23 | self.bits(23)
            b = (a & 0x80000000) | self.between(228, 254) << 23 | self.bits(23)
            if self.bits(2) == 0:
                b ^= 0x80000000
            self.add(a, b)

    # Zeros of both signs and subnormals against normals
    def zeros(self, count):
        for _ in range(count):
            zero = self.bits(1) << 31 | (self.bits(23) if self.bits(1) else 0)
            other = self.normal() if self.bits(1) else self.bits(1) << 31 | (self.bits(23) if self.bits(1) else 0)
            pair = (zero, other) if self.bits(1) else (other, zero)
            self.add(*pair)

    def build(self, count):
        self.specials()
        share = max(count // 6, 1)
        self.random_words(share)
        self.nearby(share)
        self.cancellation(share)
        self.ties(share)
        self.overflow(share // 2)
        self.zeros(share // 2)
        return self.vectors


def main():
    parser = argparse.ArgumentParser(description="FP32 adder vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=30000)
    parser.add_argument("--output", default="-")
    parser.add_argument("--self-check", action="store_true")
    args = parser.parse_args()

    vectors = VectorGenerator(args.seed).build(args.count)
    if args.self_check and not self_check(vectors):
        return 1

    lines = [f"// generated by tests/unit/fadd_ref.py --seed {args.seed} --count {args.count}"]
    lines.append(f"{len(vectors):08x}")
    lines += [f"{a:08x} {b:08x} {s:08x}" for a, b, s in vectors]
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"fadd_ref: {len(vectors)} vectors written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
