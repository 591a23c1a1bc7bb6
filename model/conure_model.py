# Conure-VPU reference model

import math
from fractions import Fraction

LANES = 8
ROWS = 128
REGS = 32
MASKS = 8
ADDR_MASK = (1 << 26) - 1
WORD = 0xFFFFFFFF

CANON_NAN32 = 0x7FC00000
CANON_NAN16 = 0x7FC0
ONE32 = 0x3F800000
ONE16 = 0x3F80

# Opcodes
NOP = 0x00
VFMA = 0x01
VFMS = 0x02
VFNMA = 0x03
VFNMS = 0x04
VFMUL = 0x05
VFADD = 0x06
VFSUB = 0x07
TFMA = 0x08
VDOT8 = 0x09
TDOT8 = 0x0A
VADD = 0x10
VSUB = 0x11
VAND = 0x12
VOR = 0x13
VXOR = 0x14
VSLL = 0x15
VSRL = 0x16
VSRA = 0x17
VMIN = 0x18
VMAX = 0x19
VMINU = 0x1A
VMAXU = 0x1B
VMOV = 0x1C
VSWAP = 0x1D
VPERM = 0x1E
VCMPEQ = 0x20
VCMPLT = 0x21
VCMPLTU = 0x22
VFCMPEQ = 0x23
VFCMPLT = 0x24
VFCMPLE = 0x25
MAND = 0x28
MOR = 0x29
MXOR = 0x2A
MNOT = 0x2B
MSET = 0x2C
MRD = 0x2D
VRCPS = 0x30
VEXP2S = 0x31
VLOG2S = 0x32
VRCP = 0x33
VREDF = 0x38
VREDI = 0x39
VST = 0x3B
TLOAD = 0x3C
TSTORE = 0x3D
VSYNC = 0x3E

NAMES = {
    NOP: "NOP", VFMA: "VFMA", VFMS: "VFMS", VFNMA: "VFNMA", VFNMS: "VFNMS",
    VFMUL: "VFMUL", VFADD: "VFADD", VFSUB: "VFSUB", TFMA: "TFMA",
    VDOT8: "VDOT8", TDOT8: "TDOT8", VADD: "VADD", VSUB: "VSUB", VAND: "VAND",
    VOR: "VOR", VXOR: "VXOR", VSLL: "VSLL", VSRL: "VSRL", VSRA: "VSRA",
    VMIN: "VMIN", VMAX: "VMAX", VMINU: "VMINU", VMAXU: "VMAXU", VMOV: "VMOV",
    VSWAP: "VSWAP", VPERM: "VPERM", VCMPEQ: "VCMPEQ", VCMPLT: "VCMPLT",
    VCMPLTU: "VCMPLTU", VFCMPEQ: "VFCMPEQ", VFCMPLT: "VFCMPLT",
    VFCMPLE: "VFCMPLE", MAND: "MAND", MOR: "MOR", MXOR: "MXOR", MNOT: "MNOT",
    MSET: "MSET", MRD: "MRD", VRCPS: "VRCPS", VEXP2S: "VEXP2S",
    VLOG2S: "VLOG2S", VRCP: "VRCP", VREDF: "VREDF", VREDI: "VREDI",
    VST: "VST", TLOAD: "TLOAD", TSTORE: "TSTORE", VSYNC: "VSYNC",
}
OPCODES = frozenset(NAMES)

FMA_FAMILY = (VFMA, VFMS, VFNMA, VFNMS)
FP_TWO_OPERAND = (VFMUL, VFADD, VFSUB)
TENSOR = (TFMA, TDOT8)
INTEGER = (VADD, VSUB, VAND, VOR, VXOR, VSLL, VSRL, VSRA, VMIN, VMAX, VMINU,
           VMAXU)
SWIZZLE = (VMOV, VSWAP, VPERM)
COMPARES = (VCMPEQ, VCMPLT, VCMPLTU, VFCMPEQ, VFCMPLT, VFCMPLE)
MASK_OPS = (MAND, MOR, MXOR, MNOT, MSET)
SEEDS = (VRCPS, VEXP2S, VLOG2S)
RESULT_OPS = (VREDF, VREDI, MRD)

