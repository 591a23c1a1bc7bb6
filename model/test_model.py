# Reference model self-test

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import conure_model as m  # noqa: E402
import fp_corners  # noqa: E402


def test_fp32_basic_products():
    assert m.fma32(0x3F800000, 0x3F800000, 0x00000000) == 0x3F800000
    assert m.fma32(0x40000000, 0x40400000, 0x3F800000) == 0x40E00000
    assert m.fma32(0x3F800000, 0x3F800000, 0x3F800000, 1, 0) == 0x00000000
    assert m.fma32(0x40000000, 0x40000000, 0x3F800000, 1, 1) == 0xC0A00000


def test_fp32_special_values():
    assert m.fma32(0x3F800000, 0x7F800000, 0xFF800000) == 0x7FC00000
    assert m.fma32(0x7F800000, 0x00000000, 0x3F800000) == 0x7FC00000
    assert m.fma32(0x7FA00000, 0x3F800000, 0x00000000) == 0x7FC00000
    assert m.fma32(0xFF800000, 0x3F800000, 0xFF800000) == 0xFF800000
    assert m.fma32(0x3F800000, 0x3F800000, 0xFF800000) == 0xFF800000


def test_fp32_ties_to_even():
    # 1 + 2^-24 lies halfway between 1 and 1 + 2^-23
    assert m.fma32(0x3F800000, 0x3F800000, 0x33800000) == 0x3F800000
    # 1 + 2^-23 + 2^-24 is halfway again, and 1 + 2^-22 is even
    assert m.fma32(0x3F800001, 0x3F800000, 0x33800000) == 0x3F800002
    # Just above the halfway point rounds up
    assert m.fma32(0x3F800000, 0x3F800000, 0x33800001) == 0x3F800001


def test_fp32_tiny_results():
    # 2^-127 flushes to a zero of the exact sign
    assert m.fma32(0x00800000, 0x3F000000, 0x00000000) == 0x00000000
    assert m.fma32(0x80800000, 0x3F000000, 0x00000000) == 0x80000000
    # 2^-126 * (1 - 2^-24) is exact and below 2^-126
    assert m.fma32(0x3F7FFFFF, 0x00800000, 0x00000000) == 0x00000000
    # 2^-126 - 2^-151 ties and rounds to even, which is 2^-126
    assert m.fma32(0x8D800000, 0x26000000, 0x00800000) == 0x00800000
    # A subnormal input counts as a zero of its sign
    assert m.fma32(0x00000001, 0x3F800000, 0x00000000) == 0x00000000
    assert m.fma32(0x80400000, 0x3F800000, 0x80000000) == 0x80000000


def test_fp32_overflow():
    assert m.fma32(0x7F7FFFFF, 0x40000000, 0x00000000) == 0x7F800000
    assert m.fma32(0xFF7FFFFF, 0x40000000, 0x00000000) == 0xFF800000
    # The largest finite value plus half an ulp rounds to 2^128
    assert m.fma32(0x7F7FFFFF, 0x3F800000, 0x73000000) == 0x7F800000
    assert m.fma32(0x7F7FFFFF, 0x3F800000, 0x72FFFFFF) == 0x7F7FFFFF


def test_zero_signs():
    assert m.fma32(0x80000000, 0x3F800000, 0x80000000) == 0x80000000
    assert m.fma32(0x80000000, 0x3F800000, 0x00000000) == 0x00000000
    assert m.fma32(0x00000000, 0x3F800000, 0x80000000) == 0x00000000
    # Cancellation of nonzero terms gives +0, also for VFNMS
    assert m.fma32(0x3F800000, 0x3F800000, 0xBF800000, 1, 1) == 0x00000000


def test_fp32_far_sticky_bit():
    # (1 + 2^-11) * (2 - 2^-10 + 2^-21) = 2 + 2^-32 lies a half unit above an
    # even addend, and only the 2^-32 bit breaks the tie
    assert m.fma32(0x3F801000, 0x3FFFE004, 0x4C000002) == 0x4C000003
    assert m.fma32(0x3F801000, 0x3FFFE004, 0xCC000002, 0, 1) == 0x4C000003
    assert m.fma32(0x3F800000, 0x40000000, 0x4C000002) == 0x4C000002


def test_corner_families_hit_their_rounding_cases():
    for frac in (23, 7):
        triples = fp_corners.fma_corner_triples(11, frac)
        assert len(triples) > 6 * (frac + 1)
        distances = set()
        for op, a, b, c in triples:
            neg_prod, neg_c = m.NEGATIONS[op]
            sign, magnitude, low = fp_corners.exact_sum(a, b, c, neg_prod, neg_c, frac)
            bits = fp_corners.rounding_bits(magnitude, frac) if magnitude else None
            if bits and bits[1] == 1 and len(bits[2]) == 1:
                distances.add(bits[2][0])
        assert set(range(1, 2 * frac + 1)) <= distances, sorted(distances)


