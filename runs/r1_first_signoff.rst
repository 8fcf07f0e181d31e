R1: first routed design and sign-off
====================================

The layout of commit 98c9887 (clock tree, routing, extraction and GDS) was
built with ``make flow-final`` and signed off with the configuration of commit
a5536a7: ``signoff run signoff/apiary_mce.toml -D flow=build/flow_r1 -j 8`` on a
copy of the final DEF, GDS and synthesized netlist. The run took 35 minutes on
cores 0 to 7. The flow from synthesis to GDS takes about 8 minutes, most of it
in the clock tree (252 s) and routing (120 s).

Verdict: SIGNOFF FAIL, 26 checks passed, ``ir``, ``drc`` and ``record``
failed. Setup, hold, clocks, electrical, equivalence with the RTL, crossings,
gate simulation, LVS, routing and power passed.

::

   PASS  slack        42 of 42 items passed, 819 s
   PASS  clocks       16 of 16 items passed, 2088 s
   PASS  crossings    7 of 7 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 505 s
   PASS  lvs          7 of 7 items passed, 589 s
   PASS  routing      6 of 6 items passed, 1356 s
   PASS  power        4 of 4 items passed, 1022 s
   FAIL  ir           0 of 2 items passed, 1322 s
           fail drop/VDD: 98.112 % (at most 3), 687 mV at u_st_buf0.u_macro (16.625, 96.912)
           fail drop/VSS: 13.627 % (at most 3), 95.4 mV at clkbuf_leaf_203_clk (98.334, 76.68)
   FAIL  drc          3 of 5 items passed, 1788 s
           fail rule/M7.W.2: 19 of 'Max. horizontal width of M7 : 640nm' at (85.00, 131.60) ...
           fail rule/V6.S.1-2-3: 180 of 'Min. spacing between V6 : 45nm' at (85.16, 131.71) ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for apiary_mce
   figures: ... cell_area_um2=8675 power_mw=127.17 setup_slack_ns=0.034386 hold_slack_ns=0.004156

Clock tree
----------

The tree is built on LVT buffers with M5 wire values, after the clock gates that
drive more than 32 registers are split by location into 188 more copies (232
gates in all). At
first the store-port gate sat high in the tree and ``st_ready`` missed its
enable by 190 ps. With copies next to their groups the miss closed. The SRAM
clock pins are taken off the tree and each gets a buffer on a tree net above
its input registers, chosen at both corners. One root delay cell brings the
port registers up. The own reports read the extracted design without derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - clk insertion, latest sink (ps)
     - 308.1
     - 183.5
     - 350
   * - clk skew over flops and SRAM pins (ps)
     - 106.9
     - 77.5
     - 80
   * - reg_clk insertion, skew (ps)
     - 62.4, 2.5
     - 36.8, 2.1
     - 350, 80
   * - SRAM lead over input registers (ps)
     - 16.8 to 75.0
     - 14.0 to 58.9
     - 20 to 40, never late
   * - Port paths against 350 ps outside clocks, setup and hold (ps)
     - -16.7, +26.1
     - +30.2, +10.9
     - 0

The skew comes from two places. The gated groups behind the clock-gate copies
(``u_stbuf.st_data``, ``u_align.pat_hi``, ``u_xlate.window``) arrive about 25 ps
after the rest, and the clocks of ``u_table[0]`` and ``u_table[1]``, hung on the
root net of the tree, lead by 72 and 75 ps where the placement estimate gave 27
and 46 ps. The estimate with M5 wire values also put the latest sink at 345 ps
and the port registers at 302 ps, against 308 and 275 ps extracted, so the
root delay was sized 27 ps short and ``fr_ready`` and ``st_ready`` miss against
the neighbours' 350 ps clocks by 16.7 and 4.4 ps. The next tree will size the
root delay on the extracted design and weigh the SRAM taps by their wire.

Grid
----

The drop is the grid's. With 127 mW (cells from the workload run, macros at
6 and 2 mW) fed from 18 bumps a rail, the average VDD drop is 98 mV, 14%, and
the store-row macros sit behind few vias and drop 687 mV. The grid has M5 and
M6 straps of 0.12 and 0.29 um every 21.6 um and reaches M9 from M6 through via
stacks, whose M7 pads are 1.6 um wide and whose V6 cuts stand too close, which
is what the DRC deck finds. The grid needs M7 straps of its own (0.544 um) with
-cut_pitch on the M6 to M7 and M7 to M8 connections, and denser lower straps.

Other figures
-------------

Global route finished without overflow (GRT-9010 named 8 edges over the
adjusted capacity, all with free tracks), and detailed routing ended with 0
violations on M2 to M7. The flow's own extraction gave +17.9 ps setup and
+4.3 ps hold, so the ECO stage changed nothing. The design has 52,628 cells
(8,675 um2), 2,461 hold buffers of 151.9 um2 (1.75% of cell area), 1,716 SLVT
cells (3.3%) and 53.1% utilization with macros and taps. The timing of paths
through the fakeram macros rests on their typical-only views and is an
estimate, and so is the macro power. The macros have no layout in the kit and
were checked as black boxes with their LEF pins.

Not checked in this run: the record (no baseline exists yet), and the DRC deck
on the die's other 360 windows (it ran on 90 of 450).
