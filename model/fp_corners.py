# FP corner operands

import random

import conure_model as m

BIAS = 127

OPS = tuple(m.FMA_FAMILY)


# Exact sums

def exact_sum(a, b, c, neg_prod, neg_c, frac_bits):
    """Sign, magnitude and weight of the lowest bit of (-1)^np*a*b + (-1)^nc*c.

    Returns None when an operand is a NaN, an infinity or a zero, because the
    corner families below only use finite nonzero terms.
    """
    fields = [_fields(value, frac_bits) for value in (a, b, c)]
    if None in fields:
        return None
    (sign_a, sig_a, exp_a), (sign_b, sig_b, exp_b), (sign_c, sig_c, exp_c) = fields
    product = (-1) ** (sign_a ^ sign_b ^ neg_prod) * sig_a * sig_b
    addend = (-1) ** (sign_c ^ neg_c) * sig_c
    low = min(exp_a + exp_b, exp_c)
    total = product * 2 ** (exp_a + exp_b - low) + addend * 2 ** (exp_c - low)
    return (1 if total < 0 else 0), abs(total), low


def _fields(bits, frac_bits):
    sign = bits >> (frac_bits + 8) & 1
    exponent = bits >> frac_bits & 0xFF
    if exponent in (0, 0xFF):
        return None
    significand = 1 << frac_bits | bits & ((1 << frac_bits) - 1)
    return sign, significand, exponent - BIAS - frac_bits


def rounding_bits(magnitude, frac_bits):
    """Last kept bit, guard bit and the distances below the guard of every set bit."""
    guard_position = magnitude.bit_length() - (frac_bits + 2)
    if guard_position < 0:
        return None
    kept = magnitude >> (guard_position + 1) & 1
    guard = magnitude >> guard_position & 1
    below = magnitude & ((1 << guard_position) - 1)
    distances = [guard_position - k for k in range(guard_position) if below >> k & 1]
    return kept, guard, distances


# Factors

