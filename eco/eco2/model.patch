--- a/model/mce_model.py
+++ b/model/mce_model.py
@@ -236,6 +236,61 @@
 
 # Self-test
 
+class Registers:
+    """CONTROL and ERRORS as the firmware sees them, cycle by cycle (release 2.1).
+
+    A core reset sets enable and every ERRORS bit to 0, and a register-port reset
+    changes neither. cmd_ready is a register loaded from the old enable, so a
+    cycle is judged on the enable that held before any write in that cycle.
+    Bit 4 (offered_disabled) is set in a cycle outside the core reset in which
+    cmd_valid is high, cmd_ready is low and enable is 0. Writing 1 clears an
+    ERRORS bit, and a clear and an event in one cycle leave the bit set.
+    """
+
+    CONTROL = 0x001
+    ERRORS = 0x003
+    OFFERED_DISABLED = 1 << 4
+
+    def __init__(self):
+        self.enable = 0
+        self.table_lane = 0
+        self.errors = 0
+
+    def core_reset(self):
+        self.enable = 0
+        self.table_lane = 0
+        self.errors = 0
+
+    def port_reset(self):
+        pass
+
+    def read(self, addr):
+        if addr == self.CONTROL:
+            return (self.table_lane << 4) | self.enable
+        if addr == self.ERRORS:
+            return self.errors
+        raise ValueError("register %#x is not modelled" % addr)
+
+    def cycle(self, cmd_valid=0, cmd_ready=0, events=0, write=None):
+        """One clk cycle outside the core reset.
+
+        events holds ERRORS bits 3:0 raised by statuses in this cycle, and write
+        is (addr, data) for a register write performed in this cycle.
+        """
+        raised = events & 0xF
+        if cmd_valid and not cmd_ready and not self.enable:
+            raised |= self.OFFERED_DISABLED
+        kept = self.errors
+        if write is not None:
+            addr, data = write
+            if addr == self.ERRORS:
+                kept &= ~data & 0x1F
+            elif addr == self.CONTROL:
+                self.enable = data & 1
+                self.table_lane = (data >> 4) & 0xF
+        self.errors = kept | raised
+
+
 def _identity_tlb(*ranges):
     tlb = Tlb()
     for start, length in ranges:
@@ -368,6 +423,28 @@
         mem.write(tlb.physical(top + i), i)
     status = execute(Command(top, 0, 40, 40, 0, OP_MVCL), tlb, mem)
     assert status.addr1 == 19 and status.addr2 == 40 and status.end == END_COMPLETE
+    # registers of release 2.1
+    regs = Registers()
+    assert regs.read(Registers.CONTROL) == 0 and regs.read(Registers.ERRORS) == 0
+    regs.cycle(cmd_valid=1)                                   # offered while disabled
+    assert regs.read(Registers.ERRORS) == 0x10
+    regs.cycle(cmd_valid=1, write=(Registers.CONTROL, 1))     # judged on the old enable
+    assert regs.read(Registers.CONTROL) == 1
+    regs.cycle(write=(Registers.ERRORS, 0x0F))
+    assert regs.read(Registers.ERRORS) == 0x10
+    regs.cycle(write=(Registers.ERRORS, 0x10))
+    assert regs.read(Registers.ERRORS) == 0
+    regs.cycle(cmd_valid=1)                                   # enabled: no event
+    assert regs.read(Registers.ERRORS) == 0
+    regs.cycle(cmd_valid=1, cmd_ready=1, write=(Registers.CONTROL, 0))
+    assert regs.read(Registers.ERRORS) == 0                   # taken as enable falls
+    regs.cycle(cmd_valid=1)
+    regs.cycle(cmd_valid=1, write=(Registers.ERRORS, 0x10))   # clear and event together
+    assert regs.read(Registers.ERRORS) == 0x10
+    regs.port_reset()
+    assert regs.read(Registers.ERRORS) == 0x10
+    regs.core_reset()
+    assert regs.read(Registers.CONTROL) == 0 and regs.read(Registers.ERRORS) == 0
     print("mce_model self-test passed")
 
 
