Early clock on an operand 2 macro (survivor 10 of 4.1)
======================================================

Release 4.1 clocks each SRAM through ``mce_macro_clock_gate``. Survivor 10 of
the 4.1 mutant draw inverts ``clk`` at the ``CLK`` pin of
``u_op2_buf0.u_gate.u_icg``, the gate of the macro that holds the even
operand 2 slots. The gate then opens on the falling edge, so the macro reads
and writes half a cycle early. Its inputs come from registers and are already
stable at that point, and the macro model keeps ``rd_out`` through every edge
without a read. The read register ``line`` in ``mce_opbuf.sv`` samples the
macro output one cycle after the request register ``access``, so it still
gets the right word unless the same macro is read again in that cycle. Only
then does the second read replace the word before ``line`` takes it.

We looked for an instruction that reads ``u_op2_buf0`` in two consecutive
cycles and found none. The sequencer never issues two operand 2 reads of one
parity back to back:

.. list-table::
   :header-rows: 1

   * - Read issued in
     - Next operand 2 read
   * - ``PHASE_PRIME``, ``PHASE_PAT_LOAD`` and the streaming ``PHASE_STEP``
       (moves, CLC, MVCL, pattern MVC)
     - the next slot, so the other macro
   * - ``PHASE_LOAD`` (``h2_slot`` or ``base_line``)
     - two cycles later at the earliest, because ``jumped2`` clears
       ``present2`` for the cycle after the load
   * - ``PHASE_FETCH_H2`` (``history_index``)
     - the same, through ``jumped2``
   * - ``PHASE_STEP``, history mode
     - none, since ``first`` falls with the step's store
   * - ``PHASE_STEP``, read-back mode
     - after the four ``PHASE_GAP`` cycles

The pairs that come closest are the load of ``h2_slot`` followed by
``base_line`` (two slots apart, so the same macro) and the load of
``base_line`` followed by the first ``history_index``. Both have one free
cycle between them, which leaves the early clock half a cycle of margin. No
vector can change that, so no case was added and the 4.1 vector patch is
unchanged.

Results
-------

The stand-in is a copy of the 4.1 RTL in which ``u_op2_buf0`` instantiates a
copy of ``mce_sram_64x256`` whose gate takes ``~clk``. All 12 runs passed on
it through the sign-off command (``--only design,bench``), with the figures of
4.1.

To see the read schedule we added a display of back-to-back reads of one
macro to a throwaway copy of ``mce_opbuf.sv`` and ran the bench outside the
sign-off command. It counted none in any of the 12 runs, for either operand.
The overlap run had 16 pairs of operand 2 reads of one macro with a single
cycle between them. A sweep of 21,158 overlapping MVCs (every distance from 32
to 255, every destination offset, and lengths of distance plus one, 256 and
one drawn between, with the noisy bench settings at every fourth offset)
passed on 4.1 and on the stand-in. It reached 6,047 one-cycle-apart pairs and
again no back-to-back read.

We then removed the ``PHASE_LOAD`` term from ``jumped2`` in another copy. With
all lines present before the load, 4.1 still passed all 12 runs, while its
loads now read back to back (16 pairs in the overlap run). With the early
gate as well, the overlap run fails at its second case, an MVC 64 bytes above
its source that reads ``base_line`` 2 and then slot 0:

::

   ERROR cycle 236: case 1 : byte 0000000000000080 is a6, expected 19, for op 1 addr1 0000000000000048 addr2 0000000000000008 len1 00000080 ...
   BENCH FAIL: 13 errors in run overlap

.. list-table::
   :header-rows: 1

   * - RTL
     - Overlap run
     - Back-to-back reads of ``u_op2_buf0``
   * - 4.1
     - pass
     - 0
   * - 4.1, early gate (stand-in)
     - pass, and all 12 runs
     - 0
   * - 4.1, no ``jumped2`` after a load
     - pass
     - 16
   * - 4.1, no ``jumped2`` after a load, early gate
     - fail at case 1, 13 errors
     - 16

``make lowpower-clock-mutant-test`` builds these copies from the 4.1 sources
and needs the third to pass the overlap run and the fourth to fail it first at
a byte of an MVC 32 to 255 bytes above its source. It passed. Each scripted
edit was seen to fail its check when the edit finds nothing to change (on
4.0's ``mce_sram_64x256.sv`` and on copies already edited). The first-error
check was seen to fail on an empty file, on a status error and on a byte
error of an MVC whose operands lie apart.

Sign-off's mutants on the 4.1 vectors as they stand:

::

   seed 1: 26 of 30 caught, 19 of 20 in control logic (2 others proved equivalent)
           survivors 1, 10, 24, 25 and 95
   seed 2: 27 of 30 caught (2 proved equivalent, 1 set aside), 19 of 20 in control logic
           survivors 0, 9, 27 and 102

Survivor 10 is still a survivor, and it stays one as long as the sequencer
keeps the cycle after every load. The mutant changes no output of the design
as the sequencer drives it, but the proof of the mutant step did not clear
it. Seed 2 does not draw it. Its survivor 9 inverts ``clk`` at
the gate of ``u_stbuf.g_meta[2]``, a register gate of the store buffer, and
was not looked at here.

Not checked
-----------

The monitor and the sweep were throwaway copies and are not kept. They show
the schedule for the geometries swept, and the table above is our reading of
``mce_seq.sv``. Neither is a formal proof. The gate-level bench was not run
on the stand-in. The copy without the load's ``jumped2`` is a test fixture
only and was not checked for timing or against the model beyond the 12 runs.
