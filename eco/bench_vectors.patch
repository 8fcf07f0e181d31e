--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -151,11 +151,12 @@
     return None
 
 
-def execute(cmd, tlb, mem, tables=None, stop=None):
+def execute(cmd, tlb, mem, tables=None, stop=None, replicas=None):
     """Run one instruction on mem in place and return its Status.
 
     stop is the byte count of operand 1 at which an interrupt is taken. It must
-    leave operand 1 at a line boundary.
+    leave operand 1 at a line boundary. replicas, when given, holds each lane's
+    own four tables, and TR byte i is looked up in lane i mod LANES.
     """
     if is_spec_exception(cmd):
         return as_given(cmd, end=END_SPEC)
@@ -185,8 +186,8 @@
                 break
         return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, cc, END_COMPLETE, 0, length, length)
 
-    table = tables[cmd.tsel]
     for i in range(length):
+        table = replicas[i % len(replicas)][cmd.tsel] if replicas else tables[cmd.tsel]
         phys = tlb.physical(cmd.addr1 + i)
         mem.write(phys, table[mem.read(phys)])
     return Status(cmd.addr1, cmd.addr2, cmd.len1, cmd.len2, 0, END_COMPLETE, 0, length, 0)
@@ -347,6 +348,13 @@
     execute(Command(0x40700, 0, 20, op=OP_TR, tsel=2), tlb, mem, tables)
     assert _logical(mem, tlb, 0x40700, 20) == bytes(255 - b for b in before)
 
+    # TR through three lanes whose table 1 differs
+    replicas = [[bytes(256), bytes((i + lane) % 256 for i in range(256)), bytes(256), bytes(256)]
+                for lane in range(3)]
+    before = _logical(mem, tlb, 0x40800, 7)
+    execute(Command(0x40800, 0, 7, op=OP_TR, tsel=1), tlb, mem, replicas=replicas)
+    assert _logical(mem, tlb, 0x40800, 7) == bytes((b + i % 3) % 256 for i, b in enumerate(before))
+
     # specification exceptions
     for bad in (Command(0, 0, 257), Command(0, 0, 0), Command(0, 0, 8, op=7),
                 Command(0, 0, 8, reserved=1), Command(0, 0, 257, op=OP_TR)):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,8 @@
 """Write the testbench vectors in tests/cases/ from the reference model.
 
 Usage: python3 -m model.gen_cases [--out tests/cases] [--seed N]
+
+The vector files are this script's output and are never edited by hand.
 """
 
 import argparse
@@ -26,6 +28,7 @@
 REC_RMW = 0x08
 REC_ORDER = 0x09
 REC_PROC = 0x0A
+REC_REG = 0x0B
 REC_END = 0xFF
 
 # case flags
@@ -64,6 +67,18 @@
 PROC_REGISTERS = 1
 PROC_ERRORS = 2
 PROC_REG_RELEASE = 3
+PROC_CORE_RESET = 4
+PROC_REG_RESET = 5
+PROC_CONTROL_ABANDONED = 6
+
+# registers
+REG_ID = 0x000
+REG_CONTROL = 0x001
+REG_TABLE = 0x100
+LANES = 12
+
+# The replicas run must be given +replica_entry with this entry (eco/design.json).
+REPLICA_ENTRY = 0xC5
 
 PAGES_AHEAD = 3
 
@@ -193,6 +208,10 @@
         self.table_loaded = False
         self.used_ppns = set()
         self.last = None
+        self.enable = 1
+        self.table_lane = 0
+        self.replica_entry = None
+        self.tr_bytes = None
 
     def word(self, kind, payload=0):
         self.words.append((kind << 248) | payload)
@@ -216,8 +235,65 @@
         self.tables[tsel][entry] = value
         self.word(REC_RMW, entry | (tsel << 8) | (value << 16))
 
-    def proc(self, code, param=0):
-        self.word(REC_PROC, code | (param << 8))
+    def proc(self, code, param=0, data=0):
+        self.word(REC_PROC, code | (param << 8) | (data << 32))
+
+    # register port
+
+    def replica_word(self, lane, entry):
+        """TABLE[entry] as replica lane holds it. With +replica_entry, the macro
+        model of replica n stores the word at that entry XOR n+1."""
+        word = self.table_word(entry)
+        if entry == self.replica_entry:
+            word ^= lane + 1
+        return word
+
+    def replicas(self):
+        if self.replica_entry is None:
+            return None
+        return [[bytes((self.replica_word(lane, entry) >> (8 * t)) & 0xFF for entry in range(256))
+                 for t in range(4)] for lane in range(LANES)]
+
+    def register(self, address):
+        if address == REG_ID:
+            return 0x4D43_4500 + LANES
+        if address == REG_CONTROL:
+            return (self.table_lane << 4) | self.enable
+        if address >> 8 == 1:
+            return self.replica_word(self.table_lane, address & 0xFF) if self.table_lane < LANES else 0
+        raise ValueError(f"register {address:#x} is not modelled")
+
+    def take_write(self, address, value):
+        if address == REG_CONTROL:
+            self.enable = value & 1
+            self.table_lane = (value >> 4) & 0xF
+        elif address >> 8 == 1:
+            for t in range(4):
+                self.tables[t][address & 0xFF] = (value >> (8 * t)) & 0xFF
+        else:
+            raise ValueError(f"register {address:#x} is not modelled")
+
+    def reg_write(self, address, value):
+        self.take_write(address, value)
+        self.word(REC_REG, address | (1 << 10) | (value << 32))
+
+    def reg_expect(self, address):
+        self.word(REC_REG, address | (self.register(address) << 32))
+
+    def core_reset(self, entry):
+        """A core reset with a read of TABLE[entry] waiting, the first access after it."""
+        self.enable = 1
+        self.table_lane = 0
+        self.proc(PROC_CORE_RESET, entry, self.register(REG_TABLE + entry))
+
+    def reg_reset(self, entry):
+        """A register-port reset with a read of TABLE[entry] posted at its release."""
+        self.proc(PROC_REG_RESET, entry, self.register(REG_TABLE + entry))
+
+    def control_abandoned(self, value):
+        """A CONTROL write that the core makes and a register-port reset then abandons."""
+        self.take_write(REG_CONTROL, value)
+        self.proc(PROC_CONTROL_ABANDONED, 0, value)
 
     # cases
 
@@ -253,7 +329,7 @@
         for phys in memory.created:
             memory.created[phys] = memory.line(phys)
         before = memory.copy()
