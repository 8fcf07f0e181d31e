--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,6 @@
 """Write the testbench vectors in tests/cases/ from the reference model.
 
-Usage: python3 -m model.gen_cases [--out tests/cases] [--seed N]
+Usage: python3 -m model.gen_cases [--out tests/cases] [--seed N] [--lanes N]
 
 The vector files are this script's output and are never edited by hand.
 """
@@ -84,11 +84,18 @@
 REG_CONTROL = 0x001
 REG_ERRORS = 0x003
 REG_TABLE = 0x100
+
+# translate lanes of the released design, the default of --lanes
 LANES = 12
 
 # The replicas run must be given +replica_entry with this entry (eco/design.json).
 REPLICA_ENTRY = 0xC5
 
+# Bytes at the start of a replicas TR that hold the marked entry. The count stays
+# at 24 for every lane count, so that each lane meets the entry at least twice and
+# the run's random draws do not move.
+MARKED_BYTES = 24
+
 PAGES_AHEAD = 3
 
 
@@ -207,10 +214,11 @@
 
 
 class Writer:
-    def __init__(self, name, seed, rng):
+    def __init__(self, name, seed, rng, lanes=LANES):
         self.name = name
         self.seed = seed
         self.rng = rng
+        self.lanes = lanes
         self.words = []
         self.cases = 0
         self.tables = [bytearray(range(256)) for _ in range(4)]
@@ -288,11 +296,16 @@
         if self.replica_entry is None:
             return None
         return [[bytes((self.replica_word(lane, entry) >> (8 * t)) & 0xFF for entry in range(256))
-                 for t in range(4)] for lane in range(LANES)]
+                 for t in range(4)] for lane in range(self.lanes)]
+
+    def lane(self, lane):
+        """The replica that a case written for twelve lanes means by lane. With
+        fewer lanes, a lane past the last one keeps its distance from the top."""
+        return lane if lane < self.lanes else lane - (LANES - self.lanes)
 
     def register(self, address):
         if address == REG_ID:
-            return 0x4D43_4500 + LANES
+            return 0x4D43_4500 + self.lanes
         if address == REG_CONTROL:
             return self.regs.read(Registers.CONTROL)
         if address == REG_ERRORS:
@@ -301,7 +314,7 @@
             return self.regs.read(Registers.ERRORS)
         if address >> 8 == 1:
             lane = self.regs.table_lane
-            return self.replica_word(lane, address & 0xFF) if lane < LANES else 0
+            return self.replica_word(lane, address & 0xFF) if lane < self.lanes else 0
         raise ValueError(f"register {address:#x} is not modelled")
 
     def take_write(self, address, value):
@@ -1175,26 +1188,26 @@
     writer.reg_write(REG_CONTROL, 0x5A5A_5A3E)
     writer.reg_expect(REG_CONTROL)
     writer.reg_expect(REG_TABLE + entry)
-    writer.reg_write(REG_CONTROL, 0xA5A5_A58F)
+    writer.reg_write(REG_CONTROL, 0xA5A5_A50F | (writer.lane(8) << 4))
     writer.reg_expect(REG_CONTROL)
     writer.reg_expect(REG_TABLE + entry)
 
     # one write reaches every replica
     writer.reg_write(REG_TABLE + entry, rng.getrandbits(32))
-    for lane in reversed(range(LANES)):
+    for lane in reversed(range(writer.lanes)):
         writer.reg_write(REG_CONTROL, (lane << 4) | 1)
         writer.reg_expect(REG_TABLE + entry)
 
     # TRs in which every lane meets the marked entry, with table_lane at 13
     writer.reg_write(REG_CONTROL, (13 << 4) | 1)
     for offset, length, tsel in ((0x2D7, 256, 0), (0x60B, 37, 0), (0x2D7, 256, 3)):
