R5: release 1.1 from a clean checkout
=====================================

Run R5 is the sign-off of release 1.1, and a repeat of the sign-off of
release 1.0. Commit f1d164a was cloned into an empty folder with an empty
build folder, and one command rebuilt and judged both releases on cores 0 to
7 in 39 minutes: ``make signoff SIGNOFF_FLAGS=--release``. It ran synthesis,
the 1.0 layout to GDS, the 1.0 hand-off views, ``signoff run
signoff/apiary_mce.toml --release`` and the project's checks on 1.0. Then it
checked the 1.0 DEF against the released checksum, ran the ECO and the 1.1
views, ``signoff run signoff/apiary_mce_eco1.toml --release`` and the same
project checks on the ECO database and the patched RTL. Make exited with 0.

Release 1.0 rebuilt to its released routed DEF and passed as in R4::

   build/flow/6_final.def: OK
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 passed with nothing open, its figures within the record of EC2::

   build/eco1/flow/6_final.def: FAILED
   other DEF rejected
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  frozen       5 of 5 items passed, 225 s
   PASS  slack        42 of 42 items passed, 351 s
   PASS  gatesim      24 of 24 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1010 s
   PASS  mutants      2 of 2 items passed, 1045 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults

The two lines at the top are the failing case of the start check: the ECO's
own DEF must not pass as the released 1.0 DEF. The project's checks on the ECO
database passed, each with its failing case::

   PASS sram lead slow: 18 macros lead by 22.5 to 34.5 ps (window 20 to 40 ps)
   PASS sram lead fast: 18 macros lead by 9.3 to 24.0 ps (never after)
   PASS ports slow: against 350 ps outside clocks, setup 4.1 ps, hold 15.7 ps
   PASS hold buffers: 2381 cells, 144.1 um2 of 8508.8 um2 (1.69%, limit 10%)
   PASS slvt: 3033 of 50715 cells (6.0%, limit 28%)
   wrong corner and missing paths rejected
   PASS scan shift: 16 chains
   broken chains rejected
   PASS reset check: 313 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid

The routed DEFs of both releases equal those of R4 and EC2 byte for byte, so
every layout figure of ``ec1_eco.rst`` and ``r4_release.rst`` stands for R5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R5)
     - Release 1.1 (R5)
   * - Setup slack, worst of func and shift, SS and FF
     - +29.9 ps
     - +31.0 ps
   * - Hold slack
     - +9.0 ps
     - +8.6 ps
   * - SRAM clock lead at SS
     - 21.9 to 33.0 ps
     - 22.5 to 34.5 ps
   * - Placed cells, cell area
     - 50,467, 8,473 um2
     - 50,715, 8,509 um2
   * - Wire length
     - 594,833 um
     - 606,863 um
   * - Power on the workload
     - 127.8 mW
     - 127.8 mW
   * - Gate simulation runs, on the synthesized and final netlists
     - 22
     - 24

Not checked in R5: the same limits as in R4 (DRC deck on 90 of 450 windows,
no antenna rules, LVS without device extraction, macros as estimates).
