R8 and R9: releases 1.0 to 2.1 from a clean checkout
===================================================

R8
--

Run R8 cloned commit b83a347 into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` on cores 0 to 7, while CI3
used the other cores for 13 minutes. It rebuilt releases 1.0, 1.1 and 2.0 to
their released routed DEFs, ran the 2.1 ECO on the routed 2.0 database to the
DEF of runs E1 and E2 (``03f38beb…a995d9``), and the sign-off command gave
SIGNOFF PASS with ``--release`` for all four configurations::

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults

Make still exited with 2 after 92 minutes, because one project check failed,
the failing case of release 1.0's four-state reset check::

   python3 scripts/reset_xcheck.py prepare build/verif/reset_bad/sim --root build/verif/reset_bad
   grep -q "sts_valid unknown" build/verif/reset_bad/verdict.txt
   make[1]: *** [mk/checks.mk:55: reset-xcheck-test] Error 1

The check now takes its harness from the folder given with ``--root``, so
that the 2.1 harness runs on the 2.1 RTL, and the 1.0 failing case copied
only ``rtl/`` into its folder. Its simulation had no harness and the judge
gave no verdict, not the ``sts_valid`` fault that the case must show.
Commit 802d2a7 copies ``tests/`` beside the broken RTL, as the 2.1 case
already did, and makes ``prepare`` refuse a folder without a harness. Every
other project check passed on all four releases with its failing case,
among them the four-state check of the 2.1 harness on the 2.1 RTL and final
netlist (389 cycles), the 2.1 spare report and its failing case, and the
start checks of both ECOs.

R9
--

Run R9 cloned commit 802d2a7 into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` on cores 0 to 7 with 8
threads, with nothing else running. It took 168 minutes (2:48:13 wall clock,
11.9 GB at most) and make exited with 0. From each release's routed DEF to
its sign-off report (views, sign-off and project checks) took about 43, 47,
29 and 33 minutes, by the files' times. R8 took 92 minutes for the same steps; the cause of the longer time
was not looked into, and no result depends on it.

The routed DEFs had the released checksums and that of the 2.1 ECO of runs
E1, E2 and R8:

==========  ======================================================================
Release     SHA-256 of ``6_final.def``
==========  ======================================================================
1.0         ``7deeb0a0b01b882d975baaa0d2643b926f629a041a72e6e34436a37a0c4ab31a``
1.1         ``20b8329dfbbfe4bd7b274659ed92526b20eb48ada53c39ccbca30af40e4b01d9``
2.0         ``7f68a35311b15ee0e218d6c0b2fe781a87ee3c3e9d246169636c6f0affe54919``
2.1         ``03f38bebd9bfc2bbf6e3de383dbda0a790a8af963722ad4e02129eea06a995d9``
==========  ======================================================================

The sign-off command gave, with ``--release``::

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults

Every project check passed on all four releases with its failing case, the
1.0 four-state check's among them, which R8 had failed. Excerpts of the 2.1
checks on the ECO database (``make eco2-checks`` within the run)::

   PASS hold buffers: 2902 cells, 178.0 um2 of 8604.7 um2 (2.07%, limit 10%)
   PASS slvt: 3471 of 51720 cells (6.7%, limit 28%)
   PASS insertion clk slow: 339.1 ps at the latest of 12514 sinks (limit 350 ps)
   PASS skew clk slow: 68.4 ps over 12514 sinks (limit 80 ps)
   PASS sram lead slow: 18 macros lead by 20.1 to 34.2 ps (window 20 to 40 ps)
   PASS ports slow: against 350 ps outside clocks, setup 25.2 ps, hold 39.5 ps
   PASS insertion clk fast: 195.4 ps at the latest of 12514 sinks (limit 350 ps)
   PASS skew clk fast: 42.9 ps over 12514 sinks (limit 80 ps)
   PASS sram lead fast: 18 macros lead by 7.7 to 21.0 ps (never after)
   PASS ports fast: against 350 ps outside clocks, setup 40.6 ps, hold 7.5 ps
   targets: 0 failed
   PASS reset check: 389 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid
   spare report: spare cells: 52 groups, 520 cells, 52 flops, 52.328 um2; 17 used by the ECO, 503 left

Sign-off's figures for 2.1 equal those of E1 and E2: setup +46.6 ps (func,
SS), hold +6.4 ps (FF), 0 cells added, removed, moved or resized, 34 nets
routed again, 0 router violations and 0 DRC violations in the deck's
windows, 127.9 mW, 1.90% static drop, bench 10,046 cycles, coverage 99.49%
of lines and 99.21% of branches, and mutants 90% of all and 95% of control.
The committed text views in ``handoff/eco2/`` equal R9's build byte for
byte.

Before R9
~~~~~~~~~

Two attempts on 802d2a7 ended early and decided nothing about the design. The
first stopped after 23 minutes when the disk filled while the layout database
was being written (ODB-0172, no space left), and the older build folders were
then removed. The second was started with an emptied environment and stopped
at once, since the flow takes the kit's folder from ``FLOW_HOME``.