-        writer.tr_bytes = {i: entry for i in range(length) if i < 2 * LANES or rng.random() < 0.5}
+        writer.tr_bytes = {i: entry for i in range(length) if i < MARKED_BYTES or rng.random() < 0.5}
         writer.case(Command(address(rng, page_offset=offset), 0, length, op=OP_TR, tsel=tsel), noisy(rng))
     writer.reg_expect(REG_CONTROL)
 
     # a CONTROL write during a TR moves the field and leaves the TR alone
     control = (2 << 4) | 1
-    writer.tr_bytes = {i: entry for i in range(256) if i < 2 * LANES or rng.random() < 0.5}
+    writer.tr_bytes = {i: entry for i in range(256) if i < MARKED_BYTES or rng.random() < 0.5}
     writer.case(Command(address(rng, page_offset=0x13A), 0, 256, op=OP_TR, tsel=0), slow(rng),
                 action=(ACT_CONTROL_WRITE, control))
     writer.take_write(REG_CONTROL, control)
@@ -1212,7 +1225,7 @@
     writer.reg_expect(REG_CONTROL)
 
     # register-port reset with the field nonzero, and with it at 14
-    writer.reg_write(REG_CONTROL, (10 << 4) | 1)
+    writer.reg_write(REG_CONTROL, (writer.lane(10) << 4) | 1)
     writer.reg_reset(entry)
     writer.reg_expect(REG_CONTROL)
     writer.reg_write(REG_CONTROL, (14 << 4) | 1)
@@ -1220,7 +1233,7 @@
     writer.reg_expect(REG_CONTROL)
 
     # CONTROL writes abandoned by a register-port reset after the core made them
-    for lane in (4, 11, 0):
+    for lane in (4, writer.lane(11), 0):
         writer.control_abandoned((lane << 4) | 1)
         writer.reg_expect(REG_TABLE + entry)
         writer.reg_expect(REG_CONTROL)
@@ -1238,8 +1251,8 @@
     writer.reg_expect(REG_CONTROL)
 
     # the replicas keep their contents over both resets
-    writer.tr_bytes = {i: entry for i in range(2 * LANES)}
-    writer.case(Command(address(rng, page_offset=0x0F1), 0, 2 * LANES, op=OP_TR, tsel=0))
+    writer.tr_bytes = {i: entry for i in range(MARKED_BYTES)}
+    writer.case(Command(address(rng, page_offset=0x0F1), 0, MARKED_BYTES, op=OP_TR, tsel=0))
     writer.reg_write(REG_CONTROL, 1)
     writer.proc(PROC_REGISTERS)
 
@@ -1336,13 +1349,15 @@
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("--seed", type=int, default=2026)
+    parser.add_argument("--lanes", type=int, default=LANES, choices=range(8, LANES + 1),
+                        help="LANES of the design (default %(default)s)")
     options = parser.parse_args()
     os.makedirs(options.out, exist_ok=True)
 
     murphi = read_murphi(os.path.join(options.out, "murphi_cases.txt"))
     for index, name in enumerate(RUNS):
         seed = options.seed + index
-        writer = Writer(name, seed, random.Random(seed))
+        writer = Writer(name, seed, random.Random(seed), options.lanes)
         if name == "directed":
             run_directed(writer, murphi)
         else:
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -8,8 +8,8 @@
   localparam int CASE_LIMIT = 40000;
   localparam longint RUN_LIMIT = 64'd3_000_000;
 
-  // vectors of the patched copy that make eco2-sources writes
-  localparam string CASES = "build/eco2/src/tests/cases/";
+  // vectors of the patched copy that make lanes8-sources writes
+  localparam string CASES = "build/lanes8/src/tests/cases/";
 
   // clocks and resets
   realtime period_ns = 1.0;
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -12,6 +12,7 @@
 
    python3 -m model.mce_model      # model self-test, including the review's overlap cases
    python3 -m model.gen_cases      # rewrite tests/cases/*.hex
