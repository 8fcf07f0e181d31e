Release 4.1 layout and sign-off (runs LP1 and LP2)
==================================================

Release 4.1 is release 4.0 with clock gates for power (specification,
section Release 4.1). Runs LP1 and LP2 built and signed off its first layout.
Nothing in the layout needed a second attempt, so 4.1's routed database is
that of LP1.

Run LP1, commit c186842 with the tap script of f457dc7
------------------------------------------------------

``make lowpower-flow`` on 8 threads ran from synthesis to GDS in 4.0's
outline, floorplan, grid and spare lattice. The first synthesis gave 42,112
cells (sign-off counts 42,098). The tap script took the 14 macro gates off the
tree and hung them on ungated tree nets:

::

   cts: 14 SRAM clock gates taken off the tree
   cts: 260 clock gate copies
   u_op2_buf1.u_macro   225.9  199.4  26.5  14.3  clknet_leaf_0_clk ICGx5_ASAP7_75t_R
   u_table[5].u_ram.u_macro  240.3  218.6  21.7  14.7  clknet_2_2__f_clk ICGx5_ASAP7_75t_R

At global route 153 gcell edges exceed the router's adjusted capacity by 155
tracks, all with free tracks, against 279 in 4.0. The congestion report lists
137 edges (4.0: 236), and the corner under the east store buffer (x 80 to
126 um, y 20 to 60 um) holds 87 of
them (4.0: 186). The gates did not add to the corner (we did not trace why
it fell), so the table pairs stayed in 2.0's arrangement and the spread arrangement was not tried. Detailed routing
ended clean. The routed ECO left the macro gates' strengths as chosen and
ended at setup +32.9 ps and hold +7.8 ps on the flow's own timing.

The first sign-off run (with the 4.0 vectors, since the 4.1 vector patch
had not reached the copy yet, and without a record row) passed 30 checks and
failed only ``record``. Its power run gave 70.87 mW. ``make lowpower-checks``
then passed every target:

::

   PASS hold buffers: 3028 cells, 188.3 um2 of 8567.0 um2 (2.20%, limit 10%)
   PASS insertion clk slow: 330.4 ps at the latest of 12846 sinks (limit 350 ps)
   PASS skew clk slow: 62.9 ps over 12846 sinks (limit 80 ps)
   PASS sram lead slow: 14 macros lead by 21.3 to 36.0 ps (window 8 to 49 ps)
   PASS sram lead fast: 14 macros lead by 11.1 to 28.2 ps (never after)
   PASS ports fast: against clk_outside at 197.9 ps (...), setup 169.8 ps at fr_* in (clk_outside>clk), hold 21.7 ps at rt_* in (clk>clk)
   GATE SHARE PASS
   targets: 0 failed

The lead paths on the routed layout allow 11.6 to 45.5 ps, inside the 8 to
49 ps window of the settings, and the macro gate stages take 63 to 82 ps at
SS with their wires.

Run LP2, commit 70a20d5
-----------------------

With the vector patch applied and the views committed, sign-off ran again on
LP1's layout with ``--record`` and gave SIGNOFF PASS, 30 checks, in 21.5
minutes on 8 threads while CI ran beside it.

=============================  ===========  ===========
Figure                         4.0 (R11)    4.1 (LP2)
=============================  ===========  ===========
``power_mw``                   113.87       70.87
``macro_power_mw``             95.25        55.78
``sequential_power_mw``        10.75        8.44
``clock_power_mw``             5.54         4.35
``combinational_power_mw``     2.33         2.30
``leakage_power_mw``           1.85         1.83
Setup, hold (ps)               +33.5, +7.4  +43.4, +8.0
Static drop VDD, VSS           1.93, 1.82%  1.52, 1.55%
Cells (sign-off)               42,865       42,098
=============================  ===========  ===========

``runs/power_lanes8.txt`` and ``runs/power_lowpower.txt`` split both runs by
group and macro. Every macro's clock now toggles in exactly its chip-enable
cycles on the workload (0.73% to 12.11%, 0 for ``u_st_buf1``), and 5,318
flops are clocked on every cycle instead of 7,214.

Function checks
---------------

On the 4.1 RTL with the 4.1 vectors, sign-off's mutants (``--only
lock,design,bench,coverage,mutants``) gave 26 of 30 and 19 of 20 with seed 1
(survivors 1, 10, 24, 25 and 95) and 27 of 30 and 19 of 20 with seed 2
(survivors 0, 9, 27 and 102). Coverage is 99.51% of lines and 99.25% of
branches. Only survivor 10 lies on a 4.1 line: it inverts the clock of
``u_op2_buf0``'s macro gate, and no instruction shows it at the ports
(run records, Survivor 10 of 4.1). Survivor 9 of seed 2 inverts the clock
of a 4.0 register gate in the store buffer and was not studied.

The four-state reset check passes on the 4.1 RTL and final netlist, and the
copy without the status reset fails. The vector check, the store-stall reset
case, the clock mutant test and the gate-share check with its failing case
pass (runs P2-C and the gate-share record).

Not checked
-----------

- The expected figure of the specification was written after LP1 had been
  laid out, from 4.0's run only.
- The spread table arrangement was not laid out, since the gates lowered the
  congestion.
- The first sign-off run used the 4.0 vectors; only LP2 and later runs carry
  the store-stall reset case.
