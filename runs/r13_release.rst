Release run R13: releases 1.0 to 4.2
====================================

Run R13 cloned commit f6043dd into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` with 8 threads: releases 1.0,
1.1, 2.0 and 2.1 on cores 0 to 7, and 3.0, 4.0, 4.1 and 4.2 beside them on
cores 8 to 14, after the source copies and the 2.0 layout. It took 111
minutes (6,635 s) and make exited with 0. The lane beside set the length: the
main lane had finished about 40 minutes earlier.

The routed DEFs of releases 1.0 to 4.1 had their released checksums, and
release 4.2 that of run M3:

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
   * - 4.1
     - ``e2fef381f004be405fae080b93e1069bd72cfc512bc16f7e053616e6c349f8a3``
   * - 4.2
     - ``cb42530f62203d6566f1d55f2fe638a6995e6f56180bd4a1836662d6cb81b7be``

The sign-off command gave these verdicts with ``--release``:

.. code-block:: text

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_lanes8: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_lowpower: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_mend: 31 passed; not applicable: antenna, levels, faults

Every project check passed on all eight releases, each with its failing case.
The SIGNOFF FAIL lines in the log are those failing cases, run on purpose:
the store-stall reset case and the clock mutant test on the 4.1 and 4.2
copies, whose benches fail as they must. From an empty build folder the 4.2
checks built their clock, port and view reports afresh, and they gave run
M3's figures (338.2 / 192.4 ps insertion, 16.5 to 29.6 ps leads at SS, +23.1
ps port setup at SS and +20.7 ps hold at FF, 71.02 mW, setup +47.6 ps and
hold +8.2 ps).

Not checked: the figures of the other releases were not compared line by
line with their earlier runs beyond the routed DEFs, which are the same byte
for byte; the run did not record its peak memory.
