Release run R12: releases 1.0 to 4.1
====================================

Run R12 cloned commit 37e97de into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--release`` with 8 threads: releases 1.0,
1.1, 2.0 and 2.1 on cores 0 to 7, and 3.0, 4.0 and 4.1 beside them on cores 8
to 14, after the source copies and the 2.0 layout. It took 77 minutes
(76:57 wall clock) and make exited with 0.

The routed DEFs of releases 1.0 to 4.0 had their released checksums, and
release 4.1 that of run LP1:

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

The sign-off command gave these verdicts with ``--release``:

.. code-block:: text

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_fast: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_lanes8: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS apiary_mce_lowpower: 31 passed; not applicable: antenna, levels, faults

Every project check passed on all seven releases, each with its failing case.
The SIGNOFF FAIL lines in the log are those failing cases, run on purpose:
the store-stall reset case on the copy without the reset term (``apiary_mce_lowpower_p2``,
bench failed) and the clock mutant test's copy with the inverted gate
(bench failed), as they must. The other FAIL lines are the port check's and
the view read-back's failing cases.

Not checked: the figures of 4.1 were not compared line by line with run LP2
beyond the routed DEF, which is the same byte for byte; the run did not
record its peak memory.