# Negations of the product and the addend per FMA opcode
NEGATIONS = {VFMA: (0, 0), VFMS: (0, 1), VFNMA: (1, 0), VFNMS: (1, 1)}


class SpecError(Exception):
    """A program does something whose outcome the specification leaves open."""


# Instruction word

def encode(op, fmt=0, vd=0, va=0, vb=0, vc=0, pred=0, pm=0, bsrc=0, row=0,
           count=0, imm=0):
    fields = ((op, 6, 58), (fmt, 2, 56), (vd, 5, 51), (va, 5, 46),
              (vb, 5, 41), (vc, 5, 36), (pred, 1, 35), (pm, 3, 32),
              (bsrc, 2, 30), (row, 7, 23), (count, 7, 16), (imm, 16, 0))
    word = 0
    for value, width, shift in fields:
        if value < 0 or value >> width:
            raise ValueError("field value %r does not fit %d bits" % (value, width))
        word |= value << shift
    return word


def decode(word):
    return {
        "op": word >> 58 & 0x3F,
        "fmt": word >> 56 & 3,
        "vd": word >> 51 & 31,
        "va": word >> 46 & 31,
        "vb": word >> 41 & 31,
        "vc": word >> 36 & 31,
        "pred": word >> 35 & 1,
        "pm": word >> 32 & 7,
        "bsrc": word >> 30 & 3,
        "row": word >> 23 & 127,
        "count": word >> 16 & 127,
        "imm": word & 0xFFFF,
    }


def disassemble(word):
    f = decode(word)
    name = NAMES.get(f["op"], "OP%02X" % f["op"])
    text = "%s fmt=%d vd=%d va=%d vb=%d vc=%d bsrc=%d row=%d count=%d imm=0x%04x" % (
        name, f["fmt"], f["vd"], f["va"], f["vb"], f["vc"], f["bsrc"], f["row"],
        f["count"], f["imm"])
    if f["pred"]:
        text += " pred m%d" % f["pm"]
    return text


def is_illegal(word):
    f = decode(word)
    op = f["op"]
    if op not in OPCODES:
        return True
    if op in FMA_FAMILY + (TFMA,) and f["fmt"] >= 2:
        return True
    if op in FP_TWO_OPERAND + (VRCP,) and f["pred"]:
        return True
    if op in (TFMA, TDOT8, TLOAD, TSTORE) and f["count"] == 0:
        return True
    if op in TENSOR and f["vd"] > 27:
        return True
    if op in (TLOAD, TSTORE) and f["row"] & 1:
        return True
    if op in TENSOR and f["bsrc"] != 1:
        return True
    return False


# Floating point

def _classify(bits, frac_bits):
    # Subnormal inputs count as zeros of the same sign
    sign = bits >> (frac_bits + 8) & 1
    exponent = bits >> frac_bits & 0xFF
    fraction = bits & ((1 << frac_bits) - 1)
    if exponent == 0xFF:
        return ("nan" if fraction else "inf"), sign, 0, 0
    if exponent == 0:
        return "zero", sign, 0, 0
    significand = 1 << frac_bits | fraction
    return "num", sign, significand, exponent - 127 - frac_bits


def _pack(sign, exponent, fraction, frac_bits):
    return sign << (frac_bits + 8) | exponent << frac_bits | fraction


def _round(sign, magnitude, low_exp, frac_bits):
    # Round magnitude * 2^low_exp to nearest even with unbounded exponent
    precision = frac_bits + 1
    excess = magnitude.bit_length() - precision
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        low_exp += excess
        if kept >> precision:
            kept >>= 1
            low_exp += 1
    else:
        kept = magnitude << -excess
        low_exp += excess
    top = low_exp + frac_bits
    if top < -126:
        return _pack(sign, 0, 0, frac_bits)
    if top >= 128:
        return _pack(sign, 0xFF, 0, frac_bits)
    return _pack(sign, top + 127, kept - (1 << frac_bits), frac_bits)


