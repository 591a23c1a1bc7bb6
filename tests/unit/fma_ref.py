#!/usr/bin/env python3
# Lane FMA reference model

import argparse
import ctypes
import ctypes.util
import math
import random
import struct
import sys
from fractions import Fraction

FLAG_BF16 = 1
FLAG_NEG_PROD = 2
FLAG_NEG_C = 4
FLAG_KEEP = 8

FP32 = 23
BF16 = 7
BIAS = 127
MIN_EXP = -126
MAX_EXP = 127


def width(frac_bits):
    return frac_bits + 9


def mask(frac_bits):
    return (1 << width(frac_bits)) - 1


def quiet_nan(frac_bits):
    return 0xFF << frac_bits | 1 << (frac_bits - 1)


def infinity(sign, frac_bits):
    return sign << (frac_bits + 8) | 0xFF << frac_bits


def zero(sign, frac_bits):
    return sign << (frac_bits + 8)


def pack(sign, biased_exp, frac, frac_bits):
    return sign << (frac_bits + 8) | biased_exp << frac_bits | frac


def unpack(bits, frac_bits):
    sign = bits >> (frac_bits + 8) & 1
    biased_exp = bits >> frac_bits & 0xFF
    frac = bits & ((1 << frac_bits) - 1)
    if biased_exp == 0xFF:
        return ("nan" if frac else "inf", sign, 0, 0)
    if biased_exp == 0:
        return ("zero", sign, 0, 0)
    return ("num", sign, 1 << frac_bits | frac, biased_exp - BIAS - frac_bits)


def round_significand(magnitude, low_exp, precision):
    # Round magnitude * 2^low_exp to precision bits, ties to even
    shift = magnitude.bit_length() - precision
    if shift <= 0:
        return magnitude << -shift, low_exp + shift
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept >> precision:
        kept >>= 1
        shift += 1
    return kept, low_exp + shift


def fma_half(a, b, c, neg_prod, neg_c, frac_bits):
    kind_a, sign_a, mant_a, exp_a = unpack(a, frac_bits)
    kind_b, sign_b, mant_b, exp_b = unpack(b, frac_bits)
    kind_c, sign_c, mant_c, exp_c = unpack(c, frac_bits)
    sign_p = sign_a ^ sign_b ^ neg_prod
    sign_c ^= neg_c
    if "nan" in (kind_a, kind_b, kind_c):
        return quiet_nan(frac_bits)
    prod_inf = "inf" in (kind_a, kind_b)
    prod_zero = "zero" in (kind_a, kind_b)
    if prod_inf and prod_zero:
        return quiet_nan(frac_bits)
    if prod_inf and kind_c == "inf" and sign_p != sign_c:
        return quiet_nan(frac_bits)
    if prod_inf:
        return infinity(sign_p, frac_bits)
    if kind_c == "inf":
        return infinity(sign_c, frac_bits)

    terms = []
    if not prod_zero:
        terms.append((sign_p, mant_a * mant_b, exp_a + exp_b))
    if kind_c != "zero":
        terms.append((sign_c, mant_c, exp_c))
    if not terms:
        return zero(sign_p & sign_c, frac_bits)
    low_exp = min(term[2] for term in terms)
    total = 0
    for sign, mant, exp in terms:
        total += (-1) ** sign * (mant << (exp - low_exp))
    if total == 0:
        return zero(0, frac_bits)

    sign = 1 if total < 0 else 0
    kept, kept_exp = round_significand(abs(total), low_exp, frac_bits + 1)
    lead_exp = kept_exp + frac_bits
    if lead_exp < MIN_EXP:
        return zero(sign, frac_bits)
    if lead_exp > MAX_EXP:
        return infinity(sign, frac_bits)
    return pack(sign, lead_exp + BIAS, kept - (1 << frac_bits), frac_bits)


