#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import conure_model as m  # noqa: E402
import fp_corners  # noqa: E402
from case_builder import Case, OPERAND_ROWS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FMA_VECTORS = os.path.join(CASES, "fma_vectors.hex")

FP32_CORNERS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000, 0x00800000,
    0x80800000, 0x00800001, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x3FC00000, 0x40000000, 0x33800000, 0xB3800000, 0x33800001, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFC12345, 0x20000000, 0x1F800000, 0x5F800000, 0x26000000, 0x8D800000,
]

BF16_CORNERS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0081, 0x3F80, 0xBF80,
    0x3F81, 0x3F7F, 0x4000, 0x3B80, 0xBB80, 0x7F7F, 0xFF7F, 0x7F00, 0x7F80,
    0xFF80, 0x7FC0, 0x7F81, 0xFFC1, 0x1F80, 0x5F80, 0x2000,
]

INT_CORNERS = [
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x0000001F,
    0x00000020, 0x0000003F, 0x55555555, 0xAAAAAAAA, 0x00FF00FF, 0x80808080,
    0x7F7F7F7F, 0x01020304, 0xFFFF0000, 0x0000FFFF,
]

MASKS_R2 = (0x00, 0x55, 0xFE, 0xFF)


# Values

def random_fp32(rng, corner_share=0.4):
    pick = rng.random()
    if pick < corner_share:
        return rng.choice(FP32_CORNERS)
    if pick < corner_share + 0.1:
        return rng.getrandbits(32)
    exponent = rng.randrange(100, 155)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def random_bf16(rng, corner_share=0.4):
    if rng.random() < corner_share:
        return rng.choice(BF16_CORNERS)
    return rng.getrandbits(1) << 15 | rng.randrange(110, 145) << 7 | rng.getrandbits(7)


def random_bf16x2(rng, corner_share=0.4):
    return random_bf16(rng, corner_share) << 16 | random_bf16(rng, corner_share)


def moderate_fp32(rng):
    return rng.getrandbits(1) << 31 | rng.randrange(120, 132) << 23 | rng.getrandbits(23)


def moderate_bf16x2(rng):
    high = rng.getrandbits(1) << 15 | rng.randrange(120, 132) << 7 | rng.getrandbits(7)
    low = rng.getrandbits(1) << 15 | rng.randrange(120, 132) << 7 | rng.getrandbits(7)
    return high << 16 | low


def random_int(rng):
    pick = rng.random()
    if pick < 0.3:
        return rng.choice(INT_CORNERS)
    if pick < 0.5:
        return rng.randrange(-200, 200) & m.WORD
    return rng.getrandbits(32)


def random_word(rng):
    pick = rng.randrange(3)
    if pick == 0:
        return random_fp32(rng)
    if pick == 1:
        return random_bf16x2(rng)
    return random_int(rng)


def fp_value(rng, fmt, corner_share=0.4):
    return random_fp32(rng, corner_share) if fmt == 0 else random_bf16x2(rng, corner_share)


# Common program pieces

def load_rows(case, thread, rows, first=0, sync=True):
    """TLOAD whole rows (a multiple of two) into the thread's operand rows."""
    if len(rows) % 2:
        rows = rows + [rows[-1]]
    lines = [rows[i] + rows[i + 1] for i in range(0, len(rows), 2)]
    address = case.new_input_lines(thread, lines)
    case.op(thread, m.TLOAD, address | case.rng.getrandbits(6) << 26,
            row=case.operand_row(thread, first), count=len(lines))
    if sync:
        case.op(thread, m.VSYNC)
    return [case.operand_row(thread, first + i) for i in range(len(rows))]


def fill_registers(case, thread, value, regs=range(32)):
    """Fill every operand row and the listed registers with known random words."""
    regs = list(regs)
    rows = [[value(case.rng) for _ in range(8)] for _ in range(OPERAND_ROWS)]
    placed = load_rows(case, thread, rows)
    for index, reg in enumerate(regs):
        case.op(thread, m.VMOV, vd=reg, bsrc=1, row=placed[index % len(placed)])


def legal_fmt(case, op):
    if op in m.FMA_FAMILY + m.FP_TWO_OPERAND + (m.TFMA,):
        return case.rng.randrange(2)
    if op in (m.VRCP, m.VREDF):
        return 0
    return case.rng.randrange(4)


def operand_b_fields(case, rows, allow=(0, 1, 2, 3)):
    bsrc = case.rng.choice(allow)
    fields = {"bsrc": bsrc, "vb": case.rng.randrange(32)}
    scalar = 0
    if bsrc == 1:
        fields["row"] = case.rng.choice(rows)
    elif bsrc == 2:
        scalar = random_word(case.rng)
    elif bsrc == 3:
        fields["imm"] = case.rng.getrandbits(16)
    return fields, scalar


# Random instruction mix