+   python3 -m model.gen_cases --lanes 8    # the same for a design with LANES = 8
 
 The bench reads ``<test>.hex`` for ``+test=<test>``, and ``+seed=N``
 (default 1) reseeds its stalls and the phase of ``reg_clk``.
@@ -25,6 +26,13 @@
 ``replicas.hex`` is added. Each vector file in the patches is exactly what
 ``python3 -m model.gen_cases``, run in ``build/eco1/src``, writes there.
 
+The generator writes the vectors for 12 lanes unless ``--lanes`` gives the
+``LANES`` of the design (8 to 12, the range that the bench accepts). Only
+``replicas.hex`` depends on it, so release 4.0, which has eight lanes, takes the
+``replicas.hex`` that ``--lanes 8`` writes and every other file as it is.
+``make lanes8-vectors-check`` runs the generator both ways and compares its
+output with the 3.0 and 4.0 copies byte for byte.
+
 Bench files
 -----------
 
@@ -240,6 +248,13 @@
 in lane i mod ``LANES``, and a TR of table 0 over bytes equal to the marked
 entry shows each lane's own replica in its result.
 
+The cases name their lanes for a design with 12. With fewer lanes, a case that
+selects a lane past the last one is moved down by the missing lanes, so it
+still selects a real replica (at eight lanes, 8 becomes 4, 10 becomes 6 and 11
+becomes 7). The reads with ``table_lane`` at 13 to 15 stay as they are and
+expect 0. The TRs mark their first 24 bytes at any lane count, which is at
+least two bytes a lane.
+
 Runs
 ----
 
@@ -326,7 +341,7 @@
        offered in the cycle after a ``CONTROL`` write (Enable after reset).
    * - ``+test=replicas +replica_entry=c5``
      - Entry 0xC5 and one unmarked entry read with ``table_lane`` at each of
-       its 16 values, where lanes 12 to 15 read 0, and ``CONTROL`` read back
+       its 16 values, where lanes ``LANES`` to 15 read 0, and ``CONTROL`` read back
        each time, also with its other bits written as ones. A new word
        written to the marked entry and read from every replica. Three TRs
        with ``table_lane`` at 13, two of table 0 in which every lane meets
--- a/tests/cases/replicas.hex
+++ b/tests/cases/replicas.hex
@@ -289,20 +289,20 @@
 0b00000000000000000000000000000000000000000000006588a467000001c7
 0b00000000000000000000000000000000000000000000000000008100000401
 0b00000000000000000000000000000000000000000000000000008100000001
-0b0000000000000000000000000000000000000000000000d4b9682f000001c5
-0b00000000000000000000000000000000000000000000006588a467000001c7
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
 0b00000000000000000000000000000000000000000000000000009100000401
 0b00000000000000000000000000000000000000000000000000009100000001
-0b0000000000000000000000000000000000000000000000d4b9682c000001c5
-0b00000000000000000000000000000000000000000000006588a467000001c7
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
 0b0000000000000000000000000000000000000000000000000000a100000401
 0b0000000000000000000000000000000000000000000000000000a100000001
-0b0000000000000000000000000000000000000000000000d4b9682d000001c5
-0b00000000000000000000000000000000000000000000006588a467000001c7
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
 0b0000000000000000000000000000000000000000000000000000b100000401
 0b0000000000000000000000000000000000000000000000000000b100000001
-0b0000000000000000000000000000000000000000000000d4b9682a000001c5
-0b00000000000000000000000000000000000000000000006588a467000001c7
+0b000000000000000000000000000000000000000000000000000000000001c5
+0b000000000000000000000000000000000000000000000000000000000001c7
 0b0000000000000000000000000000000000000000000000000000c100000401
 0b0000000000000000000000000000000000000000000000000000c100000001
 0b000000000000000000000000000000000000000000000000000000000001c5
@@ -322,18 +322,10 @@
 0b00000000000000000000000000000000000000000000005a5a5a3e00000401
 0b00000000000000000000000000000000000000000000000000003000000001
 0b0000000000000000000000000000000000000000000000d4b96822000001c5
