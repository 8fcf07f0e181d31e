F1 to F3: the compact floorplan
===============================

The derivative's first floorplan keeps the data flow of release 1.0 in a die
of 129.924 by 259.740 um: the macro columns flush with the side edges, the
operand 2 row level with the clock pin, and the twelve table macros in six
facing pairs under the store row, each pair sharing one pin channel. Spare
groups go on a 21.654 by 28 um lattice after global placement. All three runs
went through the whole flow to GDS in about 2.5 minutes on 8 threads, and
differ only in the gap between the backs of neighbouring table pairs.

Floorplan study
---------------

``scripts/floorplan_study.py`` gives each unit's cell area by region of a
placed layout. The registers keep their RTL names, and every other gate takes
the unit of most of its neighbours on nets of up to 16 pins. On 1.0's placed
design (``build/flow/3_3_place.def``) and the derivative's (run F3), in um2:

======================  =====  ========  ========  ========  =====  ========  ========  ========
Unit                    1.0 N  1.0 op1   1.0 op2   1.0 st    2.0 N  2.0 op1   2.0 op2   2.0 st
======================  =====  ========  ========  ========  =====  ========  ========  ========
``u_align``             83     164       1,087     739       151    422       1,015     466
``u_merge``             26     5         45        177       33     0         73        175
``u_cmp``               0      1         49        24        0      1         65        30
``u_op2``               69     233       560       57        117    330       419       47
``u_op1``               122    762       11        0         170    740       9         1
``u_seq``               189    631       191       31        906    59        57        34
``u_stbuf``             844    67        16        211       919    7         14        215
``u_xlate``             47     9         2         530       56     10        5         521
``u_pcu``, ``u_fetch``  383    36        0         0         423    0         0         0
All cells               1,769  1,956     2,015     1,906     2,781  1,615     1,711     1,630
======================  =====  ========  ========  ========  =====  ========  ========  ========

N is the strip north of the operand 1 row, and op1, op2 and st the channel
between the macro columns at each row. The spares are left out. The channel
holds 4,956 um2 of cells in the derivative against 5,877 um2 in release 1.0,
and the sequencer is what leaves it: 822 um2 of it sat at the operand 1 and 2
rows in release 1.0 and 116 um2 does now, the rest having moved to the north
strip beside the page-crossing and fetch units. The channel's densities
between halos are 0.56, 0.60 and 0.57 at the operand 1, operand 2 and store
rows (0.54, 0.56 and 0.53 in release 1.0), all under the placement density of
0.62. The aligner, merge and compare logic at the operand 2 row is 1,153 um2
(1,181 um2 in release 1.0).

At placement, with ideal clocks, the forward loop had +95.3 ps
(``3_3_place_forward_loop.txt``) against +142.5 ps in release 1.0, and the
worst setup slack was +13.0 ps (+13.9 ps). Global routing of F3 found 42
gcell edges over their adjusted capacity by 42 tracks, all with free tracks
left, against 37 in release 1.0. By region (``--congestion``):

=================  ==============  ==============
Region             1.0             2.0 (F3)
=================  ==============  ==============
Operand 1 row      1 (0 over)      5 (5 over)
Operand 2 row      10 (7 over)     19 (15 over)
Store row          19 (13 over)    3 (1 over)
Table row          4 (4 over)      4 (3 over)
Over the macros    0               6 (6 over)
=================  ==============  ==============

The operand 2 row carries more of the congestion than before, which the
narrower channel explains, but it routed without violations.

Table pairs
-----------

The first floorplan put each odd-lane macro on the site grid as near to the
next pair as it would go, which left 0.010 um between the backs of the pairs.
The router reported 20 spacing violations, one for each of M1 to M4 between
each of the five back-to-back pairs::

   violation type: Metal Spacing
   	srcs: inst:u_table\[1\].u_ram.u_macro inst:u_table\[2\].u_ram.u_macro
   	bbox = (21.6440, 14.1600) - (21.6540, 56.1600) on Layer M4

F2 moved the odd macros one site west (0.064 um). M1 to M3 cleared, M4 did
not: its spacing table asks 0.072 um next to metal over 0.025 um wide, and the
macros' M4 obstructions cover them whole. F3 keeps two sites (0.118 um), and
routed with no violation. Each shared pin channel is then 4.816 um, 2.656 um
between halos, for the pins of two macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Back gap (um)
     - Router violations
     - Setup at global route after repair (ps)
     - Final setup / hold (ps)
   * - F1
     - 3c3047c
     - 0.010
     - 20 (M1 to M4)
     - +14.8
     - +24.7 / +8.7
   * - F2
     - 3c3047c with ``table_back_gap`` 0.054, not committed
     - 0.064
     - 5 (M4)
     - +4.2
     - +11.3 / +7.8
   * - F3
     - 13ef27f
     - 0.118
     - 0
     - +23.7
     - +42.2 / +6.6

The final figures are the flow's own, on extracted wires at both corners, and
the setup figure moves by about 20 ps between runs that differ only in the
table row. Placement of F2 missed by 20.2 ps before the tree, where F1 and F3
met, so the gap alone does not explain it. The spare groups were the same in
all three: 52 groups, 520 cells, the farthest cell 17.6 um from a group.