class Mixer:
    """Legal random instructions for one thread over its own rows and registers."""

    WEIGHTS = [
        (m.VFMA, 6), (m.VFMS, 3), (m.VFNMA, 3), (m.VFNMS, 3), (m.VFMUL, 3),
        (m.VFADD, 3), (m.VFSUB, 3), (m.TFMA, 3), (m.VDOT8, 3), (m.TDOT8, 2),
        (m.VADD, 3), (m.VSUB, 2), (m.VAND, 1), (m.VOR, 1), (m.VXOR, 1),
        (m.VSLL, 1), (m.VSRL, 1), (m.VSRA, 1), (m.VMIN, 1), (m.VMAX, 1),
        (m.VMINU, 1), (m.VMAXU, 1), (m.VMOV, 3), (m.VSWAP, 1), (m.VPERM, 1),
        (m.VCMPEQ, 1), (m.VCMPLT, 1), (m.VCMPLTU, 1), (m.VFCMPEQ, 1),
        (m.VFCMPLT, 1), (m.VFCMPLE, 1), (m.MAND, 1), (m.MOR, 1), (m.MXOR, 1),
        (m.MNOT, 1), (m.MSET, 2), (m.MRD, 2), (m.VRCPS, 1), (m.VEXP2S, 1),
        (m.VLOG2S, 1), (m.VRCP, 1), (m.VREDF, 3), (m.VREDI, 3), (m.VST, 3),
        (m.TLOAD, 2), (m.TSTORE, 1), (m.VSYNC, 1), (m.NOP, 1),
    ]

    def __init__(self, case, thread, regs=range(24), weights=None, illegal_share=0.0,
                 pred_share=0.3, store_area=0):
        self.case = case
        self.thread = thread
        self.regs = list(regs)
        self.ops = []
        for op, weight in weights or self.WEIGHTS:
            self.ops.extend([op] * weight)
        self.illegal_share = illegal_share
        self.pred_share = pred_share
        self.rows = [case.operand_row(thread, i) for i in range(OPERAND_ROWS)]
        self.store_address = 0x3000000 + 0x40000 * thread + 0x1000 * store_area

    def free_rows(self, kind):
        pending = set()
        model = self.case.model
        for other in (0, 1):
            pending |= set(model.pending_load_rows[other])
            if kind != "read":
                pending |= model.pending_store_rows[other]
        return [r for r in self.rows if r not in pending]

    def pick_reg(self):
        return self.case.rng.choice(self.regs)

    def step(self):
        rng = self.case.rng
        case = self.case
        thread = self.thread
        if rng.random() < self.illegal_share:
            return self.illegal()
        op = rng.choice(self.ops)
        readable = self.free_rows("read")
        fields = {"fmt": legal_fmt(case, op), "vd": self.pick_reg(), "va": self.pick_reg(),
                  "vc": self.pick_reg()}
        scalar = 0
        if op in (m.TLOAD, m.TSTORE, m.VSYNC, m.NOP):
            return self.transfer(op)
        if op in m.TENSOR:
            if len(readable) < 2:
                return case.op(thread, m.VSYNC)
            start = rng.choice(readable)
            count = 1
            limit = rng.choice((1, 3, 5, 10, 20))
            while count < limit and start + count in readable:
                count += 1
            accumulators = [r for r in self.regs if r <= 27 and all(r + k in self.regs for k in range(5))]
            vd = rng.choice(accumulators)
            va = rng.choice([r for r in self.regs if not vd <= r < vd + 5])
            pred = int(rng.random() < self.pred_share)
            return case.op(thread, op, fmt=fields["fmt"] if op == m.TFMA else rng.randrange(4),
                           vd=vd, va=va, bsrc=1, row=start, count=count,
                           imm=rng.getrandbits(16), pred=pred, pm=rng.randrange(8))
        if op == m.VST:
            writable = self.free_rows("write")
            if not writable:
                return case.op(thread, m.VSYNC)
            return case.op(thread, m.VST, va=self.pick_reg(), row=rng.choice(writable),
                           pred=int(rng.random() < self.pred_share), pm=rng.randrange(8),
                           bsrc=rng.randrange(4))
        allow = (0, 1, 2, 3) if readable else (0, 2, 3)
        b_fields, scalar = operand_b_fields(case, readable or self.rows, allow)
        fields.update(b_fields)
        if op in m.MASK_OPS + (m.MRD,):
            fields["imm"] = rng.getrandbits(16)
            return case.op(thread, op, scalar, **fields)
        if op == m.VRCP:
            choices = [r for r in self.regs if r != fields["vd"]]
            fields["vc"] = rng.choice(choices)
            if fields["bsrc"] == 0:
                fields["vb"] = rng.choice([r for r in self.regs if r not in (fields["vd"], fields["vc"])])
            return case.op(thread, op, scalar, **fields)
        if op not in m.FP_TWO_OPERAND and rng.random() < self.pred_share:
            fields["pred"] = 1
            fields["pm"] = rng.randrange(8)
        if op in m.FP_TWO_OPERAND + m.FMA_FAMILY and fields["bsrc"] == 2:
            scalar = fp_value(rng, fields["fmt"], 0.2)
        return case.op(thread, op, scalar, **fields)

    def transfer(self, op):
        case = self.case
        rng = case.rng
        thread = self.thread
        if op in (m.VSYNC, m.NOP):
            return case.op(thread, op)
        model = case.model
        if op == m.TLOAD:
            pending = set(model.pending_store_rows[thread]) | set(model.pending_load_rows[thread])
            starts = [r for r in self.rows[::2] if r not in pending and r + 1 not in pending]
            if not starts:
                return case.op(thread, m.VSYNC)
            start = rng.choice(starts)
            count = 1
            limit = rng.randrange(1, 6)
            while count < limit and start + 2 * count in starts:
                count += 1
            lines = [[random_word(rng) for _ in range(16)] for _ in range(count)]
            address = case.new_input_lines(thread, lines)
            return case.op(thread, m.TLOAD, address | rng.getrandbits(6) << 26, row=start,
                           count=count)
        readable = set(self.free_rows("read"))
        starts = [r for r in self.rows[::2] if r in readable and r + 1 in readable]
        if not starts:
            return case.op(thread, m.VSYNC)
        start = rng.choice(starts)
        known = all(w is not None for r in (start, start + 1) for w in model.rows[r])
        if not known:
            return case.op(thread, m.NOP)
        address = self.store_address
        self.store_address += 1
        return case.op(thread, m.TSTORE, address, row=start, count=1)

    def illegal(self):
        case = self.case
        rng = case.rng
        kind = rng.randrange(7)
        reserved = [op for op in range(64) if op not in m.OPCODES]
        if kind == 0:
            word = m.encode(rng.choice(reserved), vd=rng.randrange(32), imm=rng.getrandbits(16))
        elif kind == 1:
            word = m.encode(rng.choice(m.FMA_FAMILY + (m.TFMA,)), fmt=rng.choice((2, 3)),
                            vd=rng.randrange(28), bsrc=1, count=3)
        elif kind == 2:
            word = m.encode(rng.choice(m.FP_TWO_OPERAND + (m.VRCP,)), pred=1,
                            pm=rng.randrange(8), vd=rng.randrange(32), vc=rng.randrange(32))
        elif kind == 3:
            word = m.encode(rng.choice((m.TFMA, m.TDOT8, m.TLOAD, m.TSTORE)), count=0, bsrc=1)
        elif kind == 4:
            word = m.encode(rng.choice(m.TENSOR), vd=rng.randrange(28, 32), bsrc=1, count=2)
        elif kind == 5:
            word = m.encode(rng.choice((m.TLOAD, m.TSTORE)), row=rng.randrange(64) * 2 + 1,
                            count=1)
        else:
            word = m.encode(rng.choice(m.TENSOR), bsrc=rng.choice((0, 2, 3)), count=2)
        assert m.is_illegal(word)
        return case.instr(self.thread, word, rng.getrandbits(32))


def random_block(case, mixers, length, observe_every=6, interleave=True):
    """Random legal instructions for both threads with periodic observation."""
    rng = case.rng
    counts = [0, 0]
    while min(counts) < length:
        thread = rng.randrange(2) if interleave else (0 if counts[0] < length else 1)
        if counts[thread] >= length:
            thread ^= 1
        mixers[thread].step()
        counts[thread] += 1
        if counts[thread] % observe_every == 0:
            case.observe(thread, mixers[thread].pick_reg())


def settle(case, thread, regs):
    for reg in regs:
        case.observe(thread, reg)
    case.finish_thread(thread)


# Sustained stream with double-buffered fills

WORKLOAD_PHASES = 5
WORKLOAD_STEPS = 30
WORKLOAD_STREAMS = 36
WORKLOAD_WINDOW_PHASE = 2