-        status = execute(cmd, tlb, memory, self.tables, stop)
+        status = execute(cmd, tlb, memory, self.tables, stop, self.replicas())
         init = dict(memory.created)
 
         # lines that may be stored
@@ -355,7 +431,12 @@
         """Make CLC operands equal, with the differences that the caller asked for.
 
         A difference is (byte index, sign) or (byte index, sign, bit number).
+        A TR takes the operand 1 bytes in tr_bytes, by index, when it is set.
         """
+        if cmd.op == OP_TR and self.tr_bytes:
+            for index, value in self.tr_bytes.items():
+                memory.write(tlb.physical(cmd.addr1 + index), value)
+            self.tr_bytes = None
         if cmd.op != OP_CLC or getattr(self, "clc_diff", None) is None:
             return
         diff = self.clc_diff
@@ -922,6 +1003,84 @@
     writer.proc(PROC_REGISTERS)
 
 
+def run_replicas(writer):
+    rng = writer.rng
+    entry = REPLICA_ENTRY
+    writer.replica_entry = entry
+    writer.load_tables()
+    plain = rng.choice([other for other in range(256) if other != entry])
+
+    # the marked entry and an unmarked one through every table_lane value
+    for lane in range(16):
+        writer.reg_write(REG_CONTROL, (lane << 4) | 1)
+        writer.reg_expect(REG_CONTROL)
+        writer.reg_expect(REG_TABLE + entry)
+        writer.reg_expect(REG_TABLE + plain)
+
+    # the other bits of CONTROL
+    writer.reg_write(REG_CONTROL, 0x5A5A_5A3E)
+    writer.reg_expect(REG_CONTROL)
+    writer.reg_expect(REG_TABLE + entry)
+    writer.reg_write(REG_CONTROL, 0xA5A5_A58F)
+    writer.reg_expect(REG_CONTROL)
+    writer.reg_expect(REG_TABLE + entry)
+
+    # one write reaches every replica
+    writer.reg_write(REG_TABLE + entry, rng.getrandbits(32))
+    for lane in reversed(range(LANES)):
+        writer.reg_write(REG_CONTROL, (lane << 4) | 1)
+        writer.reg_expect(REG_TABLE + entry)
+
+    # TRs in which every lane meets the marked entry, with table_lane at 13
+    writer.reg_write(REG_CONTROL, (13 << 4) | 1)
+    for offset, length, tsel in ((0x2D7, 256, 0), (0x60B, 37, 0), (0x2D7, 256, 3)):
+        writer.tr_bytes = {i: entry for i in range(length) if i < 2 * LANES or rng.random() < 0.5}
+        writer.case(Command(address(rng, page_offset=offset), 0, length, op=OP_TR, tsel=tsel), noisy(rng))
+    writer.reg_expect(REG_CONTROL)
+
+    # core reset with the field nonzero, and with it at 15 and enable 0
+    writer.reg_write(REG_CONTROL, (7 << 4) | 1)
+    writer.core_reset(entry)
+    writer.reg_expect(REG_CONTROL)
+    writer.reg_expect(REG_TABLE + entry)
+    writer.reg_write(REG_CONTROL, 15 << 4)
+    writer.reg_expect(REG_TABLE + entry)
+    writer.core_reset(entry)
+    writer.reg_expect(REG_CONTROL)
+
+    # register-port reset with the field nonzero, and with it at 14
+    writer.reg_write(REG_CONTROL, (10 << 4) | 1)
+    writer.reg_reset(entry)
+    writer.reg_expect(REG_CONTROL)
+    writer.reg_write(REG_CONTROL, (14 << 4) | 1)
+    writer.reg_reset(entry)
+    writer.reg_expect(REG_CONTROL)
+
+    # CONTROL writes abandoned by a register-port reset after the core made them
+    for lane in (4, 11, 0):
+        writer.control_abandoned((lane << 4) | 1)
+        writer.reg_expect(REG_TABLE + entry)
+        writer.reg_expect(REG_CONTROL)
+
+    # A core reset between a CONTROL write and the reads of its replica sends them
+    # to replica 0. CONTROL then reads back changed, and the replica is read again.
+    writer.reg_write(REG_CONTROL, (6 << 4) | 1)
+    writer.core_reset(plain)
+    writer.reg_expect(REG_TABLE + entry)
+    writer.reg_expect(REG_TABLE + plain)
+    writer.reg_expect(REG_CONTROL)
+    writer.reg_write(REG_CONTROL, (6 << 4) | 1)
+    writer.reg_expect(REG_TABLE + entry)
+    writer.reg_expect(REG_TABLE + plain)
+    writer.reg_expect(REG_CONTROL)
+
+    # the replicas keep their contents over both resets
+    writer.tr_bytes = {i: entry for i in range(2 * LANES)}
+    writer.case(Command(address(rng, page_offset=0x0F1), 0, 2 * LANES, op=OP_TR, tsel=0))
+    writer.reg_write(REG_CONTROL, 1)
+    writer.proc(PROC_REGISTERS)
+
+
 def run_directed(writer, murphi):
     rng = writer.rng
 
@@ -1005,6 +1164,8 @@
     "mix": run_mix,
     "resets": run_resets,
     "registers": run_registers,
+    "directed": run_directed,
+    "replicas": run_replicas,
 }
 
 
@@ -1015,12 +1176,12 @@
     options = parser.parse_args()
     os.makedirs(options.out, exist_ok=True)
 
-    names = list(RUNS) + ["directed"]
-    for index, name in enumerate(names):
+    murphi = read_murphi(os.path.join(options.out, "murphi_cases.txt"))
+    for index, name in enumerate(RUNS):
         seed = options.seed + index
         writer = Writer(name, seed, random.Random(seed))
         if name == "directed":
-            run_directed(writer, read_murphi(os.path.join(options.out, "murphi_cases.txt")))
+            run_directed(writer, murphi)
         else:
             RUNS[name](writer)
         path = writer.write(options.out)
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -13,8 +13,12 @@
    python3 -m model.mce_model      # model self-test, including the review's overlap cases
    python3 -m model.gen_cases      # rewrite tests/cases/*.hex
 
