Mutants of release 1.1
======================

Release 1.1 makes every table replica readable through ``CONTROL.table_lane``
(``eco/rtl.patch``). The bench follows it in three patches on the copied
sources: ``eco/bench_sram.patch`` marks one table entry per replica in the
256x32 macro model, ``eco/bench_vectors.patch`` adds the field to the
generator and writes the vectors of the new run, and ``eco/bench_tb.patch``
brings the bench's register procedures to the field and replays the new
records. The 1.1 design description adds one run, ``+test=replicas
+replica_entry=c5``, so the bench has twelve. How the mark works and what the
run covers is in the bench notes of the copy
(``build/eco1/src/tests/cases/README.rst``, sections Table replicas and
Runs). The bars are those of 1.0: 90% of lines and of branches, 26 of 30
mutants over all modules and 14 of 20 in control logic.

M6: first draws on release 1.1
------------------------------

Both draws were run on the 1.1 RTL and bench with

::

   make eco1-sources
   signoff run signoff/apiary_mce_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/tbwork/mutants
   signoff run signoff/apiary_mce_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/tbwork/mutants_seed2

and both passed, with the bench of commit 462192b. The figures of 1.0 are
those of M5.

Every run of the 1.1 bench ends in BENCH PASS (``signoff run
signoff/apiary_mce_eco1.toml --only lock,design,bench -j 4``). The workload
run takes 10,018 cycles against 9,898 in 1.0, because the register sample
now adds two writes and two reads of ``CONTROL`` and the table, and the
replicas run takes 12,779. The 1.0 bench, which uses ``tb/`` unpatched,
still passes on the 1.0 RTL with its figures unchanged.

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.0, all
     - 1.0, control
     - 1.1, all
     - 1.1, control
   * - Seed 1
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - Seed 2
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20

Coverage stayed at 99.49% of lines (1174 of 1180) and 99.21% of branches
(500 of 504). The draws took 3 min 59 s and 3 min 46 s on four cores. An
earlier pair, before the ``CONTROL`` write during a TR was added to the
replicas run, gave the same figures and survivors.

::

   PASS  mutants      2 of 2 items passed, 236 s
           note: survivor 3 (all): .../eco1/src/rtl/mce_xlate.sv:96: u_xlate.place_active stuck at 1
           note: survivor 23 (all): .../eco1/src/rtl/mce_xlate.sv:98: u_xlate.lane_xpos[4] stuck at 1 in ...
           note: survivor 24 (all): .../eco1/src/rtl/mce_opbuf.sv:113: u_op1.queue_hit[0] stuck at 0 in ...
           note: survivor 96 (control): .../eco1/src/rtl/mce_seq.sv:845: u_cmp.cmp_done stuck at 1 as ...

Seed 1 keeps survivors 3, 23, 24 and 96, and seed 2 keeps 8, 10, 28 and
104. These are the survivors of 1.0, at line numbers moved by the RTL patch,
and none of them lies in the lines that 1.1 adds. We left them as M3 and M5
give them. Survivor 8 repeats a register access until its acknowledge, and
with 1.1 that can also repeat a ``CONTROL`` write or a table read. Both give
the same result a second time, so the field adds no way to see it.

The draw comes from each expression's own text, and neither draw put a
mutant on the lines that 1.1 adds (the field, the lane flops of the table
access stage, the replica select and the chip enables). We checked those
lines with changed copies of the 1.1 RTL instead, each built with the 1.1
bench under ``build/tbwork/bad/`` and run on all twelve runs. The unchanged
copy passes every run there.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First failing line
   * - Replica select cut to ``table_lane[2:0]``
     - replicas, and the register sample of workload, instructions, mix,
       resets and registers
     - ``register 1c5 (table_lane 8, vector word 290) reads d4b96827,
       expected d4b9682f`` and ``register 141 (TABLE with table_lane 15)
       reads 531b95a3, expected 00000000``
   * - ``table_lane`` also cleared by the register-port reset
     - replicas
     - ``TABLE[c5] read first after a register-port reset returned c59202a7,
       expected c59202ad``, and after an abandoned write ``register 001
       (table_lane 4, vector word 507) reads 00000001, expected 00000041``
   * - ``table_lane`` not cleared by the core reset
     - replicas
     - ``TABLE[c5] read first after a core reset returned c59202ae, expected
       c59202a7``
   * - Reads from replica 0, as in 1.0
     - replicas, and the register sample of the same five runs
     - ``register 1c5 (table_lane 1, vector word 262) reads 6588a467,
       expected d4b96824``
   * - Read chip enable of replica 0 only, as in 1.0
     - replicas
     - ``register 1c5 (table_lane 1, vector word 262) reads 00000000,
       expected d4b96824``
   * - TR lanes 0 and 1 swap their macros
     - replicas
     - ``case 0 : byte 5793168e3d2dd2d7 is a4, expected a7``, in four of the
       five TRs
   * - ``CONTROL`` writes held while a TR runs
     - replicas
     - ``case 3: CONTROL write still waiting at the status of the TR``

The swapped lanes change no result while all replicas hold the same words,
so only the TRs over the marked entry catch them. The replicas run also fails
without ``+replica_entry`` and with another entry, because its expected reads
come from the generator's model of the marked replicas.

Gate level
~~~~~~~~~~

The macro model takes the replica number from its instance path. The path
reads ``u_table[n].u_ram.u_macro`` in the RTL, ``\u_table[n].u_ram.u_macro``
in the 1.1 netlists and ``\u_u_table[n].u_ram.u_macro`` in sign-off's
flattened copy of them, and the model finds ``u_table[`` in each.
``signoff run signoff/apiary_mce_eco1.toml --only gatesim -j 4 --out
build/tbwork/gatesim`` passed 24 of 24 items: every run on the synthesized
and on the final 1.1 netlist, each from three random starts and from all
ones. On both gate-level benches the replicas run fails without the
plusarg. That run was made before the ``CONTROL`` write during a TR was
added and was not repeated after it.

Not run
~~~~~~~

No equivalence proof was tried for the survivors of 1.1. The check that a
``CONTROL`` write abandoned by a register-port reset was really abandoned
guards the bench's own timing, and no changed design was found that trips
it.