def build_workload(case):
    """Each phase streams one buffer of fresh rows while the other buffer fills."""
    rng = case.rng
    sources = [[], []]
    for thread in (0, 1):
        for _ in range(WORKLOAD_PHASES):
            lines = [[moderate_bf16x2(rng) for _ in range(16)] for _ in range(16)]
            sources[thread].append(case.new_input_lines(thread, lines))

    for thread in (0, 1):
        case.op(thread, m.VMOV, moderate_fp32(rng), vd=20, bsrc=2)
        case.op(thread, m.VMOV, moderate_bf16x2(rng), vd=21, bsrc=2)
        case.op(thread, m.VMOV, moderate_fp32(rng), vd=22, bsrc=2)
        case.op(thread, m.VMOV, moderate_bf16x2(rng), vd=23, bsrc=2)
        for reg in range(10):
            case.op(thread, m.VMOV, vd=reg, bsrc=3, imm=0)
        case.op(thread, m.TLOAD, sources[thread][0], row=case.operand_row(thread, 0), count=16)

    for phase in range(WORKLOAD_PHASES):
        for thread in (0, 1):
            current = case.operand_row(thread, 32 * (phase % 2))
            following = case.operand_row(thread, 32 * ((phase + 1) % 2))
            case.op(thread, m.VSYNC)
            if phase + 1 < WORKLOAD_PHASES:
                case.op(thread, m.TLOAD, sources[thread][phase + 1], row=following, count=16)
            if thread == 0 and phase == WORKLOAD_WINDOW_PHASE:
                case.mark(0, 1)
            for stream in range(WORKLOAD_STREAMS):
                fmt = stream % 2
                case.op(thread, m.TFMA, fmt=fmt, vd=5 * fmt, va=20 + fmt + 2 * (stream // 2 % 2),
                        bsrc=1, row=current, count=WORKLOAD_STEPS)
            if thread == 0 and phase == WORKLOAD_WINDOW_PHASE:
                case.mark(0, 2)

    for thread in (0, 1):
        case.op(thread, m.VSYNC)
        for reg in range(10):
            case.op(thread, m.VREDF, bsrc=0, vb=reg)
        for reg in range(10):
            case.observe(thread, reg, reduce=False)
        case.finish_thread(thread)
    case.end_segment()
    case.final_registers()


# Floating point corners

def fp32_triples():
    one, two, three, six = 0x3F800000, 0x40000000, 0x40400000, 0x40C00000
    inf, nan, snan, negnan = 0x7F800000, 0x7FC00000, 0x7F800001, 0xFFC12345
    neg = 0x80000000
    maximum = 0x7F7FFFFF
    return [
        (one, one, 0), (inf, 0, one), (0, inf, one), (one, inf, inf | neg),
        (inf, one, inf), (inf | neg, one, inf), (nan, one, one), (one, snan, one),
        (one, one, negnan), (inf, inf, inf | neg), (0x00000001, inf, one),
        (one, one, 0x33800000), (0x3F800001, one, 0x33800000), (one, one, 0x33800001),
        (one, one, 0xB3000000), (0x3FC00000, 0x3F800001, 0x33800000),
        (0x3F800003, 0x3F800003, 0), (0x3F7FFFFF, 0x3F7FFFFF, 0),
        (0x3F7FFFFF, 0x00800000, 0), (0x8D800000, 0x26000000, 0x00800000),
        (0x8D800000, 0x26800000, 0x00800000), (0x1F800000, 0x1F800000, 0),
        (0x1F000000, 0x1F800000, 0), (0x9F000000, 0x1F800000, neg),
        (0x00800000, 0x3F000000, 0x00800000), (0x00800001, 0xBF800000, 0x00800000),
        (maximum, two, 0), (maximum, one, 0x73000000), (maximum, one, 0x72FFFFFF),
        (0x5F800000, 0x5F800000, 0), (0x5F800000, 0x5F800000, maximum | neg),
        (maximum, maximum | neg, inf), (neg, one, neg), (neg, one, 0), (0, one | neg, neg),
        (one, one, one | neg), (two, three, six | neg), (neg, neg, neg), (neg, 0, 0),
        (0x00000001, one, one), (one, 0x807FFFFF, neg), (one, one, 0x00400000),
        (0x80400000, one, neg), (0x00400000, 0x00400000, 0), (one, 0x00800000, 0x80800000),
        (0x4B800000, one, one), (0x4B800000, one, 0x3F800001), (0xCB800000, one, 0xBF800000),
    ]


def bf16_triples():
    one, inf, nan, neg = 0x3F80, 0x7F80, 0x7FC0, 0x8000
    return [
        (one, one, 0), (inf, 0, one), (one, inf, inf | neg), (nan, one, one),
        (0x7F81, one, 0), (one, one, 0x3B80), (0x3F81, one, 0x3B80), (one, one, 0x3B81),
        (0x3F81, 0x3F81, 0), (0x7F7F, 0x4000, 0), (0x7F7F, one, 0x7B00), (0x7F7F, one, 0x7A80),
        (0x0080, 0x3F00, 0), (0x8080, 0x3F00, 0), (0x0080, 0x3F00, 0x0080), (0x1F80, 0x1F80, 0),
        (0x1F00, 0x1F80, 0), (neg, one, neg), (neg, one, 0), (one, one, one | neg),
        (0x0001, one, one), (one, 0x807F, neg), (0x4000, 0x4040, 0xC0C0), (0x3F7F, 0x0080, 0),
    ]


def triple_rows(rng, triples32, triples16):
    """Pack triples into lane rows (a, b, c), FP32 rows first and BF16 rows after."""
    groups = []
    for index in range(0, len(triples32), 8):
        chunk = triples32[index:index + 8]
        while len(chunk) < 8:
            chunk.append(rng.choice(triples32))
        groups.append((0, [[t[k] for t in chunk] for k in range(3)]))
    pairs = list(triples16)
    rng.shuffle(pairs)
    for index in range(0, len(triples16), 8):
        high = triples16[index:index + 8]
        low = pairs[index:index + 8]
        while len(high) < 8:
            high.append(rng.choice(triples16))
        while len(low) < 8:
            low.append(rng.choice(triples16))
        groups.append((1, [[high[lane][k] << 16 | low[lane][k] for lane in range(8)]
                           for k in range(3)]))
    return groups


def fp_triple_section(case, thread):
    rng = case.rng
    groups = triple_rows(rng, fp32_triples(), bf16_triples())
    rows = []
    for _, abc in groups:
        rows.extend(abc)
    placed = load_rows(case, thread, rows)
    for index, (fmt, _) in enumerate(groups):
        row_a, row_b, row_c = placed[3 * index:3 * index + 3]
        case.op(thread, m.VMOV, vd=24, bsrc=1, row=row_a)
        case.op(thread, m.VMOV, vd=25, bsrc=1, row=row_b)
        case.op(thread, m.VMOV, vd=26, bsrc=1, row=row_c)
        for op in m.FMA_FAMILY:
            bsrc = rng.choice((0, 1))
            case.op(thread, op, fmt=fmt, vd=27, va=24, vb=25, vc=26, bsrc=bsrc, row=row_b)
            case.observe(thread, 27)
        for mask in (0x00, 0xA5, 0xFF):
            case.op(thread, m.MSET, vd=5, imm=mask)
            case.op(thread, m.VMOV, vd=28, bsrc=0, vb=26)
            case.op(thread, rng.choice(m.FMA_FAMILY), fmt=fmt, vd=28, va=24, vb=25,
                    vc=rng.randrange(24), bsrc=1, row=row_b, pred=1, pm=5)
            case.observe(thread, 28)
        for op in m.FP_TWO_OPERAND:
            case.op(thread, op, fmt=fmt, vd=29, va=24, vb=25, bsrc=rng.choice((0, 1)), row=row_b)
            case.observe(thread, 29)


FP32_IMMEDIATES = [0x0000, 0x8000, 0x3F80, 0xBF80, 0x7F80, 0xFF80, 0x7FC0, 0x0040,
                   0x0080, 0x7F7F, 0x4000, 0x3380, 0x3F81]


def fp_operand_sweep(case, thread, rows, count):
    rng = case.rng
    for index in range(count):
        op = rng.choice(m.FMA_FAMILY + m.FP_TWO_OPERAND)
        fmt = rng.randrange(2)
        bsrc = index % 4
        fields = {"fmt": fmt, "vd": rng.randrange(24), "va": rng.randrange(24),
                  "vb": rng.randrange(24), "vc": rng.randrange(24), "bsrc": bsrc,
                  "row": rng.choice(rows)}
        scalar = fp_value(rng, fmt, 0.6)
        if bsrc == 3:
            fields["imm"] = rng.choice(FP32_IMMEDIATES) if rng.random() < 0.7 else rng.getrandbits(16)
        if op in m.FMA_FAMILY and rng.random() < 0.3:
            fields["pred"] = 1
            fields["pm"] = rng.randrange(8)
        case.op(thread, op, scalar, **fields)
        case.observe(thread, fields["vd"])


def rcp_inputs(rng):
    values = [0x3F800000, 0xBF800000, 0x40000000, 0x3F000000, 0x00000000, 0x80000000,
              0x00000001, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7E800000, 0x7E7FFFFF,
              0xFE800000, 0x00800000, 0x3FFFFFFF, 0x40490FDB, 0x7F7FFFFF, 0x01000000]
    while len(values) < 48:
        values.append(rng.getrandbits(1) << 31 | rng.randrange(1, 254) << 23 | rng.getrandbits(23))
    return values


def build_fp(case):
    rng = case.rng
    for thread in (0, 1):
        fill_registers(case, thread, lambda r: random_fp32(r) if r.random() < 0.5 else random_bf16x2(r))
        case.op(thread, m.MSET, vd=1, imm=0x5A)
        case.op(thread, m.MSET, vd=2, imm=0x81)
    sweep_rows = [case.operand_row(t, i) for t in (0, 1) for i in range(OPERAND_ROWS)]
    for thread in (0, 1):
        fp_operand_sweep(case, thread, sweep_rows[32 * thread:32 * thread + 32], 240)
    for thread in (0, 1):
        fp_triple_section(case, thread)

    for thread in (0, 1):
        values = rcp_inputs(rng)
        rng.shuffle(values)
        rows = [values[i:i + 8] for i in range(0, len(values), 8)]
        placed = load_rows(case, thread, rows)
        for index, row in enumerate(placed):
            case.op(thread, m.VMOV, vd=10, bsrc=1, row=row)
            bsrc = index % 4
            scalar = rng.choice(values)
            case.op(thread, m.VRCP, scalar, vd=11, vc=12, vb=10, bsrc=bsrc, row=row,
                    imm=rng.choice(FP32_IMMEDIATES))
            case.observe(thread, 11)
            case.observe(thread, 12)

    for thread in (0, 1):
        rows = [[random_fp32(rng, 0.5) for _ in range(8)] for _ in range(12)]
        rows.append([0x80000000] * 8)
        rows.append([0x00000000, 0x80000000] * 4)
        rows.append([0x7F7FFFFF] * 8)
        rows.append([0x3F800000, 0x33800000, 0x33800000, 0x33800000] * 2)
        placed = load_rows(case, thread, rows)
        for index, row in enumerate(placed):
            case.op(thread, m.VMOV, vd=13, bsrc=1, row=row)
            case.op(thread, m.VREDF, vb=13, bsrc=0)
            case.op(thread, m.VREDF, bsrc=1, row=row)
            case.op(thread, m.MSET, vd=3, imm=rng.choice((0x00, 0x0F, 0x81, 0xFE, rng.getrandbits(8))))
            case.op(thread, m.VREDF, bsrc=1, row=row, pred=1, pm=3)
            case.op(thread, m.VREDF, random_fp32(rng), bsrc=2, pred=index % 2, pm=3)
            case.op(thread, m.VREDF, bsrc=3, imm=rng.choice(FP32_IMMEDIATES))

    for thread in (0, 1):
        rows = [[random_fp32(rng, 0.3) if k % 2 else random_bf16x2(rng, 0.3) for k in range(8)]
                for _ in range(OPERAND_ROWS)]
        placed = load_rows(case, thread, rows)
        for index in range(10):
            vd = rng.randrange(0, 15)
            count = rng.choice((1, 2, 5, 7, 12, 20))
            start = rng.randrange(0, OPERAND_ROWS - count + 1)
            case.op(thread, m.MSET, vd=4, imm=rng.getrandbits(8))
            case.op(thread, m.TFMA, fmt=index % 2, vd=vd, va=rng.choice((20, 21, 22, 23)), bsrc=1,
                    row=placed[start], count=count, pred=int(index % 3 == 0), pm=4)
            for reg in range(vd, vd + min(count, 5)):
                case.observe(thread, reg)
        settle(case, thread, range(0, 32, 5))
    case.end_segment()

    for thread in (0, 1):
        fma_corner_section(case, thread)
        case.finish_thread(thread)
    case.end_segment()

    fma_vector_section(case)
    case.end_segment()

    for thread in (0, 1):
        rcp_section(case, thread)
        redf_section(case, thread)
        case.finish_thread(thread)
    case.end_segment()
    case.final_registers()


# FMA corners in every lane

def broadcast_fma(case, thread, fmt, items):
    """Run each (op, a, b, c) with the same words in every lane, four at a time."""
    rng = case.rng
    for start in range(0, len(items), 4):
        batch = items[start:start + 4]
        for slot, (op, a, b, c) in enumerate(batch):
            va, vb, vc, vd = 8 + 4 * slot, 9 + 4 * slot, 10 + 4 * slot, 11 + 4 * slot
            case.op(thread, m.VMOV, a, vd=va, bsrc=2)
            case.op(thread, m.VMOV, c, vd=vc, bsrc=2)
            immediate = b >> 16 if fmt == 0 else b & 0xFFFF
            if fmt == 0 and b & 0xFFFF == 0 or fmt == 1 and b >> 16 == b & 0xFFFF:
                bsrc = rng.choice((0, 2, 3))
            else:
                bsrc = rng.choice((0, 2))
            if bsrc == 0:
                case.op(thread, m.VMOV, b, vd=vb, bsrc=2)
            case.op(thread, op, b if bsrc == 2 else 0, fmt=fmt, vd=vd, va=va, vb=vb, vc=vc,
                    bsrc=bsrc, imm=immediate if bsrc == 3 else 0)
        for slot in range(len(batch)):
            case.observe(thread, 11 + 4 * slot, reduce=False)


def bf16_pairs(rng, triples):
    """Two BF16 triples of one opcode per word, upper and lower half."""
    words = []
    for op in m.FMA_FAMILY:
        same = [t for t in triples if t[0] == op]
        rng.shuffle(same)
        if len(same) % 2:
            same.append(rng.choice(same))
        for high, low in zip(same[0::2], same[1::2]):
            words.append((op,) + tuple(h << 16 | l for h, l in zip(high[1:], low[1:])))
    rng.shuffle(words)
    return words


def fma_corner_section(case, thread):
    fp32 = fp_corners.fma_corner_triples(3100 + thread, 23)
    bf16 = bf16_pairs(case.rng, fp_corners.fma_corner_triples(1700 + thread, 7))
    broadcast_fma(case, thread, 0, fp32)
    broadcast_fma(case, thread, 1, bf16)


# Unit-level FMA vectors, one per lane

def fma_vector_rows(stride):
    """Rows of a, b and c per opcode and format, from the lane FMA's vector file.

    Only the operands and the negation flags are taken; the model computes
    every result.
    """
    groups = {}
    with open(FMA_VECTORS) as source:
        lines = [line.split() for line in source if not line.startswith("//")]
    for index, fields in enumerate(lines):
        if index % stride:
            continue
        a, b, c, flags = (int(field, 16) for field in fields[:4])
        op = {0: m.VFMA, 1: m.VFNMA, 2: m.VFMS, 3: m.VFNMS}[flags >> 1 & 3]
        groups.setdefault((flags & 1, op), []).append((a, b, c))
    rows = []
    for (fmt, op), triples in sorted(groups.items()):
        for start in range(0, len(triples) - 7, 8):
            chunk = triples[start:start + 8]
            rows.append((fmt, op, [[t[k] for t in chunk] for k in range(3)]))
    return rows


FMA_VECTOR_STRIDE = 2
VECTOR_GROUPS = 10


def fma_vector_section(case):
    rng = case.rng
    groups = fma_vector_rows(FMA_VECTOR_STRIDE)
    for index, (fmt, op, abc) in enumerate(groups):
        # Rotate each group across the lanes so that every lane sees every kind
        turn = index % 8
        groups[index] = (fmt, op, [row[turn:] + row[:turn] for row in abc])
    for thread in (0, 1):
        mine = groups[thread::2]
        for start in range(0, len(mine), VECTOR_GROUPS):
            batch = mine[start:start + VECTOR_GROUPS]
            rows = [row for _, _, abc in batch for row in abc]
            placed = load_rows(case, thread, rows)
            for slot, (fmt, op, _) in enumerate(batch):
                row_a, row_b, row_c = placed[3 * slot:3 * slot + 3]
                base = 8 + 4 * (slot % 4)
                case.op(thread, m.VMOV, vd=base, bsrc=1, row=row_a)
                case.op(thread, m.VMOV, vd=base + 2, bsrc=1, row=row_c)
                bsrc = rng.choice((0, 1))
                if bsrc == 0:
                    case.op(thread, m.VMOV, vd=base + 1, bsrc=1, row=row_b)
                case.op(thread, op, fmt=fmt, vd=base + 3, va=base, vb=base + 1, vc=base + 2,
                        bsrc=bsrc, row=row_b)
                case.observe(thread, base + 3, reduce=False)
        case.finish_thread(thread)


# Reciprocals and reductions whose every operand bit matters

def full_fp32(rng, low=1, high=253):
    return rng.getrandbits(1) << 31 | rng.randrange(low, high + 1) << 23 | rng.getrandbits(23)


RCP_FRACTIONS = [0x7FFFFF, 0x555555, 0x2AAAAA, 0x000400, 0x7FFBFF, 0x000001, 0x400000, 0x3FFFFF]


def rcp_section(case, thread):
    rng = case.rng
    values = [rng.getrandbits(1) << 31 | rng.randrange(100, 154) << 23 | f for f in RCP_FRACTIONS]
    values += fp_corners.RCP_BOUNDARY
    while len(values) % 8 or len(values) < 96:
        values.append(full_fp32(rng, 1, 252) if rng.random() < 0.3 else full_fp32(rng, 96, 158))
    rng.shuffle(values)
    rows = [values[i:i + 8] for i in range(0, len(values), 8)]
    placed = load_rows(case, thread, rows)
    for index, row in enumerate(placed):
        vd, vc = rng.sample(range(8, 24), 2)
        case.op(thread, m.VRCP, vd=vd, vc=vc, bsrc=1, row=row)
        case.observe(thread, vd)
        case.observe(thread, vc)
        vb = rng.choice([r for r in range(8, 24) if r not in (vd, vc)])
        case.op(thread, m.VMOV, vd=vb, bsrc=1, row=placed[(index + 1) % len(placed)])
        case.op(thread, m.VRCP, vd=vd, vc=vc, vb=vb, bsrc=0)
        case.observe(thread, vd)
        case.observe(thread, vc)
        case.op(thread, m.VRCP, rng.choice(values), vd=vd, vc=vc, bsrc=2)
        case.observe(thread, vd)
        case.op(thread, m.VRCP, vd=vd, vc=vc, bsrc=3, imm=rng.getrandbits(16))
        case.observe(thread, vc)


def redf_section(case, thread):
    rng = case.rng
    rows = fp_corners.redf_cancelling_rows(5300 + thread)
    for start in range(0, len(rows), OPERAND_ROWS - 2):
        placed = load_rows(case, thread, rows[start:start + OPERAND_ROWS - 2])
        for row in placed:
            # Reductions ignore fmt, so every value of it must give the FP32 sum
            case.op(thread, m.VREDF, fmt=rng.randrange(4), bsrc=1, row=row)
            case.op(thread, m.VMOV, vd=13, bsrc=1, row=row)
            case.op(thread, m.VREDF, fmt=rng.randrange(4), bsrc=0, vb=13)
            case.op(thread, m.MSET, vd=3, imm=rng.getrandbits(8))
            case.op(thread, m.VREDF, fmt=rng.randrange(4), bsrc=1, row=row, pred=1, pm=3)


# Integer, swizzle, compares, masks, dot products, seeds, illegal instructions

def seed_inputs(rng):
    values = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x7F800000, 0xFF800000,
              0x7FC00000, 0xFFC00001, 0x3F800000, 0xBF800000, 0x43000000, 0x42FFFFFF,
              0xC2FC0000, 0xC2FC0001, 0xC2FE0000, 0x0DA24260, 0x8DA24260, 0x3F000000,
              0xBF000000, 0x40490FDB, 0x7E800000, 0x7F7FFFFF, 0x00800000, 0x3FFFFFFF,
              0xBC000000, 0x3C000000, 0x42F00000, 0xC2F00000]
    while len(values) < 64:
        exponent = rng.randrange(110, 136)
        values.append(rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23))
    return values


