# Testbench case builder

import os

import conure_model as m

GENERATOR = "model/gen_cases.py"

# Program entry kinds
KIND_INSTR = 0
KIND_END = 1
KIND_WAIT_RESULTS = 2
KIND_MARK = 3
KIND_HOLD = 4
KIND_LAST = 0xF

# Ring script flags
RING_WRITE = 1
RING_ERR = 2

# Expected memory row flags
ROW_ANY = 1

ROWS_PER_THREAD = 64
OPERAND_ROWS = 32
DUMP_ROWS = 32


def row_value(words):
    return sum(w << (32 * i) for i, w in enumerate(words))


class Case:
    """One bench run: a program per thread, run through the model in file order."""

    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.model = m.Machine()
        self.entries = []
        self.results = []
        self.ring = []
        self.initial_memory = {}
        self.memory_alternatives = {}
        self.dont_care_lines = set()
        self.segment = 0
        self.segment_results = [0, 0]
        self.segment_regs = [set(), set()]
        self.segment_rows = set()
        self.segment_lines = set()
        self.dump_row = [0, 0]
        self.last_observed = [0, 0]
        self.dump_address = [0x2A00000, 0x1500000]
        self.input_address = [0x0100000, 0x3C00000]

    # Layout of each thread's half of the scratchpad

    @staticmethod
    def operand_row(thread, index):
        return ROWS_PER_THREAD * thread + index

    @staticmethod
    def dump_base(thread):
        return ROWS_PER_THREAD * thread + OPERAND_ROWS

    # Memory image

    def add_line(self, address, words):
        address &= m.ADDR_MASK
        self.initial_memory[address] = list(words)
        self.model.set_line(address, words)

    def new_input_lines(self, thread, lines):
        """Place lines in the thread's input area; return the first address."""
        base = self.input_address[thread]
        for offset, words in enumerate(lines):
            self.add_line(base + offset, words)
        self.input_address[thread] = base + len(lines)
        return base

    # Program

    def _entry(self, kind, thread, arg=0, word=0, scalar=0):
        self.entries.append((kind, thread, self.segment, arg, word, scalar & m.WORD))

    def instr(self, thread, word, scalar=0, delay=0, alternative=None):
        """Issue one instruction through the model; return its result or None."""
        if not m.is_illegal(word):
            self._track_writes(thread, m.decode(word), scalar)
        try:
            result = self.model.execute(thread, word, scalar)
        except m.SpecError as error:
            raise m.SpecError("%s, thread %d, segment %d: %s" % (
                self.name, thread, self.segment, m.disassemble(word))) from error
        self._entry(KIND_INSTR, thread, delay, word, scalar)
        if result is not None:
            other = result if alternative is None else alternative
            self.results.append((self.segment, thread, result, other))
            self.segment_results[thread] += 1
        return result

    def op(self, thread, opcode, scalar=0, delay=0, **fields):
        return self.instr(thread, m.encode(opcode, **fields), scalar, delay)

    def nops(self, thread, count):
        for _ in range(count):
            self.op(thread, m.NOP)

    def _track_writes(self, thread, f, scalar):
        op = f["op"]
        if op in m.TENSOR:
            for step in range(min(5, f["count"])):
                self.segment_regs[thread].add(f["vd"] + step)
        elif op == m.VRCP:
            self.segment_regs[thread].update((f["vd"], f["vc"]))
        elif op == m.VST:
            self.segment_rows.add(f["row"])
        elif op == m.TLOAD:
            for step in range(f["count"]):
                self.segment_rows.add((f["row"] + 2 * step) % m.ROWS)
                self.segment_rows.add((f["row"] + 2 * step + 1) % m.ROWS)
        elif op == m.TSTORE:
            for step in range(f["count"]):
                self.segment_lines.add((scalar + step) & m.ADDR_MASK)
        elif op not in m.COMPARES + m.MASK_OPS + m.RESULT_OPS + (m.NOP, m.VSYNC):
            self.segment_regs[thread].add(f["vd"])

    def wait_results(self, thread, count):
        """Hold the thread until the other thread has delivered count results."""
        self._entry(KIND_WAIT_RESULTS, thread, count)

    def mark(self, thread, number):
        self._entry(KIND_MARK, thread, number)

    def hold(self, thread, number):
        """Hold the thread until the bench has released number events."""
        self._entry(KIND_HOLD, thread, number)

    def _ring_segment(self):
        # Register accesses run once the segment just ended has completed
        if self.segment == 0:
            raise ValueError("register accesses follow a completed segment")
        return self.segment - 1

    def ring_read(self, reg, care=m.WORD):
        err, value = self.model.ring_read(reg)
        if value is None:
            value, care = 0, 0
        self.ring.append((self._ring_segment(), RING_ERR if err else 0, reg, care, value))

    def ring_write(self, reg, data):
        err = self.model.ring_write(reg, data)
        self.ring.append((self._ring_segment(), RING_WRITE | (RING_ERR if err else 0), reg, 0, data))

    def end_segment(self, interrupted=False, forget_all=False):
        """Close the segment; a cut-off one leaves what it wrote unknown."""
        for thread in (0, 1):
            self._entry(KIND_END, thread)
        if forget_all:
            self.model.forget_all()
        elif interrupted:
            self.dont_care_lines |= self.segment_lines
            written = {t: set(self.segment_regs[t]) for t in (0, 1)}
            self.model.core_reset(written, set(self.segment_rows))
        if interrupted or forget_all:
            self.dump_row = [0, 0]
        self.segment += 1
        self.segment_results = [0, 0]
        self.segment_regs = [set(), set()]
        self.segment_rows = set()
        self.segment_lines = set()

    # Observation of registers through the result port and the store channel

    def observe(self, thread, reg, reduce=True):
        if reduce:
            self.op(thread, m.VREDI, bsrc=0, vb=reg, fmt=self.rng.randrange(4))
        row = self.dump_base(thread) + self.dump_row[thread]
        self.op(thread, m.VST, va=reg, row=row, bsrc=self.rng.randrange(4))
        self.dump_row[thread] += 1
        self.last_observed[thread] = reg
        if self.dump_row[thread] == DUMP_ROWS:
            self.flush(thread)

    def flush(self, thread, sync=True):
        used = self.dump_row[thread]
        if used:
            if used % 2:
                self.op(thread, m.VST, va=self.last_observed[thread],
                        row=self.dump_base(thread) + used)
            lines = (used + 1) // 2
            address = self.dump_address[thread]
            self.op(thread, m.TSTORE, address, row=self.dump_base(thread), count=lines)
            self.dump_address[thread] = (address + lines) & m.ADDR_MASK
            self.dump_row[thread] = 0
        if sync:
            self.op(thread, m.VSYNC)

    def finish_thread(self, thread):
        """Drain the thread's transfers and end with a result that proves it."""
        self.flush(thread)
        self.op(thread, m.MRD, va=self.rng.randrange(8))

    # Files

    def expected_rows(self):
        rows = []
        for address in sorted(self.model.stored_lines | self.dont_care_lines):
            words = self.model.memory.get(address)
            flags = ROW_ANY if address in self.dont_care_lines or words is None else 0
            if words is None or any(w is None for w in words):
                words = [0] * 16
                flags = ROW_ANY
            alternative = self.memory_alternatives.get(address, words)
            for half in (0, 1):
                rows.append((flags, address, half, row_value(words[8 * half:8 * half + 8]),
                             row_value(alternative[8 * half:8 * half + 8])))
        return rows

    def final_registers(self):
        self.ring_read(0)
        self.ring_read(1)
        self.ring_read(3)
        self.ring_read(5)
        self.ring.append((self._ring_segment(), 0, 2, 0xF, 0))

    def write(self, folder):
        header = "// generated by %s\n" % GENERATOR
        prefix = os.path.join(folder, self.name)

        with open(prefix + "_prog.hex", "w") as out:
            out.write(header)
            for kind, thread, segment, arg, word, scalar in self.entries:
                value = (kind << 124 | thread << 120 | segment << 112 | arg << 96
                         | word << 32 | scalar)
                out.write("%032x\n" % value)
            out.write("%032x\n" % (KIND_LAST << 124))

        with open(prefix + "_res.hex", "w") as out:
            out.write(header)
            for segment, thread, value, other in self.results:
                out.write("%02x%02x%08x%08x\n" % (segment, thread, other, value))
            out.write("ff" + "0" * 18 + "\n")

        with open(prefix + "_mem.hex", "w") as out:
            out.write(header)
            for address in sorted(self.initial_memory):
                out.write("%08x%0128x\n" % (address, row_value(self.initial_memory[address])))
            out.write("ffffffff" + "0" * 128 + "\n")

        with open(prefix + "_exp.hex", "w") as out:
            out.write(header)
            for flags, address, half, value, other in self.expected_rows():
                out.write("%02x%08x%02x%064x%064x\n" % (flags, address, half, other, value))
            out.write("ff" + "0" * 138 + "\n")

        with open(prefix + "_ring.hex", "w") as out:
            out.write(header)
            for segment, flags, reg, care, data in self.ring:
                out.write("%02x%02x%02x00%08x%08x\n" % (segment, flags, reg, care, data))
            out.write("ff" + "0" * 22 + "\n")

    def summary(self):
        instructions = sum(1 for e in self.entries if e[0] == KIND_INSTR)
        return "%-12s %6d instructions %5d results %4d memory lines %3d stored lines %2d segments" % (
            self.name, instructions, len(self.results), len(self.initial_memory),
            len(self.model.stored_lines), self.segment)
