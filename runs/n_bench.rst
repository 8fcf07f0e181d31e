Bench of release 4.0 (run N-B)
==============================

Release 4.0 sets ``LANES`` to 8 on the 3.0 sources. The bench reads the lane
count from ``ID`` and takes 8 to 12, but the replicas run compares register
reads and TR bytes with values that the generator wrote for twelve lanes. On
the 4.0 RTL with the 3.0 vectors, 11 of 12 runs passed and replicas failed:

::

   FAIL  bench        15 of 16 items passed, 19 s
   ERROR cycle 9078: register 1c5 (table_lane 8, vector word 290) reads 00000000, expected d4b9682f
   ERROR cycle 10204: register 1c5 (table_lane 8, vector word 325) reads 00000000, expected d4b9682f
   ERROR cycle 11153: case 0 : byte 5793168e3d2dd2df is a7, expected af, for op 4 ...
   ERROR cycle 12104: TABLE[c5] read first after a register-port reset returned 00000000, expected c59202ad

The 19 errors are the reads with ``table_lane`` at 8 to 11, the ``CONTROL``
write of 0xA5A5_A58F (field 8), the new word read back from replicas 11 to 8,
the register-port reset with the field at 10, the abandoned ``CONTROL`` write
of lane 11, and the first wrong byte of each of the four TRs of table 0.
From byte 8 on, TR byte i comes from replica i mod 8, not i mod 12. The
design behaves as the interface specification (section Table replicas)
requires, so the fix is in the vectors.

Vector patch
------------

``eco/lanes8/bench_vectors.patch`` is applied after the 3.0 patches. It gives
the generator a ``--lanes`` option (8 to 12, default 12) and holds the
``replicas.hex`` that ``--lanes 8`` writes. At eight lanes the replicas run
changes as follows, and every other run is left as it is:

.. list-table::
   :header-rows: 1

   * - Case
     - 12 lanes
     - 8 lanes
   * - ``table_lane`` at each of its 16 values
     - 0 to 11 read their replica, 12 to 15 read 0
     - 0 to 7 read their replica, 8 to 15 read 0
   * - ``CONTROL`` with its other bits set
     - 0xA5A5_A58F (replica 8)
     - 0xA5A5_A54F (replica 4)
   * - New word read back
     - replicas 11 to 0
     - replicas 7 to 0
   * - Register-port reset with the field nonzero
     - 10
     - 6
   * - Abandoned ``CONTROL`` writes
     - lanes 4, 11 and 0
     - lanes 4, 7 and 0
   * - TR byte i
     - replica i mod 12
     - replica i mod 8

A case that selects a lane past the last one is moved down by the missing
lanes, so it still reads a real replica. The reads with the field at 13 to 15
expect 0 at both counts. The TRs keep their first 24 bytes marked at any
count, so the run draws the same random numbers and keeps its addresses and
lengths. Only ``replicas.hex`` depends on the lane count.

The bench of releases 2.1 and 3.0 reads its vectors from the 2.1 copy
(``build/eco2/src/tests/cases``), which holds the twelve-lane files. The patch
therefore also points the copy's bench at ``build/lanes8/src/tests/cases``.
One effect was seen in passing: in a fresh clone ``make fast-bench`` finds no
vectors unless the 2.1 copy has been made first (``make eco2-sources``). CI
makes it earlier in the same run, so CI does not see this.

Regeneration check
------------------

``make lanes8-vectors-check`` runs the 4.0 generator in scratch folders and
compares every vector file byte for byte with the 3.0 copy (default) and with
the 4.0 copy (``--lanes 8``). ``make lanes8-vectors-check-test`` changes one
byte of a scratch ``replicas.hex`` and must see the comparison fail.

::

   build/lanes8/vectors/default: 12 vector files equal to build/fast/src/tests/cases
   build/lanes8/vectors/lanes8: 12 vector files equal to build/lanes8/src/tests/cases
   build/lanes8/vectors/bad/replicas.hex build/lanes8/src/tests/cases/replicas.hex differ: byte 19441, line 300
   changed byte found

Bench figures
-------------