def build_int(case):
    rng = case.rng
    for thread in (0, 1):
        fill_registers(case, thread, random_int)
    rows = [[case.operand_row(t, i) for i in range(OPERAND_ROWS)] for t in (0, 1)]

    for thread in (0, 1):
        for op in m.INTEGER + m.SWIZZLE:
            for bsrc in range(4):
                fields = {"fmt": rng.randrange(4), "vd": rng.randrange(24), "va": rng.randrange(24),
                          "vb": rng.randrange(24), "bsrc": bsrc, "row": rng.choice(rows[thread]),
                          "imm": rng.getrandbits(16) if op != m.VPERM else rng.choice((0x1B, 0xE4, 0x00, 0xFF, rng.getrandbits(8)))}
                if rng.random() < 0.3:
                    fields.update(pred=1, pm=rng.randrange(8))
                case.op(thread, op, random_int(rng), **fields)
                case.observe(thread, fields["vd"])

    for thread in (0, 1):
        for op in m.COMPARES:
            for bsrc in range(4):
                md = rng.randrange(8)
                fields = {"fmt": rng.randrange(4), "vd": md | rng.randrange(4) << 3,
                          "va": rng.randrange(24), "vb": rng.randrange(24), "bsrc": bsrc,
                          "row": rng.choice(rows[thread]), "imm": rng.getrandbits(16)}
                scalar = random_int(rng)
                if rng.random() < 0.4:
                    fields.update(pred=1, pm=rng.randrange(8))
                case.op(thread, op, scalar, **fields)
                case.op(thread, m.MRD, va=md | rng.randrange(4) << 3)
        for _ in range(24):
            op = rng.choice((m.MAND, m.MOR, m.MXOR, m.MNOT, m.MSET))
            md = rng.randrange(8)
            case.op(thread, op, vd=md | rng.randrange(4) << 3, va=rng.randrange(32),
                    vb=rng.randrange(32), imm=rng.getrandbits(16), fmt=rng.randrange(4))
            case.op(thread, m.MRD, va=md)

    for thread in (0, 1):
        fp_rows = [[random_fp32(rng, 0.7) for _ in range(8)] for _ in range(8)]
        placed = load_rows(case, thread, fp_rows)
        for index in range(12):
            case.op(thread, m.VMOV, vd=24, bsrc=1, row=rng.choice(placed))
            case.op(thread, rng.choice((m.VFCMPEQ, m.VFCMPLT, m.VFCMPLE)), rng.choice(FP32_CORNERS),
                    vd=index % 8, va=24, vb=rng.randrange(24), bsrc=index % 4,
                    row=rng.choice(placed), imm=rng.choice(FP32_IMMEDIATES))
            case.op(thread, m.MRD, va=index % 8)
        fill_registers(case, thread, random_int, regs=range(24))

    for thread in (0, 1):
        for index in range(24):
            pred = int(index % 3 == 2)
            case.op(thread, m.MSET, vd=6, imm=rng.getrandbits(8))
            vd = rng.randrange(24)
            case.op(thread, m.VDOT8, random_int(rng), vd=vd, va=rng.randrange(24),
                    vb=rng.randrange(24), vc=rng.randrange(24), bsrc=index % 4,
                    row=rng.choice(rows[thread]), imm=rng.getrandbits(16), pred=pred, pm=6,
                    fmt=rng.randrange(4))
            case.observe(thread, vd)
        for index in range(8):
            vd = rng.randrange(0, 19)
            count = rng.choice((1, 3, 5, 9, 16))
            start = rng.randrange(0, OPERAND_ROWS - count + 1)
            case.op(thread, m.MSET, vd=7, imm=rng.getrandbits(8))
            case.op(thread, m.TDOT8, vd=vd, va=rng.randrange(24, 32) if vd + 5 > 24 else rng.choice(
                [r for r in range(24) if not vd <= r < vd + 5]), bsrc=1,
                row=rows[thread][start], count=count, imm=index, pred=int(index % 2), pm=7,
                fmt=rng.randrange(4))
            for reg in range(vd, vd + min(count, 5)):
                case.observe(thread, reg)

    for thread in (0, 1):
        values = seed_inputs(rng)
        rng.shuffle(values)
        placed = load_rows(case, thread, [values[i:i + 8] for i in range(0, 64, 8)])
        for index in range(24):
            op = m.SEEDS[index % 3]
            bsrc = index // 3 % 4
            vd = rng.randrange(24)
            fields = {"vd": vd, "vb": rng.randrange(24), "bsrc": bsrc, "row": placed[index % 8],
                      "imm": rng.choice(FP32_IMMEDIATES + [0xC2FC, 0x4300, 0x42FF]), "fmt": rng.randrange(4)}
            if index % 5 == 4:
                fields.update(pred=1, pm=rng.randrange(8))
            case.op(thread, op, rng.choice(values), **fields)
            case.observe(thread, vd)
        for index in range(12):
            case.op(thread, m.MSET, vd=2, imm=rng.getrandbits(8))
            case.op(thread, m.VREDI, random_int(rng), vb=rng.randrange(24), bsrc=index % 4,
                    row=rng.choice(rows[thread]), imm=rng.getrandbits(16), pred=index % 2, pm=2)

    for thread in (0, 1):
        mixer = Mixer(case, thread)
        for _ in range(10 + 4 * thread):
            mixer.illegal()
            case.op(thread, m.VREDI, bsrc=0, vb=rng.randrange(24))
        settle(case, thread, range(0, 24, 3))
    case.end_segment()

    case.ring_read(5)
    case.ring_write(5, 1)
    case.ring_read(5)
    case.ring_write(5, 6)
    case.ring_read(5)
    case.ring_read(0)
    case.ring_write(0, 0x12345678)
    case.ring_write(2, 1)
    case.ring_write(3, 1)
    case.ring_write(6, 1)
    for reg in range(7, 16):
        case.ring_read(reg)
        case.ring_write(reg, rng.getrandbits(32))
    case.ring_write(4, 0xA5A5F00D)
    case.ring_read(4)
    case.ring_write(4, 0x5A5A0FF0)
    case.ring_read(4)
    case.ring_read(1)
    case.ring_read(3)
    case.ring_read(6)
    case.ring_read(0)

    mixer = Mixer(case, 1)
    case.op(1, m.MRD, va=0)
    mixer.illegal()
    case.op(1, m.MRD, va=1)
    case.op(0, m.MRD, va=2)
    case.end_segment()
    case.ring_read(5)
    case.ring_write(5, 3)
    case.ring_read(5)

    for thread in (0, 1):
        seed_boundary_section(case, thread)
        case.finish_thread(thread)
    case.end_segment()
    case.final_registers()


