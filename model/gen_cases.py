"""Write the testbench vectors in tests/cases/ from the reference model.

Usage: python3 -m model.gen_cases [--out tests/cases] [--seed N]
"""

import argparse
import os
import random
import re
from dataclasses import dataclass

from model.mce_model import (
    Command, Memory, Tlb, execute, redrive, destructive_overlap, is_spec_exception, LINE, PAGE, MASK64,
    MASK32,
    OP_MVC, OP_MVCL, OP_CLC, OP_TR, END_COMPLETE, END_INTERRUPTED, END_OP1_XLATE, END_OP2_XLATE,
    END_SPEC)

# record types, in bits 255:248 of each word
REC_CASE = 0x01
REC_CMD = 0x02
REC_TLB = 0x03
REC_INIT = 0x04
REC_STATUS = 0x05
REC_LINE = 0x06
REC_TABLE = 0x07
REC_RMW = 0x08
REC_ORDER = 0x09
REC_PROC = 0x0A
REC_END = 0xFF

# case flags
F_CONTINUE = 1 << 0
F_IRQ = 1 << 1
F_FIRST_STORE = 1 << 2
F_LIMIT12 = 1 << 3
F_FIG_MOVE = 1 << 6
F_FIG_COMPARE = 1 << 7
F_FIG_TRANSLATE = 1 << 8

# cmd_irq timing
IRQ_NONE = 0
IRQ_AT_START = 1
IRQ_AFTER_CYCLES = 2
IRQ_AT_STORE = 3
IRQ_HELD = 4

# L1 return order
L1_IN_ORDER = 0
L1_RANDOM = 1
L1_EVEN_RUNS = 2
L1_LATE_OPERAND1 = 3
L1_LISTED = 4

# actions during a case
ACT_NONE = 0
ACT_READ_BUSY = 1
ACT_TABLE_WRITE = 2
ACT_HELD_WRITE_REG_RESET = 3
ACT_CORE_RESET = 4
ACT_REG_RESET = 5
ACT_DISABLED = 6

# bench procedures
PROC_REGISTERS = 1
PROC_ERRORS = 2
PROC_REG_RELEASE = 3

PAGES_AHEAD = 3


@dataclass
class Env:
    l1_mode: int = L1_IN_ORDER
    l1_latency: int = 4
    l1_spread: int = 0
    fr_stall: int = 0
    st_stall: int = 0
    tlb_latency: int = 3
    tlb_stall: int = 0
    sts_stall: int = 0
    gap: int = 0


FAST = Env()


def noisy(rng, mode=None):
    return Env(l1_mode=rng.choice([L1_IN_ORDER, L1_RANDOM, L1_EVEN_RUNS]) if mode is None else mode,
               l1_latency=rng.randint(2, 12), l1_spread=rng.randint(0, 20),
               fr_stall=rng.choice([0, 10, 30]), st_stall=rng.choice([0, 20, 50]),
               tlb_latency=rng.randint(1, 8), tlb_stall=rng.choice([0, 20]),
               sts_stall=rng.choice([0, 30]), gap=rng.randint(0, 5))


def slow(rng):
    return Env(l1_mode=L1_RANDOM, l1_latency=60, l1_spread=40, tlb_latency=50, st_stall=20)


def blocks(addr, count, shift):
    """Numbers of the 2^shift-byte blocks covering count bytes from addr."""
    if count <= 0:
        return []
    wrap = (1 << (64 - shift)) - 1
    first = (addr & MASK64) >> shift
    last = ((addr + count - 1) & MASK64) >> shift
    return [(first + i) & wrap for i in range(((last - first) & wrap) + 1)]


def pages(addr, count):
    return blocks(addr, count, 12)


def lines(addr, count):
    return blocks(addr, count, 5)


VPN_MASK = (1 << 52) - 1


class LazyTlb(Tlb):
    """Maps each page on first use to a fresh physical page, faulting as asked."""

    def __init__(self, writer):
        super().__init__()
        self.writer = writer
        self.faults = {}

    def lookup(self, vpn):
        vpn &= VPN_MASK
        if vpn not in self.pages:
            self.map(vpn, self.writer.new_ppn(), self.faults.get(vpn, 0))
        elif vpn in self.faults:
            self.map(vpn, self.pages[vpn][0], self.faults[vpn])
        return self.pages[vpn]

    def fault(self, addr):
        return self.lookup((addr & MASK64) >> 12)[1]

    def physical(self, addr):
        self.lookup((addr & MASK64) >> 12)
        return super().physical(addr)

    def phys_line(self, line):
        return (self.lookup(line >> 7)[0] << 7) | (line & 0x7F)