-0b0000000000000000000000000000000000000000000000a5a5a58f00000401
-0b00000000000000000000000000000000000000000000000000008100000001
-0b0000000000000000000000000000000000000000000000d4b9682f000001c5
+0b0000000000000000000000000000000000000000000000a5a5a54f00000401
+0b00000000000000000000000000000000000000000000000000004100000001
+0b0000000000000000000000000000000000000000000000d4b96823000001c5
 0b0000000000000000000000000000000000000000000000c59202a6000005c5
-0b0000000000000000000000000000000000000000000000000000b100000401
-0b0000000000000000000000000000000000000000000000c59202aa000001c5
-0b0000000000000000000000000000000000000000000000000000a100000401
-0b0000000000000000000000000000000000000000000000c59202ad000001c5
-0b00000000000000000000000000000000000000000000000000009100000401
-0b0000000000000000000000000000000000000000000000c59202ac000001c5
-0b00000000000000000000000000000000000000000000000000008100000401
-0b0000000000000000000000000000000000000000000000c59202af000001c5
 0b00000000000000000000000000000000000000000000000000007100000401
 0b0000000000000000000000000000000000000000000000c59202ae000001c5
 0b00000000000000000000000000000000000000000000000000006100000401
@@ -375,23 +367,23 @@
 427d82c9670578839ec5c58d0219c522a8efc5d994c542c5c56a263ae4c523c5
 0500000000000000000000000000010000000000000000005793168e3d2dd2d7
 0600000000000000000000000000000002bc98b471e96e9600007c893be88e96
-afaea1a0a3a2a5a4a7d90f6023a71004673980a8e1a130677d33706fd445453b
+a7aea1a0a3a2a5a4a7d90f6023a71004673980a8e1a130677d33706fd445453b
 0600000000000000000000000000000002bc98b471e96e9700007c893be88e97
-9624a5a4a750a2acafae17a0a3a26ca4a7aaadacafaea1a0a3a2a5a4a7aaadac
+9624a1a0a350a2a4a7ae17a0a3a26ca4a7aea1a0a3a2a5a4a7aea1a0a3a2a5a4
 0600000000000000000000000000000002bc98b471e96e9800007c893be88e98
-a7aaadacafa37bdd45dea9a4a7a3ad2c6fee6b87a3a23fc708aa5cac50aea1a0
+a7aea1a0a3a37bdd45dea9a0a3a3a52c6fee6b87a3a23fc708ae5ca050a2a5a4
 0600000000000000000000000000000002bc98b471e96e9900007c893be88e99
-8c87a1a0a37924219a1ba3ac7baea1a0a33df2a4a7aacaacafaea123d689a5a4
+8c87a1a0a37924219a1ba3a07ba2a5a4a73df2a0a3a2caa4a7aea123d689a5a4
 0600000000000000000000000000000002bc98b471e96e9a00007c893be88e9a
-c2b32d4e9ac4adac3bae85a0612ba5a4df3bad31b01fa14bcba2a550a7aaad53
+c2b32d4e9ac4a5a43bae85a0612ba5a4df3ba131b01fa54bcbaea150a3a2a553
 0600000000000000000000000000000002bc98b471e96e9b00007c893be88e9b
-a7aaad85afaef4a003a287a4a7aa4b3490d1a179a392558dd27c0dac93aea1a0
+a7aaa185a3a2f4a403ae87a0a3a24b3490d1a179a392558dd27c0da093a2a5a4
 0600000000000000000000000000000002bc98b471e96e9c00007c893be88e9c
-b11a77a094dfa5f41b651facaf4305a0a3a2a5a4a7aab1acaf40a1a08ea255a4
+b11a77a094dfa5f41b651fa0a34305a4a7aea1a0a3a2b1a4a740a1a08ea255a4
 0600000000000000000000000000000002bc98b471e96e9d00007c893be88e9d