# Seeds at the edges of their ranges, in every lane

SEED_BOUNDARIES = ((m.VEXP2S, fp_corners.EXP2_BOUNDARY), (m.VRCPS, fp_corners.RCP_BOUNDARY),
                   (m.VLOG2S, fp_corners.LOG2_BOUNDARY))


def seed_boundary_section(case, thread):
    rng = case.rng
    for op, values in SEED_BOUNDARIES:
        for value in values:
            vd = rng.randrange(24)
            if value & 0xFFFF == 0 and rng.getrandbits(1):
                case.op(thread, op, vd=vd, bsrc=3, imm=value >> 16)
            else:
                case.op(thread, op, value, vd=vd, bsrc=2)
            case.observe(thread, vd)
        count = len(values)
        rows = [[values[(k + lane) % count] for lane in range(8)] for k in range(0, count, 3)]
        placed = load_rows(case, thread, rows)
        for row in placed:
            vd = rng.randrange(24)
            case.op(thread, op, vd=vd, bsrc=1, row=row)
            case.observe(thread, vd)
            vb = rng.randrange(24)
            case.op(thread, m.VMOV, vd=vb, bsrc=1, row=row)
            case.op(thread, m.VSWAP, vd=vb, vb=vb)
            case.op(thread, op, vd=vd, vb=vb)
            case.observe(thread, vd)