class LazyMemory(Memory):
    """Fills a line with random bytes when it is first read or written.

    A line that is only ever written, in every byte, needs no initial value, so
    written and read record which lines were.
    """

    def __init__(self, rng):
        super().__init__()
        self.rng = rng
        self.created = {}
        self.written = {}
        self.read_lines = set()

    def touch(self, phys):
        line = phys // LINE
        if phys not in self.bytes:
            data = bytes(self.rng.getrandbits(8) for _ in range(LINE))
            self.set_line(line, data)
            self.created[line] = data

    def read(self, phys):
        self.touch(phys)
        self.read_lines.add(phys // LINE)
        return self.bytes[phys]

    def write(self, phys, value):
        self.touch(phys)
        self.written.setdefault(phys // LINE, set()).add(phys % LINE)
        self.bytes[phys] = value & 0xFF

    def needs_init(self, line):
        return line in self.read_lines or len(self.written.get(line, ())) < LINE

    def copy(self):
        return Memory(dict(self.bytes))


class Writer:
    def __init__(self, name, seed, rng):
        self.name = name
        self.seed = seed
        self.rng = rng
        self.words = []
        self.cases = 0
        self.tables = [bytearray(range(256)) for _ in range(4)]
        self.table_loaded = False
        self.used_ppns = set()
        self.last = None

    def word(self, kind, payload=0):
        self.words.append((kind << 248) | payload)

    # translate tables

    def load_tables(self):
        rng = self.rng
        for table in self.tables:
            values = list(range(256))
            rng.shuffle(values)
            table[:] = bytes(values)
        for entry in range(256):
            self.word(REC_TABLE, entry | (self.table_word(entry) << 32))
        self.table_loaded = True

    def table_word(self, entry):
        return sum(self.tables[t][entry] << (8 * t) for t in range(4))

    def table_rmw(self, entry, tsel, value):
        self.tables[tsel][entry] = value
        self.word(REC_RMW, entry | (tsel << 8) | (value << 16))

    def proc(self, code, param=0):
        self.word(REC_PROC, code | (param << 8))

    # cases

    def new_ppn(self):
        while True:
            ppn = self.rng.getrandbits(40)
            if ppn and ppn not in self.used_ppns:
                self.used_ppns.add(ppn)
                return ppn

    def case(self, cmd, env=FAST, flags=0, faults=None, irq=(IRQ_NONE, 0), action=(ACT_NONE, 0),
             late=None, forbid_faults=None, stop=None, tlb=None, memory=None, returns=None):
        """Run cmd on the model and write its case.

        faults maps a logical page to a fault code, late maps a page to extra TLB
        cycles, and forbid_faults gives the fault code of trap pages that must not
        be requested. tlb and memory continue a previous case. returns is the
        listed L1 order, as (tag, cycles with no return before it) pairs.
        """
        faults = dict(faults or {})
        late = late or {}
        cont = tlb is not None
        if not cont:
            tlb = LazyTlb(self)
            memory = LazyMemory(self.rng)
        tlb.faults = faults
        memory.created = {}
        memory.written = {}
        memory.read_lines = set()
        flags |= F_CONTINUE if cont else 0

        self.shape_memory(cmd, tlb, memory)
        for phys in memory.created:
            memory.created[phys] = memory.line(phys)
        before = memory.copy()
        status = execute(cmd, tlb, memory, self.tables, stop)
        init = dict(memory.created)

        # lines that may be stored
        stores = cmd.op in (OP_MVC, OP_MVCL, OP_TR)
        touched = lines(cmd.addr1, status.done) if stores else []

        # pages each operand may translate
        reach1, reach2 = self.reach(cmd, status)
        allowed = {}
        for vpn in reach1:
            tlb.lookup(vpn)
            allowed.setdefault(vpn, set()).add(1 if stores else 0)
        for vpn in reach2:
            tlb.lookup(vpn)
            allowed.setdefault(vpn, set()).add(0)

        # trap pages just past each operand's reach
        traps = {}
        for reach in (reach1, reach2):
            if reach:
                after = (reach[-1] + 1) & VPN_MASK
                if after not in allowed:
                    traps[after] = (forbid_faults or {}).get(after, 7)
        for vpn, code in list(faults.items()) + list((forbid_faults or {}).items()):
            if vpn not in allowed:
                traps[vpn] = code

        # records
        payload = self.cases & 0xFFFF
        payload |= flags << 16
        payload |= (irq[0] & 0xF) << 28
        payload |= (irq[1] & 0xFFFF) << 32
        payload |= (env.l1_mode & 0xF) << 48
        payload |= (env.l1_latency & 0xFF) << 56
        payload |= (env.l1_spread & 0xFF) << 64
        payload |= (env.fr_stall & 0xFF) << 72
        payload |= (env.st_stall & 0xFF) << 80
        payload |= (env.tlb_latency & 0xFF) << 88
        payload |= (env.tlb_stall & 0xFF) << 96
        payload |= (env.sts_stall & 0xFF) << 104
        payload |= (env.gap & 0xFF) << 112
        payload |= (action[0] & 0xFF) << 152
        payload |= (action[1] & ((1 << 56) - 1)) << 160
        self.word(REC_CASE, payload)
        self.word(REC_CMD, cmd.pack())
        if returns:
            if len(returns) > 15:
                raise ValueError(f"more than 15 listed returns: {returns}")
            order = len(returns)
            for index, (tag, gap) in enumerate(returns):
                order |= (tag | gap << 8) << (8 + 16 * index)
            self.word(REC_ORDER, order)

        for vpn in sorted(set(allowed) | set(traps)):
            if vpn in allowed:
                ppn, fault = tlb.pages[vpn]
                bits = (int(1 in allowed[vpn]) << 96) | (int(0 in allowed[vpn]) << 97)
            else:
                ppn, fault = self.new_ppn(), traps[vpn]
                bits = 1 << 95
            bits |= (late.get(vpn, 0) & 0xFF) << 104
            self.word(REC_TLB, vpn | (ppn << 52) | ((fault & 7) << 92) | bits)

        for phys, data in init.items():
            if not memory.needs_init(phys):
                continue
            self.word(REC_INIT, phys)
            self.word(0, int.from_bytes(data, "little"))

        self.word(REC_STATUS, status.pack())
        for line in touched:
            phys = tlb.phys_line(line)
            self.word(REC_LINE, phys | (line << 64))
            self.word(0, int.from_bytes(memory.line(phys), "little"))

        self.cases += 1
        self.last = (cmd, status, tlb, memory)
        return status

    def reach(self, cmd, status):
        """Pages each operand may translate.

        MVC, CLC and TR translate exactly the pages they touch. An MVCL may run
        a few pages ahead of its stop, but never past its lengths.
        """
        if is_spec_exception(cmd):
            return [], []
        if cmd.op == OP_TR:
            return pages(cmd.addr1, cmd.len1), []
        if cmd.op != OP_MVCL:
            return pages(cmd.addr1, cmd.len1), pages(cmd.addr2, cmd.len1)
        ahead = status.done + (PAGES_AHEAD + 1) * PAGE
        if destructive_overlap(cmd):
            ahead = 2 * PAGE
        return (pages(cmd.addr1, min(cmd.len1, ahead)),
                pages(cmd.addr2, min(cmd.len2, cmd.len1, ahead)))

    def shape_memory(self, cmd, tlb, memory):
        """Make CLC operands equal, with the differences that the caller asked for.

        A difference is (byte index, sign) or (byte index, sign, bit number).
        """
        if cmd.op != OP_CLC or getattr(self, "clc_diff", None) is None:
            return
        diff = self.clc_diff
        self.clc_diff = None
        for i in range(cmd.len1):
            a1 = tlb.physical(cmd.addr1 + i)
            a2 = tlb.physical(cmd.addr2 + i)
            memory.write(a1, memory.read(a2))
        for index, sign, *place in diff:
            a1 = tlb.physical(cmd.addr1 + index)
            a2 = tlb.physical(cmd.addr2 + index)
            if place or self.rng.random() < 0.5:
                # one bit apart, so the first unequal bit is anywhere in the byte
                bit = 1 << (place[0] if place else self.rng.randrange(8))
                low = self.rng.randrange(256) & ~bit
                high = low | bit
            else:
                low, high = sorted((self.rng.randrange(255), self.rng.randrange(255)))
                high += 1 if low == high else 0
            memory.write(a1, high if sign > 0 else low)
            memory.write(a2, low if sign > 0 else high)

    def redrive_case(self, env=FAST, flags=0, faults=None, late=None):
        """Continue the last MVCL from its status, with the faults given now."""
        cmd, status, tlb, memory = self.last
        faults = faults or {}
        for vpn, (ppn, fault) in list(tlb.pages.items()):
            tlb.map(vpn, ppn, faults.get(vpn, 0))
        return self.case(redrive(cmd, status), env, flags, faults, late=late, tlb=tlb, memory=memory)

    def write(self, folder):
        self.word(REC_END)
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as out:
            out.write(f"// Generated by model/gen_cases.py (seed {self.seed}), {self.cases} cases; do not edit\n")
            for value in self.words:
                out.write(f"{value:064x}\n")
        return path


def address(rng, offset=None, page_offset=None):
    base = rng.getrandbits(64) & ~(PAGE - 1)
    if page_offset is not None:
        return (base + page_offset) & MASK64
    return (base + (rng.randrange(PAGE) if offset is None else offset)) & MASK64


def apart(rng, length):
    """Two addresses whose operands of length bytes do not overlap."""
    a1 = address(rng)
    while True:
        a2 = address(rng)
        if abs(a1 - a2) > length + PAGE:
            return a1, a2


def clc(writer, cmd, diff=(), **options):
    writer.clc_diff = list(diff)
    return writer.case(cmd, **options)


# runs

def run_workload(writer):
    rng = writer.rng
    writer.load_tables()

    # 16 KB misaligned MVCL across five pages
    a1 = address(rng, page_offset=0x013)
    a2 = address(rng, page_offset=0xF07)
    writer.case(Command(a1, a2, 16384, 16384, 0x40, OP_MVCL), flags=F_FIG_MOVE | F_FIRST_STORE)

    for _ in range(4):
        a1 = address(rng, page_offset=rng.randrange(1, 31) + 32 * rng.randrange(100))
        a2 = address(rng, page_offset=rng.randrange(1, 31) + 32 * rng.randrange(100))
        clc(writer, Command(a1, a2, 256, op=OP_CLC), flags=F_FIG_COMPARE)
        a1 = address(rng, page_offset=rng.randrange(32) + 32 * rng.randrange(100))
        writer.case(Command(a1, 0, 256, op=OP_TR, tsel=rng.randrange(4)), flags=F_FIG_TRANSLATE)
        for _ in range(2):
            length = rng.randint(1, 256)
            a1, a2 = apart(rng, length)
            writer.case(Command(a1, a2, length, op=OP_MVC), flags=F_FIRST_STORE)

    # first store after a late translation of the second source page
    writer.case(Command(0x5000, 0x1FF8, 4096, 4096, 0, OP_MVCL), late={0x2: 40},
                flags=F_FIRST_STORE | F_LIMIT12)

    # the same 16 KB move with the other alignment
    a1 = address(rng, page_offset=0xFE1)
    a2 = address(rng, page_offset=0x02A)
    writer.case(Command(a1, a2, 16384, 16384, 0x40, OP_MVCL), flags=F_FIG_MOVE | F_FIRST_STORE)

    for _ in range(3):
        length = rng.randint(64, 1500)
        a1, a2 = apart(rng, 2 * length)
        writer.case(Command(a1, a2, length, rng.randint(0, length * 2), rng.getrandbits(8), OP_MVCL),
                    flags=F_FIRST_STORE)
    writer.proc(PROC_REGISTERS)


def run_instructions(writer):
    rng = writer.rng
    writer.load_tables()
    sizes = [1, 2, 31, 32, 33, 63, 64, 65, 255, 256]

    for index in range(48):
        op = [OP_MVC, OP_CLC, OP_TR, OP_MVCL][index % 4]
        length = sizes[index % len(sizes)] if index < 40 else rng.randint(1, 256)
        a1, a2 = apart(rng, 600)
        env = noisy(rng) if index % 3 == 0 else FAST
        if op == OP_MVC:
            cmd = Command(a1, a2, length, rng.getrandbits(32), rng.getrandbits(8), OP_MVC, rng.randrange(4))
            writer.case(cmd, env)
        elif op == OP_CLC:
            where = rng.choice([None, 0, length - 1, rng.randrange(length)])
            diff = [] if where is None else [(where, rng.choice([1, -1]))]
            clc(writer, Command(a1, a2, length, 0, 0, OP_CLC), diff, env=env)
        elif op == OP_TR:
            writer.case(Command(a1, rng.getrandbits(64), length, rng.getrandbits(32), rng.getrandbits(8),
                                OP_TR, rng.randrange(4)), env)
        else:
            len1 = rng.choice([0, 1, length, rng.randint(1, 3000)])
            len2 = rng.choice([0, 1, length, len1, rng.randint(1, 3000)])
            writer.case(Command(a1, a2, len1, len2, rng.getrandbits(8), OP_MVCL, rng.randrange(4)), env)

    # CLC differences in the first and last partial beats, both operands misaligned
    for length, where in ((256, 0), (256, 3), (256, 255), (256, 250), (200, 199), (40, 1), (40, 38)):
        for sign in (1, -1):
            a1 = address(rng, page_offset=32 * rng.randrange(100) + 5)
            a2 = address(rng, page_offset=32 * rng.randrange(100) + 27)
            clc(writer, Command(a1, a2, length, op=OP_CLC), [(where, sign)])
    a1 = address(rng, page_offset=0x811)
    clc(writer, Command(a1, a1 + 0x2000, 256, op=OP_CLC), [(0, 1), (255, -1)])

    # CLC with many differences, where only the first may decide
    for _ in range(40):
        length = rng.choice([rng.randint(1, 64), rng.randint(1, 256), 256])
        a1, a2 = apart(rng, 300)
        count = rng.choice([2, 3, 8, 40])
        where = sorted(rng.sample(range(length), min(count, length)))
        clc(writer, Command(a1, a2, length, op=OP_CLC), [(index, rng.choice([1, -1])) for index in where],
            env=rng.choice([FAST, noisy(rng)]))

    # a CLC result must not reach the status of the next instruction
    for follower in range(5):
        a1, a2 = apart(rng, 300)
        clc(writer, Command(a1, a2, 256, op=OP_CLC), [(rng.randrange(40), rng.choice([1, -1]))])
        b1, b2 = apart(rng, 300)
        if follower == 0:
            writer.case(Command(b1, b2, 100, op=OP_CLC), faults={b2 >> 12: 3})
        elif follower == 1:
            clc(writer, Command(b1, b2, 100, op=OP_CLC))
        elif follower == 2:
            writer.case(Command(b1, b2, 100, op=OP_MVC))
        elif follower == 3:
            writer.case(Command(b1, b2, 300, op=OP_CLC))
        else:
            writer.case(Command(b1, 0, 100, op=OP_TR, tsel=1))

    # short TRs at every alignment
    for offset in range(32):
        a1 = address(rng, page_offset=0x400 + offset)
        writer.case(Command(a1, 0, rng.randint(1, 40), op=OP_TR, tsel=offset % 4))

    # specification exceptions
    a1, a2 = apart(rng, 300)
    for cmd in (Command(a1, a2, 257, op=OP_MVC), Command(a1, a2, 257, op=OP_CLC),
                Command(a1, a2, 257, op=OP_TR), Command(a1, a2, 0, op=OP_MVC),
                Command(a1, a2, 0, op=OP_TR), Command(a1, a2, MASK32, op=OP_CLC),
                Command(a1, a2, 16, op=0), Command(a1, a2, 16, op=5), Command(a1, a2, 16, op=15),
                Command(a1, a2, 16, reserved=1), Command(a1, a2, 16, 16, 0, OP_MVCL, reserved=1 << 17)):
        writer.case(cmd)

    # addresses that wrap at 2^64
    top = MASK64 - 40
    writer.case(Command(top, 0x7000, 100, op=OP_MVC))
    writer.case(Command(0x9010, MASK64 - 9, 64, op=OP_MVC))
    clc(writer, Command(MASK64 - 100, 0x3021, 200, op=OP_CLC), [(150, 1)])
    writer.case(Command(MASK64 - 15, 0, 48, op=OP_TR, tsel=3))
    writer.case(Command(MASK64 - 0x1F3F, 0x40000, 0x3000, 0x2800, 0x5A, OP_MVCL), noisy(rng))

    # one bit apart at every bit of every compare position, both ways
    for position in range(32):
        for bit in range(8):
            for sign in (1, -1):
                a1 = address(rng, page_offset=32 * rng.randrange(100) + rng.randrange(32))
                a2 = address(rng, page_offset=32 * rng.randrange(100) + rng.randrange(32))
                step = rng.randrange(3)
                clc(writer, Command(a1, a2, 32 * step + 32, op=OP_CLC), [(32 * step + position, sign, bit)])
    writer.proc(PROC_REGISTERS)


def run_overlap(writer):
    rng = writer.rng

    # the review's cases, at their own addresses
    writer.case(Command(40, 8, 64))
    writer.case(Command(72, 8, 128))
    writer.case(Command(0x1028, 0x1000, 64))
    writer.case(Command(0x1028, 0x1000, 128))

    # pattern and forward paths with misaligned destinations
    for d in (1, 5, 31, 32, 33, 40, 63, 64, 100, 255):
        for offset in (0, 7, 30):
            a1 = address(rng, page_offset=0x200 + offset)
            length = rng.choice([256, rng.randint(d + 1, 256)]) if d < 255 else 256
            env = noisy(rng) if offset == 30 else FAST
            writer.case(Command(a1, (a1 - d) & MASK64, length), env)

    # same address, destination below the source
    a1 = address(rng, page_offset=0x100)
    writer.case(Command(a1, a1, 200))
    writer.case(Command(a1, a1 + 3, 256))
    writer.case(Command(a1, a1 + 40, 256), noisy(rng))

    # MVCL lengths
    for len1, len2 in ((600, 100), (100, 600), (333, 0), (0, 0), (0, 77), (4096, 4096), (31, 32)):
        a1, a2 = apart(rng, 5000)
        writer.case(Command(a1, a2, len1, len2, rng.getrandbits(8), OP_MVCL))

    # MVCL destructive overlap, and overlap that is not destructive
    a2 = address(rng, page_offset=0x300)
    for d, len1, len2 in ((1, 100, 100), (31, 64, 200), (99, 100, 300), (64, 500, 65), (100, 100, 300),
                          (200, 100, 300), (40, 300, 40), (0, 300, 300)):
        writer.case(Command((a2 + d) & MASK64, a2, len1, len2, 0xEE, OP_MVCL))
    writer.case(Command(a2, a2 + 37, 400, 400, 0, OP_MVCL))
    writer.case(Command(a2 + 5, a2, 4000, 4000, 0, OP_MVCL), noisy(rng))

    # destructive overlap at longer distances, and just past it
    for d, len1, len2 in ((600, 700, 700), (1000, 3000, 1001), (2048, 2049, 4000), (3000, 3000, 5000),
                          (513, 513, 513), (1023, 1024, 1024)):
        writer.case(Command((a2 + d) & MASK64, a2, len1, len2, 0x5D, OP_MVCL))

    # operands 2^32 and more apart whose low address halves would overlap
    for bit in range(32, 64):
        a2 = address(rng)
        a1 = (a2 + (1 << bit) + rng.randint(1, 100)) & MASK64
        if bit % 4 == 0:
            writer.case(Command(a1, a2, 300, 300, 0x11, OP_MVCL))
        else:
            writer.case(Command(a1, a2, 200))

    # random overlapping MVCs
    for _ in range(40):
        d = rng.randint(1, 300)
        a1 = address(rng)
        writer.case(Command(a1, (a1 - d) & MASK64, rng.randint(1, 256)), rng.choice([FAST, noisy(rng)]))

    # the pattern path at every distance below a line, where doubling past 32 matters
    for d in range(1, 32):
        a1 = address(rng, page_offset=0x600 + rng.randrange(32))
        writer.case(Command(a1, (a1 - d) & MASK64, 256))


def run_translate(writer):
    rng = writer.rng
    writer.load_tables()

    for tsel in range(4):
        for length in (1, 7, 8, 9, 12, 31, 32, 33, 100, 255, 256):
            a1 = address(rng, page_offset=rng.randrange(0xF00))
            env = noisy(rng) if length in (9, 100) else FAST
            writer.case(Command(a1, 0, length, op=OP_TR, tsel=tsel), env, flags=F_FIG_TRANSLATE)

    # one table changed alone through the register port
    writer.table_rmw(0x41, 2, 0x5C)
    writer.table_rmw(0x00, 2, 0xA3)
    writer.table_rmw(0xFF, 0, 0x17)
    for tsel in range(4):
        a1 = address(rng, page_offset=0xFC0)
        writer.case(Command(a1, 0, 256, op=OP_TR, tsel=tsel))

    # a table write while a TR runs waits for it
    entry = 0x41
    a1 = address(rng, page_offset=0x20)
    writer.case(Command(a1, 0, 256, op=OP_TR, tsel=1),
                action=(ACT_TABLE_WRITE, entry | ((writer.table_word(entry) ^ 0x0000FF00) << 8)))
    writer.tables[1][entry] ^= 0xFF
    for tsel in (1, 0):
        writer.case(Command(address(rng, page_offset=0x7), 0, 256, op=OP_TR, tsel=tsel))

    # page crossing
    writer.case(Command(address(rng, page_offset=0xF81), 0, 256, op=OP_TR, tsel=2), noisy(rng))


def run_faults(writer):
    rng = writer.rng
    writer.load_tables()

    # MVC, CLC and TR suppressed on either operand's first or last page
    for op in (OP_MVC, OP_CLC, OP_TR):
        for operand in (1, 2):
            if op == OP_TR and operand == 2:
                continue
            for which in ("first", "last"):
                a1 = address(rng, page_offset=0xF40)
                a2 = address(rng, page_offset=0xFA0)
                base = a1 if operand == 1 else a2
                vpn = (base >> 12) + (1 if which == "last" else 0)
                code = rng.randint(1, 7)
                env = slow(rng) if (op, operand, which) == (OP_MVC, 1, "first") else FAST
                writer.case(Command(a1, a2, 256, op=op), env, faults={vpn: code})
                if env is not FAST:
                    a1, a2 = apart(rng, 300)
                    writer.case(Command(a1, a2, 200, op=OP_MVC))

    # a CLC that ends at its first byte, with slow returns
    a1, a2 = apart(rng, 300)
    clc(writer, Command(a1, a2, 256, op=OP_CLC), [(0, -1)], env=slow(rng))
    writer.case(Command(a2, a1, 256, op=OP_MVC))

    # both operands fault at byte 0: operand 1 is reported
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1, a2, 100, op=OP_MVC), faults={a1 >> 12: 3, a2 >> 12: 5})
    a1, a2 = address(rng, page_offset=0x10), address(rng, page_offset=0x10)
    writer.case(Command(a1, a2, 8192, 8192, 0, OP_MVCL), faults={a1 >> 12: 1, a2 >> 12: 6})

    # operand 1 faults on its second page and operand 2 on its first: operand 1 is
    # reported, because its pages are translated first
    a1 = address(rng, page_offset=0xF40)
    a2 = address(rng, page_offset=0x100)
    writer.case(Command(a1, a2, 256, op=OP_MVC), faults={(a1 >> 12) + 1: 2, a2 >> 12: 7})
    writer.case(Command(a1, a2, 256, op=OP_CLC), faults={(a1 >> 12) + 1: 4, a2 >> 12: 1})

    # MVCL stops on the first, a middle and the last page of operand 1 or 2
    for operand in (1, 2):
        for page in (0, 1, 3):
            a1 = address(rng, page_offset=0x823)
            a2 = address(rng, page_offset=0x956)
            base = a1 if operand == 1 else a2
            code = rng.randint(1, 7)
            env = slow(rng) if page == 1 else FAST
            writer.case(Command(a1, a2, 0x2900, 0x2900, 0x77, OP_MVCL), env,
                        faults={((base >> 12) + page) & ((1 << 52) - 1): code})
            writer.redrive_case()

    # a faulting page just past the end is never translated
    a1 = address(rng, page_offset=0xE00)
    a2 = address(rng, page_offset=0x200)
    writer.case(Command(a1, a2, 0x200, 0x200, 0, OP_MVCL), forbid_faults={(a1 >> 12) + 1: 4})
    writer.case(Command(a2, a1, 0x200, 0x200, 0, OP_MVCL), forbid_faults={(a1 >> 12) + 1: 4})

    # operand 2 of length zero is never translated, even when its page faults
    a1, a2 = apart(rng, 600)
    writer.case(Command(a1, a2, 300, 0, 0x33, OP_MVCL), forbid_faults={a2 >> 12: 2})
    writer.case(Command(a1, a2, 300, 0, 0x33, OP_MVCL), forbid_faults={a2 >> 12: 2}, env=slow(rng))

    # 2^32-1 bytes, stopped by a fault and redriven to the next one
    a1 = address(rng, page_offset=0x0C4)
    a2 = address(rng, page_offset=0xD31)
    writer.case(Command(a1, a2, MASK32, MASK32, 0, OP_MVCL), noisy(rng), faults={(a2 >> 12) + 2: 1})
    writer.redrive_case(faults={(a1 >> 12) + 4: 2})
    writer.redrive_case(env=slow(rng), faults={(a2 >> 12) + 6: 3})
    writer.case(Command(a1 + 0x10000, a2 + 0x10000, MASK32, 5000, 0x99, OP_MVCL),
                faults={((a1 + 0x10000) >> 12) + 3: 6})
    writer.proc(PROC_ERRORS)