def _is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if n % p == 0:
            return n == p
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for base in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        x = pow(base, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def _pollard(n):
    if n % 2 == 0:
        return 2
    for increment in range(1, 100):
        x = y = 2
        d = 1
        while d == 1:
            x = (x * x + increment) % n
            y = (y * y + increment) % n
            y = (y * y + increment) % n
            d = _gcd(abs(x - y), n)
        if d != n:
            return d
    raise ValueError("no factor of %d found" % n)


def _gcd(x, y):
    while y:
        x, y = y, x % y
    return x


def prime_factors(n):
    if n == 1:
        return []
    if _is_prime(n):
        return [n]
    d = _pollard(n)
    return sorted(prime_factors(d) + prime_factors(n // d))


def divisors(n):
    result = {1}
    for p in prime_factors(n):
        result |= {d * p for d in result}
    return sorted(result)


def factor_pairs(n, width):
    """Pairs (f, n // f) whose members both fit in width bits."""
    return [(f, n // f) for f in divisors(n) if f >> width == 0 and (n // f) >> width == 0]


# Packing

def pack(sign, exponent, significand, frac_bits):
    if not 1 <= exponent <= 254:
        raise ValueError("exponent %d out of range" % exponent)
    if significand >> frac_bits != 1:
        raise ValueError("significand 0x%x is not normalized" % significand)
    return sign << (frac_bits + 8) | exponent << frac_bits | significand & ((1 << frac_bits) - 1)


def normalize(value, width):
    """Shift value up to exactly width bits; return it and the shift."""
    shift = width - value.bit_length()
    return value << shift, shift


def signs_for(rng, op, same):
    """Signs of a, b and c that give an effective addition (same) or subtraction."""
    neg_prod, neg_c = m.NEGATIONS[op]
    sign_a = rng.getrandbits(1)
    sign_b = rng.getrandbits(1)
    sign_product = sign_a ^ sign_b ^ neg_prod
    sign_c = (sign_product if same else 1 - sign_product) ^ neg_c
    return sign_a, sign_b, sign_c


class Builder:
    """Corner triples (op, a, b, c) of one format, each checked on its exact sum."""

    def __init__(self, rng, frac_bits):
        self.rng = rng
        self.frac = frac_bits
        self.width = frac_bits + 1
        self.triples = []

    def add(self, op, a, b, c, want=None):
        neg_prod, neg_c = m.NEGATIONS[op]
        if want is not None:
            exact = exact_sum(a, b, c, neg_prod, neg_c, self.frac)
            bits = rounding_bits(exact[1], self.frac)
            if bits is None or not want(bits):
                raise AssertionError("triple %x %x %x misses its rounding case %r" % (a, b, c, bits))
        self.triples.append((op, a, b, c))

    def exponents(self, spread=12):
        return BIAS + self.rng.randrange(-spread, spread + 1), BIAS + self.rng.randrange(-spread, spread + 1)

    # The addend is the larger term, and the product supplies the guard bit and
    # exactly one bit below it, at distance d: 2^t * (H * 2^(d+1) + 2^d + 1).
    def large_addend_one_sticky(self, distance, kept):
        high = 0
        while True:
            pattern = high << (distance + 1) | 1 << distance | 1
            if pattern.bit_length() > 2 * self.width or high >> (self.width - 2):
                return False
            pairs = factor_pairs(pattern, self.width)
            if pairs:
                break
            high += 1
        first, second = self.rng.choice(pairs)
        if self.rng.getrandbits(1):
            first, second = second, first
        sig_a, shift_a = normalize(first, self.width)
        sig_b, shift_b = normalize(second, self.width)
        guard_position = shift_a + shift_b + distance
        low = 1 << (self.width - 1)
        if low + high + 2 >= 1 << self.width:
            return False
        target = self.rng.randrange(low + high + 2, 1 << self.width) & ~1 | kept
        sig_c = target - high
        op = self.rng.choice(OPS)
        exp_a, exp_b = self.exponents()
        exp_c = guard_position + 1 + exp_a + exp_b - BIAS - self.frac
        sign_a, sign_b, sign_c = signs_for(self.rng, op, True)
        a = pack(sign_a, exp_a, sig_a, self.frac)
        b = pack(sign_b, exp_b, sig_b, self.frac)
        c = pack(sign_c, exp_c, sig_c, self.frac)
        self.add(op, a, b, c, lambda bits: bits == (kept, 1, [distance]))
        return True

    # The product has one bit more than the format keeps, so its last bit is
    # the guard, and the addend is a single bit at distance d below it.
    def large_product_one_sticky(self, distance, kept):
        sig_a = 3 << (self.width - 2)
        low = 1 << (self.width - 1)
        high = (1 << (self.width + 1)) // 3
        sig_b = self._pick_mod4(low, high, kept)
        guard_position = self.width - 2
        exp_a, exp_b = self.exponents()
        exp_c = guard_position - distance + exp_a + exp_b - BIAS - 2 * self.frac
        if not 1 <= exp_c <= 254:
            return False
        op = self.rng.choice(OPS)
        sign_a, sign_b, sign_c = signs_for(self.rng, op, True)
        a = pack(sign_a, exp_a, sig_a, self.frac)
        b = pack(sign_b, exp_b, sig_b, self.frac)
        c = pack(sign_c, exp_c, low, self.frac)
        if self.rng.getrandbits(1):
            a, b = b, a
        self.add(op, a, b, c, lambda bits: bits == (kept, 1, [distance]))
        return True

    def _pick_mod4(self, low, high, kept):
        while True:
            value = self.rng.randrange(low, high)
            if value % 4 == (1 if kept else 3):
                return value

    # Exact ties: the product is a single bit just below the addend's last bit
    def addend_tie(self, kept):
        low = 1 << (self.width - 1)
        exp_a, exp_b = self.exponents()
        guard_position = 2 * self.frac
        exp_c = guard_position + 1 + exp_a + exp_b - BIAS - self.frac
        sig_c = self.rng.randrange(low, 1 << self.width, 2) | kept
        op = self.rng.choice(OPS)
        sign_a, sign_b, sign_c = signs_for(self.rng, op, True)
        a = pack(sign_a, exp_a, low, self.frac)
        b = pack(sign_b, exp_b, low, self.frac)
        c = pack(sign_c, exp_c, sig_c, self.frac)
        self.add(op, a, b, c, lambda bits: bits == (kept, 1, []))

    # Below a tie: the addend less a single far bit, so the guard and every
    # bit below it are ones down to distance d
    def addend_less_far_bit(self, distance):
        low = 1 << (self.width - 1)
        exp_a, exp_b = self.exponents()
        guard_position = 2 * self.frac + distance
        exp_c = guard_position + 1 + exp_a + exp_b - BIAS - self.frac
        if not 1 <= exp_c <= 254:
            return False
        sig_c = self.rng.randrange(low, 1 << self.width)
        op = self.rng.choice(OPS)
        sign_a, sign_b, sign_c = signs_for(self.rng, op, False)
        a = pack(sign_a, exp_a, low, self.frac)
        b = pack(sign_b, exp_b, low, self.frac)
        c = pack(sign_c, exp_c, sig_c, self.frac)
        self.add(op, a, b, c)
        return True

    # Random significands with the addend's exponent offset from the product's
    def alignment(self, offset):
        exp_a, exp_b = self.exponents(8)
        exp_c = exp_a + exp_b - BIAS + offset
        if not 1 <= exp_c <= 254:
            return False
        op = self.rng.choice(OPS)
        signs = signs_for(self.rng, op, self.rng.getrandbits(1))
        values = []
        for sign, exponent in zip(signs, (exp_a, exp_b, exp_c)):
            significand = 1 << self.frac | self.rng.getrandbits(self.frac)
            values.append(pack(sign, exponent, significand, self.frac))
        self.add(op, *values)
        return True

    # The addend cancels the product down to a chosen depth: it is the product
    # rounded to keep bits, then moved by a few units of its last place
    def cancellation(self, keep):
        exp_a, exp_b = self.exponents(8)
        sig_a = 1 << self.frac | self.rng.getrandbits(self.frac)
        sig_b = 1 << self.frac | self.rng.getrandbits(self.frac)
        product = sig_a * sig_b
        drop = product.bit_length() - keep
        rounded = (product >> drop) + self.rng.choice((-1, 0, 0, 1))
        sig_c, shift = normalize(rounded, self.width)
        if sig_c >> self.width:
            return False
        exp_c = exp_a + exp_b - 2 * self.frac + drop - shift + self.frac - BIAS
        if not 1 <= exp_c <= 254 or sig_c >> self.frac != 1:
            return False
        op = self.rng.choice(OPS)
        sign_a, sign_b, sign_c = signs_for(self.rng, op, False)
        a = pack(sign_a, exp_a, sig_a, self.frac)
        b = pack(sign_b, exp_b, sig_b, self.frac)
        c = pack(sign_c, exp_c, sig_c, self.frac)
        self.add(op, a, b, c)
        return True


def fma_corner_triples(seed, frac_bits):
    """Ties, near ties, single sticky bits at every distance, alignments and cancellations."""
    builder = Builder(random.Random(seed), frac_bits)
    width = frac_bits + 1
    for distance in range(1, 2 * width):
        for kept in (0, 1, 0):
            builder.large_addend_one_sticky(distance, kept)
    for distance in range(1, 3 * width + 4):
        for kept in (0, 1):
            builder.large_product_one_sticky(distance, kept)
    for kept in (0, 1, 0, 1):
        builder.addend_tie(kept)
    for distance in range(1, 2 * width + 2):
        builder.addend_less_far_bit(distance)
    for offset in range(-2 * width - 8, 3 * width + 8):
        builder.alignment(offset)
    for keep in range(1, width + 1):
        for _ in range(3):
            builder.cancellation(keep)
    return builder.triples


# Reduction operands

def redf_cancelling_rows(seed):
    """Rows for VREDF whose partial sums cancel to every depth.

    Each row puts a value and its near negative into the two inputs of one
    adder of the tree: the pair partials of lanes 0 to 3, of lanes 4 to 7, or
    the two halves. The other lanes hold zeros of either sign.
    """
    rng = random.Random(seed)
    rows = []
    for depth in range(0, 26):
        for place in ("low", "high", "total", "pair"):
            exponent = rng.randrange(100, 150)
            significand = 1 << 23 | rng.getrandbits(23)
            if depth == 25:
                # One binade apart: 2^e less one unit of the binade below
                value = pack(0, exponent, 1 << 23, 23)
                other = pack(1, exponent - 1, (1 << 24) - 1, 23)
            else:
                step = 1 << depth if depth < 24 else rng.randrange(1, 1 << 23)
                other_significand = significand - step if significand - step >= 1 << 23 else significand + step
                if other_significand >> 24:
                    other_significand = significand - 1
                value = pack(0, exponent, significand, 23)
                other = pack(1, exponent, other_significand, 23)
            if rng.getrandbits(1):
                value ^= 0x80000000
                other ^= 0x80000000
            row = [rng.choice((0x00000000, 0x80000000)) for _ in range(8)]
            if place == "low":
                row[rng.choice((0, 1))] = value
                row[rng.choice((2, 3))] = other
            elif place == "high":
                row[rng.choice((4, 5))] = value
                row[rng.choice((6, 7))] = other
            elif place == "total":
                row[rng.randrange(0, 4)] = value
                row[rng.randrange(4, 8)] = other
            else:
                pair = rng.randrange(4)
                row[2 * pair] = value
                row[2 * pair + 1] = other
            rows.append(row)
    return rows


# Seed operands

EXP2_BOUNDARY = [
    0xC2FC0000, 0xC2FC0001, 0xC2FC0200, 0xC2FC0400, 0xC2FD0000, 0xC2FE0000, 0xC2FFFFFF,
    0xC3000000, 0xC2FBFAE1, 0xC2FBFFFF, 0xC2FA0000, 0xC2F80200, 0xC2F80000, 0xC2F7FFFF,
    0xC2800000, 0xC27FFFFF, 0x42FFFFFF, 0x43000000, 0x43000001, 0x42FE0000, 0x42800000,
    0xBF800000, 0x3F800000, 0xBC800000, 0x3C800000, 0x80000000, 0x00000000, 0xFF800000,
]

RCP_BOUNDARY = [
    0x7E000000, 0x7E7FFFFF, 0x7E800000, 0x7E800001, 0x7EFFFFFF, 0x7F000000, 0x7F7FFFFF,
    0xFE7FFFFF, 0xFE800000, 0x00800000, 0x00FFFFFF, 0x80800000, 0x3F800000, 0x3FFFFFFF,
]

LOG2_BOUNDARY = [
    0x3F800000, 0x3F7FFFFF, 0x3F800001, 0x3F81FFFF, 0x3F820000, 0x3FFFFFFF, 0x40000000,
    0x00800000, 0x7F7FFFFF, 0x7F800000, 0x80800000, 0x00400000, 0x3F000000, 0x3EFFFFFF,
]
