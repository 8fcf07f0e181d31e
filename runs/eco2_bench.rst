Bench of release 2.1
====================

Release 2.1 leaves the core reset with ``CONTROL.enable`` at 0 and records a
command that waits on a disabled engine in ``ERRORS`` bit 4. The 1.1 bench
sends its first command right after the reset, so on the 2.1 RTL no command is
ever taken. The bench follows the release in two patches on the copied
sources. ``eco/eco2/bench_tb.patch`` enables the engine through ``CONTROL``
after every core reset before it sends a command and adds the procedures of
the new cases, and ``eco/eco2/bench_vectors.patch`` brings the generator to
the model's ``Registers`` class, adds the cases to the resets and registers
runs and holds the regenerated vectors. No run was added, so the bench still
has twelve. How the timed cases work is in the bench notes of the copy
(``build/eco2/src/tests/cases/README.rst``, section Enable after reset).

The four-state reset harness (``eco/eco2/reset.patch``) now reads
``CONTROL`` and ``ERRORS`` after the release, requires 0 for both and a low
``cmd_ready``, and writes ``CONTROL`` = 1 before its commands.

Results
-------

Every run ends in BENCH PASS on the 2.1 RTL, in ``signoff run
signoff/apiary_mce_eco2.toml --only lock,design,bench -j 4`` and in the bench
step of the draws below. The workload figures are those of 1.1. The
workload run is 28 cycles longer because of the enabling write at its start.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.1
   * - ``move_bytes_per_cycle``
     - 31.94
     - 31.94
   * - ``compare_bytes_per_cycle``
     - 32.00
     - 32.00
   * - ``translate_bytes_per_cycle``
     - 11.68
     - 11.68
   * - ``move_first_store_cycles``
     - 10
     - 10
   * - workload ``cycles``
     - 10,018
     - 10,046

Coverage and mutants were drawn twice on four cores with

::

   make eco2-model-test
   signoff run signoff/apiary_mce_eco2.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/apiary_mce_eco2.toml --only lock,design,bench,coverage,mutants -j 4 --seed 2 --out build/tbwork2/mutants_seed2

The first is ``make eco2-mutants`` with ``-j 4`` added. Both passed.

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.1, all
     - 1.1, control
     - 2.1, all
     - 2.1, control
   * - Seed 1
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - Seed 2
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20

Coverage is 99.49% of lines (1181 of 1187) and 99.21% of branches (503 of
507). The report names ``mce_regs.sv`` lines 115 to 117 (the abort of a table
access), ``mce_seq.sv`` line 1017 and two more. ``mce_seq.sv`` is the same
file as in 1.1.

::

   PASS  mutants      2 of 2 items passed, 281 s
           note: survivor 3 (all): .../eco2/src/rtl/mce_xlate.sv:96: u_xlate.place_active stuck at 1
           note: survivor 23 (all): .../eco2/src/rtl/mce_xlate.sv:98: u_xlate.lane_xpos[4] stuck at 1 in ...
           note: survivor 24 (all): .../eco2/src/rtl/mce_opbuf.sv:113: u_op1.queue_hit[0] stuck at 0 in ...
           note: survivor 96 (control): .../eco2/src/rtl/mce_seq.sv:845: u_cmp.cmp_done stuck at 1 as ...

Seed 1 keeps survivors 3, 23, 24 and 96, and seed 2 keeps 10, 28 and 104.
All of them are survivors of 1.1 and none lies in the lines that 2.1 adds.
Survivor 8 of the 1.1 seed 2 draw (``u_regport.in_flight`` stuck at 0) is now
caught by the registers run. One mutant of seed 1 sits on the new lines, the
``ERRORS`` write term of ``offered_disabled``, and the registers run catches
it. No draw put a mutant on the reset of ``control_enable`` or on the event.

Changed copies
~~~~~~~~~~~~~~

We checked the new lines with changed copies of the 2.1 RTL instead, each a
single text change in ``mce_regs.sv`` made by script, built with the 2.1
bench under ``build/tbwork2/`` and run on all twelve runs. The unchanged copy
passes every run there. The first draft of the bench missed the two changes
to the event's terms. The cases that offer a command in the cycle after a
``CONTROL`` write were added for them.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs that fail
     - First failing line
   * - ``control_enable`` resets to 1
     - resets, replicas
     - ``case 1: command taken while CONTROL.enable was 0``
   * - Event without ``!cmd_ready``
     - registers
     - ``register 003 (table_lane 0, vector word 1723) reads 00000010,
       expected 00000000``
   * - Event without ``!control_enable``
     - registers
     - ``register 003 (table_lane 0, vector word 1748) reads 00000010,
       expected 00000000``
   * - Event tied to 0
     - resets, registers
     - ``register 003 (table_lane 0, vector word 1322) reads 00000000,
       expected 00000010``
   * - ``offered_disabled`` resets to 1
     - faults, interrupt, mix, resets
     - ``register 003 (ERRORS) reads 00000016, expected 00000006``

The clear in the cycle of an event relies on the measured write edge. A bench
copy that ends its one-cycle event one edge earlier fails the registers run
with ``register 003 ... reads 00000000, expected 00000010``, so the pulse
meets the clear exactly and a design in which the clear wins would fail. The
resets and registers runs also pass with ``+seed`` 1 to 14, which covers every
``reg_clk`` phase that the seed sets.

The four-state check passes on the 2.1 RTL (``make eco2-reset-xcheck``, 389
cycles checked). ``make eco2-reset-xcheck-test`` fails the copy without the
status reset with ``cycle 2 after the release: sts_valid unknown``. A copy
whose ``control_enable`` resets to 1 fails it with ``cmd_ready is 1 before
CONTROL.enable is set``.

Not run
~~~~~~~

No gate-level run of the 2.1 bench was made, and the four-state check was not
run on a 2.1 netlist. No changed copy was tried for a design that does not
repeat a ``CONTROL`` write cut by a core reset, nor for a clear that wins over
an event in the same cycle. For the latter we rely on the timing copy above.