def run_interrupt(writer):
    rng = writer.rng
    writer.load_tables()

    # at the start, in mid-line and during the last line
    for irq in ((IRQ_AT_START, 0), (IRQ_AFTER_CYCLES, 7), (IRQ_AFTER_CYCLES, 23), (IRQ_AFTER_CYCLES, 61),
                (IRQ_AT_STORE, 1), (IRQ_AT_STORE, 5)):
        for offset in (0, 13):
            a1 = address(rng, page_offset=0x100 + offset)
            a2 = address(rng, page_offset=0x7E5)
            writer.case(Command(a1, a2, 3000, 2000, 0x21, OP_MVCL), rng.choice([FAST, noisy(rng)]),
                        flags=F_IRQ, irq=irq)

    # during the last line: completion wins
    writer.case(Command(0x2000, 0x9010, 64, 16, 0xC3, OP_MVCL), flags=F_IRQ, irq=(IRQ_AT_STORE, 1))
    writer.case(Command(0x2000, 0x9010, 64, 16, 0xC3, OP_MVCL), flags=F_IRQ, irq=(IRQ_AFTER_CYCLES, 12))
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1 | 5, a2, 120, 120, 0, OP_MVCL), flags=F_IRQ, irq=(IRQ_AT_STORE, 3))

    # 2^32-1 bytes, interrupted, redriven and stopped by a fault
    a1 = address(rng, page_offset=0x333)
    a2 = address(rng, page_offset=0x0F0)
    writer.case(Command(a1, a2, MASK32, MASK32, 0, OP_MVCL), noisy(rng), flags=F_IRQ,
                irq=(IRQ_AFTER_CYCLES, 300), faults={(a1 >> 12) + 3: 5})

    # late returns of an interrupted MVCL are not taken by the next instruction
    for _ in range(3):
        a1, a2 = apart(rng, 5000)
        writer.case(Command(a1, a2, 4000, 4000, 0, OP_MVCL), slow(rng), flags=F_IRQ,
                    irq=(IRQ_AFTER_CYCLES, rng.randint(80, 160)))
        a1, a2 = apart(rng, 300)
        writer.case(Command(a1, a2, 256, op=OP_MVC))
        clc(writer, Command(a2, a1, 256, op=OP_CLC), [(200, 1)])

    # cmd_irq is ignored by the other instructions
    for op in (OP_MVC, OP_CLC, OP_TR):
        a1, a2 = apart(rng, 300)
        writer.case(Command(a1, a2, 256, op=op, tsel=1), flags=F_IRQ, irq=(IRQ_HELD, 0))
    a2 = address(rng, page_offset=0x300)
    writer.case(Command(a2 + 3, a2, 200, 200, 0, OP_MVCL), flags=F_IRQ, irq=(IRQ_HELD, 0))
    writer.proc(PROC_ERRORS)