Every run ended in BENCH PASS on the 4.0 RTL with
``signoff run signoff/apiary_mce_lanes8.toml --only lock,design,bench -j 4
--out build/signoff/lanes8_bench`` (the command of ``make lanes8-bench`` with
``-j 4``), and in the bench step of both mutant draws. The 3.0 column was run
at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 3.0
     - 4.0
   * - ``translate_lanes``
     - 8
     - 12
     - 8
   * - ``translate_bytes_per_cycle``
     - at least 7.5
     - 11.68
     - 8.02
   * - Translate rate per lane
     - at least 0.94
     - 0.97
     - 1.00
   * - ``move_bytes_per_cycle``
     - at least 31.5
     - 31.94
     - 31.94
   * - ``compare_bytes_per_cycle``
     - at least 31.5
     - 32.00
     - 32.00
   * - ``move_first_store_cycles``
     - at most 12
     - 10
     - 10
   * - workload ``cycles``
     -
     - 10,853
     - 10,897

The translate run gives 7.84 bytes per cycle (11.43 in 3.0). The forwarding
loop is one cycle in the RTL, as in 3.0, since 4.0 changes no line of the
merge or the rotators. The overlap and directed runs pass with the
stored-window cases, and the move rate and first-store figures are unchanged.
Its slack waits for the layout.

Coverage and mutants
--------------------

Both draws ran on cores 8 to 11, each in about 3.5 minutes:

::

   signoff run signoff/apiary_mce_lanes8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lanes8_mutants
   signoff run signoff/apiary_mce_lanes8.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/signoff/lanes8_mutants_seed2

The first is ``make lanes8-mutants`` with ``-j 4``. The bars are 90% of lines
and branches, 85% of 30 mutants and 70% of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - 3.0, all
     - 3.0, control
     - 4.0, all
     - 4.0, control
     - 4.0 survivors
   * - Seed 1
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
     - 1, 23, 24 and 95
   * - Seed 2
     - 28 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
     - 9, 26, 32 and 102

Coverage is 99.51% of lines (1217 of 1223) and 99.26% of branches (533 of
537) in both draws, as in 3.0. Not covered are ``mce_regs.sv`` line 115 (the
abort of a table access) and ``mce_seq.sv`` lines 804, 886 and 1033.

The only line that 4.0 changes is the ``LANES`` default in
``rtl/apiary_mce.sv``, and no survivor lies on it. Seed 1 keeps 3.0's
survivors, and seed 2 keeps 3.0's 9, 26 and 102. Why each of these cannot be
caught is written up in the mutant record (Mutants, section Survivors left),
where they appear as 3, 23, 24 and 96 (seed 1) and 10, 28 and 104 (seed 2).

Seed 2 differs from 3.0 in one draw. Its mutant 0 (``mce_xlate.sv`` line 64,
bit 2 of the constant inverted in ``n < xcount``) depends on the lane count.
In the mutated netlist it compares 2 instead of 6, so lane 6 also reads its
table in steps of 3 to 6 bytes, whose lane 6 byte is never placed. It
survived, and the mutant check set it aside as a change of unused reads and
drew mutant 32 instead.

Survivor 32 holds bit 35 of operand 1's ``slot_valid`` at 1 between
flushes. Operand 1 is fetched only by CLC and TR, at most nine lines into
slots 0 to 8, so bit 35 is never read and no instruction can reach it. Its
operand 2 twin (mutant 2, slot 94) is caught by ``reorder`` with bursts. It
stays listed, with no new case.

Survivor 23 (``lane_xpos[4]`` stuck at 1 in the place mask) depends on the
step width too. The 3.0 reasoning still holds, since a step with ``xpos``
below 16 now places at most 8 bytes.

Four-state reset check
----------------------

``make lanes8-reset-xcheck`` runs the 2.1 harness on the 4.0 RTL, and
``make lanes8-reset-xcheck-test`` runs it on a copy without the status
reset, which must fail.

::

   PASS reset check: 393 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid
   FAIL reset check: cycle 2 after the release: sts_valid unknown, see build/lanes8/verif/reset_bad/sim/reset.log
   missing reset found

Not run
-------

The gate-level bench (sign-off's gatesim) and ``make
lanes8-reset-xcheck-netlist`` need the final 4.0 netlist
(``build/lanes8/flow/6_final.v``) and wait for the layout. The netlist rule
was checked with ``make -n`` only. The forwarding loop's slack is also the
layout's to measure.
