R3: recording run on the R2 layout
==================================

Run R3 is the whole sign-off on the layout of R2 (commit 811c98b, RTL
d8f3faa), after the rows of R1 under which nothing failed were removed from
``signoff/pending`` and the ``record`` row with them:
``signoff run signoff/apiary_mce.toml --record -j 8 --out build/signoff/r3``
on cores 0 to 7, 31 minutes. It wrote the 20 main figures to
``runs/signoff.csv``, which later runs are held to within 2%.

Verdict: SIGNOFF PASS, 28 checks passed, 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record)::

   PASS  slack        42 of 42 items passed, 611 s
   PASS  gatesim      22 of 22 items passed, 1026 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1582 s
   PASS  clocks       16 of 16 items passed, 1852 s
   N/A   antenna      the kit has no antenna rules
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS apiary_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own target check still fails on the SRAM clock lead window
(two of 18 macros, run R2), so the design is not signed off: that needs
SIGNOFF PASS and every own check passing in one ``make signoff`` from a clean
checkout. Not checked by this run: the DRC deck covered 90 of the die's 450
windows, and the timing and power of the fakeram macros rest on their
typical-only views (estimates).
