Layout of release 4.0 (runs N1 to N3)
=====================================

Release 4.0 runs the stage scripts of release 3.0 with
``flow/lanes8_settings.tcl`` on top, in the outline of 126.198 by 252.180 um
that the specification derives (section Release 4.0). The macros stand in
2.0's arrangement: two columns of three 64x256 macros flush with the side
edges, and the eight table replicas in four facing pairs under the store row,
from the west edge. All runs used 8 threads. A first placement and route at
7eef281, before the lead window of run Q2 was in the settings, ran while run
Q1 was still timing the released layouts, so 4.0's layout started before the
corrected port check had its figures. That run decided nothing and is not
kept. Every port figure of 4.0 below comes from the corrected check, from
c662efd on.

N1: 2.0's spare lattice
-----------------------

Run N1 (commit b4f38f1, with the 909 ps lead window) placed with +35.6 ps of
setup against +30.2 ps for 3.0 at the same stage, routed without a violation
after eight router passes, and ended the ECO stage at +35.0 ps of setup and
+7.1 ps of hold. Two of the project's reports stopped:

::

   Error: named_paths.tcl, 25 named paths: found 14 SRAM macros, expected 18
   FAIL spares: 443 cells lie farther than 20 um from every spare group, up to 23.98 um: _44225_, ...

The first is a fixed count in three report scripts, which now take the macro
count from the settings (``sram_macros``, 18 unless a release sets it). The
second is the lattice. 2.0's rows start at y = 3.87 um and repeat every 28 um,
so in a die 7.56 um shorter the last row is 24.3 um from the north edge. The
four table pairs take only 86.6 um of the width, so the corner under the east
store buffer (x from 86.6 um, y up to 54 um) fills with store-port logic, and
the lattice points above it fall on the macro. The far cells lay in those two
places, 306 of them by our own count from the placed DEF:

::

   north edge, y 240 to 250 um, x 30 to 90 um             88 cells
   corner under the east store buffer, x 90 to 126 um    189 cells
   east edge of the channel, x 80 to 100 um, y 70 to 160  25 cells
   above the west table pair, x 0 to 20 um, y 50 to 60     4 cells

The rows were moved up by 10.17 um (origin y = 14.04 um), which puts one row
14.1 um from each edge and one at y = 42 um in the corner.

N2: the lattice moved north
---------------------------

Run N2 (2adb63e) passed every target of the project's check, but the
floorplan check still found 34 cells up to 21.29 um from a group, all along
the east edge of the channel (x 88 to 92 um, y 80 to 165 um). The channel is
3.7 um narrower than 2.0's, and the nearest column of groups is at x =
75.78 um, 16.1 um away, while the column at 97.44 um falls on the east
macros. Moving the lattice 2.68 um east (origin x = 13.5 um) brings the
column to 78.46 um. The columns at 13.5 + 21.654 k um still reach every table
pin channel, since a group there is legalized into the channel, 1.4 um from
its point at most.

N3: the layout of release 4.0
-----------------------------

Run N3 (203dc61) passes the floorplan check with 39 groups of 10 cells and
every cell within 19.29 um of a group, the worst group 3.02 um from its
point, and every target of the project's check:

::

   PASS sram lead slow: 14 macros lead by 22.0 to 48.1 ps (window 8 to 49 ps)
   PASS ports slow: against clk_outside at 350.0 ps (...), setup 19.8 ps at rt_* in (clk_outside>clk), hold 47.6 ps at rt_* in (clk>clk)
   PASS ports fast: against clk_outside at 198.4 ps (350 ps x 177.1 / 312.5 ps, ...), setup 163.6 ps at st_* in (clk_outside>clk), hold 13.7 ps at rt_* in (clk>clk)
   targets: 0 failed

Global routing reports 279 gcell edges over the router's adjusted capacity,
all with free tracks, against 77 in 3.0. The same logic has less room
around it. Of the 236 edges that the congestion report lists, 186 lie in the
corner under the east store buffer and at the east end of the table row
(x 80 to 126 um, y 20 to 60 um), where the store-port logic gathers, and
about 20 along the inner edge of the east column, where the anchored return
registers stand. Detailed routing still ended clean after eight passes (6,709
violations after the first), so the map was not acted on.

The sign-off command gave every check except those of the bench (run with
the twelve-lane vectors, since the vector patch had not reached the source
copy yet), the view comparison (the views were not committed yet) and the
record. With the vector patch applied and the views committed (a70b559), it
ran again on the same layout with ``--record`` and gave SIGNOFF PASS, 30
checks, the bench passing on the RTL and on the synthesized and final
netlists, and the figures in ``runs/signoff.csv``. ``make lanes8-checks`` passed
on the same layout: the targets above, the floorplan and scan checks, the
view read-back (largest difference 0.7 ps), the four-state reset check on the
RTL and the final netlist, and every failing case, the port check's with the
outside clock held at 350 ps failing by 128.4 ps on output hold.

.. list-table:: Runs N1 to N3 (sign-off figures for N3)
   :header-rows: 1

   * - Figure
     - N1
     - N2
     - N3
   * - Setup after the ECO, flow timing (ps)
     - +35.0
     - +23.2
     - +23.3
   * - Setup and hold, sign-off (ps)
     - not run
     - not run
     - +33.5, +7.4
   * - Port paths, SS setup and FF hold (ps)
     - not run
     - +25.3, +12.0
     - +19.8, +13.7
   * - Insertion and skew at SS (ps)
     - not run
     - 337.7, 65.9
     - 325.2, 69.9
   * - SRAM leads at SS (ps)
     - not run
     - 20.7 to 36.5
     - 22.0 to 48.1
   * - Farthest cell from a spare group (um)
     - 23.98
     - 21.29
     - 19.29

The paths into and out of the 14 macros of N3 allow a lead of 7.7 to 52.9 ps
at SS (``make lanes8-sram-lead``), so the window of 8 to 49 ps derived on
3.0's layout holds on 4.0's. Other figures of N3: 113.9 mW on the workload,
static drop 1.93% on VDD and 1.82% on VSS at the same 15 and 18 feed points,
66.3% utilization routed, 2.17% hold buffers and 3.6% SLVT. The forwarding
loop has +102.8 ps of setup at SS (+93.2 ps in 3.0).

Not done: the congestion map was read as a list of edges, not drawn, and no
run tried the table pairs spread across the width, which would move the
store-port logic out of the free corner.
