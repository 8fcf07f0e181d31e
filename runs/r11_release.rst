Release run R11: releases 1.0 to 4.0
====================================

Run R11 cloned commit 8a7dda2 into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` on cores 0 to 7 with 8
threads, on an otherwise idle machine. It took 127 minutes (2:07:10 wall
clock, 13.4 GB at most) and make exited with 0. Run CI6 had finished before it
started.

The routed DEFs of releases 1.0 to 3.0 had their released checksums, and
release 4.0 that of run N3:

.. list-table::
   :header-rows: 1

   * - Release
     - Routed DEF (SHA-256)
   * - 1.0
     - ``7deeb0a0b01b882d975baaa0d2643b926f629a041a72e6e34436a37a0c4ab31a``
   * - 1.1
     - ``20b8329dfbbfe4bd7b274659ed92526b20eb48ada53c39ccbca30af40e4b01d9``
   * - 2.0
     - ``7f68a35311b15ee0e218d6c0b2fe781a87ee3c3e9d246169636c6f0affe54919``
   * - 2.1
     - ``03f38bebd9bfc2bbf6e3de383dbda0a790a8af963722ad4e02129eea06a995d9``
   * - 3.0
     - ``8dcda2d04489b592ac9797a283a6b146a7e99316845da302ba5b286757255da2``
   * - 4.0
     - ``d77514b88e51f6f967a0e02ac32ae4aa90ad1e4ea70d768a98988013e6effef9``

The sign-off command gave these verdicts with ``--release``:

.. code-block:: text

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_lanes8: 31 passed; not applicable: antenna, levels, faults

Every project check passed on all six releases, each with its failing case.
The corrected port check gave the figures of run Q1 on the five released
layouts, and its failing case (the outside clock held at 350 ps at FF) failed
on output hold on all six, as it must:

.. code-block:: text

   1.0, 1.1  PASS ports slow: ... setup 4.1 ps at fr_* in, hold 15.7 ps at rt_* in
             PASS ports fast: against clk_outside at 201.2 ps ..., setup 187.7 ps, hold 8.2 ps at rt_* in
   2.0, 2.1  PASS ports slow: ... setup 25.2 ps at fr_* in, hold 39.5 ps at rt_* in
             PASS ports fast: against clk_outside at 198.6 ps ..., setup 192.0 ps, hold 7.5 ps at rt_* in
   3.0       PASS ports slow: ... setup 22.6 ps at rt_* in, hold 45.7 ps at st_* out
             PASS ports fast: against clk_outside at 199.2 ps ..., setup 155.4 ps, hold 14.7 ps at tlb_* in
   4.0       PASS ports slow: ... setup 19.8 ps at rt_* in, hold 47.6 ps at rt_* in
             PASS ports fast: against clk_outside at 198.4 ps ..., setup 163.6 ps, hold 13.7 ps at rt_* in

For release 4.0 (``make lanes8-checks`` inside the run):

.. code-block:: text

   floorplan check: PASS (0 failures)
   PASS hold buffers: 3086 cells, 190.3 um2 of 8775.7 um2 (2.17%, limit 10%)
   PASS slvt: 1886 of 51933 cells (3.6%, limit 28%)
   PASS utilization: 60.09% at the floorplan (target 60%)
   PASS insertion clk slow: 325.2 ps at the latest of 12846 sinks (limit 350 ps)
   PASS skew clk slow: 69.9 ps over 12846 sinks (limit 80 ps)
   PASS sram lead slow: 14 macros lead by 22.0 to 48.1 ps (window 8 to 49 ps)
   PASS insertion clk fast: 186.2 ps at the latest of 12846 sinks (limit 350 ps)
   PASS skew clk fast: 42.8 ps over 12846 sinks (limit 80 ps)
   PASS sram lead fast: 14 macros lead by 13.6 to 26.1 ps (never after)
   targets: 0 failed
   PASS scan shift: 16 chains
   PASS reset check: 393 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid

The two reset checks are those of the 4.0 RTL and its final netlist. The
layout scripts that the released layouts share with 4.0 changed in this work
only in their report scripts (the macro count of the named-path and lead
reports), and the check scripts changed in the port check and the lead window
that the target check reads, so every released DEF rebuilt as before.

The run took 31 minutes more than R10, about the time of 4.0's flow, views,
sign-off and checks. Independent configurations were not run side by side.