def run_mix(writer):
    rng = writer.rng
    writer.load_tables()
    for _ in range(110):
        op = rng.choice([OP_MVC, OP_MVC, OP_MVCL, OP_MVCL, OP_CLC, OP_TR])
        env = noisy(rng)
        faults = {}
        irq = (IRQ_NONE, 0)
        flags = 0
        a1, a2 = apart(rng, 12000)
        if op == OP_MVC and rng.random() < 0.3:
            a2 = (a1 - rng.randint(1, 300)) & MASK64
        if op == OP_MVCL:
            len1 = rng.choice([0, rng.randint(1, 64), rng.randint(1, 5000)])
            len2 = rng.choice([0, len1, rng.randint(0, 5000)])
            cmd = Command(a1, a2, len1, len2, rng.getrandbits(8), OP_MVCL)
            if rng.random() < 0.3:
                flags, irq = F_IRQ, (IRQ_AFTER_CYCLES, rng.randint(1, 300))
            reach = [pages(a1, len1), pages(a2, min(len1, len2))]
        else:
            length = rng.randint(1, 256)
            cmd = Command(a1, a2, length, op=op, tsel=rng.randrange(4))
            reach = [pages(a1, length), [] if op == OP_TR else pages(a2, length)]
        candidates = [vpn for group in reach for vpn in group]
        if candidates and rng.random() < 0.2:
            faults[rng.choice(candidates)] = rng.randint(1, 7)
        if op == OP_CLC and not faults:
            clc(writer, cmd, [(rng.randrange(cmd.len1), rng.choice([1, -1]))] if rng.random() < 0.7 else [],
                env=env, faults=faults)
        else:
            writer.case(cmd, env, flags=flags, irq=irq, faults=faults)
    writer.proc(PROC_REGISTERS)
    writer.proc(PROC_ERRORS)


