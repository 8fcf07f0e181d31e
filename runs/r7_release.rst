R7: releases 1.0, 1.1 and 2.0 from a clean checkout, final scripts
==================================================================

Run R7 repeats run R6 on commit 8fd7681, after the derivative's floorplan
script was folded into the shared one (the table arrangement is now a
setting) and a comment of the targets check was reworded. Commit 8fd7681 was
cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt and judged all three releases on cores 0 to
7 in 66 minutes, while a CI run (CI2) used the other cores for 9 of them.
Make exited with 0::

   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults
   build/flow/6_final.def: OK
   build/eco1/flow/6_final.def: FAILED
   other DEF rejected
   SIGNOFF PASS apiary_mce_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  frozen       2 of 2 items passed, 284 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS apiary_mce_compact: 31 passed; not applicable: antenna, levels, faults
   floorplan check: PASS (0 failures)
   faulty compact floorplan rejected
   faulty compact targets rejected
   faulty spares rejected
   make exit 0

Every project check passed on all three releases, each with its failing case,
with the same lines as in R6 (``r6_release.rst``). The routed DEFs are those
of R6 byte for byte (``7deeb0a0...4ab31a``, ``20b8329d...4b01d9`` and
``7f68a353...fe54919``), and so are the views and the spare report of 2.0, so
every figure of R6 stands for R7. Only the GDS files differ, because their
headers hold the date they were written.

Not run in R7: the Murphi models, the second mutant draws of releases 1.0
and 1.1, and any metal-only ECO with the spares.