def fma_bits(a, b, c, neg_prod, neg_c, frac_bits):
    """(-1)^neg_prod * a*b + (-1)^neg_c * c, rounded once, in one format."""
    nan = _pack(0, 0xFF, 1 << (frac_bits - 1), frac_bits)
    kind_a, sign_a, sig_a, exp_a = _classify(a, frac_bits)
    kind_b, sign_b, sig_b, exp_b = _classify(b, frac_bits)
    kind_c, sign_c, sig_c, exp_c = _classify(c, frac_bits)
    sign_p = sign_a ^ sign_b ^ neg_prod
    sign_c ^= neg_c

    if "nan" in (kind_a, kind_b, kind_c):
        return nan
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return nan
        if kind_c == "inf" and sign_c != sign_p:
            return nan
        return _pack(sign_p, 0xFF, 0, frac_bits)
    if kind_c == "inf":
        return _pack(sign_c, 0xFF, 0, frac_bits)

    product_zero = kind_a == "zero" or kind_b == "zero"
    if product_zero and kind_c == "zero":
        return _pack(sign_p & sign_c, 0, 0, frac_bits)

    terms = []
    if not product_zero:
        terms.append((sign_p, sig_a * sig_b, exp_a + exp_b))
    if kind_c != "zero":
        terms.append((sign_c, sig_c, exp_c))
    low = min(t[2] for t in terms)
    total = 0
    for sign, sig, exp in terms:
        value = sig << (exp - low)
        total += -value if sign else value
    if total == 0:
        return _pack(0, 0, 0, frac_bits)
    sign = 1 if total < 0 else 0
    return _round(sign, abs(total), low, frac_bits)


def fma32(a, b, c, neg_prod=0, neg_c=0):
    return fma_bits(a, b, c, neg_prod, neg_c, 23)


def fma_bf16x2(a, b, c, neg_prod=0, neg_c=0):
    high = fma_bits(a >> 16, b >> 16, c >> 16, neg_prod, neg_c, 7)
    low = fma_bits(a & 0xFFFF, b & 0xFFFF, c & 0xFFFF, neg_prod, neg_c, 7)
    return high << 16 | low


def fma_word(fmt, a, b, c, neg_prod=0, neg_c=0):
    if fmt == 0:
        return fma32(a, b, c, neg_prod, neg_c)
    if fmt == 1:
        return fma_bf16x2(a, b, c, neg_prod, neg_c)
    raise SpecError("FMA format %d is reserved" % fmt)


def one_word(fmt):
    return ONE32 if fmt == 0 else ONE16 << 16 | ONE16


def minus_zero_word(fmt):
    return 0x80000000 if fmt == 0 else 0x80008000


def fp32_value(bits):
    """Exact value of an FP32 word as a Fraction, or None for a NaN."""
    kind, sign, significand, exponent = _classify(bits, 23)
    if kind == "nan":
        return None
    if kind == "zero":
        return Fraction(0)
    if kind == "inf":
        magnitude = Fraction(2) ** 200
    else:
        magnitude = significand * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


# Seeds

RCP_TABLE = [
    127, 125, 123, 121, 119, 117, 116, 114, 112, 110, 109, 107, 105, 104, 102, 100,
    99, 97, 96, 94, 93, 91, 90, 88, 87, 85, 84, 83, 81, 80, 79, 77,
    76, 75, 74, 72, 71, 70, 69, 68, 66, 65, 64, 63, 62, 61, 60, 59,
    58, 57, 56, 55, 54, 53, 52, 51, 50, 49, 48, 47, 46, 45, 44, 43,
    42, 41, 40, 40, 39, 38, 37, 36, 35, 35, 34, 33, 32, 31, 31, 30,
    29, 28, 28, 27, 26, 25, 25, 24, 23, 23, 22, 21, 21, 20, 19, 19,
    18, 17, 17, 16, 15, 15, 14, 14, 13, 12, 12, 11, 11, 10, 9, 9,
    8, 8, 7, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 0,
]

EXP_TABLE = [
    1, 2, 4, 5, 6, 8, 9, 11, 12, 14, 15, 17, 19, 20, 22, 23,
    25, 27, 28, 30, 32, 34, 35, 37, 39, 41, 43, 44, 46, 48, 50, 52,
    54, 56, 58, 60, 62, 64, 66, 68, 70, 73, 75, 77, 79, 82, 84, 86,
    88, 91, 93, 96, 98, 100, 103, 105, 108, 111, 113, 116, 118, 121, 124, 127,
]