def vpu_fma(a, b, c, flags):
    if flags & FLAG_KEEP:
        return c
    neg_prod = flags >> 1 & 1
    neg_c = flags >> 2 & 1
    if flags & FLAG_BF16:
        upper = fma_half(a >> 16, b >> 16, c >> 16, neg_prod, neg_c, BF16)
        lower = fma_half(a & 0xFFFF, b & 0xFFFF, c & 0xFFFF, neg_prod, neg_c, BF16)
        return upper << 16 | lower
    return fma_half(a, b, c, neg_prod, neg_c, FP32)


# Independent model for the self-check

def to_fraction(bits, frac_bits):
    kind, sign, mant, exp = unpack(bits, frac_bits)
    if kind != "num":
        return kind, sign, Fraction(0)
    return kind, sign, (-1) ** sign * Fraction(mant) * Fraction(2) ** exp


def fma_half_fraction(a, b, c, neg_prod, neg_c, frac_bits):
    kind_a, sign_a, val_a = to_fraction(a, frac_bits)
    kind_b, sign_b, val_b = to_fraction(b, frac_bits)
    kind_c, sign_c, val_c = to_fraction(c, frac_bits)
    if "nan" in (kind_a, kind_b, kind_c):
        return quiet_nan(frac_bits)
    sign_p = sign_a ^ sign_b ^ neg_prod
    sign_c ^= neg_c
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return quiet_nan(frac_bits)
        if kind_c == "inf" and sign_c != sign_p:
            return quiet_nan(frac_bits)
        return infinity(sign_p, frac_bits)
    if kind_c == "inf":
        return infinity(sign_c, frac_bits)
    exact = (-1) ** neg_prod * val_a * val_b + (-1) ** neg_c * val_c
    if exact == 0:
        both_zero = (kind_a == "zero" or kind_b == "zero") and kind_c == "zero"
        return zero(sign_p & sign_c if both_zero else 0, frac_bits)
    sign = 1 if exact < 0 else 0
    value = abs(exact)
    lead = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** lead > value:
        lead -= 1
    while Fraction(2) ** (lead + 1) <= value:
        lead += 1
    ulp = Fraction(2) ** (lead - frac_bits)
    below = math.floor(value / ulp)
    low = below * ulp
    high = low + ulp
    if value - low < high - value:
        rounded = low
    elif value - low > high - value:
        rounded = high
    else:
        rounded = low if below % 2 == 0 else high
    if rounded < Fraction(2) ** MIN_EXP:
        return zero(sign, frac_bits)
    if rounded >= Fraction(2) ** (MAX_EXP + 1):
        return infinity(sign, frac_bits)
    if rounded >= Fraction(2) ** (lead + 1):
        lead += 1
    frac = int(rounded / Fraction(2) ** (lead - frac_bits)) - (1 << frac_bits)
    return pack(sign, lead + BIAS, frac, frac_bits)


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def self_check(count, seed):
    fmaf = ctypes.CDLL(ctypes.util.find_library("m")).fmaf
    fmaf.argtypes = [ctypes.c_float, ctypes.c_float, ctypes.c_float]
    fmaf.restype = ctypes.c_float
    generator = VectorGenerator(seed)
    operand_sets = [vector[:4] for vector in generator.build()]
    operand_sets += [generator.any_operands() for _ in range(count)]
    libm_checked = 0
    failures = 0
    for index, (a, b, c, flags) in enumerate(operand_sets):
        flags &= ~FLAG_KEEP
        frac_bits = BF16 if flags & FLAG_BF16 else FP32
        neg_prod = flags >> 1 & 1
        neg_c = flags >> 2 & 1
        halves = [(a, b, c)]
        if frac_bits == BF16:
            halves = [(a >> 16, b >> 16, c >> 16), (a & 0xFFFF, b & 0xFFFF, c & 0xFFFF)]
        for ha, hb, hc in halves:
            fast = fma_half(ha, hb, hc, neg_prod, neg_c, frac_bits)
            slow = fma_half_fraction(ha, hb, hc, neg_prod, neg_c, frac_bits)
            if fast != slow:
                failures += 1
                print(f"model mismatch {ha:x} {hb:x} {hc:x} {flags:x}: {fast:x} {slow:x}")
        if frac_bits == FP32 and libm_comparable(a, b, c):
            fa = -bits_float(a) if neg_prod else bits_float(a)
            fc = -bits_float(c) if neg_c else bits_float(c)
            expect = float_bits(fmaf(fa, bits_float(b), fc))
            got = vpu_fma(a, b, c, flags)
            if libm_result_comparable(expect):
                libm_checked += 1
                if is_nan(expect, FP32):
                    ok = got == quiet_nan(FP32)
                else:
                    ok = got == expect
                if not ok:
                    failures += 1
                    print(f"libm mismatch {a:08x} {b:08x} {c:08x} {flags:x}: {got:08x} libm {expect:08x}")
        if (index + 1) % 20000 == 0:
            print(f"self-check: {index + 1} of {len(operand_sets)} operand sets")
    print(f"self-check: {len(operand_sets)} operand sets, {libm_checked} against libm fmaf, {failures} failures")
    return failures == 0 and libm_checked > len(operand_sets) // 4