# Predicated producers and dependent consumers at every distance

PRED_UNITS = ("int", "swap", "seed", "cmp", "dot", "fma32", "fma16", "tfma")
PRED_DISTANCES = range(8)


def predicated_producer(case, thread, unit, vd, pm, md, sources, row):
    rng = case.rng
    va, vb = sources
    if unit == "int":
        case.op(thread, m.VADD, vd=vd, va=va, vb=vb, pred=1, pm=pm)
    elif unit == "swap":
        case.op(thread, m.VSWAP, vd=vd, vb=vb, pred=1, pm=pm)
    elif unit == "seed":
        case.op(thread, m.VRCPS, vd=vd, vb=vb, pred=1, pm=pm)
    elif unit == "cmp":
        case.op(thread, m.VCMPLT, vd=md, va=va, vb=vb, pred=1, pm=pm)
    elif unit == "dot":
        case.op(thread, m.VDOT8, vd=vd, va=va, vb=vb, vc=rng.randrange(16, 24), pred=1, pm=pm,
                imm=rng.randrange(2))
    elif unit in ("fma32", "fma16"):
        case.op(thread, m.VFMA, fmt=0 if unit == "fma32" else 1, vd=vd, va=va, vb=vb,
                vc=rng.randrange(16, 24), pred=1, pm=pm)
    else:
        case.op(thread, m.TFMA, fmt=rng.randrange(2), vd=vd, va=va, bsrc=1, row=row,
                count=1, pred=1, pm=pm)


def predicated_consumer(case, thread, unit, consumer, vd, pm, md, row, store_row):
    rng = case.rng
    if unit == "cmp":
        kind = consumer % 5
        if kind == 0:
            case.op(thread, m.MRD, va=md)
        elif kind == 1:
            case.op(thread, m.VADD, vd=24, va=16, vb=17, pred=1, pm=md)
            case.observe(thread, 24)
        elif kind == 2:
            case.op(thread, m.MAND, vd=0, va=md, vb=pm)
            case.op(thread, m.MRD, va=0)
        elif kind == 3:
            case.op(thread, m.VREDI, vb=18, pred=1, pm=md)
        else:
            case.op(thread, m.VCMPLTU, vd=md, va=19, vb=20, pred=1, pm=md)
            case.op(thread, m.MRD, va=md)
        return
    kind = consumer % 6
    if kind == 0:
        case.op(thread, m.VADD, vd=24, va=vd, vb=rng.randrange(16, 24))
        case.observe(thread, 24)
    elif kind == 1:
        case.op(thread, m.VFMA, vd=24, va=rng.randrange(16, 24), bsrc=3, imm=0x3F80, vc=vd)
        case.observe(thread, 24)
    elif kind == 2:
        case.op(thread, m.VST, va=vd, row=store_row)
        case.op(thread, m.VMOV, vd=24, bsrc=1, row=store_row)
        case.observe(thread, 24)
    elif kind == 3:
        case.op(thread, m.VREDI, vb=vd)
    elif kind == 4:
        case.op(thread, m.VMOV, vd=24, vb=vd)
        case.observe(thread, 24)
    else:
        case.op(thread, m.MNOT, vd=pm, va=pm)
        predicated_producer(case, thread, unit, vd, pm, md, (rng.randrange(16, 24), rng.randrange(16, 24)), row)
    case.observe(thread, vd)


def predication_group(case, thread, unit, mask, distance, consumer):
    rng = case.rng
    pm = rng.randrange(1, 8)
    md = rng.choice([k for k in range(1, 8) if k != pm])
    vd = rng.randrange(0, 11)
    sources = (rng.randrange(16, 24), rng.randrange(16, 24))
    row = case.operand_row(thread, rng.randrange(0, 24))
    store_row = case.operand_row(thread, rng.randrange(24, 32))
    case.op(thread, m.MSET, vd=pm, imm=mask)
    if unit == "cmp":
        case.op(thread, m.MSET, vd=md, imm=rng.getrandbits(8))
    case.nops(thread, rng.choice((0, 1, 3)))
    case.op(thread, m.VADD, vd=vd, va=rng.randrange(16, 24), bsrc=3, imm=rng.getrandbits(16))
    case.nops(thread, rng.choice((0, 0, 1, 2, 4)))
    predicated_producer(case, thread, unit, vd, pm, md, sources, row)
    case.nops(thread, distance)
    predicated_consumer(case, thread, unit, consumer, vd, pm, md, row, store_row)


def build_predication(case):
    rng = case.rng
    for thread in (0, 1):
        fill_registers(case, thread, lambda r: random_fp32(r, 0.2) if r.random() < 0.5 else random_int(r))
    case.end_segment()

    for thread in (0, 1):
        consumer = thread
        for unit in PRED_UNITS:
            for mask in MASKS_R2:
                for distance in PRED_DISTANCES:
                    predication_group(case, thread, unit, mask, distance, consumer)
                    consumer += 1
        settle(case, thread, range(0, 24, 4))
        case.end_segment()

    groups = [(u, k, d) for u in PRED_UNITS for k in MASKS_R2 for d in PRED_DISTANCES]
    for thread in (0, 1):
        rng.shuffle(groups)
        for index, (unit, mask, distance) in enumerate(groups[:48]):
            predication_group(case, thread, unit, mask, distance, index)
    for thread in (0, 1):
        settle(case, thread, range(0, 24, 4))
    case.end_segment()
    case.final_registers()


