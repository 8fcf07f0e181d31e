C1: setting the lane count
==========================

The lane count is set from the first synthesis. At eight lanes (commit
5f50054) synthesis gave 41,445 cells; a copy of the same RTL at twelve lanes
gave 41,771, so each lane costs about 80 cells besides its table macro. No
count from 8 to 12 reaches the 48,000-cell estimate, and twelve comes nearest,
so ``LANES`` is 12 (``10364f8``). Every lane adds one byte per cycle of
translate rate: the workload then measured 11.68 bytes per cycle, 0.97 a lane,
against the goals of 7.5 and 0.94. Twelve lanes bring the macro count to 18
and add 1,404 um2 of macro area, which the outline takes up at 48%.

::

   8 lanes:  FLOW-040 41445 cells, 12473 of them registers, area 18551.2
   12 lanes: FLOW-040 41771 cells, 12514 of them registers, area 19971.2;
             the clock of 1000 ps is missed by 25 ps, by an estimate of the layout

The synthesis estimate's worst path at twelve lanes runs from the reset
synchronizer to ``st_valid``, inside the 500 ps output budget, and placement
(P2) met it.