def is_nan(bits, frac_bits):
    return unpack(bits, frac_bits)[0] == "nan"


def libm_comparable(*operands):
    # libm keeps subnormal inputs, which the unit reads as zeros
    for bits in operands:
        if bits >> 23 & 0xFF == 0 and bits & 0x7FFFFF:
            return False
    return True


def libm_result_comparable(bits):
    # libm rounds below 2^-126 on the subnormal grid, so skip that range and its edge
    biased_exp = bits >> 23 & 0xFF
    frac = bits & 0x7FFFFF
    if biased_exp == 0:
        return frac == 0
    if biased_exp == 1:
        return frac != 0
    return True


# Vector generation

class VectorGenerator:
    FP32_SPECIALS = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
        0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000, 0xBFC00000, 0x00800000,
        0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x40490FDB,
    ]
    BF16_SPECIALS = [
        0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x7F81,
        0x3F80, 0xBFC0, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x4049,
    ]

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.vectors = []

    def bits(self, count):
        return self.rng.getrandbits(count)

    def below(self, limit):
        return self.rng.getrandbits(32) % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def pick(self, items):
        return items[self.below(len(items))]

    def normal(self, frac_bits, low_exp=1, high_exp=254):
        return pack(self.bits(1), self.between(low_exp, high_exp), self.bits(frac_bits), frac_bits)

    def short_normal(self, frac_bits, significant, biased_exp):
        # Normal number with a short significand
        drop = frac_bits + 1 - significant
        frac = self.bits(frac_bits) >> drop << drop
        return pack(self.bits(1), biased_exp, frac, frac_bits)

    def add(self, a, b, c, flags):
        self.vectors.append((a, b, c, flags, vpu_fma(a, b, c, flags)))

    def add_half(self, frac_bits, a, b, c, neg_flags, other=None):
        # Place one BF16 case in a random half
        if frac_bits == FP32:
            self.add(a, b, c, neg_flags)
            return
        if other is None:
            other = self.bf16_any()
        if self.bits(1):
            self.add(a << 16 | other[0], b << 16 | other[1], c << 16 | other[2], neg_flags | FLAG_BF16)
        else:
            self.add(other[0] << 16 | a, other[1] << 16 | b, other[2] << 16 | c, neg_flags | FLAG_BF16)

    def bf16_any(self):
        choice = self.below(4)
        if choice == 0:
            return tuple(self.pick(self.BF16_SPECIALS) for _ in range(3))
        if choice == 1:
            return tuple(self.bits(16) for _ in range(3))
        return self.nearby(BF16)

    def nearby(self, frac_bits):
        a = self.normal(frac_bits, 40, 214)
        b = self.normal(frac_bits, 40, 214)
        exp_c = (a >> frac_bits & 0xFF) + (b >> frac_bits & 0xFF) - BIAS + self.between(-30, 30)
        exp_c = min(max(exp_c, 1), 254)
        c = pack(self.bits(1), exp_c, self.bits(frac_bits), frac_bits)
        return a, b, c

    def neg_flags(self):
        return self.bits(2) << 1

    def any_operands(self):
        choice = self.bits(3)
        frac_bits = BF16 if self.bits(1) else FP32
        flags = self.neg_flags() | (FLAG_BF16 if frac_bits == BF16 else 0)
        if frac_bits == BF16:
            upper = self.bf16_any()
            lower = self.bf16_any()
            return (upper[0] << 16 | lower[0], upper[1] << 16 | lower[1], upper[2] << 16 | lower[2], flags)
        if choice == 0:
            return self.bits(32), self.bits(32), self.bits(32), flags
        if choice == 1:
            return self.pick(self.FP32_SPECIALS), self.normal(FP32), self.normal(FP32), flags
        a, b, c = self.nearby(FP32)
        return a, b, c, flags

    # Special values in every position
    def specials(self, frac_bits):
        values = self.FP32_SPECIALS if frac_bits == FP32 else self.BF16_SPECIALS
        for a in values:
            for b in values:
                for c in values:
                    if self.bits(1):
                        continue
                    self.add_half(frac_bits, a, b, c, self.neg_flags())

    # Zero products against zero and nonzero addends
    def zeros(self, frac_bits, count):
        for _ in range(count):
            zero_value = self.bits(1) << (frac_bits + 8) | (self.bits(frac_bits) if self.bits(1) else 0)
            other = self.normal(frac_bits)
            c_choice = self.below(3)
            if c_choice == 0:
                c = self.bits(1) << (frac_bits + 8)
            elif c_choice == 1:
                c = self.bits(1) << (frac_bits + 8) | max(self.bits(frac_bits), 1)
            else:
                c = self.normal(frac_bits)
            a, b = (zero_value, other) if self.bits(1) else (other, zero_value)
            self.add_half(frac_bits, a, b, c, self.neg_flags())

    # Exact and near cancellation
    def cancellation(self, frac_bits, count):
        for index in range(count):
            if index % 3 == 0:
                half = (frac_bits + 2) // 2
                a = self.short_normal(frac_bits, half, self.between(100, 150))
                b = self.short_normal(frac_bits, half, self.between(100, 150))
            else:
                a = self.normal(frac_bits, 60, 190)
                b = self.normal(frac_bits, 60, 190)
            product = fma_half(a, b, 0, 0, 0, frac_bits)
            if product & mask(frac_bits) >> 1 == 0 or product >> frac_bits & 0xFF == 0xFF:
                continue
            step = self.pick([0, 0, 1, -1, 2, -2, 3, -5])
            c = product + step
            if (c >> frac_bits & 0xFF) in (0, 0xFF):
                c = product
            neg_prod = self.bits(1)
            neg_c = neg_prod ^ 1
            flags = neg_prod << 1 | neg_c << 2
            self.add_half(frac_bits, a, b, c, flags)

    # Round to nearest even at exact ties and just beside them
    def ties(self, frac_bits, count):
        for index in range(count):
            style = index % 4
            exp_a = self.between(110, 150)
            exp_b = self.between(110, 150)
            if style == 0:
                a = self.normal(frac_bits, exp_a, exp_a)
                b = pack(self.bits(1), exp_b, 0, frac_bits)
            else:
                half = (frac_bits + 2) // 2
                a = self.short_normal(frac_bits, half, exp_a)
                b = self.short_normal(frac_bits, half, exp_b)
            product = fma_half(a, b, 0, 0, 0, frac_bits)
            lead = (product >> frac_bits & 0xFF) - BIAS
            half_ulp = lead - frac_bits - 1
            nudge = self.pick([0, 0, 0, 1, -1])
            if nudge == 0:
                c = pack(self.bits(1), half_ulp + BIAS, 0, frac_bits)
            elif nudge > 0:
                c = pack(self.bits(1), half_ulp + BIAS, 1, frac_bits)
            else:
                c = pack(self.bits(1), half_ulp - 1 + BIAS, (1 << frac_bits) - 1, frac_bits)
            if style == 3:
                a, b, c = c, pack(0, BIAS, 0, frac_bits), product
            self.add_half(frac_bits, a, b, c, self.neg_flags())

    # Results near 2^128
    def overflow(self, frac_bits, count):
        top = pack(0, 254, (1 << frac_bits) - 1, frac_bits)
        half_ulp_top = pack(0, 254 - frac_bits - 1, 0, frac_bits)
        just_below = pack(0, 254 - frac_bits - 2, (1 << frac_bits) - 1, frac_bits)
        one = pack(0, BIAS, 0, frac_bits)
        fixed = [
            (top, one, top), (top, one, half_ulp_top), (top, one, just_below),
            (half_ulp_top, one, top), (pack(0, 191, 0, frac_bits), pack(0, 191, 0, frac_bits), top),
            (pack(0, 191, 0, frac_bits), pack(0, 190, 0, frac_bits), top),
            (pack(0, 200, 5, frac_bits), pack(0, 190, 3, frac_bits), top),
        ]
        for a, b, c in fixed:
            for neg in range(4):
                self.add_half(frac_bits, a, b, c, neg << 1)
                self.add_half(frac_bits, a | 1 << (frac_bits + 8), b, c, neg << 1)
        for _ in range(count):
            exp_a = self.between(120, 254)
            exp_b = min(254, max(1, 254 + self.between(-3, 3) - exp_a + BIAS))
            a = self.normal(frac_bits, exp_a, exp_a)
            b = self.normal(frac_bits, exp_b, exp_b)
            c = self.normal(frac_bits, 250, 254) if self.bits(1) else self.normal(frac_bits, 1, 254)
            self.add_half(frac_bits, a, b, c, self.neg_flags())

    # Results on both sides of 2^-126
    def underflow(self, frac_bits, count):
        for index in range(count):
            exp_a = self.between(2, 125)
            exp_b = max(1, min(254, BIAS + MIN_EXP - 1 + self.between(-1, 2) - (exp_a - BIAS)))
            if index % 3 == 0:
                frac_a = (1 << frac_bits) - 1 - self.below(4)
                a = pack(self.bits(1), exp_a, frac_a, frac_bits)
                b = pack(self.bits(1), exp_b, self.below(4), frac_bits)
            else:
                a = self.normal(frac_bits, exp_a, exp_a)
                b = self.normal(frac_bits, exp_b, exp_b)
            c_choice = self.below(4)
            if c_choice == 0:
                c = self.bits(1) << (frac_bits + 8)
            elif c_choice == 1:
                c = self.bits(1) << (frac_bits + 8) | max(self.bits(frac_bits), 1)
            else:
                c = pack(self.bits(1), self.between(1, 3), self.bits(frac_bits), frac_bits)
            self.add_half(frac_bits, a, b, c, self.neg_flags())
        # Product exactly halfway below 2^-126, which rounds up to it
        if frac_bits == FP32:
            a = pack(0, BIAS - 56, 31 << 19 & 0x7FFFFF, frac_bits)
            b = pack(0, BIAS - 71, 1082401 << 3 & 0x7FFFFF, frac_bits)
        else:
            a = pack(0, BIAS - 60, 0x60, frac_bits)
            b = pack(0, BIAS - 67, 0x12, frac_bits)
        for neg in range(4):
            for zero_c in (0, 1 << (frac_bits + 8)):
                self.add_half(frac_bits, a, b, zero_c, neg << 1)

    # Addend far above or below the product
    def far_apart(self, frac_bits, count):
        for _ in range(count):
            gap = self.between(frac_bits, 200)
            exp_a = self.between(60, 190)
            exp_b = self.between(60, 190)
            exp_p = exp_a + exp_b - BIAS
            exp_c = exp_p + gap if self.bits(1) else exp_p - gap
            if not 1 <= exp_c <= 254:
                exp_c = self.between(1, 254)
            if self.bits(1):
                a = pack(self.bits(1), exp_a, 0, frac_bits)
                b = pack(self.bits(1), exp_b, 0, frac_bits)
            else:
                a = self.normal(frac_bits, exp_a, exp_a)
                b = self.normal(frac_bits, exp_b, exp_b)
            frac_c = 0 if self.bits(1) else self.bits(frac_bits)
            c = pack(self.bits(1), exp_c, frac_c, frac_bits)
            self.add_half(frac_bits, a, b, c, self.neg_flags())

    def random_nearby(self, frac_bits, count):
        for _ in range(count):
            a, b, c = self.nearby(frac_bits)
            self.add_half(frac_bits, a, b, c, self.neg_flags())

    def random_bits(self, count):
        for _ in range(count):
            self.add(self.bits(32), self.bits(32), self.bits(32), self.bits(3))

    def keep(self, count):
        values = self.FP32_SPECIALS
        for index in range(count):
            c = self.pick(values) if index % 2 else self.bits(32)
            self.add(self.bits(32), self.bits(32), c, self.bits(3) | FLAG_KEEP)

    def build(self):
        for frac_bits in (FP32, BF16):
            self.specials(frac_bits)
            self.zeros(frac_bits, 500)
            self.cancellation(frac_bits, 1200)
            self.ties(frac_bits, 1200)
            self.overflow(frac_bits, 500)
            self.underflow(frac_bits, 1200)
            self.far_apart(frac_bits, 800)
            self.random_nearby(frac_bits, 1200)
        self.random_bits(1000)
        self.keep(400)
        order = list(range(len(self.vectors)))
        for index in range(len(order) - 1, 0, -1):
            other = self.below(index + 1)
            order[index], order[other] = order[other], order[index]
        return [self.vectors[index] for index in order]