-28a230a4a7aaf6d7fcaedfa0a38fa511a7521aacaf2979a0a3a2f3a4a7aaadac
+28ae30a0a3a2f6d7fcaedfa0a38fa511a7521aa0a32979a4a7aef3a0a3a2a5a4
 0600000000000000000000000000000002bc98b471e96e9e00007c893be88e9e
-427d82c9670578839ea2a5473fefad001a44a1a254a228a4a7eea4a375ae5fa0
+427d82c9670578839eaea1473fefa5001a44a1a254a228a4a7eea4a375a25fa4
 010000000000000000000000000000000002001405141e070b00000000000001
 0200000000000400000000000000002500000000000000001b9b7b01bbf2c60b
 03000000000000000000000000000000000000010a8900930d51b9b7b01bbf2c
@@ -402,9 +394,9 @@
 05fd4be45ea48c9a17fdd6bc476da6b8c5ce49c1c5c5d2c5c5adc5c5c5c5c5c5
 0500000000000000000000000000002500000000000000001b9b7b01bbf2c60b
 0600000000000000000000000000000000dcdbd80ddf96300000544804986ab0
-afaea1a0a3a2a5a4a7aaadacafaea1a0a3a2a5a4a77bd73a2fee0b7bf1db55e5
+a3a2a5a4a7aea1a0a3a2a5a4a7aea1a0a3a2a5a4a77bd73a2fee0b7bf1db55e5
 0600000000000000000000000000000000dcdbd80ddf96310000544804986ab1
-05fd4be45ea48c9a17fdd6bc476da6b8a712e35eafaea9a0a329a5a4a7aaadac
+05fd4be45ea48c9a17fdd6bc476da6b8a312e35ea7aea9a0a329a5a4a7aea1a0
 0100000000000000000000000000000000011e1403141e120602000000000002
 020000000000340000000000000001000000000000000000311e30558f7a72d7
 03000000000000000000000000000000000000010c49888c47b311e30558f7a7
@@ -473,21 +465,21 @@
 0600000000000000000000000000000005e51278fc6f1d09000001b637db9d09
 a0a3a2a5a4a7d48732440391d8ede15bac127f308ead39e90eb1a008e21f119d
 0600000000000000000000000000000005e51278fc6f1d0a000001b637db9d0a
-a4a7d089acaff0a1a055d0c6c60daaadacafaea1a0a3a2a5a4a7aaadacafaea1
+a0a3d089a4a7f0a1a055d0c6c60daea1a0a3a2a5a4a7aea1a0a3a2a5a4a7aea1
 0600000000000000000000000000000005e51278fc6f1d0b000001b637db9d0b
-5eafaea1a0f86ba5a4a7631f3caf8dbafda355a544a7aabcaccaae95f1a3ed8b
+5ea3a2a5a4f86ba1a0a3631f3ca78dbafda355a544a7aebca0caa295f1a7ed8b
 0600000000000000000000000000000005e51278fc6f1d0c000001b637db9d0c
-a0a3a2a5e047caadac85ae484090fd41a41baad8acafaea1a0a3f559a430aaad
+a0a3a2a5e047caa1a085a2484090fd41a01ba2d8a4a7aea1a0a3f559a430aea1
 0600000000000000000000000000000005e51278fc6f1d0d000001b637db9d0d
-1439aaad6eaf3112dce3a299a49daaf88709aea1a0a3fde5a4eaaae0aca8aea1
+1439a2a56ea73112dce3a299a49daef88709a2a5a4a7fde5a0eaa2e0a4a8aea1
 0600000000000000000000000000000005e51278fc6f1d0e000001b637db9d0e
-ac22a9c8a0dda28da4a7aaad980b748493a3747ce31546bcac50aea18aa3a7a5
+a022a9c8a4ddae8da0a3a2a5980b748493a3747ce31546bca050a2a58aa7a7a1
 0600000000000000000000000000000005e51278fc6f1d0f000001b637db9d0f