def run_reorder(writer):
    rng = writer.rng
    writer.load_tables()
    for index in range(30):
        mode = [L1_RANDOM, L1_EVEN_RUNS][index % 2]
        env = noisy(rng, mode)
        op = [OP_MVCL, OP_MVC, OP_CLC, OP_TR, OP_MVCL][index % 5]
        if op == OP_MVCL:
            length = rng.choice([rng.randint(1, 500), rng.randint(4000, 9000)])
            a1, a2 = apart(rng, 10000)
            writer.case(Command(a1, a2, length, max(0, length + rng.randint(-50, 50)), 0x0F, OP_MVCL), env)
        elif op == OP_CLC:
            a1, a2 = apart(rng, 300)
            clc(writer, Command(a1, a2, 256, op=OP_CLC), [(rng.randrange(256), 1)], env=env)
        else:
            a1, a2 = apart(rng, 300)
            writer.case(Command(a1, a2, rng.randint(1, 256), op=op, tsel=index % 4), env)

    # operand 1 reads against reordered returns
    for index in range(40):
        env = Env(l1_mode=[L1_RANDOM, L1_EVEN_RUNS][index % 2], l1_latency=rng.randint(1, 3),
                  l1_spread=rng.randint(0, 12), st_stall=rng.choice([0, 30]))
        a1, a2 = apart(rng, 300)
        if index % 2:
            writer.case(Command(a1, 0, rng.randint(200, 256), op=OP_TR, tsel=index % 4), env)
        else:
            clc(writer, Command(a1, a2, rng.randint(200, 256), op=OP_CLC),
                [(rng.randrange(200), 1)] if index % 4 else [], env=env)

    # overlapping moves with reordered returns
    for d in (5, 40, 100):
        a2 = address(rng, page_offset=0x400)
        writer.case(Command(a2 + d + 3, a2 + 3, 256), noisy(rng, L1_EVEN_RUNS))

    # long even-slot runs against a full store port
    env = Env(l1_mode=L1_EVEN_RUNS, l1_latency=3, st_stall=70, fr_stall=0)
    a1, a2 = apart(rng, 20000)
    writer.case(Command(a1, a2, 16000, 16000, 0, OP_MVCL), env)

    # A fetch port that is busy 70% of the time brings lines slower than the
    # sequencer takes them, so it waits at nearly every slot of the ring, and a slot
    # must read empty until its line is in.
    a1, a2 = apart(rng, 20000)
    writer.case(Command(a1, a2, 16000, 16000, 0, OP_MVCL), Env(l1_latency=4, fr_stall=70))

    # operand 1 line 2 read from the return queue, with a difference in it or none
    late = Env(l1_mode=L1_LATE_OPERAND1, l1_latency=2)
    for offset in range(0, 32, 3):
        a1 = address(rng, page_offset=32 * rng.randrange(100) + offset)
        a2 = address(rng, page_offset=32 * rng.randrange(100) + rng.randrange(32))
        for sign in (1, -1, 0):
            diff = [(64 - offset + rng.randrange(32), sign)] if sign else []
            clc(writer, Command(a1, a2, rng.randint(200, 256), op=OP_CLC), diff, env=late)
        writer.case(Command(a1, 0, rng.randint(200, 256), op=OP_TR, tsel=offset % 4), late)


