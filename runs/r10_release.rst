Release run R10: releases 1.0 to 3.0
====================================

Run R10 cloned commit 0356302 into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` on cores 0 to 7 with 8
threads. It took 96 minutes (1:36:22 wall clock, 12.9 GB at most) and make
exited with 0. Run CI5 and the second mutant draw of 3.0 used cores 8 to 14
during the first half of it.

The routed DEFs had the released checksums, and release 3.0 that of run H11:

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

The sign-off command gave these verdicts with ``--release``:

.. code-block:: text

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_fast: 31 passed; not applicable: antenna, levels, faults

Every project check passed on all five releases, each with its failing case.
For release 3.0 (``make fast-checks`` inside the run):

.. code-block:: text

   floorplan check: PASS (0 failures)
   PASS hold buffers: 2503 cells, 154.4 um2 of 8770.5 um2 (1.76%, limit 10%)
   PASS slvt: 1400 of 51193 cells (2.7%, limit 28%)
   PASS utilization: 60.87% at the floorplan (target 60%)
   PASS insertion clk slow: 325.6 ps at the latest of 12904 sinks (limit 350 ps)
   PASS skew clk slow: 56.4 ps over 12904 sinks (limit 80 ps)
   PASS sram lead slow: 18 macros lead by 21.7 to 34.0 ps (window 20 to 40 ps)
   PASS ports slow: against 350 ps outside clocks, setup 22.6 ps, hold 49.4 ps
   PASS insertion clk fast: 185.6 ps at the latest of 12904 sinks (limit 350 ps)
   PASS skew clk fast: 34.7 ps over 12904 sinks (limit 80 ps)
   PASS sram lead fast: 18 macros lead by 14.8 to 21.7 ps (never after)
   PASS ports fast: against 350 ps outside clocks, setup 4.7 ps, hold 14.7 ps
   PASS scan shift: 16 chains

The layout scripts that releases 1.0 and 2.0 share with 3.0 changed in this
work (settings files by list, the functional constraints by name, the
routed-ECO stage's electrical branch, which stays off for them, and the
global-route database saved before a setup stop), and both still rebuilt to
their released DEFs.