-a04d4d4858a7aa298c291aa1e5a3a286002069ad37afaea1a0ad70a5a4a7aa3f
+a04d4d4858a7ae298c291aa5e5a7ae86002069a537a7aea1a0ad70a5a4a7ae3f
 0600000000000000000000000000000005e51278fc6f1d10000001b637db9d10
-346aaa904cafaef292a3a2a5a45a5ac8322eaea059dba2ef78cfc50aac9cae0d
+346aa2904ca7aef292a3a2a5a45a5ac8322ea2a059dbaeef78cfc50aa49cae0d
 0600000000000000000000000000000005e51278fc6f1d11000001b637db9d11
-f2c636a04a85a2d0f9a7aa45acafd4fb3bbc7ae5a4a7aa58c7afae09a010dba5
+f2c636a04a85aed0f9a3a245a4a7d4fb3bbc7ae5a4a7ae58c7a3a209a410dba1
 0b00000000000000000000000000000000000000000000000000002100000001
 0b0000000000000000000000000000000000000000000000c59202a5000001c5
 0b00000000000000000000000000000000000000000000000000007100000401
@@ -498,18 +490,18 @@
 0b000000000000000000000000000000000000000000000000000000000001c5
 0a0000000000000000000000000000000000000000000000c59202a70000c504
 0b00000000000000000000000000000000000000000000000000000000000001
-0b0000000000000000000000000000000000000000000000000000a100000401
-0a0000000000000000000000000000000000000000000000c59202ad0000c505
-0b0000000000000000000000000000000000000000000000000000a100000001
+0b00000000000000000000000000000000000000000000000000006100000401
+0a0000000000000000000000000000000000000000000000c59202a10000c505
+0b00000000000000000000000000000000000000000000000000006100000001
 0b0000000000000000000000000000000000000000000000000000e100000401
 0a0000000000000000000000000000000000000000000000000000000000c505
 0b0000000000000000000000000000000000000000000000000000e100000001
 0a00000000000000000000000000000000000000000000000000004100000006
 0b0000000000000000000000000000000000000000000000c59202a3000001c5
 0b00000000000000000000000000000000000000000000000000004100000001
-0a0000000000000000000000000000000000000000000000000000b100000006
-0b0000000000000000000000000000000000000000000000c59202aa000001c5
-0b0000000000000000000000000000000000000000000000000000b100000001
+0a00000000000000000000000000000000000000000000000000007100000006
+0b0000000000000000000000000000000000000000000000c59202ae000001c5
+0b00000000000000000000000000000000000000000000000000007100000001
 0a00000000000000000000000000000000000000000000000000000100000006
 0b0000000000000000000000000000000000000000000000c59202a7000001c5
 0b00000000000000000000000000000000000000000000000000000100000001
@@ -532,9 +524,9 @@
 103f14823422945ad8a21bf1f91c910177c01eb15a5b0bc5c5c5c5c5c5c5c5c5
 05000000000000000000000000000018000000000000000074f26ee77b4c50f1
 0600000000000000000000000000000003a793773bda628700004867d08cba07
-a5a4a7aaadacafaea1a0a3a2a5a4a7e02ee213007f825a31eca8308bdb33a8c3
+a1a0a3a2a5a4a7aea1a0a3a2a5a4a7e02ee213007f825a31eca8308bdb33a8c3
 0600000000000000000000000000000003a793773bda628800004867d08cba08
-103f14823422945ad8a21bf1f91c910177c01eb15a5b0baaadacafaea1a0a3a2
+103f14823422945ad8a21bf1f91c910177c01eb15a5b0baea1a0a3a2a5a4a7ae
 0b00000000000000000000000000000000000000000000000000000100000401
 0a00000000000000000000000000000000000000000000000000000000000001
 ff00000000000000000000000000000000000000000000000000000000000000