# Scratchpad ordering, bank sharing and store merge

def store_then_stream(case, thread, distance, variant):
    rng = case.rng
    base = case.operand_row(thread, 0)
    row = base + rng.randrange(2, 26)
    neighbour = row + 2 if row + 2 < base + 28 else row - 2
    case.op(thread, m.VADD, vd=1, va=rng.randrange(8, 16), bsrc=3, imm=rng.getrandbits(16))
    case.op(thread, m.VST, va=1, row=row)
    case.nops(thread, distance - 1)
    target = row if variant % 2 == 0 else neighbour
    kind = variant // 2 % 3
    if kind == 0:
        case.op(thread, m.VMOV, vd=2, bsrc=1, row=target)
        case.observe(thread, 2)
    elif kind == 1:
        case.op(thread, m.VFMA, vd=2, va=rng.randrange(8, 16), bsrc=1, row=target,
                vc=rng.randrange(8, 16))
        case.observe(thread, 2)
    else:
        case.op(thread, m.TFMA, fmt=rng.randrange(2), vd=2, va=rng.randrange(8, 16), bsrc=1,
                row=target, count=3)
        for reg in (2, 3, 4):
            case.observe(thread, reg)
    line_row = row & ~1
    case.op(thread, m.VST, va=rng.randrange(8, 16), row=row ^ 1 if variant % 3 == 0 else row)
    case.nops(thread, distance - 1)
    case.op(thread, m.TSTORE, case.dump_address[thread] + 0x800, row=line_row, count=1)
    case.dump_address[thread] += 1
    case.op(thread, m.VSYNC)


def masked_stores(case, thread):
    rng = case.rng
    base = case.operand_row(thread, 0)
    for index, mask in enumerate((0x0F, 0xF0, 0x81, 0x0F, 0xF0, 0x81, 0x00, 0xFF)):
        row = base + 2 * rng.randrange(0, 14) + index % 2
        case.op(thread, m.MSET, vd=3, imm=mask)
        case.op(thread, m.VADD, vd=5, va=rng.randrange(8, 16), bsrc=3, imm=rng.getrandbits(16))
        case.nops(thread, index % 3)
        case.op(thread, m.VST, va=5, row=row, pred=1, pm=3)
        case.nops(thread, index % 4)
        case.op(thread, m.VMOV, vd=6, bsrc=1, row=row)
        case.observe(thread, 6)
        case.op(thread, m.TSTORE, case.dump_address[thread] + 0x800, row=row & ~1, count=1)
        case.dump_address[thread] += 1
        case.op(thread, m.VSYNC)


def masked_store_during_fill(case, thread, mask, gap):
    """A masked VST meets an outstanding fill of its row: two outcomes are allowed."""
    rng = case.rng
    model = case.model
    row = case.operand_row(thread, 2 * rng.randrange(0, 14))
    line = [random_int(rng) for _ in range(16)]
    address = case.new_input_lines(thread, [line])
    case.op(thread, m.MSET, vd=4, imm=mask)
    case.op(thread, m.VADD, vd=7, va=rng.randrange(8, 16), bsrc=3, imm=rng.getrandbits(16))
    case.op(thread, m.TLOAD, address, row=row, count=1)
    case.nops(thread, gap)
    fill_row = list(model.rows[row])
    stored = list(model.regs[thread][7])
    merged = [stored[k] if mask >> k & 1 else fill_row[k] for k in range(8)]
    word = m.encode(m.VST, va=7, row=row, pred=1, pm=4)
    case._entry(0, thread, 0, word, 0)
    case.segment_rows.add(row)
    model.rows[row] = merged
    model.pending_load_rows[thread].pop(row, None)
    case.op(thread, m.VSYNC)

    case.op(thread, m.VMOV, vd=8, bsrc=1, row=row)
    merged_sum = sum(merged) & m.WORD
    fill_sum = sum(fill_row) & m.WORD
    case.instr(thread, m.encode(m.VREDI, vb=8), alternative=fill_sum)
    assert case.results[-1][2] == merged_sum
    address = case.dump_address[thread] + 0x900
    case.dump_address[thread] += 1
    case.op(thread, m.TSTORE, address, row=row, count=1)
    other = list(model.memory[address])
    other[0:8] = fill_row
    case.memory_alternatives[address] = other
    case.op(thread, m.VSYNC)
    case.op(thread, m.VST, va=rng.randrange(8, 16), row=row)
    case.op(thread, m.VMOV, vd=8, bsrc=3, imm=0)


