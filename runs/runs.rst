Runs
====

One row for each run that decided something. Stage is the last stage
reached. Timing is func mode at SS with 5% derates and 30 ps uncertainty,
ideal clocks before the tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1, 8 lanes
     - 5f50054
     - placement
     - -8.76
     - -8.76
     - not run
     - not run
     - not run
     - 46,519
     - not kept
     - ``p1_place_8_lanes.rst``
   * - C1, 12 lanes
     - fe2d48a
     - synthesis
     - -25 (estimate)
     - not run
     - not run
     - not run
     - not run
     - 41,771
     - 6,421
     - ``c1_lanes.rst``
   * - P2, 12 lanes
     - d8f3faa
     - placement
     - -0.10
     - -0.10
     - not run
     - not run
     - not run
     - 47,120
     - 8,097
     - ``p2_place_12_lanes.rst``
   * - M2, mutants
     - 10364f8
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - M3, mutants
     - 336fc20
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants.rst``
   * - V1, scan shift and reset
     - 95afba9
     - placed, clock-tree and routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``v1_scan_reset.rst``
   * - R1, first sign-off
     - a5536a7
     - routed, sign-off
     - +34.4
     - 0
     - +4.2
     - 0
     - 199 (DRC deck), 0 (router)
     - 52,628
     - 8,675
     - ``r1_first_signoff.rst``
   * - R2, grid and clocks
     - 811c98b
     - routed, sign-off
     - +41.4
     - 0
     - +7.9
     - 0
     - 0 (DRC deck), 0 (router)
     - 51,645
     - 8,577
     - ``r2_grid_and_clocks.rst``
   * - R3, recording run
     - 811c98b
     - routed, sign-off (SIGNOFF PASS)
     - +41.4
     - 0
     - +7.9
     - 0
     - 0
     - 51,645
     - 8,577
     - ``r3_record.rst``
   * - K1, SRAM clock buffers without BUFx2
     - eec7756 and trial settings
     - routed
     - +31.9
     - not read
     - +6.7
     - 0
     - not run
     - 50,462 (no taps)
     - 8,532
     - ``k_sram_clock_taps.rst``
   * - K2, SRAM clock taps near the pin
     - eec7756 and trial settings
     - routed
     - +34.7
     - not read
     - +4.7
     - 0
     - not run
     - 51,339 (no taps)
     - 8,543
     - ``k_sram_clock_taps.rst``
   * - K3, SRAM clock taps, misses weighed
     - 7ac9c88
     - routed
     - +27.9
     - not read
     - +9.3
     - 0
     - not run
     - 50,467 (no taps)
     - 8,473
     - ``k_sram_clock_taps.rst``
   * - R4, release 1.0 from a clean checkout
     - 24cc72c
     - routed, sign-off with ``--release`` (SIGNOFF PASS)
     - +29.9
     - 0
     - +9.0
     - 0
     - 0
     - 50,467 (no taps)
     - 8,473
     - ``r4_release.rst``
   * - EC1, release 1.1 ECO, first sign-off
     - f53e162
     - ECO routed, sign-off (three checks failed, none on the layout)
     - +31.0
     - 0
     - +8.6
     - 0
     - 0
     - 50,715 (no taps)
     - 8,509
     - ``ec1_eco.rst``
   * - EC2, release 1.1 ECO, recording run
     - 408ebab
     - ECO routed, sign-off (SIGNOFF PASS)
     - +31.0
     - 0
     - +8.6
     - 0
     - 0
     - 50,715 (no taps)
     - 8,509
     - ``ec1_eco.rst``
   * - R5, releases 1.0 and 1.1 from a clean checkout
     - f1d164a
     - routed and ECO routed, sign-off of both with ``--release`` (SIGNOFF PASS)
     - +29.9 and +31.0
     - 0
     - +9.0 and +8.6
     - 0
     - 0
     - 50,467 and 50,715 (no taps)
     - 8,473 and 8,509
     - ``r5_release.rst``
   * - F1, compact floorplan, table pairs 0.010 um apart
     - 3c3047c
     - routed (flow timing)
     - +24.7
     - 0
     - +8.7
     - 0 (88 edges over adjusted capacity)
     - 20 (router)
     - 52,240 with 520 spares (no taps)
     - not kept
     - ``f1_compact_floorplan.rst``
   * - F2, compact floorplan, 0.064 um apart
     - 3c3047c with a trial setting
     - routed (flow timing)
     - +11.3
     - 0
     - +7.8
     - 0 (79 edges)
     - 5 (router)
     - not kept
     - not kept
     - ``f1_compact_floorplan.rst``
   * - F3, compact floorplan, 0.118 um apart
     - 13ef27f
     - routed (flow timing)
     - +42.2
     - 0
     - +6.6
     - 0 (42 edges)
     - 0 (router)
     - 52,240 with 520 spares (no taps)
     - 8,657
     - ``f1_compact_floorplan.rst``
   * - CS1, release 2.0, first sign-off
     - 13ef27f, then e2c090e
     - F3 routed, sign-off (rebuilt and record failed, none on the layout)
     - +46.6
     - 0
     - +6.4
     - 0
     - 0
     - 52,240 with 520 spares (no taps)
     - 8,657
     - ``cs1_compact_signoff.rst``
   * - CS2, release 2.0, recording run
     - b544d88
     - F3 routed, sign-off (SIGNOFF PASS)
     - +46.6
     - 0
     - +6.4
     - 0
     - 0
     - 52,240 with 520 spares (no taps)
     - 8,657
     - ``cs1_compact_signoff.rst``
   * - CI1, CI from an empty build folder
     - b544d88
     - placed, early sign-off of 1.0 and 2.0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci1_empty_build.rst``
   * - R6, releases 1.0, 1.1 and 2.0 from a clean checkout
     - 5b756f7
     - routed, ECO routed and compact routed, sign-off of all three with ``--release`` (SIGNOFF PASS)
     - +29.9, +31.0 and +46.6
     - 0
     - +9.0, +8.6 and +6.4
     - 0
     - 0
     - 50,467, 50,715 and 52,240 (no taps)
     - 8,473, 8,509 and 8,657
     - ``r6_release.rst``
   * - CI2, CI from an empty build folder
     - 8fd7681
     - placed, early sign-off of 1.0 and 2.0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci1_empty_build.rst``
   * - R7, releases 1.0, 1.1 and 2.0 from a clean checkout, final scripts
     - 8fd7681
     - routed, ECO routed and compact routed, sign-off of all three with ``--release`` (SIGNOFF PASS)
     - +29.9, +31.0 and +46.6
     - 0
     - +9.0, +8.6 and +6.4
     - 0
     - 0
     - 50,467, 50,715 and 52,240 (no taps)
     - 8,473, 8,509 and 8,657
     - ``r7_release.rst``
   * - E1, release 2.1, metal-only ECO and first sign-off
     - 2c36ff5
     - ECO on R7's routed 2.0 database, sign-off (rebuilt and record failed, none on the layout)
     - +46.6
     - 0
     - +6.4
     - 0
     - 0
     - 52,240 with 520 spares, 17 of them used (no taps)
     - 8,657
     - ``e1_eco2.rst``
   * - E2, release 2.1, recording run
     - b590c47
     - E1's layout, sign-off (SIGNOFF PASS)
     - +46.6
     - 0
     - +6.4
     - 0
     - 0
     - 52,240 with 520 spares, 17 of them used (no taps)
     - 8,657
     - ``e1_eco2.rst``
   * - CI3, CI from an empty build folder, with the 2.1 function checks
     - b83a347
     - placed, early sign-off of 1.0 and 2.0, function checks of 1.0, 1.1 and 2.1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci1_empty_build.rst``
   * - CI4, CI from an empty build folder, release 2.1
     - 802d2a7
     - placed, early sign-off of 1.0 and 2.0, function checks of 1.0, 1.1 and 2.1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ci1_empty_build.rst``
   * - R8, releases 1.0 to 2.1 from a clean checkout
     - b83a347
     - four layouts, sign-off of all four with ``--release`` (SIGNOFF PASS); make exit 2 on the 1.0 four-state check's failing case
     - +29.9, +31.0, +46.6 and +46.6
     - 0
     - +9.0, +8.6, +6.4 and +6.4
     - 0
     - 0
     - 50,467, 50,715, 52,240 and 52,240 (no taps)
     - 8,473, 8,509, 8,657 and 8,657
     - ``r8_release.rst``
   * - R9, releases 1.0 to 2.1 from a clean checkout, release 2.1
     - 802d2a7
     - four layouts, sign-off of all four with ``--release`` (SIGNOFF PASS), make exit 0
     - +29.9, +31.0, +46.6 and +46.6
     - 0
     - +9.0, +8.6, +6.4 and +6.4
     - 0
     - 0
     - 50,467, 50,715, 52,240 and 52,240 (no taps)
     - 8,473, 8,509, 8,657 and 8,657
     - ``r8_release.rst``
   * - H0, routed 2.0 layout timed at 909 ps, timing only
     - 6be4b67
     - report on the routed 2.0 database
     - -48.5 (sign-off basis), -65.8 against 350 ps outside clocks
     - not summed
     - 0 (sign-off basis)
     - not run
     - not run
     - 52,240
     - 8,657
     - ``h_fast.rst``
   * - H1 to H5, first 3.0 layouts
     - f161620 to 4b1b72e
     - placement, tree, global route
     - -102.2 at placement to -32.0 at global route
     - not summed
     - not run
     - 0 at global route
     - not run
     - 42,972 synthesized
     - not summed
     - ``h_fast.rst``
   * - H7, 3.0 routed
     - 19bc220
     - sign-off, 30 of 31 (record)
     - +32.2
     - 0
     - +6.5
     - 0
     - 0
     - 42,263 synthesized
     - 8,836
     - ``h_fast.rst``
   * - H11, 3.0 routed with the ECO's electrical and outside-clock repairs
     - ab26b87
     - sign-off with ``--record``, SIGNOFF PASS, every project check passing
     - +47.1
     - 0
     - +7.2
     - 0
     - 0
     - 42,396 synthesized
     - 8,823
     - ``h_fast.rst``
   * - CI5, ``make ci`` from an empty build folder with the 3.0 steps
     - 0356302
     - ten steps through the early sign-off of 1.0, 2.0 and 3.0, all passing, 16.6 minutes
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``ci1_empty_build.rst``
   * - R10, releases 1.0 to 3.0 from a clean checkout, release 3.0
     - 0356302
     - five layouts, sign-off of all five with ``--release`` (SIGNOFF PASS), make exit 0, 96 minutes
     - +29.9, +31.0, +46.6, +46.6 and +47.1
     - 0
     - +9.0, +8.6, +6.4, +6.4 and +7.2
     - 0
     - 0
     - 50,467, 50,715, 52,240, 52,240 and 42,396 synthesized
     - 8,473, 8,509, 8,657, 8,657 and 8,823
     - ``r10_release.rst``
   * - Q1, corrected port check on the routed databases of releases 1.0 to 3.0, timing only
     - f2a1396
     - port paths at SS and FF, outside clock at 350 ps SS and about 200 ps FF; every release passing
     - ports only: +4.1, +4.1, +25.2, +25.2 and +22.6
     - not summed
     - ports only: +8.2, +8.2, +7.5, +7.5 and +14.7
     - not run
     - not run
     - 
     - 
     - ``q1_port_recheck.rst``
   * - Q2, SRAM clock lead window at 909 ps on the routed 3.0 database
     - 3d8c647
     - R10's routed 3.0 database timed at SS and FF, no layout run, window 8 to 49 ps at SS
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``q2_sram_lead.rst``
   * - N-B, release 4.0 bench, coverage and both mutant draws
     - 124da35
     - RTL: 12 of 12 runs, 99.51% lines, 27 of 30 and 19 of 20 in both draws, reset check passing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``n_bench.rst``
   * - N1, 4.0 on 2.0's spare lattice
     - b4f38f1
     - routed, ECO; floorplan check failed (443 cells up to 24.0 um from a spare group)
     - +35.0 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0
     - 42,865 synthesized
     - not kept
     - ``n_lanes8.rst``
   * - N2, 4.0 with the lattice rows moved north
     - 2adb63e
     - routed, ECO, project targets passing; floorplan check failed (34 cells up to 21.3 um)
     - +23.2 (flow)
     - 0
     - +7.4 (flow)
     - 0
     - 0
     - 42,865 synthesized
     - not kept
     - ``n_lanes8.rst``
   * - N3, 4.0 with the lattice moved east
     - 203dc61
     - sign-off, every check passing but the bench's (old vectors), views and record; again at a70b559 with ``--record``, SIGNOFF PASS; every project check passing
     - +33.5
     - 0
     - +7.4
     - 0
     - 0
     - 42,865 synthesized
     - 8,815
     - ``n_lanes8.rst``
   * - CI6, ``make ci`` from an empty build folder in four lanes, with the 4.0 steps
     - 8a7dda2
     - 15 steps through the early sign-off of 1.0, 2.0, 3.0 and 4.0, all passing, 9.4 minutes
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``ci1_empty_build.rst``
   * - R11, releases 1.0 to 4.0 from a clean checkout, release 4.0
     - 8a7dda2
     - six layouts, sign-off of all six with ``--release`` (SIGNOFF PASS), make exit 0, 127 minutes
     - +29.9, +31.0, +46.6, +46.6, +47.1 and +33.5
     - 0
     - +9.0, +8.6, +6.4, +6.4, +7.2 and +7.4
     - 0
     - 0
     - 50,467, 50,715, 52,240, 52,240, 42,396 and 42,865 synthesized
     - 8,473, 8,509, 8,657, 8,657, 8,823 and 8,815
     - ``r11_release.rst``
   * - P2-C, core reset during a store stall
     - 65ec3f2
     - RTL: 12 of 12 runs on 4.0 and 4.1 with the 4.1 vectors, resets failing at the MVC after the reset without the slot valid reset
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``p2_case.rst``
   * - Survivor 10 of 4.1, early clock on ``u_op2_buf0``
     - fe85f8e
     - RTL: stand-in passes 12 of 12 runs, no instruction reads one operand 2 macro back to back, overlap run fails on it once the load's ``jumped2`` is removed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``clock_mutant_case.rst``
   * - LP1, release 4.1 in 4.0's outline
     - c186842
     - sign-off, every check passing but the record; 70.87 mW; every project check passing
     - +43.4
     - 0
     - +8.0
     - 0
     - 0
     - 42,098 synthesized
     - 8,606
     - ``lp_lowpower.rst``
   * - LP2, 4.1 with ``--record``
     - 70a20d5
     - sign-off with the 4.1 vectors, SIGNOFF PASS, 30 checks, 21.5 minutes
     - +43.4
     - 0
     - +8.0
     - 0
     - 0
     - 42,098 synthesized
     - 8,606
     - ``lp_lowpower.rst``
   * - CI8, ``make ci`` from an empty build folder with the 4.1 steps
     - 11bb8c1
     - 18 steps, all passing, 15.9 minutes beside run LP2
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``ci1_empty_build.rst``
   * - R12, releases 1.0 to 4.1 from a clean checkout, release 4.1
     - 37e97de
     - seven layouts, sign-off of all seven with ``--release`` (SIGNOFF PASS), make exit 0, 77 minutes with two lanes
     - +29.9, +31.0, +46.6, +46.6, +47.1, +33.5 and +43.4
     - 0
     - +9.0, +8.6, +6.4, +6.4, +7.2, +7.4 and +8.0
     - 0
     - 0
     - 50,467, 50,715, 52,240, 52,240, 42,396, 42,865 and 42,098 synthesized
     - 8,473, 8,509, 8,657, 8,657, 8,823, 8,815 and 8,606
     - ``r12_release.rst``
   * - IS1, statuses without a run, resets and register events
     - 48220ad
     - RTL of releases 1.0 to 4.1 in a harness of its own: 24 cycles from the command transfer to ``sts_valid`` in 1.0 to 2.1 and 25 in 3.0 to 4.1, every reset and register rule met
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``immediate_status.rst``
   * - IS2, IS1's probe with release 4.2 added
     - afde603
     - RTL of releases 1.0 to 4.2: 4.2 gives every count of 4.1, 25 cycles to ``sts_valid`` among them
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``immediate_status.rst``
   * - B42, 4.2 bench on the 4.1 and 4.2 RTL
     - 52c573b
     - bench: ``directed``, ``reorder`` and ``registers`` fail on 4.1 (first store 50 cycles, lost and repeated register accesses), all 12 runs pass on 4.2 with the first store at 10
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mend.rst``
   * - RM1, register-port model
     - c54b6be
     - Rumur: 4.1's crossing fails at once; 4.2 meets every rule but a register-port reset overlapping the core reset (3.7 million states, 10 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``mend.rst``
   * - M1, release 4.2 in 4.1's outline
     - 48220ad
     - sign-off, every check passing but ``rebuilt`` and ``record`` (no views yet); M2 on the same layout with the bench patch and views: SIGNOFF PASS with ``--record``
     - +18.2
     - 0
     - +2.8
     - 0
     - 0
     - 42,173 synthesized
     - 8,664
     - ``mend.rst``
   * - M3, 4.2 without the dead window flag
     - afde603
     - SIGNOFF PASS with ``--record``, 30 checks; 71.02 mW; every project check passing
     - +47.6
     - 0
     - +8.2
     - 0
     - 0
     - 42,407 synthesized
     - 8,623
     - ``mend.rst``
   * - CI9, ``make ci`` from an empty build folder with the 4.2 steps
     - 916c7b1
     - 21 steps, all passing, 15.4 minutes on an idle machine
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``ci1_empty_build.rst``
   * - R13, releases 1.0 to 4.2 from a clean checkout, release 4.2
     - f6043dd
     - SIGNOFF PASS with ``--release`` for all eight configurations, every project check passing, 111 minutes; every routed DEF at its released checksum and 4.2 at run M3's
     - +47.6 (4.2)
     - 0
     - +8.2 (4.2)
     - 0
     - 0
     - 42,407 synthesized (4.2)
     - 8,623 (4.2)
     - ``r13_release.rst``
