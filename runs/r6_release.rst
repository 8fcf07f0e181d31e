R6: releases 1.0, 1.1 and 2.0 from a clean checkout
===================================================

Run R6 is the sign-off of release 2.0, and a repeat of the sign-offs of
releases 1.0 and 1.1. Commit 5b756f7 was cloned into an empty folder with an
empty build folder, and one command rebuilt and judged all three releases on
cores 0 to 7 in 61 minutes: ``make signoff SIGNOFF_FLAGS=--release``. After
the 1.0 and 1.1 steps of run R5 it laid out the derivative in
``build/compact/``, built its views and spare report, ran ``signoff run
signoff/apiary_mce_compact.toml --release`` and the project's checks on the
derivative's database with the failing cases of its floorplan, targets and
spare report. Make exited with 0.

Releases 1.0 and 1.1 rebuilt to the routed DEFs of R5 and passed as there::

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   build/flow/6_final.def: OK
   build/eco1/flow/6_final.def: FAILED
   other DEF rejected
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults

Release 2.0 passed with nothing open, its figures within the record of CS2::

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  frozen       2 of 2 items passed, 231 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 899 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults

The project's checks on the derivative passed, each with its failing case::

   floorplan check: PASS (0 failures)
   PASS hold buffers: 2902 cells, 178.0 um2 of 8604.7 um2 (2.07%, limit 10%)
   PASS slvt: 3471 of 51720 cells (6.7%, limit 28%)
   INFO spares: 520 cells (52 flops) of 52.3 um2, left out of the cell, SLVT and hold buffer figures
   PASS utilization: 60.31% at the floorplan (target 60%)
   PASS sram lead slow: 18 macros lead by 20.1 to 34.2 ps (window 20 to 40 ps)
   PASS ports slow: against 350 ps outside clocks, setup 25.2 ps, hold 39.5 ps
   PASS scan shift: 16 chains
   PASS reset check: 313 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid
   faulty compact floorplan rejected
   faulty compact targets rejected
   faulty spares rejected

The routed DEFs of all three releases equal those of R4, EC2 and F3 byte for
byte (SHA-256 ``7deeb0a0...4ab31a``, ``20b8329d...4b01d9`` and
``7f68a353...fe54919``), so every layout figure of ``cs1_compact_signoff.rst``
stands for R6, and the text views committed from F3 equal R6's build. Only
the GDS files differ from earlier builds, because their headers hold the date
they were written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R6)
     - Release 1.1 (R6)
     - Release 2.0 (R6)
   * - Die area
     - 42,232.3 um2
     - 42,232.3 um2
     - 33,746.5 um2
   * - Setup slack, worst of func and shift, SS and FF
     - +29.9 ps
     - +31.0 ps
     - +46.6 ps
   * - Hold slack
     - +9.0 ps
     - +8.6 ps
     - +6.4 ps
   * - SRAM clock lead, SS
     - 21.9 to 33.0 ps
     - 22.5 to 34.5 ps
     - 20.1 to 34.2 ps
   * - Port paths against 350 ps outside clocks, SS setup
     - +4.1 ps
     - +4.1 ps
     - +25.2 ps
   * - Static drop, VDD and VSS
     - 1.57% and 2.35%
     - 1.57% and 2.35%
     - 1.90% and 1.81%
   * - Cells placed (no taps)
     - 50,467
     - 50,715
     - 51,720 and 520 spares

Not run in R6: the Murphi models (outside CI and sign-off), the second mutant
draws of releases 1.0 and 1.1, and any metal-only ECO with the spares.
