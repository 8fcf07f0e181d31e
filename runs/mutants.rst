M2: mutants at twelve lanes
===========================

``signoff run signoff/apiary_mce.toml --only coverage,mutants`` at commit
10364f8 passed both checks: coverage 3 of 3 items, and 27 of 30 mutants caught
over all modules and 18 of 20 in control logic. Five survived:

::

   survivor 3 (all): rtl/mce_xlate.sv:94: u_xlate.place_active stuck at 1
   survivor 23 (all): rtl/mce_xlate.sv:96: u_xlate.lane_xpos[4] stuck at 1 in
       'int'(lane_xpos) + int'(lane_xcount)', in the logic of u_xlate.place_mask
   survivor 24 (all): rtl/mce_opbuf.sv:113: u_op1.queue_hit[0] stuck at 0 in
       'hit ? queue_hit[j] : queue_can_write[j]', in the logic of u_op1.pick
   survivor 90 (control): rtl/mce_cmp.sv:61: 'found[2*i] || found[2*i+1]' stuck at 0
   survivor 96 (control): rtl/mce_seq.sv:845: u_cmp.cmp_done stuck at 1 as the
       condition of 'if (cmp_done) begin'

What we read from the RTL, not yet proved:

- Survivor 24 is a real gap: a read of operand 1 that finds its line still in
  return-queue entry 0 would take stale data from the macro. Operand 1 is read
  only by CLC and TR, and no run makes such a read meet a queued line.
- Survivor 90 drops a difference confined to one pair of bits of one byte. The
  CLC cases differ in whole random bytes, so a single-bit difference at every
  bit position is needed.
- Survivors 3 and 23 widen the translate placement to bytes that a later step
  overwrites or that the store mask leaves out, and survivor 96 takes the
  compare result every cycle, which the seven-cycle drain hold after the last
  step covers. These three look unable to change an output; no test has
  shown otherwise.

Each survivor is open until a test catches it or a proof shows it changes no
output.