LOG_TABLE = [
    3, 9, 14, 20, 25, 30, 36, 41, 46, 51, 56, 61, 66, 71, 75, 80,
    85, 89, 94, 98, 103, 107, 111, 116, 120, 124, 128, 132, 136, 140, 144, 148,
    152, 155, 159, 163, 167, 170, 174, 178, 181, 185, 188, 192, 195, 198, 202, 205,
    208, 212, 215, 218, 221, 224, 228, 231, 234, 237, 240, 243, 246, 249, 252, 255,
]


def _fields32(x):
    sign = x >> 31 & 1
    exponent = x >> 23 & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        fraction = 0
    return sign, exponent, fraction


def rcp_seed(x):
    sign, exponent, fraction = _fields32(x)
    if exponent == 0xFF:
        if fraction:
            return CANON_NAN32
        return sign << 31
    if exponent == 0:
        return sign << 31 | 0x7F800000
    result_exp = 253 - exponent
    if result_exp <= 0:
        return sign << 31
    index = fraction >> 16 & 0x7F
    return sign << 31 | result_exp << 23 | RCP_TABLE[index] << 16


def exp2_seed(x):
    sign, exponent, fraction = _fields32(x)
    if exponent == 0xFF and fraction:
        return CANON_NAN32
    if exponent == 0:
        return ONE32
    value = fp32_value(x)
    if value >= 128:
        return 0x7F800000
    if value < -126:
        return 0
    q = math.floor(value * 64)
    n = q >> 6
    j = q & 63
    return (n + 127) << 23 | EXP_TABLE[j] << 16


def log2_seed(x):
    sign, exponent, fraction = _fields32(x)
    if exponent == 0xFF and fraction:
        return CANON_NAN32
    if exponent == 0:
        return 0xFF800000
    if sign:
        return CANON_NAN32
    if exponent == 0xFF:
        return 0x7F800000
    j = fraction >> 17 & 63
    numerator = (exponent - 127) * 256 + LOG_TABLE[j]
    if numerator == 0:
        return 0
    result_sign = 1 if numerator < 0 else 0
    # numerator / 256 is exact in FP32: at most 16 significant bits
    return _round(result_sign, abs(numerator), -8, 23)


# Integer helpers

def signed32(x):
    x &= WORD
    return x - (1 << 32) if x >> 31 else x


def sign_extend16(x):
    return (x | 0xFFFF0000) if x & 0x8000 else x


def dot8(c, a, b, half):
    total = c
    for byte in (2 * half, 2 * half + 1):
        byte_a = a >> (8 * byte) & 0xFF
        byte_b = b >> (8 * byte) & 0xFF
        byte_a -= 256 if byte_a & 0x80 else 0
        byte_b -= 256 if byte_b & 0x80 else 0
        total += byte_a * byte_b
    return total & WORD


def integer_op(op, a, b):
    if op == VADD:
        return (a + b) & WORD
    if op == VSUB:
        return (a - b) & WORD
    if op == VAND:
        return a & b
    if op == VOR:
        return a | b
    if op == VXOR:
        return a ^ b
    amount = b & 31
    if op == VSLL:
        return (a << amount) & WORD
    if op == VSRL:
        return a >> amount
    if op == VSRA:
        return (signed32(a) >> amount) & WORD
    if op == VMIN:
        return a if signed32(a) <= signed32(b) else b
    if op == VMAX:
        return a if signed32(a) >= signed32(b) else b
    if op == VMINU:
        return min(a, b)
    if op == VMAXU:
        return max(a, b)
    raise ValueError(op)


def compare_op(op, a, b):
    if op == VCMPEQ:
        return int(a == b)
    if op == VCMPLT:
        return int(signed32(a) < signed32(b))
    if op == VCMPLTU:
        return int(a < b)
    value_a = fp32_value(a)
    value_b = fp32_value(b)
    if value_a is None or value_b is None:
        return 0
    if op == VFCMPEQ:
        return int(value_a == value_b)
    if op == VFCMPLT:
        return int(value_a < value_b)
    if op == VFCMPLE:
        return int(value_a <= value_b)
    raise ValueError(op)