def test_factor_pairs():
    assert fp_corners.prime_factors(2 ** 33 + 1) == [3, 3, 67, 683, 20857]
    assert (2049, 4192257) in fp_corners.factor_pairs(2 ** 33 + 1, 24)
    assert fp_corners.factor_pairs(2 ** 31 + 1, 24) == []


def test_bf16_halves():
    assert m.fma_bf16x2(0x3F804000, 0x40003F80, 0x00000000) == 0x40004000
    assert m.fma_bf16x2(0x7FC13F80, 0x3F803F80, 0x00000000) == 0x7FC03F80
    # 1 + 2^-8 is halfway between 1 and 1 + 2^-7 in BF16
    assert m.fma_bf16x2(0x3F803F80, 0x3F803F80, 0x3B803B80) == 0x3F803F80
    assert m.fma_bf16x2(0x7F7F0080, 0x40003F80, 0x00000000) == 0x7F800080


def test_seeds():
    assert m.rcp_seed(0x3F800000) == 0x3F7F0000
    assert m.rcp_seed(0xC0000000) == 0xBEFF0000
    assert m.rcp_seed(0x00000000) == 0x7F800000
    assert m.rcp_seed(0x80000001) == 0xFF800000
    assert m.rcp_seed(0x7E800000) == 0x00000000
    assert m.exp2_seed(0x00000000) == 0x3F800000
    assert m.exp2_seed(0x3F800000) == 0x40010000
    assert m.exp2_seed(0x43000000) == 0x7F800000
    assert m.exp2_seed(0xC2FC0000) == 0x00810000
    assert m.exp2_seed(0xC2FC0001) == 0x00000000
    assert m.exp2_seed(0xBC000000) == 0x3F7F0000
    assert m.log2_seed(0x3F800000) == 0x3C400000
    assert m.log2_seed(0x80000000) == 0xFF800000
    assert m.log2_seed(0xBF800000) == 0x7FC00000
    assert m.log2_seed(0x40000000) == 0x3F818000


def test_seed_tables_match_their_formulas():
    for i in range(128):
        formula = min(127, (256 * (255 - 2 * i) + 257 + 2 * i) // (2 * (257 + 2 * i)))
        assert m.RCP_TABLE[i] == formula, i
    for j in range(64):
        assert m.EXP_TABLE[j] == round((2 ** ((j + 0.5) / 64) - 1) * 128), j
        assert m.LOG_TABLE[j] == round(math.log2(1 + (j + 0.5) / 64) * 256), j


def test_fp_compares():
    assert m.compare_op(m.VFCMPEQ, 0x80000000, 0x00000000) == 1
    assert m.compare_op(m.VFCMPEQ, 0x00000001, 0x00000000) == 1
    assert m.compare_op(m.VFCMPLT, 0xBF800000, 0x3F800000) == 1
    assert m.compare_op(m.VFCMPLE, 0x7FC00000, 0x7FC00000) == 0
    assert m.compare_op(m.VFCMPLT, 0xFF800000, 0xFF7FFFFF) == 1


def test_integer_lanes():
    assert m.integer_op(m.VSRA, 0x80000000, 31) == 0xFFFFFFFF
    assert m.integer_op(m.VSLL, 0x00000001, 0x21) == 0x00000002
    assert m.integer_op(m.VMIN, 0xFFFFFFFF, 0x00000001) == 0xFFFFFFFF
    assert m.integer_op(m.VMINU, 0xFFFFFFFF, 0x00000001) == 0x00000001
    assert m.dot8(10, 0x0000FF02, 0x00000303, 0) == 13
    assert m.perm_word(0x44332211, 0x1B) == 0x11223344


def test_reduction_and_illegal():
    machine = m.Machine()
    machine.execute(0, m.encode(m.VMOV, vd=1, bsrc=3, imm=0x3F80))
    assert machine.regs[0][1] == [0x00003F80] * 8
    machine.execute(0, m.encode(m.VMOV, vd=1, bsrc=2), 0x3F800000)
    assert machine.execute(0, m.encode(m.VREDF, bsrc=0, vb=1)) == 0x41000000
    assert machine.execute(0, m.encode(m.VREDI, bsrc=3, imm=0xFFFF)) == 0xFFFFFFF8
    assert machine.execute(1, m.encode(m.TFMA, vd=28, bsrc=1, count=1)) is None
    assert machine.error == 2
    assert machine.execute(0, m.encode(m.VFADD, pred=1, vd=2, va=1, bsrc=2)) is None
    assert machine.error == 3


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print("pass", test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL", test.__name__, error)
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    sys.exit(1 if failed else 0)
