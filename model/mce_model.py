"""Reference model of the Apiary-MCE instructions, byte by byte."""

from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
PAGE = 4096
LINE = 32

OP_MVC = 1
OP_MVCL = 2
OP_CLC = 3
OP_TR = 4

END_COMPLETE = 0
END_INTERRUPTED = 1
END_OP1_XLATE = 2
END_OP2_XLATE = 3
END_SPEC = 4


def pack_fields(*fields):
    """Concatenate (value, width) pairs, the first at bit 0."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


@dataclass
class Command:
    addr1: int
    addr2: int
    len1: int
    len2: int = 0
    pad: int = 0
    op: int = OP_MVC
    tsel: int = 0
    reserved: int = 0

    def pack(self):
        return pack_fields((self.addr1, 64), (self.addr2, 64), (self.len1, 32), (self.len2, 32),
                           (self.pad, 8), (self.op, 4), (self.tsel, 2), (self.reserved, 18))


@dataclass
class Status:
    addr1: int
    addr2: int
    len1: int
    len2: int
    cc: int = 0
    end: int = END_COMPLETE
    fault: int = 0
    # bytes of operand 1 processed, and of operand 2 taken (not on the link)
    done: int = 0
    taken: int = 0

    def pack(self):
        return pack_fields((self.addr1, 64), (self.addr2, 64), (self.len1, 32), (self.len2, 32),
                           (self.cc, 2), (self.end, 3), (self.fault, 3))

    def link_fields(self):
        return (self.addr1, self.addr2, self.len1, self.len2, self.cc, self.end, self.fault)


@dataclass
class Tlb:
    """Logical page number to (physical page number, fault code)."""

    pages: dict = field(default_factory=dict)

    def map(self, vpn, ppn, fault=0):
        self.pages[vpn & ((1 << 52) - 1)] = (ppn, fault)

    def fault(self, addr):
        vpn = (addr & MASK64) >> 12
        if vpn not in self.pages:
            raise KeyError(f"page {vpn:#x} has no translation")
        return self.pages[vpn][1]

    def physical(self, addr):
        addr &= MASK64
        ppn, fault = self.pages[addr >> 12]
        assert fault == 0, f"access to faulting page of {addr:#x}"
        return (ppn << 12) | (addr & (PAGE - 1))


@dataclass
class Memory:
    """Sparse physical byte memory."""

    bytes: dict = field(default_factory=dict)

    def read(self, phys):
        if phys not in self.bytes:
            raise KeyError(f"read of unset byte {phys:#x}")
        return self.bytes[phys]

    def write(self, phys, value):
        self.bytes[phys] = value & 0xFF

    def set_line(self, line_addr, data):
        base = line_addr * LINE
        for i, value in enumerate(data):
            self.bytes[base + i] = value

    def line(self, line_addr):
        base = line_addr * LINE
        return bytes(self.bytes.get(base + i, 0) for i in range(LINE))

    def copy(self):
        return Memory(dict(self.bytes))


def is_spec_exception(cmd):
    if cmd.reserved != 0 or cmd.op not in (OP_MVC, OP_MVCL, OP_CLC, OP_TR):
        return True
    if cmd.op != OP_MVCL and not 1 <= cmd.len1 <= 256:
        return True
    return False


def destructive_overlap(cmd):
    d = (cmd.addr1 - cmd.addr2) & MASK64
    return 0 < d < min(cmd.len1, cmd.len2)


def length_cc(cmd):
    if cmd.len1 == cmd.len2:
        return 0
    return 1 if cmd.len1 < cmd.len2 else 2


def as_given(cmd, cc=0, end=END_COMPLETE, fault=0):
    return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, cc, end, fault)


def first_fault(cmd, tlb, count, second):
    """Fault in request order: operand 1's pages in ascending order, then operand 2's."""
    operands = [(END_OP1_XLATE, cmd.addr1)]
    if second:
        operands.append((END_OP2_XLATE, cmd.addr2))
    for end, base in operands:
        for i in range(count):
            code = tlb.fault(base + i)
            if code:
                return end, code
    return None


def execute(cmd, tlb, mem, tables=None, stop=None):
    """Run one instruction on mem in place and return its Status.

    stop is the byte count of operand 1 at which an interrupt is taken. It must
    leave operand 1 at a line boundary.
    """
    if is_spec_exception(cmd):
        return as_given(cmd, end=END_SPEC)

    if cmd.op == OP_MVCL:
        return execute_mvcl(cmd, tlb, mem, stop)

    # MVC, CLC and TR are suppressed by a fault in any page they touch
    fault = first_fault(cmd, tlb, cmd.len1, cmd.op != OP_TR)
    if fault:
        return as_given(cmd, end=fault[0], fault=fault[1])

    length = cmd.len1
    if cmd.op == OP_MVC:
        for i in range(length):
            source = mem.read(tlb.physical(cmd.addr2 + i))
            mem.write(tlb.physical(cmd.addr1 + i), source)
        return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, 0, END_COMPLETE, 0, length, length)

    if cmd.op == OP_CLC:
        cc = 0
        for i in range(length):
            first = mem.read(tlb.physical(cmd.addr1 + i))
            second = mem.read(tlb.physical(cmd.addr2 + i))
            if first != second:
                cc = 1 if first < second else 2
                break
        return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, cc, END_COMPLETE, 0, length, length)

    table = tables[cmd.tsel]
    for i in range(length):
        phys = tlb.physical(cmd.addr1 + i)
        mem.write(phys, table[mem.read(phys)])
    return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, 0, END_COMPLETE, 0, length, 0)


def execute_mvcl(cmd, tlb, mem, stop):
    cc = length_cc(cmd)
    if destructive_overlap(cmd):
        return as_given(cmd, cc=3)

    if stop is not None:
        assert stop < cmd.len1 and (cmd.addr1 + stop) % LINE == 0, "interrupt off a line boundary"

    end = END_COMPLETE
    fault = 0
    done = 0
    while done < cmd.len1:
        code = tlb.fault(cmd.addr1 + done)
        if code:
            end, fault = END_OP1_XLATE, code
            break
        if done < cmd.len2:
            code = tlb.fault(cmd.addr2 + done)
            if code:
                end, fault = END_OP2_XLATE, code
                break
        if done == stop:
            end = END_INTERRUPTED
            break
        if done < cmd.len2:
            value = mem.read(tlb.physical(cmd.addr2 + done))
        else:
            value = cmd.pad
        mem.write(tlb.physical(cmd.addr1 + done), value)
        done += 1

    taken = min(done, cmd.len2)
    return Status((cmd.addr1 + done) & MASK64, (cmd.addr2 + taken) & MASK64,
                  cmd.len1 - done, cmd.len2 - taken, cc, end, fault, done, taken)


def redrive(cmd, status):
    """The MVCL that continues an interrupted or faulted one."""
    return Command(status.addr1, status.addr2, status.len1, status.len2, cmd.pad, OP_MVCL)


# Self-test

def _identity_tlb(*ranges):
    tlb = Tlb()
    for start, length in ranges:
        for vpn in range(start >> 12, ((start + length - 1) >> 12) + 1):
            tlb.map(vpn, vpn + 0x100)
    return tlb


def _filled(tlb, start, length, mem=None):
    mem = mem or Memory()
    for i in range(length):
        phys = tlb.physical(start + i)
        mem.write(phys, (i * 7 + 3) & 0xFF)
    return mem


def _logical(mem, tlb, start, length):
    return bytes(mem.read(tlb.physical(start + i)) for i in range(length))


def _check_pattern(source, dest, length):
    tlb = _identity_tlb((min(source, dest), abs(dest - source) + length))
    mem = _filled(tlb, min(source, dest), abs(dest - source) + length)
    original = _logical(mem, tlb, source, dest - source)
    status = execute(Command(dest, source, length, op=OP_MVC), tlb, mem)
    assert status.end == END_COMPLETE and status.cc == 0
    result = _logical(mem, tlb, dest, length)
    d = dest - source
    expected = bytes(original[i % d] for i in range(length))
    assert result == expected, f"pattern d={d} S={source:#x} D={dest:#x}"


def self_test():
    # overlapping MVC
    _check_pattern(8, 40, 64)
    _check_pattern(0x1000, 0x1028, 64)
    _check_pattern(0x1000, 0x1028, 128)
    _check_pattern(8, 72, 64)
    for d in (1, 5, 31, 32, 33, 63, 100, 255):
        _check_pattern(0x2003, 0x2003 + d, 256)

    # MVC S = 8, D = 40 written out
    tlb = _identity_tlb((0, 128))
    mem = _filled(tlb, 0, 128)
    before = _logical(mem, tlb, 0, 128)
    execute(Command(40, 8, 64), tlb, mem)
    after = _logical(mem, tlb, 0, 128)
    assert after[:40] == before[:40] and after[104:] == before[104:]
    assert after[40:72] == before[8:40] and after[72:104] == before[8:40]

    # MVCL pad, lengths and CC
    tlb = _identity_tlb((0x8000, 0x400))
    mem = _filled(tlb, 0x8000, 0x400)
    status = execute(Command(0x8100, 0x8010, 40, 8, 0xA5, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x8128, 0x8018, 0, 0, 2, END_COMPLETE, 0)
    assert _logical(mem, tlb, 0x8108, 32) == bytes([0xA5]) * 32
    status = execute(Command(0x8200, 0x8000, 16, 64, 0, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x8210, 0x8010, 0, 48, 1, END_COMPLETE, 0)
    status = execute(Command(0x8300, 0x8000, 32, 0, 0x11, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x8320, 0x8000, 0, 0, 2, END_COMPLETE, 0)
    status = execute(Command(0x8300, 0x8000, 0, 5, 0, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x8300, 0x8000, 0, 5, 1, END_COMPLETE, 0)

    # destructive overlap moves nothing
    snapshot = dict(mem.bytes)
    status = execute(Command(0x8010, 0x8000, 64, 64, 0, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x8010, 0x8000, 64, 64, 3, END_COMPLETE, 0)
    assert mem.bytes == snapshot

    # interrupt at a line boundary
    status = execute(Command(0x8004, 0x8200, 100, 100, 0, OP_MVCL), tlb, mem, stop=60)
    assert status.link_fields() == (0x8040, 0x823C, 40, 40, 0, END_INTERRUPTED, 0)

    # MVCL stops at a faulting page, operand 1 first
    tlb = _identity_tlb((0x10000, 0x4000), (0x20000, 0x4000))
    mem = _filled(tlb, 0x20000, 0x4000, _filled(tlb, 0x10000, 0x4000))
    tlb.map(0x12, 0, fault=5)
    status = execute(Command(0x10F00, 0x20000, MASK32, MASK32, 0, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x12000, 0x21100, MASK32 - 0x1100, MASK32 - 0x1100, 0, END_OP1_XLATE, 5)
    tlb.map(0x21, 0, fault=6)
    status = execute(Command(0x10F00, 0x20F00, 0x2000, 0x2000, 0, OP_MVCL), tlb, mem)
    assert status.link_fields() == (0x11000, 0x21000, 0x1F00, 0x1F00, 0, END_OP2_XLATE, 6)

    # a faulting page past the end is never reached
    status = execute(Command(0x11F00, 0x20000, 0x100, 0x100, 0, OP_MVCL), tlb, mem)
    assert status.end == END_COMPLETE and status.addr1 == 0x12000

    # suppression of MVC on its last page
    tlb = _identity_tlb((0x30000, 0x2000))
    mem = _filled(tlb, 0x30000, 0x1000)
    tlb.map(0x31, 0, fault=3)
    snapshot = dict(mem.bytes)
    status = execute(Command(0x30F80, 0x30000, 256), tlb, mem)
    assert status.link_fields() == (0x30F80, 0x30000, 256, 0, 0, END_OP1_XLATE, 3)
    assert mem.bytes == snapshot

    # CLC
    tlb = _identity_tlb((0x40000, 0x1000))
    mem = _filled(tlb, 0x40000, 0x1000)
    execute(Command(0x40500, 0x40105, 200), tlb, mem)
    assert execute(Command(0x40500, 0x40105, 200, op=OP_CLC), tlb, mem).cc == 0
    mem.write(tlb.physical(0x40500 + 199), 0xFF)
    mem.write(tlb.physical(0x40105 + 199), 0x01)
    assert execute(Command(0x40500, 0x40105, 200, op=OP_CLC), tlb, mem).cc == 2
    assert execute(Command(0x40105, 0x40500, 200, op=OP_CLC), tlb, mem).cc == 1

    # TR with table 2
    tables = [bytes(range(256)), bytes(range(256)), bytes((255 - i) for i in range(256)), bytes(256)]
    before = _logical(mem, tlb, 0x40700, 20)
    execute(Command(0x40700, 0, 20, op=OP_TR, tsel=2), tlb, mem, tables)
    assert _logical(mem, tlb, 0x40700, 20) == bytes(255 - b for b in before)

    # specification exceptions
    for bad in (Command(0, 0, 257), Command(0, 0, 0), Command(0, 0, 8, op=7),
                Command(0, 0, 8, reserved=1), Command(0, 0, 257, op=OP_TR)):
        assert execute(bad, Tlb(), Memory()).end == END_SPEC

    # wrap at 2^64
    top = MASK64 - 20
    tlb = _identity_tlb((top, 21), (0, 64))
    mem = _filled(tlb, 0, 64)
    for i in range(21):
        mem.write(tlb.physical(top + i), i)
    status = execute(Command(top, 0, 40, 40, 0, OP_MVCL), tlb, mem)
    assert status.addr1 == 19 and status.addr2 == 40 and status.end == END_COMPLETE
    print("mce_model self-test passed")


if __name__ == "__main__":
    self_test()