def build_scratchpad(case):
    rng = case.rng
    for thread in (0, 1):
        fill_registers(case, thread, random_int)
    case.end_segment()

    # Store then stream, store then store-engine read
    for distance in range(1, 9):
        for variant in range(6):
            store_then_stream(case, 0, distance, variant + distance)
    masked_stores(case, 1)
    for distance in range(1, 9):
        store_then_stream(case, 1, distance, distance)
    for thread in (0, 1):
        case.flush(thread)
        case.op(thread, m.MRD, va=0)
    case.end_segment()

    # One-bank stream against a fill
    base = case.operand_row(0, 0)
    for index in range(160):
        case.op(0, m.VMOV, vd=index % 8, bsrc=1, row=base + 2 * (index % 12))
    case.mark(0, 6)
    for reg in range(8):
        case.observe(0, reg)
    case.finish_thread(0)
    case.hold(1, 1)
    line = [random_int(rng) for _ in range(16)]
    address = case.new_input_lines(1, [line])
    case.op(1, m.TLOAD, address, row=case.operand_row(1, 20), count=1)
    case.op(1, m.VSYNC)
    case.op(1, m.MRD, va=1)
    case.op(1, m.VREDI, bsrc=1, row=case.operand_row(1, 20))
    case.op(1, m.VREDI, bsrc=1, row=case.operand_row(1, 21))
    case.end_segment()

    # Masked stores that meet a fill of their row
    for thread in (0, 1):
        for index in range(12):
            masked_store_during_fill(case, thread, (0x0F, 0xF0, 0x81)[index % 3], index % 4)
        case.flush(thread)
        case.op(thread, m.MRD, va=4)
    case.end_segment()

    # Fills and store-engine reads against a bank-0 stream with stores
    base = case.operand_row(0, 0)
    case.op(0, m.MSET, vd=5, imm=0x3C)
    for index in range(240):
        if index % (2 + index // 48) == 1:
            case.op(0, m.VST, va=8 + index % 8, row=base + 16 + 2 * (index % 6),
                    pred=int(index % 3 == 0), pm=5)
        else:
            case.op(0, m.VMOV, vd=index % 8, bsrc=1, row=base + 2 * (index % 8))
    for reg in range(8):
        case.observe(0, reg)
    case.op(0, m.TSTORE, case.dump_address[0] + 0xA00, row=base + 16, count=6)
    case.dump_address[0] += 6
    case.op(0, m.VSYNC)
    for index in range(10):
        lines = [[random_int(rng) for _ in range(16)] for _ in range(3)]
        address = case.new_input_lines(1, lines)
        first = case.operand_row(1, 6 * (index % 4))
        case.op(1, m.TLOAD, address, row=first, count=3)
        case.op(1, m.TSTORE, case.dump_address[1] + 0xA00, row=case.operand_row(1, 26), count=3)
        case.dump_address[1] += 3
        case.op(1, m.VSYNC)
        case.op(1, m.VREDI, bsrc=1, row=first + 1 + index % 5)
    for thread in (0, 1):
        case.finish_thread(thread)
    case.end_segment()

    # Cross-thread order on one row, and TLOAD after VST
    for index in range(6):
        row = case.operand_row(1, 4 + index)
        case.op(0, m.VADD, vd=9, va=10 + index, bsrc=3, imm=rng.getrandbits(16))
        case.op(0, m.VST, va=9, row=row)
        case.op(0, m.MRD, va=index)
        case.wait_results(1, index + 1)
        case.op(1, m.VMOV, vd=3, bsrc=1, row=row)
        case.observe(1, 3)
    for thread in (0, 1):
        row = case.operand_row(thread, 12)
        case.op(thread, m.VST, va=11, row=row)
        address = case.new_input_lines(thread, [[random_int(rng) for _ in range(16)]])
        case.op(thread, m.TLOAD, address, row=row, count=1)
        case.op(thread, m.VSYNC)
        case.op(thread, m.VREDI, bsrc=1, row=row)
        case.finish_thread(thread)
    case.end_segment()
    case.final_registers()


# Core reset in mid-traffic

def reset_traffic(case, length, area):
    rng = case.rng
    mixers = [Mixer(case, t, store_area=area) for t in (0, 1)]
    for thread in (0, 1):
        lines = [[random_word(rng) for _ in range(16)] for _ in range(8)]
        address = case.new_input_lines(thread, lines)
        case.op(thread, m.TLOAD, address, row=case.operand_row(thread, 0), count=8)
    random_block(case, mixers, length, observe_every=5)


def after_reset(case, area, length=60):
    for thread in (0, 1):
        case.op(thread, m.MRD, va=thread * 5)
        case.op(thread, m.MRD, va=7 - thread)
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
    mixers = [Mixer(case, t, store_area=area) for t in (0, 1)]
    random_block(case, mixers, length, observe_every=4)
    for thread in (0, 1):
        settle(case, thread, range(0, 24, 2))


def build_core_reset(case):
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
        settle(case, thread, range(0, 24, 6))
    case.end_segment()
    case.ring_write(4, 0xC0FFEE11)
    case.ring_read(4)
    case.ring_write(1, 3)

    reset_traffic(case, 300, 1)
    case.end_segment(interrupted=True)
    after_reset(case, 2)
    case.end_segment()
    case.ring_read(4)
    case.ring_read(1)
    case.ring_read(5)
    case.ring_read(3)
    case.ring_write(4, 0x0BADF00D)

    reset_traffic(case, 200, 3)
    case.end_segment(interrupted=True)
    after_reset(case, 4)
    case.end_segment()
    case.ring_read(4)
    case.final_registers()


def build_ring_reset(case):
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
    mixers = [Mixer(case, t) for t in (0, 1)]
    for thread in (0, 1):
        mixers[thread].illegal()
    random_block(case, mixers, 700, observe_every=6)
    for thread in (0, 1):
        settle(case, thread, range(0, 24, 3))
    case.end_segment()
    case.final_registers()


def build_backpressure(case):
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
    mixers = [Mixer(case, t, illegal_share=0.02) for t in (0, 1)]
    random_block(case, mixers, 1100, observe_every=5)
    for thread in (0, 1):
        settle(case, thread, range(24))
    case.end_segment()
    case.final_registers()


# Two threads, thread enables and VSYNC

def dependent_chain(case, thread, length):
    rng = case.rng
    previous = rng.randrange(24)
    for index in range(length):
        kind = rng.choice(("fma32", "fma16", "add", "dot", "swap", "seed", "mul", "xor"))
        vd = rng.randrange(24)
        other = rng.randrange(24)
        slot = rng.randrange(3)
        regs = {"va": other, "vb": rng.randrange(24), "vc": rng.randrange(24)}
        regs[("va", "vb", "vc")[slot]] = previous
        if kind in ("fma32", "fma16"):
            case.op(thread, rng.choice(m.FMA_FAMILY), fmt=int(kind == "fma16"), vd=vd, **regs)
        elif kind == "mul":
            case.op(thread, m.VFMUL, fmt=rng.randrange(2), vd=vd, va=regs["va"], vb=regs["vb"])
        elif kind == "dot":
            case.op(thread, m.VDOT8, vd=vd, imm=rng.randrange(2), **regs)
        elif kind == "swap":
            case.op(thread, m.VSWAP, vd=vd, vb=previous)
        elif kind == "seed":
            case.op(thread, rng.choice(m.SEEDS), vd=vd, vb=previous)
        else:
            case.op(thread, rng.choice((m.VADD, m.VXOR, m.VSUB)), vd=vd, va=regs["va"], vb=regs["vb"])
        previous = vd
        if index % 8 == 7:
            case.observe(thread, previous)


def independent_work(case, thread, length):
    rng = case.rng
    for index in range(length):
        vd = rng.randrange(24)
        case.op(thread, rng.choice((m.VADD, m.VFMA, m.VDOT8, m.VMOV)), vd=vd,
                va=rng.randrange(24), vb=rng.randrange(24), vc=rng.randrange(24))
        if index % 4 == 3:
            case.op(thread, m.VREDI, vb=vd)


def build_threads(case):
    rng = case.rng
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
    for _ in range(20):
        for thread in (0, 1):
            dependent_chain(case, thread, rng.randrange(4, 12))
    case.end_segment()

    for quiet in (1, 0):
        busy = 1 - quiet
        case.op(quiet, m.VADD, vd=3, va=4, vb=5)
        case.op(quiet, m.VREDI, vb=3)
        case.op(quiet, m.MRD, va=2)
        independent_work(case, busy, 60)
        case.end_segment()

    address = case.new_input_lines(0, [[random_int(rng) for _ in range(16)] for _ in range(4)])
    case.op(0, m.TLOAD, address, row=case.operand_row(0, 8), count=4)
    case.op(0, m.VSYNC)
    case.op(0, m.MRD, va=3)
    case.op(0, m.VREDI, bsrc=1, row=case.operand_row(0, 11))
    independent_work(case, 1, 40)
    case.end_segment()

    case.op(1, m.TSTORE, 0x0ABCDE0, row=case.operand_row(1, 4), count=2)
    case.op(1, m.VSYNC)
    case.op(1, m.MRD, va=4)
    independent_work(case, 0, 40)
    case.end_segment()

    for thread in (0, 1):
        settle(case, thread, range(0, 24, 2))
    case.end_segment()
    case.final_registers()


# Scan shift, then functional mode again

def build_shift(case):
    for thread in (0, 1):
        fill_registers(case, thread, random_word)
    mixers = [Mixer(case, t) for t in (0, 1)]
    random_block(case, mixers, 60, observe_every=4)
    for thread in (0, 1):
        settle(case, thread, range(0, 24, 4))
    case.end_segment(forget_all=True)

    for thread in (0, 1):
        case.op(thread, m.MRD, va=6)
        fill_registers(case, thread, random_word)
    mixers = [Mixer(case, t, store_area=1) for t in (0, 1)]
    random_block(case, mixers, 60, observe_every=4)
    for thread in (0, 1):
        settle(case, thread, range(0, 24, 4))
    case.end_segment()
    case.final_registers()


RUNS = [
    ("workload", build_workload, 101),
    ("fp", build_fp, 202),
    ("int", build_int, 303),
    ("predication", build_predication, 404),
    ("scratchpad", build_scratchpad, 505),
    ("core_reset", build_core_reset, 606),
    ("ring_reset", build_ring_reset, 707),
    ("backpressure", build_backpressure, 808),
    ("threads", build_threads, 909),
    ("shift", build_shift, 1010),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES, help="folder for the case files")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    with tempfile.TemporaryDirectory() as scratch:
        folder = scratch if args.check else args.out
        differ = 0
        for name, build, seed in RUNS:
            if args.runs and name not in args.runs:
                continue
            case = Case(name, random.Random(seed))
            build(case)
            case.write(folder)
            print(case.summary())
            if args.check:
                for file in sorted(os.listdir(scratch)):
                    written = os.path.join(scratch, file)
                    kept = os.path.join(args.out, file)
                    if not os.path.exists(kept) or not filecmp.cmp(written, kept, shallow=False):
                        print("%s differs from the generator" % kept)
                        differ += 1
                    os.remove(written)
    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