def perm_word(b, imm):
    result = 0
    for i in range(4):
        source = imm >> (2 * i) & 3
        result |= (b >> (8 * source) & 0xFF) << (8 * i)
    return result


def redf(words):
    pairs = [fma32(words[2 * p + 1], ONE32, words[2 * p]) for p in range(4)]
    left = fma32(pairs[0], ONE32, pairs[1])
    right = fma32(pairs[2], ONE32, pairs[3])
    return fma32(left, ONE32, right)


# Machine

class Machine:
    """Architectural state of the unit, one instruction at a time per thread.

    Unknown words are None. Reading an unknown word into an active lane, or
    relying on an order that the specification leaves free, raises SpecError,
    so a generated case never depends on either.
    """

    def __init__(self):
        self.regs = [[[None] * LANES for _ in range(REGS)] for _ in range(2)]
        self.masks = [[0xFF] * MASKS for _ in range(2)]
        self.rows = [[None] * LANES for _ in range(ROWS)]
        self.memory = {}
        self.error = 0
        self.fma_count = 0
        self.control = 3
        self.scratch = 0
        self.pending_load_rows = [dict(), dict()]
        self.pending_store_rows = [set(), set()]
        self.pending_store_lines = [set(), set()]
        self.pending_load_lines = [set(), set()]
        self.stored_lines = set()

    # Resets

    def core_reset(self, written_regs=None, written_rows=None):
        """Core reset after a cut-off segment; the given state becomes unknown."""
        for thread in range(2):
            for reg in (written_regs or {}).get(thread, ()):
                self.regs[thread][reg] = [None] * LANES
            self.masks[thread] = [0xFF] * MASKS
            self.pending_load_rows[thread] = dict()
            self.pending_store_rows[thread] = set()
            self.pending_store_lines[thread] = set()
            self.pending_load_lines[thread] = set()
        for row in written_rows or ():
            self.rows[row] = [None] * LANES
        self.error = 0
        self.fma_count = 0
        self.control = 3
        self.scratch = 0

    def forget_all(self):
        """State after scan shift: registers and rows unknown."""
        self.regs = [[[None] * LANES for _ in range(REGS)] for _ in range(2)]
        self.rows = [[None] * LANES for _ in range(ROWS)]
        self.core_reset()

    # Memory image

    def set_line(self, address, words):
        if len(words) != 16:
            raise ValueError("a line has 16 words")
        self.memory[address & ADDR_MASK] = list(words)

    # Helpers

    def _lane_active(self, f, thread, lane):
        if not f["pred"]:
            return True
        return self.masks[thread][f["pm"]] >> lane & 1

    def _read_reg(self, thread, reg, lane):
        value = self.regs[thread][reg][lane]
        if value is None:
            raise SpecError("thread %d reads unknown v%d lane %d" % (thread, reg, lane))
        return value

    def _check_row_read(self, thread, row):
        for other in range(2):
            if row in self.pending_load_rows[other]:
                raise SpecError("row %d is read while a TLOAD of thread %d writes it" % (row, other))

    def _read_row(self, thread, row, lane):
        self._check_row_read(thread, row)
        value = self.rows[row][lane]
        if value is None:
            raise SpecError("thread %d reads unknown row %d lane %d" % (thread, row, lane))
        return value

    def _operand_b(self, f, thread, scalar, lane, fp_format=None, row=None):
        bsrc = f["bsrc"]
        if bsrc == 0:
            return self._read_reg(thread, f["vb"], lane)
        if bsrc == 1:
            return self._read_row(thread, f["row"] if row is None else row, lane)
        if bsrc == 2:
            return scalar & WORD
        imm = f["imm"]
        if fp_format == 0:
            return imm << 16
        if fp_format == 1:
            return imm << 16 | imm
        return sign_extend16(imm)

    def _write_lanes(self, thread, reg, values):
        self.regs[thread][reg] = list(values)

    # Execution

    def execute(self, thread, word, scalar=0):
        """Run one instruction; return the scalar result, or None."""
        if is_illegal(word):
            self.error |= 1 << thread
            return None
        f = decode(word)
        op = f["op"]
        handler = getattr(self, "_op_" + NAMES[op].lower(), None)
        if handler is not None:
            return handler(f, thread, scalar)
        if op in FMA_FAMILY:
            return self._fma(f, thread, scalar)
        if op in INTEGER:
            return self._lanewise(f, thread, scalar, lambda a, b: integer_op(op, a, b))
        if op in COMPARES:
            return self._compare(f, thread, scalar)
        if op in (MAND, MOR, MXOR):
            return self._mask_logic(f, thread)
        raise ValueError("no handler for %s" % NAMES[op])

    def _op_nop(self, f, thread, scalar):
        return None

    def _fma(self, f, thread, scalar):
        neg_prod, neg_c = NEGATIONS[f["op"]]
        fmt = f["fmt"]
        source_c = f["vd"] if f["pred"] else f["vc"]
        results = []
        for lane in range(LANES):
            old = self.regs[thread][f["vd"]][lane]
            if not self._lane_active(f, thread, lane):
                results.append(old)
                continue
            a = self._read_reg(thread, f["va"], lane)
            b = self._operand_b(f, thread, scalar, lane, fmt)
            c = self._read_reg(thread, source_c, lane)
            results.append(fma_word(fmt, a, b, c, neg_prod, neg_c))
        self._write_lanes(thread, f["vd"], results)
        self.fma_count += 1
        return None

    def _fp_two(self, f, thread, scalar, kind):
        fmt = f["fmt"]
        if fmt >= 2:
            raise SpecError("VFMUL, VFADD and VFSUB with a reserved format are left open")
        results = []
        for lane in range(LANES):
            a = self._read_reg(thread, f["va"], lane)
            b = self._operand_b(f, thread, scalar, lane, fmt)
            if kind == "mul":
                results.append(fma_word(fmt, a, b, minus_zero_word(fmt)))
            elif kind == "add":
                results.append(fma_word(fmt, a, one_word(fmt), b))
            else:
                results.append(fma_word(fmt, a, one_word(fmt), b, 0, 1))
        self._write_lanes(thread, f["vd"], results)
        self.fma_count += 1
        return None

    def _op_vfmul(self, f, thread, scalar):
        return self._fp_two(f, thread, scalar, "mul")

    def _op_vfadd(self, f, thread, scalar):
        return self._fp_two(f, thread, scalar, "add")

    def _op_vfsub(self, f, thread, scalar):
        return self._fp_two(f, thread, scalar, "sub")

    def _tensor(self, f, thread, dot):
        if f["va"] in range(f["vd"], f["vd"] + 5):
            raise SpecError("a tensor instruction whose A is one of its accumulators")
        for step in range(f["count"]):
            target = f["vd"] + step % 5
            row = (f["row"] + step) % ROWS
            results = []
            for lane in range(LANES):
                old = self.regs[thread][target][lane]
                if not self._lane_active(f, thread, lane):
                    results.append(old)
                    continue
                a = self._read_reg(thread, f["va"], lane)
                b = self._read_row(thread, row, lane)
                c = self._read_reg(thread, target, lane)
                if dot:
                    results.append(dot8(c, a, b, f["imm"] & 1))
                else:
                    results.append(fma_word(f["fmt"], a, b, c))
            self._write_lanes(thread, target, results)
            if not dot:
                self.fma_count += 1
        return None

    def _op_tfma(self, f, thread, scalar):
        return self._tensor(f, thread, False)

    def _op_tdot8(self, f, thread, scalar):
        return self._tensor(f, thread, True)

    def _op_vdot8(self, f, thread, scalar):
        source_c = f["vd"] if f["pred"] else f["vc"]
        results = []
        for lane in range(LANES):
            old = self.regs[thread][f["vd"]][lane]
            if not self._lane_active(f, thread, lane):
                results.append(old)
                continue
            a = self._read_reg(thread, f["va"], lane)
            b = self._operand_b(f, thread, scalar, lane)
            c = self._read_reg(thread, source_c, lane)
            results.append(dot8(c, a, b, f["imm"] & 1))
        self._write_lanes(thread, f["vd"], results)
        return None

    def _lanewise(self, f, thread, scalar, function, uses_a=True):
        results = []
        for lane in range(LANES):
            old = self.regs[thread][f["vd"]][lane]
            if not self._lane_active(f, thread, lane):
                results.append(old)
                continue
            a = self._read_reg(thread, f["va"], lane) if uses_a else None
            b = self._operand_b(f, thread, scalar, lane)
            results.append(function(a, b))
        self._write_lanes(thread, f["vd"], results)
        return None

    def _op_vmov(self, f, thread, scalar):
        return self._lanewise(f, thread, scalar, lambda a, b: b, uses_a=False)

    def _op_vperm(self, f, thread, scalar):
        return self._lanewise(f, thread, scalar, lambda a, b: perm_word(b, f["imm"]), uses_a=False)

    def _op_vswap(self, f, thread, scalar):
        results = []
        for lane in range(LANES):
            old = self.regs[thread][f["vd"]][lane]
            if not self._lane_active(f, thread, lane):
                results.append(old)
                continue
            results.append(self._operand_b(f, thread, scalar, lane ^ 1))
        self._write_lanes(thread, f["vd"], results)
        return None

    def _seed(self, f, thread, scalar, function):
        results = []
        for lane in range(LANES):
            old = self.regs[thread][f["vd"]][lane]
            if not self._lane_active(f, thread, lane):
                results.append(old)
                continue
            results.append(function(self._operand_b(f, thread, scalar, lane, 0)))
        self._write_lanes(thread, f["vd"], results)
        return None

    def _op_vrcps(self, f, thread, scalar):
        return self._seed(f, thread, scalar, rcp_seed)

    def _op_vexp2s(self, f, thread, scalar):
        return self._seed(f, thread, scalar, exp2_seed)

    def _op_vlog2s(self, f, thread, scalar):
        return self._seed(f, thread, scalar, log2_seed)

    def _op_vrcp(self, f, thread, scalar):
        vd, vc = f["vd"], f["vc"]
        if vd == vc or (f["bsrc"] == 0 and f["vb"] in (vd, vc)):
            raise SpecError("VRCP with overlapping registers")
        b = [self._operand_b(f, thread, scalar, lane, 0) for lane in range(LANES)]
        d = [rcp_seed(x) for x in b]
        for _ in range(2):
            c = [fma32(b[k], d[k], ONE32, 1, 0) for k in range(LANES)]
            d = [fma32(d[k], c[k], d[k]) for k in range(LANES)]
        self._write_lanes(thread, vd, d)
        self._write_lanes(thread, vc, c)
        self.fma_count += 4
        return None

    def _compare(self, f, thread, scalar):
        op = f["op"]
        md = f["vd"] & 7
        mask = self.masks[thread][md]
        for lane in range(LANES):
            if not self._lane_active(f, thread, lane):
                continue
            a = self._read_reg(thread, f["va"], lane)
            fp_format = 0 if op in (VFCMPEQ, VFCMPLT, VFCMPLE) else None
            b = self._operand_b(f, thread, scalar, lane, fp_format)
            bit = compare_op(op, a, b)
            mask = mask & ~(1 << lane) | bit << lane
        self.masks[thread][md] = mask
        return None

    def _no_pred(self, f, what):
        if f["pred"]:
            raise SpecError("predication of %s is not defined" % what)

    def _mask_logic(self, f, thread):
        self._no_pred(f, "mask instructions")
        ma = self.masks[thread][f["va"] & 7]
        mb = self.masks[thread][f["vb"] & 7]
        op = f["op"]
        value = ma & mb if op == MAND else ma | mb if op == MOR else ma ^ mb
        self.masks[thread][f["vd"] & 7] = value
        return None

    def _op_mnot(self, f, thread, scalar):
        self._no_pred(f, "mask instructions")
        self.masks[thread][f["vd"] & 7] = ~self.masks[thread][f["va"] & 7] & 0xFF
        return None

    def _op_mset(self, f, thread, scalar):
        self._no_pred(f, "mask instructions")
        self.masks[thread][f["vd"] & 7] = f["imm"] & 0xFF
        return None

    def _op_mrd(self, f, thread, scalar):
        self._no_pred(f, "MRD")
        return self.masks[thread][f["va"] & 7]

    def _op_vredf(self, f, thread, scalar):
        words = []
        for lane in range(LANES):
            if self._lane_active(f, thread, lane):
                words.append(self._operand_b(f, thread, scalar, lane, 0))
            else:
                words.append(0x80000000)
        return redf(words)

    def _op_vredi(self, f, thread, scalar):
        total = 0
        for lane in range(LANES):
            if self._lane_active(f, thread, lane):
                total += self._operand_b(f, thread, scalar, lane)
        return total & WORD

    def _op_vst(self, f, thread, scalar):
        row = f["row"]
        for other in range(2):
            if row in self.pending_load_rows[other]:
                raise SpecError("VST to row %d while a TLOAD writes it" % row)
            if row in self.pending_store_rows[other]:
                raise SpecError("VST to row %d while a TSTORE reads it" % row)
        values = list(self.rows[row])
        for lane in range(LANES):
            if self._lane_active(f, thread, lane):
                values[lane] = self._read_reg(thread, f["va"], lane)
        self.rows[row] = values
        return None

    def _no_pred_transfer(self, f):
        if f["pred"]:
            raise SpecError("predication of TLOAD, TSTORE and VSYNC is not defined")

    def _op_tload(self, f, thread, scalar):
        self._no_pred_transfer(f)
        base = scalar & ADDR_MASK
        for step in range(f["count"]):
            address = (base + step) & ADDR_MASK
            for other in range(2):
                if address in self.pending_store_lines[other]:
                    raise SpecError("TLOAD of line 0x%x while a TSTORE writes it" % address)
            words = self.memory.get(address)
            if words is None:
                raise SpecError("TLOAD of line 0x%x that was never written" % address)
            for half in range(2):
                row = (f["row"] + 2 * step + half) % ROWS
                value = list(words[8 * half:8 * half + 8])
                for other in range(2):
                    if row in self.pending_store_rows[other]:
                        raise SpecError("TLOAD of row %d that a TSTORE reads" % row)
                    pending = self.pending_load_rows[other].get(row)
                    if pending is not None and pending != value:
                        raise SpecError("two TLOADs write row %d with different data" % row)
                self.rows[row] = value
                self.pending_load_rows[thread][row] = value
            self.pending_load_lines[thread].add(address)
        return None

    def _op_tstore(self, f, thread, scalar):
        self._no_pred_transfer(f)
        base = scalar & ADDR_MASK
        for step in range(f["count"]):
            address = (base + step) & ADDR_MASK
            for other in range(2):
                if address in self.pending_load_lines[other]:
                    raise SpecError("TSTORE to line 0x%x while a TLOAD reads it" % address)
            words = []
            for half in range(2):
                row = (f["row"] + 2 * step + half) % ROWS
                self._check_row_read(thread, row)
                value = self.rows[row]
                if any(w is None for w in value):
                    raise SpecError("TSTORE of unknown row %d" % row)
                words.extend(value)
                self.pending_store_rows[thread].add(row)
            self.memory[address] = words
            self.pending_store_lines[thread].add(address)
            self.stored_lines.add(address)
        return None

    def _op_vsync(self, f, thread, scalar):
        self._no_pred_transfer(f)
        self.pending_load_rows[thread] = dict()
        self.pending_store_rows[thread] = set()
        self.pending_store_lines[thread] = set()
        self.pending_load_lines[thread] = set()
        return None

    # Ring registers

    def ring_write(self, reg, data):
        """Return the err bit of a write frame for this node."""
        if reg == 1:
            self.control = data & 3
            return 0
        if reg == 4:
            self.scratch = data & WORD
            return 0
        if reg == 5:
            self.error &= ~data & 3
            return 0
        return 1

    def ring_read(self, reg):
        """Return (err, data) of a read; data None when it depends on timing."""
        if reg == 0:
            return 0, 0x56505530
        if reg == 1:
            return 0, self.control
        if reg == 2:
            return 0, None
        if reg == 3:
            return 0, self.fma_count & WORD
        if reg == 4:
            return 0, self.scratch
        if reg == 5:
            return 0, self.error
        if reg == 6:
            return 0, None
        return 1, None