def run_resets(writer):
    rng = writer.rng
    writer.load_tables()

    # core reset in mid-traffic, then a command in the first cycle after it
    a1, a2 = apart(rng, 9000)
    writer.case(Command(a1, a2, 8000, 8000, 0, OP_MVCL), slow(rng), action=(ACT_CORE_RESET, 150 | (20 << 16)))
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1, a2, 256, op=OP_MVC))
    a1, a2 = apart(rng, 5000)
    writer.case(Command(a1, a2, 4000, 4000, 0, OP_MVCL), noisy(rng), action=(ACT_CORE_RESET, 40 | (6 << 16)))
    writer.case(Command(a1 + 0x10000, 0, 256, op=OP_TR, tsel=2))
    writer.proc(PROC_REGISTERS)

    # register-port reset in mid-traffic: the engine keeps running
    a1, a2 = apart(rng, 9000)
    writer.case(Command(a1, a2, 6000, 6000, 0, OP_MVCL), noisy(rng), action=(ACT_REG_RESET, 12))
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1, a2, 256, op=OP_TR, tsel=0), action=(ACT_REG_RESET, 2))

    # A register-port release with a read waiting, its first reg_clk edge at each
    # odd offset up to 15 ps before a clk edge, where the acknowledge comes back
    # soonest, and at three offsets across the rest of the clk cycle
    for offset in list(range(1, 16, 2)) + [251, 501, 751]:
        writer.proc(PROC_REG_RELEASE, offset)

    # a held table write abandoned by a register-port reset
    entry = 0x5A
    a1 = address(rng, page_offset=0x40)
    writer.case(Command(a1, 0, 256, op=OP_TR, tsel=3),
                action=(ACT_HELD_WRITE_REG_RESET, entry | (writer.table_word(entry) << 8)))
    writer.case(Command(address(rng, page_offset=0x40), 0, 256, op=OP_TR, tsel=0))
    writer.proc(PROC_REGISTERS)

    # core reset while translate steps are placed, then a TR at the same alignment
    for since in (34, 37, 41):
        a1 = address(rng, page_offset=0x105)
        writer.case(Command(a1, 0, 256, op=OP_TR, tsel=1), action=(ACT_CORE_RESET, since | (5 << 16)))
        writer.case(Command(a1 + 0x3000, 0, 256, op=OP_TR, tsel=1))
    writer.proc(PROC_REGISTERS)