-The bench reads ``tests/cases/<test>.hex`` for ``+test=<test>``, and
-``+seed=N`` (default 1) reseeds its stalls and the phase of ``reg_clk``.
+The bench reads ``<test>.hex`` for ``+test=<test>``, and ``+seed=N``
+(default 1) reseeds its stalls and the phase of ``reg_clk``. The bench of
+release 1.1 reads the vectors of its own copy, ``build/eco1/src/tests/cases/``,
+which ``make eco1-sources`` writes from ``eco/*.patch``. The files there equal
+those of release 1.0, and ``replicas.hex`` is added. Every file in the patches
+is exactly what the patched generator writes when run in that copy.
 ``+verbose`` prints each case's command and final status. The
 ``+period_ns`` that sign-off appends sets the ``clk`` period. ``reg_clk`` runs
 at 4.002 ns so that its phase against ``clk`` drifts through every value.
@@ -166,8 +170,30 @@
 model's uninterrupted run, which gives the same result.
 
 At the end of some runs the bench reads ``INSTRUCTIONS`` and ``STORES``
-against its own counts, ``ERRORS`` against the end codes seen, the reset value
-of ``CONTROL``, unmapped addresses and a sample of table entries.
+against its own counts, ``ERRORS`` against the end codes seen, ``CONTROL``,
+unmapped addresses and a sample of table entries. It then writes 0xFFFF_FFFF
+to ``CONTROL`` and expects 0xF1 (``enable`` and ``table_lane`` 15), reads
+entry 0x41 as 0, and writes 1 to go back to replica 0 for the later cases.
+
+Table replicas
+--------------
+
+Every table write reaches all ``LANES`` replicas, so with equal contents no
+read or TR can tell which replica served it. The behavioural model of the
+256x32 macro (``sram/fakeram7_256x32.sv``) therefore takes
+``+replica_entry=ENTRY`` (hex). The instance ``u_table[n]`` then stores every
+word written at that entry XOR n+1, so replica n holds its own word there and
+the other entries stay equal. The model takes n from its instance path, which
+reads ``u_table[n].u_ram.u_macro`` in the RTL and
+``\u_table[n].u_ram.u_macro`` in the flat netlists. Without the plusarg the
+model behaves as before. The bench itself never reaches inside the design.
+
+Only the replicas run sets the plusarg, with the entry that the generator
+uses (``REPLICA_ENTRY``, 0xC5). Its register reads and writes come from the
+generator, which models ``CONTROL.table_lane`` and the replicas, so a run
+with another entry or without the plusarg fails. A TR looks up stream byte i
+in lane i mod ``LANES``, and a TR of table 0 over bytes equal to the marked
+entry shows each lane's own replica in its result.
 
 Runs
 ----
@@ -242,6 +268,20 @@
      - ``STATE.busy`` during an MVCL, ``CONTROL.enable`` at 0 holding a
        command for 150 cycles, every ``ERRORS`` bit set and cleared, a table
        write during a TR, a read-modify-write and the register sample.
+   * - ``+test=replicas +replica_entry=c5``
+     - Entry 0xC5 and one unmarked entry read with ``table_lane`` at each of
+       its 16 values, where lanes 12 to 15 read 0, and ``CONTROL`` read back
+       each time, also with its other bits written as ones. A new word
+       written to the marked entry and read from every replica. Three TRs
+       with ``table_lane`` at 13, two of table 0 in which every lane meets
+       the marked entry. A core reset with the field at 7, and at 15 with
+       ``enable`` 0, and a register-port reset with it at 10 and at 14, each
+       with a read of the marked entry as the first access after the
+       release. Three ``CONTROL`` writes whose acknowledge a register-port
+       reset abandons after the core side made them. A core reset between
+       a ``CONTROL`` write and the reads of its replica, then ``CONTROL``
+       read back changed and the replica read again. A TR after the resets
+       and the register sample.
    * - ``+test=directed``
      - The MVCL with S = 0x1FF8, D = 0x5000 and lengths 4096, with operand 2's
        second page translated 40 cycles late and in-order returns, whose
@@ -391,7 +431,14 @@
    * - 0x0A
      - procedure
      - 7:0 code: 1 register sample and counters, 2 ``ERRORS``, 3
-       register-port release with 23:8 its offset in ps
+       register-port release with 23:8 its offset in ps, 4 core reset and 5
+       register-port reset, each with a read of ``TABLE`` entry 15:8 as the
+       first access after it and 63:32 its expected data, 6 ``CONTROL``
+       write of 63:32 abandoned by a register-port reset
+   * - 0x0B
+     - register access
+     - 9:0 address, 10 write, 63:32 the data written or the data a read
+       must return
    * - 0xFF
      - end
      -
--- a/tests/cases/replicas.hex
+++ b/tests/cases/replicas.hex
@@ -0,0 +1,497 @@
+// Generated by model/gen_cases.py (seed 2037), 4 cases; do not edit
+07000000000000000000000000000000000000000000000004d124f600000000
+07000000000000000000000000000000000000000000000080e34dfe00000001
+0700000000000000000000000000000000000000000000009041e03f00000002
+070000000000000000000000000000000000000000000000d8c2847800000003
+0700000000000000000000000000000000000000000000008705c12a00000004
+070000000000000000000000000000000000000000000000cb45f45b00000005
+0700000000000000000000000000000000000000000000008485b4d000000006
+070000000000000000000000000000000000000000000000992b8d1700000007
+070000000000000000000000000000000000000000000000ab92b68f00000008
+07000000000000000000000000000000000000000000000024299ab100000009
+070000000000000000000000000000000000000000000000e55c82230000000a
+070000000000000000000000000000000000000000000000a79027b50000000b
+070000000000000000000000000000000000000000000000f67315fb0000000c
+0700000000000000000000000000000000000000000000008d3619530000000d
+07000000000000000000000000000000000000000000000033a672490000000e
+070000000000000000000000000000000000000000000000368129250000000f
+070000000000000000000000000000000000000000000000d51d735200000010
+070000000000000000000000000000000000000000000000f1cd36d400000011
+070000000000000000000000000000000000000000000000e6a4598300000012
+070000000000000000000000000000000000000000000000350ce98100000013
+070000000000000000000000000000000000000000000000b4c80cd200000014
+070000000000000000000000000000000000000000000000c163cdb200000015
+070000000000000000000000000000000000000000000000fd64180700000016
+070000000000000000000000000000000000000000000000763c433300000017
+070000000000000000000000000000000000000000000000929ec60900000018
+070000000000000000000000000000000000000000000000209b30ef00000019
+070000000000000000000000000000000000000000000000a8c9d2ce0000001a
+070000000000000000000000000000000000000000000000f5b8504e0000001b
+070000000000000000000000000000000000000000000000697e8a380000001c
+0700000000000000000000000000000000000000000000001a4671ba0000001d
+0700000000000000000000000000000000000000000000006c1a752f0000001e
+070000000000000000000000000000000000000000000000e34c7a2b0000001f
+0700000000000000000000000000000000000000000000005599ab4b00000020
+0700000000000000000000000000000000000000000000005b2e3e8700000021
+0700000000000000000000000000000000000000000000002f447c0000000022
+070000000000000000000000000000000000000000000000ad87455f00000023
+0700000000000000000000000000000000000000000000008eab91f200000024
+0700000000000000000000000000000000000000000000008603d43c00000025
+07000000000000000000000000000000000000000000000000deeaa400000026
+070000000000000000000000000000000000000000000000947ffbf400000027
+07000000000000000000000000000000000000000000000071e8553100000028
+070000000000000000000000000000000000000000000000fe0699f500000029
+07000000000000000000000000000000000000000000000088016e450000002a
+070000000000000000000000000000000000000000000000b5bace240000002b
+0700000000000000000000000000000000000000000000009812e81c0000002c
+070000000000000000000000000000000000000000000000b3fd37570000002d
+0700000000000000000000000000000000000000000000001437b21f0000002e
+0700000000000000000000000000000000000000000000004515a7410000002f
+0700000000000000000000000000000000000000000000000a59254a00000030
+070000000000000000000000000000000000000000000000305b60a500000031
+07000000000000000000000000000000000000000000000038ebe59400000032
+070000000000000000000000000000000000000000000000017979f100000033
+0700000000000000000000000000000000000000000000004467da5000000034
+0700000000000000000000000000000000000000000000006148330800000035
+07000000000000000000000000000000000000000000000039ad0d4d00000036
+07000000000000000000000000000000000000000000000042c0f9d100000037
+0700000000000000000000000000000000000000000000001d2254c900000038
+070000000000000000000000000000000000000000000000084e14d800000039
+07000000000000000000000000000000000000000000000043b731a30000003a
+070000000000000000000000000000000000000000000000d3e52f990000003b
+070000000000000000000000000000000000000000000000599693800000003c
+070000000000000000000000000000000000000000000000e88205b80000003d
+0700000000000000000000000000000000000000000000000c86583a0000003e
+070000000000000000000000000000000000000000000000fa135e960000003f
+0700000000000000000000000000000000000000000000000593f25900000040
+0700000000000000000000000000000000000000000000009ffc115800000041
+0700000000000000000000000000000000000000000000002274212800000042
+070000000000000000000000000000000000000000000000d0ae5b3000000043
+070000000000000000000000000000000000000000000000601b40c200000044
+070000000000000000000000000000000000000000000000316b28d900000045
+070000000000000000000000000000000000000000000000633a8c5c00000046
+070000000000000000000000000000000000000000000000e1f23dbf00000047
+07000000000000000000000000000000000000000000000006d51f6a00000048
+070000000000000000000000000000000000000000000000d69f9fe300000049
+070000000000000000000000000000000000000000000000ef3e109a0000004a
+0700000000000000000000000000000000000000000000006f33d7360000004b
+0700000000000000000000000000000000000000000000001708357e0000004c
+0700000000000000000000000000000000000000000000005a7892200000004d
+070000000000000000000000000000000000000000000000a5981df80000004e
+070000000000000000000000000000000000000000000000f2a5c0d50000004f
+070000000000000000000000000000000000000000000000db52b7b300000050
+0700000000000000000000000000000000000000000000007ccee1cb00000051
+070000000000000000000000000000000000000000000000a1f9f00200000052
+07000000000000000000000000000000000000000000000046fa08e400000053
+0700000000000000000000000000000000000000000000008532c7c700000054
+070000000000000000000000000000000000000000000000c4c4dfda00000055
+070000000000000000000000000000000000000000000000a0dd44d300000056
+0700000000000000000000000000000000000000000000002aa26c6f00000057
+0700000000000000000000000000000000000000000000006b27ef8a00000058
+070000000000000000000000000000000000000000000000ececa6f300000059
+07000000000000000000000000000000000000000000000015e177420000005a
+070000000000000000000000000000000000000000000000f817987d0000005b
+070000000000000000000000000000000000000000000000728b22140000005c
+070000000000000000000000000000000000000000000000fc3d8e610000005d
+070000000000000000000000000000000000000000000000cc7aae320000005e
+0700000000000000000000000000000000000000000000002816beb40000005f
+07000000000000000000000000000000000000000000000082b467de00000060
+070000000000000000000000000000000000000000000000c611510300000061
+070000000000000000000000000000000000000000000000b6a70f2700000062
+0700000000000000000000000000000000000000000000009aca83a100000063
+070000000000000000000000000000000000000000000000b24712eb00000064
+07000000000000000000000000000000000000000000000048af3f0600000065
+070000000000000000000000000000000000000000000000dd25076b00000066
+0700000000000000000000000000000000000000000000009114859e00000067
+0700000000000000000000000000000000000000000000009cacdb9000000068
+070000000000000000000000000000000000000000000000bc8dd10d00000069
+07000000000000000000000000000000000000000000000068e9faee0000006a
+0700000000000000000000000000000000000000000000009d3490510000006b
+070000000000000000000000000000000000000000000000c8b04b710000006c
+07000000000000000000000000000000000000000000000089d3b8c80000006d
+0700000000000000000000000000000000000000000000000ba87ecd0000006e
+0700000000000000000000000000000000000000000000004adc1add0000006f
+070000000000000000000000000000000000000000000000e9df137700000070
+070000000000000000000000000000000000000000000000c300aa0500000071
+0700000000000000000000000000000000000000000000005062eee200000072
+07000000000000000000000000000000000000000000000025d27b0c00000073
+0700000000000000000000000000000000000000000000004b8f06ec00000074
+0700000000000000000000000000000000000000000000003c579e8400000075
+070000000000000000000000000000000000000000000000baf1cb7a00000076
+070000000000000000000000000000000000000000000000bbe0329100000077
+0700000000000000000000000000000000000000000000008b020bfc00000078
+070000000000000000000000000000000000000000000000b0bc70a700000079
+070000000000000000000000000000000000000000000000d2502eed0000007a
+07000000000000000000000000000000000000000000000078e6479c0000007b
+070000000000000000000000000000000000000000000000d9074e150000007c
+070000000000000000000000000000000000000000000000b76f7f9b0000007d
+0700000000000000000000000000000000000000000000006ee4875a0000007e
+070000000000000000000000000000000000000000000000578e096c0000007f
+07000000000000000000000000000000000000000000000023b5d5bb00000080
+070000000000000000000000000000000000000000000000c221469700000081
+070000000000000000000000000000000000000000000000e0e7a08b00000082
+070000000000000000000000000000000000000000000000ed384abc00000083
+070000000000000000000000000000000000000000000000ffa3b50100000084
+0700000000000000000000000000000000000000000000007eb1defa00000085
+070000000000000000000000000000000000000000000000e228b06800000086
+0700000000000000000000000000000000000000000000005d5f5a8900000087
+070000000000000000000000000000000000000000000000cdd4046600000088
+070000000000000000000000000000000000000000000000eefb78fd00000089
+0700000000000000000000000000000000000000000000009e09e2a80000008a
+07000000000000000000000000000000000000000000000056c623640000008b
+07000000000000000000000000000000000000000000000047c381460000008c
+070000000000000000000000000000000000000000000000037653470000008d
+0700000000000000000000000000000000000000000000007024eb720000008e
+0700000000000000000000000000000000000000000000007f0f01f70000008f
+070000000000000000000000000000000000000000000000963ba8e000000090
+070000000000000000000000000000000000000000000000ea7cddc400000091
+07000000000000000000000000000000000000000000000093dbc8c000000092
+0700000000000000000000000000000000000000000000001139f62200000093
+0700000000000000000000000000000000000000000000007704e45400000094
+070000000000000000000000000000000000000000000000ca899c7600000095
+070000000000000000000000000000000000000000000000d75ac9cc00000096
+070000000000000000000000000000000000000000000000377dffa600000097
+0700000000000000000000000000000000000000000000004055fef900000098
+070000000000000000000000000000000000000000000000182a959500000099
+070000000000000000000000000000000000000000000000269469630000009a
+0700000000000000000000000000000000000000000000004f19381e0000009b
+070000000000000000000000000000000000000000000000ac7baddf0000009c
+0700000000000000000000000000000000000000000000006d20bfb60000009d
+070000000000000000000000000000000000000000000000bf953c790000009e
+07000000000000000000000000000000000000000000000002ef4f3b0000009f
+0700000000000000000000000000000000000000000000001cbbd834000000a0
+070000000000000000000000000000000000000000000000f35ef539000000a1
+07000000000000000000000000000000000000000000000066ea2c0f000000a2
+070000000000000000000000000000000000000000000000624b00ad000000a3
+07000000000000000000000000000000000000000000000010700304000000a4
+070000000000000000000000000000000000000000000000df31cfc5000000a5
+0700000000000000000000000000000000000000000000008183f313000000a6
+0700000000000000000000000000000000000000000000004e0b41aa000000a7
+0700000000000000000000000000000000000000000000003a1c631a000000a8
+070000000000000000000000000000000000000000000000580a5735000000a9
+070000000000000000000000000000000000000000000000510eec1b000000aa
+07000000000000000000000000000000000000000000000032be6fa0000000ab
+070000000000000000000000000000000000000000000000b1d9a5bd000000ac
+07000000000000000000000000000000000000000000000013b66b29000000ad
+07000000000000000000000000000000000000000000000095f5af8d000000ae
+0700000000000000000000000000000000000000000000004c681c1d000000af
+070000000000000000000000000000000000000000000000da498873000000b0
+0700000000000000000000000000000000000000000000001b978f48000000b1
+07000000000000000000000000000000000000000000000016758b11000000b2
+070000000000000000000000000000000000000000000000741e7686000000b3
+070000000000000000000000000000000000000000000000aa2f486e000000b4
+070000000000000000000000000000000000000000000000f954b17f000000b5
+0700000000000000000000000000000000000000000000000d6c39ac000000b6
+0700000000000000000000000000000000000000000000005361c42d000000b7
+07000000000000000000000000000000000000000000000027b21692000000b8
+070000000000000000000000000000000000000000000000ae8a5c3e000000b9
+0700000000000000000000000000000000000000000000006a4a3b0a000000ba
+070000000000000000000000000000000000000000000000a22d65e6000000bb
+070000000000000000000000000000000000000000000000753fc219000000bc
+070000000000000000000000000000000000000000000000af9156ab000000bd
+0700000000000000000000000000000000000000000000002cd7a29d000000be
+070000000000000000000000000000000000000000000000095d2a9f000000bf
+070000000000000000000000000000000000000000000000c9fe7d7b000000c0
+07000000000000000000000000000000000000000000000021ed1e5e000000c1
+070000000000000000000000000000000000000000000000e71f8955000000c2
+0700000000000000000000000000000000000000000000003fc14c16000000c3
+0700000000000000000000000000000000000000000000008a56265d000000c4
+070000000000000000000000000000000000000000000000d4b96826000000c5
+070000000000000000000000000000000000000000000000c0cbd0e9000000c6
+0700000000000000000000000000000000000000000000006588a467000000c7
+070000000000000000000000000000000000000000000000eb43fcaf000000c8
+070000000000000000000000000000000000000000000000f7a13a98000000c9
+0700000000000000000000000000000000000000000000003dc742ae000000ca
+070000000000000000000000000000000000000000000000cff6fd70000000cb
+070000000000000000000000000000000000000000000000fbf3e388000000cc
+07000000000000000000000000000000000000000000000073bdbddc000000cd
+07000000000000000000000000000000000000000000000007d0bc12000000ce
+0700000000000000000000000000000000000000000000007b9d2dff000000cf
+070000000000000000000000000000000000000000000000dc8c203d000000d0
+0700000000000000000000000000000000000000000000007a71522e000000d1
+0700000000000000000000000000000000000000000000005c6d9ba9000000d2
+0700000000000000000000000000000000000000000000005ef7bb65000000d3
+070000000000000000000000000000000000000000000000ce6034e1000000d4
+07000000000000000000000000000000000000000000000012806d62000000d5
+070000000000000000000000000000000000000000000000b8a0ba56000000d6
+070000000000000000000000000000000000000000000000642c947c000000d7
+0700000000000000000000000000000000000000000000002dcfe737000000d8
+070000000000000000000000000000000000000000000000e46e96a2000000d9
+070000000000000000000000000000000000000000000000a4eeccb9000000da
+070000000000000000000000000000000000000000000000deffd3e7000000db
+070000000000000000000000000000000000000000000000799cb9d6000000dc
+0700000000000000000000000000000000000000000000000e6ae610000000dd
+070000000000000000000000000000000000000000000000c5660e8c000000de
+070000000000000000000000000000000000000000000000f4f0b3ea000000df
+0700000000000000000000000000000000000000000000000f51f7b0000000e0
+0700000000000000000000000000000000000000000000008c18f1be000000e1
+0700000000000000000000000000000000000000000000003bc5acb7000000e2
+0700000000000000000000000000000000000000000000008f0d6293000000e3
+0700000000000000000000000000000000000000000000009bf4a975000000e4
+070000000000000000000000000000000000000000000000be35ca69000000e5
+070000000000000000000000000000000000000000000000f0da0285000000e6
+070000000000000000000000000000000000000000000000a365d64c000000e7
+0700000000000000000000000000000000000000000000005f5386cf000000e8
+0700000000000000000000000000000000000000000000008342a32c000000e9
+07000000000000000000000000000000000000000000000049e2c3e8000000ea
+07000000000000000000000000000000000000000000000041d6dc43000000eb
+0700000000000000000000000000000000000000000000004dd86ac6000000ec
+0700000000000000000000000000000000000000000000003426d9c3000000ed
+070000000000000000000000000000000000000000000000c758746d000000ee
+070000000000000000000000000000000000000000000000d1102b44000000ef
+070000000000000000000000000000000000000000000000bdaa17ca000000f0
+0700000000000000000000000000000000000000000000003ecca140000000f1
+0700000000000000000000000000000000000000000000007dbf66e5000000f2
+070000000000000000000000000000000000000000000000b972c518000000f3
+0700000000000000000000000000000000000000000000001f840a60000000f4
+07000000000000000000000000000000000000000000000097301b0b000000f5
+070000000000000000000000000000000000000000000000a64f6121000000f6
+0700000000000000000000000000000000000000000000001e77f8f0000000f7
+0700000000000000000000000000000000000000000000002e699774000000f8
+07000000000000000000000000000000000000000000000054f8494f000000f9
+07000000000000000000000000000000000000000000000019239d0e000000fa
+07000000000000000000000000000000000000000000000052405ddb000000fb
+0700000000000000000000000000000000000000000000002ba95fc1000000fc
+070000000000000000000000000000000000000000000000679a808e000000fd
+07000000000000000000000000000000000000000000000029b364d7000000fe
+070000000000000000000000000000000000000000000000a94ded82000000ff
+0b00000000000000000000000000000000000000000000000000000100000401
+0b00000000000000000000000000000000000000000000000000000100000001
+0b0000000000000000000000000000000000000000000000d4b96827000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000001100000401
+0b00000000000000000000000000000000000000000000000000001100000001
+0b0000000000000000000000000000000000000000000000d4b96824000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000002100000401
+0b00000000000000000000000000000000000000000000000000002100000001
+0b0000000000000000000000000000000000000000000000d4b96825000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000003100000401
+0b00000000000000000000000000000000000000000000000000003100000001
+0b0000000000000000000000000000000000000000000000d4b96822000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000004100000401
+0b00000000000000000000000000000000000000000000000000004100000001
+0b0000000000000000000000000000000000000000000000d4b96823000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000005100000401
+0b00000000000000000000000000000000000000000000000000005100000001
+0b0000000000000000000000000000000000000000000000d4b96820000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000006100000401
+0b00000000000000000000000000000000000000000000000000006100000001
+0b0000000000000000000000000000000000000000000000d4b96821000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000007100000401
+0b00000000000000000000000000000000000000000000000000007100000001
+0b0000000000000000000000000000000000000000000000d4b9682e000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000008100000401
+0b00000000000000000000000000000000000000000000000000008100000001
+0b0000000000000000000000000000000000000000000000d4b9682f000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000009100000401
+0b00000000000000000000000000000000000000000000000000009100000001
+0b0000000000000000000000000000000000000000000000d4b9682c000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b0000000000000000000000000000000000000000000000000000a100000401
+0b0000000000000000000000000000000000000000000000000000a100000001
+0b0000000000000000000000000000000000000000000000d4b9682d000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b0000000000000000000000000000000000000000000000000000b100000401
+0b0000000000000000000000000000000000000000000000000000b100000001
+0b0000000000000000000000000000000000000000000000d4b9682a000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b0000000000000000000000000000000000000000000000000000c100000401
+0b0000000000000000000000000000000000000000000000000000c100000001
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
+0b0000000000000000000000000000000000000000000000000000d100000401
+0b0000000000000000000000000000000000000000000000000000d100000001
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
+0b0000000000000000000000000000000000000000000000000000e100000401
+0b0000000000000000000000000000000000000000000000000000e100000001
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
+0b0000000000000000000000000000000000000000000000000000f100000401
+0b0000000000000000000000000000000000000000000000000000f100000001
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
+0b00000000000000000000000000000000000000000000005a5a5a3e00000401
+0b00000000000000000000000000000000000000000000000000003000000001
+0b0000000000000000000000000000000000000000000000d4b96822000001c5
+0b0000000000000000000000000000000000000000000000a5a5a58f00000401
+0b00000000000000000000000000000000000000000000000000008100000001
+0b0000000000000000000000000000000000000000000000d4b9682f000001c5
+0b0000000000000000000000000000000000000000000000c59202a6000005c5
+0b0000000000000000000000000000000000000000000000000000b100000401
+0b0000000000000000000000000000000000000000000000c59202aa000001c5
+0b0000000000000000000000000000000000000000000000000000a100000401
+0b0000000000000000000000000000000000000000000000c59202ad000001c5
+0b00000000000000000000000000000000000000000000000000009100000401
+0b0000000000000000000000000000000000000000000000c59202ac000001c5
+0b00000000000000000000000000000000000000000000000000008100000401
+0b0000000000000000000000000000000000000000000000c59202af000001c5
+0b00000000000000000000000000000000000000000000000000007100000401
+0b0000000000000000000000000000000000000000000000c59202ae000001c5
+0b00000000000000000000000000000000000000000000000000006100000401
+0b0000000000000000000000000000000000000000000000c59202a1000001c5
+0b00000000000000000000000000000000000000000000000000005100000401
+0b0000000000000000000000000000000000000000000000c59202a0000001c5
+0b00000000000000000000000000000000000000000000000000004100000401
+0b0000000000000000000000000000000000000000000000c59202a3000001c5
+0b00000000000000000000000000000000000000000000000000003100000401
+0b0000000000000000000000000000000000000000000000c59202a2000001c5
+0b00000000000000000000000000000000000000000000000000002100000401
+0b0000000000000000000000000000000000000000000000c59202a5000001c5
+0b00000000000000000000000000000000000000000000000000001100000401
+0b0000000000000000000000000000000000000000000000c59202a4000001c5
+0b00000000000000000000000000000000000000000000000000000100000401
+0b0000000000000000000000000000000000000000000000c59202a7000001c5
+0b0000000000000000000000000000000000000000000000000000d100000401
+0100000000000000000000000000000000021e14041400070901000000000000
+0200000000000400000000000000010000000000000000005793168e3d2dd2d7
+03000000000000000000000000000000000000010f91277d11d5793168e3d2dd
+0300000000000000000000000000000000000000feb9190e57b5793168e3d2de
+04000000000000000000000000000000000000000000000000007c893be88e96
+c5c5c5c5c5c5c5c5c5d90f6023a71004673980a8e1a130677d33706fd445453b
+04000000000000000000000000000000000000000000000000007c893be88e97
+3f2bc5c5c534d9c5c5c507c5c5c57fc5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5
+04000000000000000000000000000000000000000000000000007c893be88e98
+c5c5c5c5c53ac06f2a60d2c5c53ac5e9576a6621c5c5025435c546c534c5c5c5
+04000000000000000000000000000000000000000000000000007c893be88e99
+de21c5c5c59e2bf64aaa3ac5c0c5c5c5c5d024c5c5c5f0c5c5c5c50adc87c5c5
+04000000000000000000000000000000000000000000000000007c893be88e9a
+4450b71b4a91c5c59fcae6c55d1fc5c59c9fc528e02ec52051c5c534c5c5c50d
+04000000000000000000000000000000000000000000000000007c893be88e9b
+c5a7c5e6c5c527c561c521c5c5c520a06837c59ec5b8c2ae14d769c5e3c5c5c5
+04000000000000000000000000000000000000000000000000007c893be88e9c
+09a870c5329cc527aad32ec5c5eb71c5c5c5c5c5c5c509c5c5f1c5c5fdc5c2c5
+04000000000000000000000000000000000000000000000000007c893be88e9d
+42c543c5c5c500fe78c59cc5c508c5b2c510a8c5c5ad9ec5c5c559c5c5c5c5c5
+04000000000000000000000000000000000000000000000000007c893be88e9e
+427d82c9670578839ec5c58d0219c522a8efc5d994c542c5c56a263ae4c523c5
+0500000000000000000000000000010000000000000000005793168e3d2dd2d7
+0600000000000000000000000000000002bc98b471e96e9600007c893be88e96
+afaea1a0a3a2a5a4a7d90f6023a71004673980a8e1a130677d33706fd445453b
+0600000000000000000000000000000002bc98b471e96e9700007c893be88e97
+9624a5a4a750a2acafae17a0a3a26ca4a7aaadacafaea1a0a3a2a5a4a7aaadac
+0600000000000000000000000000000002bc98b471e96e9800007c893be88e98
+a7aaadacafa37bdd45dea9a4a7a3ad2c6fee6b87a3a23fc708aa5cac50aea1a0
+0600000000000000000000000000000002bc98b471e96e9900007c893be88e99
+8c87a1a0a37924219a1ba3ac7baea1a0a33df2a4a7aacaacafaea123d689a5a4
+0600000000000000000000000000000002bc98b471e96e9a00007c893be88e9a
+c2b32d4e9ac4adac3bae85a0612ba5a4df3bad31b01fa14bcba2a550a7aaad53
+0600000000000000000000000000000002bc98b471e96e9b00007c893be88e9b
+a7aaad85afaef4a003a287a4a7aa4b3490d1a179a392558dd27c0dac93aea1a0
+0600000000000000000000000000000002bc98b471e96e9c00007c893be88e9c
+b11a77a094dfa5f41b651facaf4305a0a3a2a5a4a7aab1acaf40a1a08ea255a4
+0600000000000000000000000000000002bc98b471e96e9d00007c893be88e9d
+28a230a4a7aaf6d7fcaedfa0a38fa511a7521aacaf2979a0a3a2f3a4a7aaadac
+0600000000000000000000000000000002bc98b471e96e9e00007c893be88e9e
+427d82c9670578839ea2a5473fefad001a44a1a254a228a4a7eea4a375ae5fa0
+010000000000000000000000000000000002001405141e070b00000000000001
+0200000000000400000000000000002500000000000000001b9b7b01bbf2c60b
+03000000000000000000000000000000000000010a8900930d51b9b7b01bbf2c
+0300000000000000000000000000000000000000f4d1a1a87031b9b7b01bbf2d
+0400000000000000000000000000000000000000000000000000544804986ab0
+c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5c57bd73a2fee0b7bf1db55e5
+0400000000000000000000000000000000000000000000000000544804986ab1
+05fd4be45ea48c9a17fdd6bc476da6b8c5ce49c1c5c5d2c5c5adc5c5c5c5c5c5
+0500000000000000000000000000002500000000000000001b9b7b01bbf2c60b
+0600000000000000000000000000000000dcdbd80ddf96300000544804986ab0
+afaea1a0a3a2a5a4a7aaadacafaea1a0a3a2a5a4a77bd73a2fee0b7bf1db55e5
+0600000000000000000000000000000000dcdbd80ddf96310000544804986ab1
+05fd4be45ea48c9a17fdd6bc476da6b8a712e35eafaea9a0a329a5a4a7aaadac
+0100000000000000000000000000000000011e1403141e120602000000000002
+020000000000340000000000000001000000000000000000311e30558f7a72d7
+03000000000000000000000000000000000000010c49888c47b311e30558f7a7
+0300000000000000000000000000000000000000fa0e0f71bb5311e30558f7a8
+0400000000000000000000000000000000000000000000000000624c44623d96
+c5c5c5c5c5c5c5c5c52c4e75d3fb416aeaabe545b70494d99db19dc0f4004787
+0400000000000000000000000000000000000000000000000000624c44623d97
+c5c5c5a5c5c5cdb3c5c5c5c5c5c5c5c50fc5c5c5c5c5c5c5c5c5c5c5c5c5c5c5
+0400000000000000000000000000000000000000000000000000624c44623d98
+bceec5c433c520e44fc5590e14c5c5f0c5c5c5c51f29c5c58896b47c40c53dc5
+0400000000000000000000000000000000000000000000000000624c44623d99
+04c5c52485c5c507c5c5c5c504e5c5a6c5c5c58dc58ee3c5c5edc5c5982aabe9
+0400000000000000000000000000000000000000000000000000624c44623d9a
+7888eaed3956c563a7c5c8afa77ec5c51558c51cb7c1c5c5c524b3c56e7dc523
+0400000000000000000000000000000000000000000000000000624c44623d9b
+78c5afc24be83ec50d8e26c5f8a9d8f8c525c576c5c5c5c5c5c5c5c5c59fc573
+0400000000000000000000000000000000000000000000000000624c44623d9c
+c534c5fe63c5d39229c54544c5d3c59fe2c58cc5d1a1e2c5c5c5133fc5c5c5c5
+0400000000000000000000000000000000000000000000000000624c44623d9d
+c541c56ac5c52e4ca1c5ac99c53dc5c5c5c5c5c5c5fcc5c5c5fdbaab05c5e8c5
+0400000000000000000000000000000000000000000000000000624c44623d9e
+9af50cbb5fd93f14d364a043c5c5c5c5c54ec58c654743c5f8f1efc5c5c5c3c5
+050000000000000000000000000001000000000000000000311e30558f7a72d7
+060000000000000000000000000000000188f182ac7bd3960000624c44623d96
+c5c5c5c5c5c5c5c5c52c4e75d3fb416aeaabe545b70494d99db19dc0f4004787
+060000000000000000000000000000000188f182ac7bd3970000624c44623d97
+c5c5c5dfc5c57374c5c5c5c5c5c5c5c536c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5
+060000000000000000000000000000000188f182ac7bd3980000624c44623d98
+75c7c58a01c5559bf2c5ec33b4c5c5bdc5c5c5c5e3fec5c5cdd7aad905c5e8c5
+060000000000000000000000000000000188f182ac7bd3990000624c44623d99
+87c5c58e7ec5c599c5c5c5c587bec581c5c5c503c5708fc5c534c5c540883283
+060000000000000000000000000000000188f182ac7bd39a0000624c44623d9a
+8bcd493408a0c59a4ec5eb4c4e6ec5c5c16bc5695321c5c5c58e74c50bb7c5ad
+060000000000000000000000000000000188f182ac7bd39b0000624c44623d9b
+8bc54ce76f5f0cc58d7000c52e582d2ec586c5bac5c5c5c5c5c5c5c5c502c525
+060000000000000000000000000000000188f182ac7bd39c0000624c44623d9c
+c544c5299ac55e93fec53160c55ec5023bc547c57af33bc5c5c535fac5c5c5c5
+060000000000000000000000000000000188f182ac7bd39d0000624c44623d9d
+c59fc568c5c51417f3c5b118c5e8c5c5c5c5c5c5c52bc5c5c5676a32cbc55fc5
+060000000000000000000000000000000188f182ac7bd39e0000624c44623d9e
+9af50cbb5fd93f14d3b21cd0c5c5c5c5c5a5c54748e1d0c52e3ed1c5c5c53fc5
+0b0000000000000000000000000000000000000000000000000000d100000001
+0b00000000000000000000000000000000000000000000000000007100000401
+0a0000000000000000000000000000000000000000000000c59202a70000c504
+0b00000000000000000000000000000000000000000000000000000100000001
+0b0000000000000000000000000000000000000000000000c59202a7000001c5
+0b0000000000000000000000000000000000000000000000000000f000000401
+0b000000000000000000000000000000000000000000000000000000000001c5
+0a0000000000000000000000000000000000000000000000c59202a70000c504
+0b00000000000000000000000000000000000000000000000000000100000001
+0b0000000000000000000000000000000000000000000000000000a100000401
+0a0000000000000000000000000000000000000000000000c59202ad0000c505
+0b0000000000000000000000000000000000000000000000000000a100000001
+0b0000000000000000000000000000000000000000000000000000e100000401
+0a0000000000000000000000000000000000000000000000000000000000c505
+0b0000000000000000000000000000000000000000000000000000e100000001
+0a00000000000000000000000000000000000000000000000000004100000006
+0b0000000000000000000000000000000000000000000000c59202a3000001c5
+0b00000000000000000000000000000000000000000000000000004100000001
+0a0000000000000000000000000000000000000000000000000000b100000006
+0b0000000000000000000000000000000000000000000000c59202aa000001c5
+0b0000000000000000000000000000000000000000000000000000b100000001
+0a00000000000000000000000000000000000000000000000000000100000006
+0b0000000000000000000000000000000000000000000000c59202a7000001c5
+0b00000000000000000000000000000000000000000000000000000100000001
+0b00000000000000000000000000000000000000000000000000006100000401
+0a00000000000000000000000000000000000000000000006588a4670000c704
+0b0000000000000000000000000000000000000000000000c59202a7000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000000100000001
+0b00000000000000000000000000000000000000000000000000006100000401
+0b0000000000000000000000000000000000000000000000c59202a1000001c5
+0b00000000000000000000000000000000000000000000006588a467000001c7
+0b00000000000000000000000000000000000000000000000000006100000001
+0100000000000000000000000000000000000000030000000400000000000003
+0200000000000400000000000000001800000000000000001f822c16dd2ce0f1
+030000000000000000000000000000000000000108ceabf10fb1f822c16dd2ce
+0300000000000000000000000000000000000000f89e35262f91f822c16dd2cf
+040000000000000000000000000000000000000000000000000046755f887d87
+c5c5c5c5c5c5c5c5c5c5c5c5c5c5c5e3c958c05d248fcf7d29350ef61b8ff589
+040000000000000000000000000000000000000000000000000046755f887d88
+2eab514e85c73bf07fd51a759ac45f04a6b37521e779cac5c5c5c5c5c5c5c5c5
+0500000000000000000000000000001800000000000000001f822c16dd2ce0f1
+0600000000000000000000000000000000fc1160b6e96707000046755f887d87
+a5a4a7aaadacafaea1a0a3a2a5a4a7e3c958c05d248fcf7d29350ef61b8ff589
+0600000000000000000000000000000000fc1160b6e96708000046755f887d88
+2eab514e85c73bf07fd51a759ac45f04a6b37521e779caaaadacafaea1a0a3a2
+0b00000000000000000000000000000000000000000000000000000100000401
+0a00000000000000000000000000000000000000000000000000000000000001
+ff00000000000000000000000000000000000000000000000000000000000000