def describe(vectors):
    counts = {}
    for a, b, c, flags, result in vectors:
        if flags & FLAG_KEEP:
            key = "keep"
            counts[key] = counts.get(key, 0) + 1
            continue
        halves = [(result, FP32)]
        if flags & FLAG_BF16:
            halves = [(result >> 16, BF16), (result & 0xFFFF, BF16)]
        for bits, frac_bits in halves:
            kind = unpack(bits, frac_bits)[0]
            biased_exp = bits >> frac_bits & 0xFF
            name = "bf16" if frac_bits == BF16 else "fp32"
            if kind == "num" and biased_exp == 1:
                kind = "min binade"
            key = f"{name} {kind}"
            counts[key] = counts.get(key, 0) + 1
    for key in sorted(counts):
        print(f"  {key}: {counts[key]}")


def main():
    parser = argparse.ArgumentParser(description="Lane FMA reference model and vector generator")
    parser.add_argument("--out", help="write vectors to this file")
    parser.add_argument("--seed", type=int, default=850)
    parser.add_argument("--check", type=int, metavar="N", help="compare the model with libm fmaf and a second model on the vectors and N random operand sets")
    args = parser.parse_args()

    if args.check:
        if not self_check(args.check, args.seed):
            sys.exit(1)
    if args.out:
        vectors = VectorGenerator(args.seed).build()
        with open(args.out, "w") as handle:
            handle.write("// Generated by tests/unit/fma_ref.py (a b c flags result, "
                         "flags 1 bf16, 2 neg_prod, 4 neg_c, 8 keep)\n")
            for a, b, c, flags, result in vectors:
                handle.write(f"{a:08x} {b:08x} {c:08x} {flags:x} {result:08x}\n")
        print(f"wrote {len(vectors)} vectors to {args.out}")
        describe(vectors)


if __name__ == "__main__":
    main()