def run_registers(writer):
    rng = writer.rng
    writer.load_tables()
    writer.proc(PROC_REGISTERS)

    # busy while an instruction runs
    a1, a2 = apart(rng, 5000)
    writer.case(Command(a1, a2, 4000, 4000, 0, OP_MVCL), action=(ACT_READ_BUSY, 0))

    # enable low holds the next command
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1, a2, 64, op=OP_MVC), action=(ACT_DISABLED, 0))

    # every error bit, then clear
    writer.case(Command(a1, a2, 300, op=OP_MVC))
    writer.case(Command(a1, a2, 64, op=OP_CLC), faults={a1 >> 12: 1})
    writer.case(Command(a1, a2, 64, op=OP_CLC), faults={a2 >> 12: 2})
    a1, a2 = apart(rng, 3000)
    writer.case(Command(a1, a2, 2500, 2500, 0, OP_MVCL), flags=F_IRQ, irq=(IRQ_AFTER_CYCLES, 20))
    writer.proc(PROC_ERRORS)

    # a table write during a TR, and a table read after it
    entry = 0x10
    a1 = address(rng, page_offset=0x3)
    writer.case(Command(a1, 0, 256, op=OP_TR, tsel=2),
                action=(ACT_TABLE_WRITE, entry | ((writer.table_word(entry) ^ 0x00FF0000) << 8)))
    writer.tables[2][entry] ^= 0xFF
    writer.case(Command(address(rng, page_offset=0x3), 0, 256, op=OP_TR, tsel=2))
    writer.table_rmw(0x80, 3, 0x01)
    writer.proc(PROC_REGISTERS)


def run_directed(writer, murphi):
    rng = writer.rng

    # first store at most 12 cycles after the first return, with a late second page
    writer.case(Command(0x5000, 0x1FF8, 4096, 4096, 0, OP_MVCL), late={0x2: 40},
                flags=F_FIRST_STORE | F_LIMIT12)
    writer.case(Command(0x1028, 0x1000, 64))
    writer.case(Command(40, 8, 64))
    writer.case(Command(0x2000, 0x9010, 64, 16, 0xC3, OP_MVCL))
    a1, a2 = apart(rng, 300)
    writer.case(Command(a1 & ~31, a2 & ~31, 256), flags=F_FIRST_STORE | F_LIMIT12)
    writer.case(Command(a1 | 3, a2 | 17, 256), flags=F_FIRST_STORE | F_LIMIT12)

    for line in murphi:
        murphi_case(writer, line)


MURPHI_FIELD = re.compile(r"(\w+)\s*=\s*(0x[0-9a-fA-F]+|\d+)")
MURPHI_RETURNS = re.compile(r"\breturns\s*=\s*([-0-9a-fA-Fx,]+)")


def listed_returns(cmd, items):
    """Tags and gaps of a listed order of operand 2 lines, with - for a cycle
    with no return."""
    first = (cmd.addr2 & MASK64) >> 5
    count = len(lines(cmd.addr2, cmd.len1))
    returns = []
    gap = 0
    for item in items.split(","):
        if item == "-":
            gap += 1
            continue
        line = (((int(item, 0) & MASK64) >> 5) - first) & ((1 << 59) - 1)
        if line >= count:
            raise ValueError(f"listed return {item} is not an operand 2 line")
        returns.append((0x80 | line % 128, gap))
        gap = 0
    if gap:
        raise ValueError(f"listed returns end with a cycle with no return: {items}")
    return returns


def murphi_case(writer, text):
    """One counterexample line: op and its fields as name=value pairs."""
    order = MURPHI_RETURNS.search(text)
    text = MURPHI_RETURNS.sub("", text)
    fields = {name.lower(): int(value, 0) for name, value in MURPHI_FIELD.findall(text)}
    words = text.split()
    op = {"MVC": OP_MVC, "MVCL": OP_MVCL, "CLC": OP_CLC, "TR": OP_TR}.get(words[0].upper() if words else "")
    if op is None:
        raise ValueError(f"murphi case without an instruction: {text!r}")
    cmd = Command(fields.get("addr1", 0), fields.get("addr2", 0), fields.get("len1", 0),
                  fields.get("len2", 0), fields.get("pad", 0), op, fields.get("tsel", 0))
    faults = {}
    if "fault_page" in fields:
        faults[fields["fault_page"]] = fields.get("fault", 1)
    irq = (IRQ_AFTER_CYCLES, fields["irq"]) if "irq" in fields and op == OP_MVCL else (IRQ_NONE, 0)
    flags = F_IRQ if irq[0] else 0
    if order:
        writer.case(cmd, Env(l1_mode=L1_LISTED), flags=flags, irq=irq, faults=faults,
                    returns=listed_returns(cmd, order.group(1)))
    else:
        writer.case(cmd, flags=flags, irq=irq, faults=faults)


def read_murphi(path):
    if not os.path.exists(path):
        return []
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("#")]


RUNS = {
    "workload": run_workload,
    "instructions": run_instructions,
    "overlap": run_overlap,
    "translate": run_translate,
    "faults": run_faults,
    "interrupt": run_interrupt,
    "reorder": run_reorder,
    "mix": run_mix,
    "resets": run_resets,
    "registers": run_registers,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=2026)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    names = list(RUNS) + ["directed"]
    for index, name in enumerate(names):
        seed = options.seed + index
        writer = Writer(name, seed, random.Random(seed))
        if name == "directed":
            run_directed(writer, read_murphi(os.path.join(options.out, "murphi_cases.txt")))
        else:
            RUNS[name](writer)
        path = writer.write(options.out)
        print(f"{path}: {writer.cases} cases, {len(writer.words)} words")


if __name__ == "__main__":
    main()
