Apiary-MCE integration notes
============================

Each of the chip's eight cores carries one Apiary-MCE, placed between the
core's load-store unit on the west and its L1 data cache on the east, with the
TLB to the north and the register and scan network to the south. It is a hard
block of one flat level, ``apiary_mce``, in ASAP7 at 1.0 GHz with
``LANES`` = 12, and its 18 SRAM macros are inside it. These notes give what the
chip team needs to place, connect and time it. Ports, fields and registers are
in the interface specification, and the reasons behind the sizes and budgets
are in the specification.

Figures measured on a layout name the run that made them (the run records are
in ``runs/``). Each such figure stands once, in a table, so a later run only
changes the tables. Rules and budgets come from the constraints and the layout
settings and do not change from run to run.

Outline and layers
------------------

The outline was frozen with the RTL. The core margin is 0, so the core is the
whole die, and the macros stand against its edges (section Boundary
clearance).

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 145.368 x 290.520 um, 42,232.3 um2
   * - Rows and sites
     - 1,076 rows of 0.270 um, 2,692 sites of 0.054 um
   * - Signal routing
     - M2 to M7. M1 carries only the cells' pins and rails.
   * - Signal pins
     - M6 on the west and east edges, M7 on the north and south edges
   * - Supply grid
     - Straps of both nets every 5.4 um on M5 to M9, supply pins on M8 and M9
   * - Macro obstructions
     - M1 to M4, so the M6 side pins and the M5 to M7 routes cross the macro
       columns
   * - Abstract obstructions
     - M1 to M9, one rectangle over the whole outline on each layer

Pins
----

The pin order file of the layout flow gives each interface a stretch of one
edge, as fractions of its length from the south end of a side edge or from the
west end of the top and bottom edges. The pins of a stretch are spread evenly
over it in the listed order, each bus from bit 0 upwards, on every other free
routing track at least. Tracks within 0.2 um of the supply straps on the pin
layer are left free. Every pin is a 0.032 x 0.070 um rectangle that
touches the edge.

.. list-table:: Pins (stretches and order from the pin order file, centres from runs R2 and R4)
   :header-rows: 1

   * - Edge
     - Layer
     - Stretch
     - Ports, in order
     - Pins
     - First and last centre (um)
   * - West
     - M6
     - 0.300 to 0.488
     - ``sts_valid``, ``sts_ready``, ``sts_data``
     - 202
     - y 87.184 to 141.712
   * - West
     - M6
     - 0.494 to 0.506
     - ``clk``, ``rst_n``
     - 2
     - y 143.568 and 146.960
   * - West
     - M6
     - 0.512 to 0.700
     - ``cmd_valid``, ``cmd_ready``, ``cmd_irq``, ``cmd_data``
     - 227
     - y 148.752 to 203.344
   * - East
     - M6
     - 0.150 to 0.470
     - ``st_valid``, ``st_ready``, ``st_mask``, ``st_addr``, ``st_data``
     - 337
     - y 43.600 to 136.528
   * - East
     - M6
     - 0.490 to 0.770
     - ``rt_valid``, ``rt_tag``, ``rt_data``
     - 265
     - y 143.184 to 223.056
   * - East
     - M6
     - 0.790 to 0.900
     - ``fr_valid``, ``fr_ready``, ``fr_tag``, ``fr_addr``
     - 57
     - y 229.584 to 260.816
   * - North
     - M7
     - 0.250 to 0.750
     - ``tlb_req_valid``, ``tlb_req_ready``, ``tlb_req_store``,
       ``tlb_req_vpn``, ``tlb_rsp_valid``, ``tlb_rsp_fault``, ``tlb_rsp_ppn``
     - 99
     - x 36.368 to 109.008
   * - South
     - M7
     - 0.080 to 0.420
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - x 11.664 to 60.880
   * - South
     - M7
     - 0.500 to 0.920
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_ack``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - 79
     - x 73.360 to 133.712

That is 431 pins on the west edge, 659 on the east, 99 on the north and 112 on
the south, 1,301 in all. The pin list handed over with the views gives the
layer and centre of every pin, and the LEF abstract has the same shapes.

Boundary clearance
------------------

The three 64x256 macros of each column stand flush with the west and east
edges, and the last table macro stands flush with the east edge. Their
obstructions fill M1 to M4 right up to the edges that the load-store unit and
the L1 abut. The cell rails and the M6 and M8 straps also run to both side
edges. On the north and south edges a few supply shapes reach slightly past
the outline, and the abstract's obstructions include them.

.. list-table:: Shapes at the edges (runs R2 and R4)
   :header-rows: 1

   * - Edge
     - Shapes
     - Layers
     - Where
   * - West
     - Obstructions of ``u_st_buf0``, ``u_op2_buf0``, ``u_op1_buf0``
     - M1 to M4
     - y 73.440 to 120.240, 120.960 to 167.760, 168.480 to 215.280
   * - East
     - Obstructions of ``u_st_buf1``, ``u_op2_buf1``, ``u_op1_buf1``
     - M1 to M4
     - the same heights as on the west
   * - East
     - Obstruction of ``u_table[11]``
     - M1 to M4
     - y 29.280 to 71.280
   * - West and east
     - Cell rails, in the rows beside the macros
     - M1, M2
     - at the edge
   * - West and east
     - Supply straps
     - M6, M8
     - at the edge
   * - North and south
     - Cell rails and M9 straps
     - M1, M2, M9
     - 0.009 um past the outline
   * - North and south
     - Fill shapes of the supply nets
     - M3
     - 0.017 um past the outline
   * - North and south
     - M5 straps
     - M5
     - 0.023 um past the outline
   * - All
     - Abstract obstructions
     - M1 to M9
     - x 0 to 145.368, y -0.023 to 290.543

The parent keeps its own M1 to M4 shapes at least 0.072 um from the block's
west and east edges. That is the M4 spacing for shapes wider than 0.025 um in
the kit's technology LEF, and a macro obstruction is such a shape. M1 to M3
need less (0.018 um, and 0.020 um at the convex corners of M2 and M3), so the
one figure covers all four layers. The LEF abstract carries the obstructions to
the edge, so a router that reads it keeps this spacing by itself. A hard block
that abuts on the west or east with metal of its own at its edge must leave
the same gap. On the north and south the spacing counts from the abstract's
obstructions, not from the outline.

We keep the macros where they are, inside the frozen outline. Moving them in by
their 1.08 um halo would shift both columns into the channels beside them and
mean placing the design again, for a rule that the parent keeps anyway.

Power
-----

The supply pins are the M8 and M9 straps of the block's grid. M8 runs across
the whole width and M9 over the whole height, each 1.6 um wide, with a strap
of each net every 5.4 um. The chip's supply must land on the M9 straps from
above. The abstract also lists the ends of the rails and of the M6 straps at
the side edges as supply shapes, but the drop analysis assumed no supply
there.

.. list-table:: Supply pins (abstract of runs R2 and R4)
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch per net (um)
     - First VDD, VSS centre (um)
     - VDD, VSS straps
   * - M8
     - east to west, full width
     - 5.4
     - y 4.7, 2.0
     - 53, 54
   * - M9
     - south to north, full height
     - 5.4
     - x 4.7, 2.0
     - 26, 27

The static-drop analysis took each rail as fed from a bump every 50 um in both
directions, the two rails half a pitch apart, and each bump at one point of
the M9 strap of its net nearest to it. Sign-off reads these points from the
power section of its configuration, and ``scripts/bump_sources.py`` writes
them from the routed DEF. The supply at each point is taken as ideal.

.. list-table:: Feed points of the drop analysis (straps of runs R2 and R4)
   :header-rows: 1

   * - Rail
     - Bump grid
     - Strap x (um)
     - y (um)
     - Points
   * - VDD
     - every 50 um from (25, 25)
     - 26.3, 74.9, 123.5
     - 25 to 275
     - 18
   * - VSS
     - every 50 um from (0, 0)
     - 2.0, 50.6, 99.2
     - 0 to 250
     - 18

The block's own drop, from these points to the cells and macros, must stay
within 3% of 0.7 V on each rail. The parent must:

- connect to the M9 straps of each net at least every 50 um in both
  directions, as the table assumes, or run the drop analysis again with its
  own feed points,
- budget the drop from its bumps to those points in the chip's grid, because
  the block's figure leaves it out, and
- deliver the current in the table below on each rail.

.. list-table:: Power and static drop (run R4)
   :header-rows: 1

   * - Figure
     - Value
   * - Power on the workload run, TT
     - 127.8 mW, about 183 mA a rail at 0.7 V
   * - Of it, macros (an estimate, section Macros)
     - 110.8 mW
   * - Of it, standard cells
     - 17.0 mW
   * - Static drop, VDD
     - 1.57% (11.0 mV), worst at the clock buffer of ``u_table[0]``
       (13.824, 71.010)
   * - Static drop, VSS
     - 2.35% (16.4 mV), worst at ``u_table[11]`` (141.188, 50.064)

Clocks and port timing
----------------------

``clk`` enters in the middle of the west edge, and ``reg_clk`` on the south
edge. The block builds its own trees. At every flop and SRAM clock pin the
insertion delay of ``clk`` must be at most 350 ps and its skew at most 80 ps.
The L1 and the load-store unit balance their trees to 350 ps at their pins,
and our port budgets assume that we do the same. So the port registers are
built to arrive just under 350 ps, and sign-off checks that they lie within
50 ps of the mean arrival at our registers, from which it counts the port
budgets.

The clock reports give the arrival at every flop and SRAM clock pin
(``.tsv``) and a summary (``.txt``) at SS and FF, on extracted parasitics and
without derates.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - ``clk``, earliest, mean and latest of 12,454 flops and SRAM clock
       pins
     - 267.8, 309.7, 331.5
     - 150.3, 178.0, 189.4
     - R4
   * - ``clk`` skew
     - 63.7
     - 39.1
     - R4
   * - SRAM clock pins ahead of their earliest input register
     - 21.9 to 33.0
     - 9.3 to 23.8
     - R4
   * - ``reg_clk``, earliest, mean and latest of 81 pins
     - 68.1, 69.1, 70.2
     - 38.7, 39.6, 40.7
     - R4
   * - ``reg_clk`` skew
     - 2.1
     - 2.0
     - R4
   * - Mean ``clk`` arrival at the registers, as sign-off counts port
       budgets from it
     - 300.5
     - 174.0
     - R4
   * - The one of the 1,981 ``clk`` port registers farthest from that mean,
       and its distance
     - 289.5, 11.0 early
     - 181.4, 7.4 late
     - R4

The port budgets below are the outside part of each path, with 0 as the
minimum, so every port has a hold check. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF. In ``shift`` every port has
4 ns (section Scan).

.. list-table:: Port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``cmd_*``, ``sts_*``
     - ``clk``
     - 450
     - 450
   * - ``fr_ready``, ``rt_*``, ``st_ready``
     - ``clk``
     - 550
     -
   * - ``fr_valid``, ``fr_addr``, ``fr_tag``, ``st_valid``, ``st_addr``,
       ``st_data``, ``st_mask``
     - ``clk``
     -
     - 500
   * - ``tlb_*``
     - ``clk``
     - 400
     - 400
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rst_n``
       in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 1,600
     - 1,600
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 500
     - 500
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 500
     - 500

Both resets also have a bound from the pin to their synchronizer (section
Resets), and the crossings between ``clk`` and ``reg_clk`` are bounded by one
``clk`` period on their wire, with no hold check.

Because sign-off counts from our own mean arrival, a tree built early would
pass it and still be wrong at the boundary. So the port paths are also timed
against the neighbours' clock by ``scripts/port_timing.tcl``. It moves the
``func`` port delays of ``clk`` and its uncertainty onto an outside clock of
the same period, keeps the derates, reads the extracted parasitics and
reports the worst setup and hold slack of each interface at one corner, over
both the outside clock and sign-off's own delays. The outside clock arrives at
350 ps at SS. At FF it arrives at 350 ps scaled by our own mean ``clk`` arrival
at FF over that at SS, which is 199.2 ps in release 3.0 (specification, section
Outside clocks at each corner). We ask the parent to confirm the FF arrival of
the L1's, the load-store unit's and the TLB's clocks at their pins, since that
figure assumes their trees scale as ours does. The register port, the resets
and the scan ports are not in this check. The parent's own timing, with the
neighbours' real insertion at each corner, replaces it.

.. list-table:: Port paths of release 1.0, outside clock at 350 ps SS and 201.2 ps FF (run Q1, slack in ps)
   :header-rows: 1

   * - Ports
     - Side
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``cmd_*``
     - in
     - 72.9
     - 42.4
     - 282.3
     - 11.4
   * - ``cmd_*``
     - out
     - 114.4
     - 189.0
     - 312.9
     - 76.5
   * - ``sts_*``
     - in
     - 113.9
     - 124.4
     - 293.8
     - 65.6
   * - ``sts_*``
     - out
     - 115.8
     - 96.8
     - 303.7
     - 39.6
   * - ``fr_*``
     - in
     - 4.1
     - 31.1
     - 187.7
     - 14.7
   * - ``fr_*``
     - out
     - 120.5
     - 76.6
     - 272.2
     - 29.0
   * - ``rt_*``
     - in
     - 81.0
     - 15.7
     - 214.4
     - 8.2
   * - ``st_*``
     - in
     - 8.5
     - 77.7
     - 190.6
     - 40.7
   * - ``st_*``
     - out
     - 91.0
     - 82.8
     - 260.0
     - 26.3
   * - ``tlb_*``
     - in
     - 97.6
     - 43.0
     - 316.4
     - 8.6
   * - ``tlb_*``
     - out
     - 194.0
     - 97.7
     - 360.5
     - 40.1

The thinnest margins are the inputs ``fr_ready`` (+4.1 ps) and ``st_ready``
(+8.5 ps) at SS, which take the L1's 550 ps budget into the fetch slot
counters and the store-port clock gate.

L1 data cache
-------------

Fetches leave on ``fr_*`` with a physical line address and a tag, and lines
come back on ``rt_*``. The engine relies on these rules:

- Each accepted fetch is returned exactly once, in any order, at most one
  line per cycle, and no earlier than the cycle after the fetch was accepted.
- The return port has no ready. The engine sends a fetch only into a free
  buffer slot, so at most 128 fetches per operand (256 in all) are
  outstanding, and all returns are taken.
- ``fr_tag`` bit 7 is the operand and bits 6:0 the slot. A return whose tag is
  not outstanding is an L1 protocol error, and its effect is undefined.
- A fetch is ordered after every store that the L1 accepted earlier, so it
  returns the stored bytes. The engine depends on this across instructions and
  within an MVCL whose destination lies below its source.
- Stores leave in the order of their destination lines within an instruction.
  ``st_mask`` is one contiguous range of byte enables with at least one bit
  set. The status of an instruction is sent only after its last store has been
  accepted.

The rate figures hold for an L1 that returns in request order at one line per
cycle, with the store port always ready. Moves and compares then run at about
32 bytes per cycle, and a non-overlapping move takes at most 12 cycles (9 or
10 by design) from its first return beat to its first store beat. Reordered
returns give the same results at a lower rate, and the first-store count then
starts at the return of the last source line that the first store needs.
``fr_ready`` and ``st_ready`` come from the L1 and take the L1 return budget
(section Clocks and port timing).

TLB
---

The page-crossing unit asks for one 4 KB page at a time (``tlb_req_vpn`` is
logical address bits 63:12) and sets ``tlb_req_store`` for pages that will be
stored to. The TLB must answer each request once, in request order, no
earlier than the cycle after the request, because the response carries no
tag. ``tlb_rsp_fault`` is 0 for a good translation, and any other value is a
fault whose code the engine passes unchanged into the status ``fault`` field.

A few requests can be outstanding at once. A late answer costs time but not
correctness. MVC, CLC and TR fetch nothing until all their pages are answered,
and an MVCL waits only for the pages that its first destination line needs
and then translates one page ahead. The engine sends no request for a page
that the remaining length does not reach, so a fault on such a page is never
seen.

Issue stage
-----------

The issue stage offers commands on ``cmd_*`` and takes one status per command,
in command order, on ``sts_*``. ``cmd_ready`` is high only between
instructions, from the cycle after a status transfer at the earliest, and it
stays low while ``CONTROL.enable`` is 0.

An MVCL that stops on an interrupt or a translation exception returns its
addresses and lengths updated to the first byte not processed. To continue
it, the issue stage sends an MVCL with the four updated fields and the same
pad. The result and the CC are then those of an uninterrupted MVCL.

``cmd_irq`` is a level, sampled each cycle, and only an MVCL acts on it, by
stopping at the next destination line boundary. The issue stage should hold it
until the status arrives. Completion in the same cycle wins, and a
translation exception at the same stop point is reported instead of the
interrupt.

Register port
-------------

The register port runs on ``reg_clk`` at 250 MHz, asynchronous to ``clk``, and
is driven from the chip's register network on the south edge. It uses the
four-phase request and acknowledge protocol of the interface specification,
section Register port, and an access takes about 8 ``reg_clk`` cycles.
``reg_clk`` must run whenever a register access is made, and an access made
while the core is in reset waits until the core leaves reset.

Resets
------

Each reset is asserted asynchronously and released inside the block through a
two-flop synchronizer on its own clock. Only those four flops have an
asynchronous set. Every other flop resets synchronously from the synchronizer's
output, so both clocks must run while their resets are asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Release
     - Pin to synchronizer
   * - ``rst_n``
     - The engine and the core-side registers. ``cmd_ready``, ``sts_valid``,
       ``fr_valid``, ``st_valid`` and ``tlb_req_valid`` drop as soon as it is
       asserted.
     - Two ``clk`` edges after the pin rises (``u_rst_sync``)
     - At most 1 ns, no hold check
   * - ``reg_rst_n``
     - The ``reg_clk`` side of the register port. An access in flight is
       abandoned without ``reg_ack``.
     - Two ``reg_clk`` edges after the pin rises (``u_reg_rst_sync``)
     - At most 4 ns, no hold check

``rst_n`` must be the reset that the L1, the TLB and the issue stage share
with the core, so that no return or TLB response from before a reset arrives
after it. ``reg_rst_n`` can be asserted alone. After its release the first
access waits until the acknowledge synchronizer, which leaves reset reading
high, reads low, so ``reg_ack`` comes at the eighth rising ``reg_clk`` edge after the
release at the earliest. What each reset does to each port and register is
tabled in the specification, section Resets. The translate tables are not
reset, so software must load them after power-up.

.. list-table:: Reset checks
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Recovery slack, ``rst_n`` to ``u_rst_sync``, SS
     - 124.7 ps
     - R4
   * - Both resets held low in the four-state reset simulation, clocks
       running
     - about 20 ``clk`` cycles (five ``reg_clk`` cycles)
     - V1
   * - Both resets held low from power-up in RTL simulation of every
       release, then core resets alone, one during an MVCL
     - one cycle of their own clock
     - IS1

Either reset may be as short as one cycle of its own clock.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. The
flops are swapped for scan flops after the floorplan and stitched by location
after global placement, so the chain order comes with the routed netlist.
Chains 0 to 14 hold the ``clk`` flops. Chain 15 holds every ``reg_clk`` flop
and is shifted by ``reg_clk``, and its ports ``scan_in[15]`` and
``scan_out[15]`` are timed on ``reg_clk`` in both modes. No chain crosses
between the clocks, and none ends on the first flop of a synchronizer.

In shift mode ``scan_en`` is high and both clocks run at 100 MHz, and every
port has 4 ns in and out on its own clock, with 0 as the minimum. ``scan_en``
must be low in functional mode. It is also the test enable of the clock gates,
so the whole block shifts. The constraints of both modes hold ``scan_en``
constant by case analysis, so its own transitions are not timed, and a capture cycle between
shifts has been neither timed nor simulated.

The kit's scan flops have only an inverted output, so a chain of odd length
returns the complement of what was shifted in.

.. list-table:: Scan chains (runs R2 and R4)
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverts
   * - 0
     - ``clk``
     - 828
     - no
   * - 1 to 14
     - ``clk``
     - 829 each
     - yes
   * - 15
     - ``reg_clk``
     - 79
     - yes
   * - All
     -
     - 12,513
     -

The four flops of the two reset synchronizers have no scan equivalent in the
kit and stay off the chains. The shift simulation of run V1 checked lengths
and polarity on earlier netlists with the same chain lengths.

Timing models
-------------

The Liberty views are of functional mode at one corner each, written from the
routed netlist and its extracted parasitics. ``scan_en`` is held at 0 while
they are written, so it has no timing arc in them, and shift mode can only be
timed flat, from the netlist, the SPEF and the ``shift`` SDC.

.. note:: Derates and uncertainty in the Liberty views

   The views are written from the ``func`` constraints with their
   ``set_driving_cell`` line removed, so no driving cell counts into the
   arcs. Those constraints set 30 ps of setup and 8 ps of hold uncertainty on
   both clocks, derates of 0.95 early and 1.05 late on cell and net delays,
   and for the SRAM macros 0.90 early and 1.10 late on their delays and 1.10
   on their setup and hold checks. The setup and hold arcs of the views
   contain the derates (late data, early capture clock) but no uncertainty,
   and the clock-to-output arcs contain neither. So the parent applies its
   own clock uncertainty to every arc and its own cell derate to the
   clock-to-output arcs, and does not derate the setup and hold arcs again.
   This was measured by the read-back check against flat timing (section
   Hand-off views): with the derates left out, flat setup differs from the
   model by 7 to 24 ps, and flat clock to output with derates reads 5%
   above the model. The SRAM derates were not separately checked, since no
   compared path reaches a macro. The views must be timed with propagated
   clocks, because the clock-tree delay inside the block is part of every
   arc.

Macros
------

The 18 macros are the kit's fakeram7 models (six ``fakeram7_64x256`` and
twelve ``fakeram7_256x32``), and they are black boxes in the hand-off. The kit
has no layout for them, so the GDS keeps them as instances with their LEF pins
only, to be replaced by the real macros' layouts at the chip level. Their
Liberty is typical only (0.7 V, 25 C, setup and hold 50 ps, clock to output
218 ps) and is read unchanged at both corners, which is why the constraints
give them a wider derate. Their power is taken as their Liberty power plus an
estimated 6 mW for each 64x256 and 2 mW for each 256x32, 60 mW in all. So
every timing figure on a path through a macro, the power and the static drop
are estimates, and the real macros' views will change them.

Hand-off views
--------------

``make views`` builds every view from the routed database of the flow folder
(``build/flow``) into ``build/handoff/``. The text views are committed under
``handoff/``, and the layout, netlist and parasitics are built and never
committed. The views are written from run K3's layout. ``make signoff``
rebuilds the layout from a clean checkout to GDS first.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Kept
   * - LEF abstract, ``apiary_mce.lef``
     - Outline, signal pins, supply pins on M8 and M9, obstructions on M1 to
       M9
     - committed
   * - Liberty, ``apiary_mce_SS.lib`` and ``apiary_mce_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), one corner
       a session (section Timing models)
     - committed
   * - SDC, ``apiary_mce_func.sdc`` and ``apiary_mce_shift.sdc``
     - Both modes as the timer resolved them, with plain numbers and each
       port delay taken from the register whose clock arrival is nearest the
       mean, so that they read without the project's scripts
     - committed
   * - Pin list, ``apiary_mce_pins.txt``
     - Layer and centre of every pin
     - committed
   * - Clock reports, SS and FF
     - Arrival at every flop and SRAM clock pin, and the summary
     - committed
   * - GDS, ``apiary_mce.gds``
     - The routed block with the kit's cells as instances and the macros as
       black boxes
     - built only
   * - Netlist, ``apiary_mce.v``
     - The routed netlist with scan chains and clock tree
     - built only
   * - SPEF, ``apiary_mce_SS.spef`` and ``apiary_mce_FF.spef``
     - Parasitics of the routed block. The kit's extraction rules hold one RC
       corner, so both files hold the same extraction
     - built only

Sign-off compares each committed text view with a fresh build, Liberty
figures within 1%. ``make views-check`` then reads the views back. The LEF
abstract and both models must load in the timer, and at each corner the
models' setup at three bits of ``cmd_data``, ``rt_data``, ``tlb_rsp_ppn`` and
``reg_wdata``, and their clock to output at three bits of ``sts_data``,
``fr_addr``, ``st_data``, ``tlb_req_vpn`` and ``reg_rdata``, must agree with
flat timing of the routed netlist within 5 ps or 2% of the arc, under 20 ps
of input slew and 10 fF of load. ``make views-check-test`` shows that the FF
model fails against SS flat timing.

Release 1.1
-----------

Release 1.1 adds the table replica read-back (``CONTROL.table_lane``, in the
interface specification) as an ECO on the routed database of release 1.0. No
1.0 cell moved or was removed, and the ECO added 248 cells under and over the
row of table macros, so the block looks the same from outside except for the
items below. The picture shows the ECO's cells in red, over the table row and
the rows below it.

.. image:: eco1_cells.png
   :alt: Cells of the release 1.1 ECO around the table macros

.. list-table:: What release 1.1 changes for the parent (run EC2)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Outline, pins, pin order, LEF abstract, pin list
     - as above
     - unchanged (the abstract and the pin list are equal files)
   * - Supply pins, grid and feed points
     - as above
     - unchanged
   * - Func and shift SDC of the views
     - as above
     - unchanged (equal files)
   * - Scan chains 13 and 14
     - 829 flops each, inverting
     - 833 flops each, inverting
   * - Scan flops in all
     - 12,513
     - 12,521
   * - ``clk`` sinks, insertion and skew at SS
     - 12,454, 331.5 ps, 63.7 ps
     - 12,462, 331.5 ps, 63.7 ps
   * - Timing models at the 27 read-back pins
     - ``handoff/``
     - ``handoff/eco1/``, every arc within 2.1 ps of 1.0 (the largest is the
       setup of ``reg_wdata[31]`` at SS, 58.7 to 60.8 ps)
   * - Static drop on VDD and VSS, power on the workload
     - 1.57% and 2.35%, 127.8 mW
     - 1.57% and 2.35%, 127.8 mW

The four new flops of each of chains 13 and 14 stand at the end of the chain,
just ahead of its ``scan_out`` buffer, so a test program that shifts those
chains needs four more shift cycles for them. The 1.1 views are built by
``make eco1-views`` into ``build/eco1/handoff/`` from the ECO database, and the
committed text views of 1.1 are in ``handoff/eco1/``. The GDS, netlist and
SPEF of 1.1 come from the same target.

Release 2.0
-----------

Release 2.0 is the function of release 1.1 laid out again in 80% of the first
outline, with spare cells for metal-only fixes. The interface, the clocks, the
constraints and the timing budgets are those of release 1.1, so a parent that
takes release 2.0 in place of 1.1 changes the items below and nothing else.

.. image:: layout_compact.png
   :alt: Routed layout of release 2.0
   :width: 200

.. list-table:: What release 2.0 changes for the parent (runs CS2, R6 and R7)
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Die and core
     - 145.368 x 290.520 um, 42,232.3 um2
     - 129.924 x 259.740 um, 33,746.5 um2 (2,406 sites, 962 rows)
   * - Pins
     - as above
     - the same edges, layers and order along each edge, at new positions
       (``handoff/compact/apiary_mce_pins.txt``)
   * - Supply feed points, one bump a rail every 50 um
     - 18 VDD, 18 VSS
     - 15 VDD from (25, 25) um, 18 VSS from (0, 0) um
   * - Spare cells
     - none
     - 52 groups of 10 cells, 520 in all
       (``handoff/compact/apiary_mce_spares.txt``)
   * - Scan chains
     - 0 to 12 of 829 flops, 13 and 14 of 833, 15 of 79 (``reg_clk``)
     - 0 of 832 flops, 1 to 14 of 833, 15 of 79 (``reg_clk``), the spare
       flops included
   * - ``clk`` sinks, insertion and skew at SS
     - 12,462, 331.5 ps, 63.7 ps
     - 12,514, 339.1 ps, 68.4 ps
   * - Port paths against outside clocks, SS setup and FF hold (run Q1)
     - +4.1 ps, +8.2 ps
     - +25.2 ps, +7.5 ps
   * - Static drop on VDD and VSS, power on the workload
     - 1.57% and 2.35%, 127.8 mW
     - 1.90% and 1.81%, 127.9 mW
   * - Views
     - ``handoff/eco1/``
     - ``handoff/compact/``

The pins keep their stretches as fractions of each edge, so on the shorter
edges the command and status stretches run from 77.9 to 181.8 um up the west
edge with ``clk`` and ``rst_n`` at 128.3 to 131.4 um, and the store, return
and fetch stretches from 39.0 to 233.8 um up the east edge. The TLB pins lie
from 32.5 to 97.4 um along the north edge and the scan and register pins from
10.4 to 119.5 um along the south edge.

Each spare group holds a tie-low and a tie-high cell, two ``INVx2``, a
``BUFx2``, a ``NAND2x1``, a ``NOR2x1``, an ``AO21x1``, an ``OA21x2`` and an
``SDFHx1``, all ``_ASAP7_75t_R`` as placed; repair sized one spare flop to
``SDFHx2`` and moved another to SLVT. The gates' inputs are tied low and
their outputs are open. The groups stand on a lattice of 21.654 by 28 um with
one in every table pin channel, and every other cell lies within 18 um of a
group. A metal-only ECO connects a spare's inputs in place of its tie, so it
must cut the tie net by the new wiring and leave the other spares of the
group on it. The spare flop is clocked by ``clk`` and reads its tie-low cell,
and each stands in a scan chain at the place that the spare report gives, so
a test program shifts it like any other flop.

The func and shift SDC of the views carry the port budgets of release 1.0
unchanged. The timer refers most port delays to the clock pin of
``spare_x4y07_flop`` instead of a register of 1.0's, which only names the
sink whose clock arrival the budgets follow. A metal-only ECO that uses that
flop keeps its clock pin on the tree, so the reference stays valid.

Release 2.1
-----------

Release 2.1 is release 2.0 with the engine disabled after a core reset and a
sticky ``ERRORS`` bit for a command that waited on a disabled engine. It is a
metal-only ECO: the cells, their places and masters, the fillers, taps and
clock tree of 2.0 are unchanged, and only the masks M1 to M4 and V1 to V3
change. A parent that takes 2.1 in place of 2.0 changes its firmware and the
items below, and nothing else.

.. image:: eco2_spares.png
   :alt: Spares used by release 2.1 and the nets routed for it
   :width: 200

Firmware must write ``CONTROL`` with ``enable`` = 1 after every core reset and
wait for ``reg_ack`` before it expects the engine to take a command. An issue
stage that offers a command before that simply waits, and ``ERRORS`` bit 4
(``offered_disabled``) is then set and stays set until a write of 1 to bit 4
clears it. A register-port reset leaves ``CONTROL`` and ``ERRORS`` as they
are. A ``CONTROL`` write that is in flight when a core reset starts (the core
side has performed it, ``reg_ack`` has not come) is performed again after the
reset, as every register write is, so a write that sets ``enable`` turns the
engine on again by itself. Firmware therefore holds its ``CONTROL`` writes
until it has handled a core reset, and loads the translate tables before it
sets ``enable``.

.. list-table:: What release 2.1 changes for the parent (runs E1 and E2)
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``CONTROL`` after a core reset
     - 0x0000_0001, engine enabled
     - 0x0000_0000, engine disabled until a ``CONTROL`` write
   * - ``ERRORS``
     - bits 3:0
     - bits 4:0, bit 4 ``offered_disabled``
   * - Masks
     - as released
     - M1, V1, M2, V2, M3, V3 and M4 change; V4 to M9 unchanged
   * - Spare cells
     - 520 free
     - 17 used (16 gates and ``spare_x2y00_flop``), 503 free
       (``handoff/eco2/apiary_mce_spares.txt``)
   * - Scan chains
     - as 2.0
     - the same chains and lengths; ``spare_x2y00_flop`` (chain 0, place 2)
       now captures ``ERRORS`` bit 4 in capture mode
   * - Timing views
     - ``handoff/compact/``
     - ``handoff/eco2/``: the ``cmd_valid`` arcs change, since the spare flop
       is now one of its registers; ports, pins, SDC and clock reports are
       those of 2.0, and the abstract lists the same shapes with the supply
       pins first
   * - Port paths against outside clocks, SS setup and FF hold (run Q1)
     - +25.2 ps, +7.5 ps
     - +25.2 ps, +7.5 ps

The clock tree, insertion, skew and SRAM clock leads are those of 2.0. The
spare flop that holds bit 4 stands beside the register block and is now a
``cmd_valid`` register. Its clock arrives 8.5 ps before the mean of the
``clk`` flops at SS (308.0 against 316.5 ps) and 1.9 ps before it at FF, and
sign-off's clock check, which holds port registers to their window, passed.
Its QN output is read through an inverter and also feeds its scan successor,
as before.

Release 3.0
-----------

Release 3.0 is the function of release 2.1 at 1.1 GHz, laid out again in the
place of release 2.0: the same outline (129.924 x 259.740 um), ports, pin
shapes and pin order, which sign-off compares with the routed 2.0 layout. The
parent drives ``clk`` at 909 ps. ``reg_clk`` stays at 4 ns and scan shift at
10 ns, and the firmware rules of release 2.1 hold as they are. The views are
in ``handoff/fast/``, built by ``make fast-views``.

.. image:: layout_fast.png
   :alt: Routed layout of release 3.0
   :width: 200

.. list-table:: What release 3.0 changes for the parent (run H9)
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 3.0
   * - ``clk``
     - 1.0 GHz
     - 1.1 GHz (909 ps); outside delays in ps unchanged
   * - Inside budgets against 350 ps outside clocks (specification, section
       Release 3.0)
     - L1 inputs about 329 ps
     - L1 return, ``fr_ready``, ``st_ready`` 291 ps; command 391; TLB in
       441; fetch and store out 417; status out 467; TLB out 517
   * - Clock insertion, SS / FF
     - 339.1 / 195.4 ps
     - 325.6 / 185.6 ps, skew 56.4 / 34.7 ps
   * - Port paths against 350 ps outside clocks
     - +25.2 ps setup SS, +7.5 ps hold FF
     - +15.6 ps setup SS (``rt_data``), +4.7 ps setup FF (``st_ready``),
       +13.5 ps hold FF
   * - Latency
     - as released
     - one cycle more from a command to its first TLB request, from the last
       compare step of a CLC to its status and from the last return or TLB
       answer to the status that waits for it (interface specification,
       section Release 3.0); first store after the first return beat still
       10 cycles
   * - Ready inputs
     - ``fr_ready``, ``st_ready`` and ``tlb_req_ready`` steer the engine's
       own counters
     - each is taken by a two-entry queue at its port, whose registers lie
       next to the pin
   * - Spare cells
     - 503 free after the 2.1 ECO
     - 520 free, 52 groups of 10 on the 2.0 lattice
       (``handoff/fast/apiary_mce_spares.txt``)
   * - Timing views
     - ``handoff/eco2/``
     - ``handoff/fast/``, with the 909 ps SDC
   * - Workload power
     - 127.9 mW
     - see ``doc/release.rst``, section Release 3.0

The L1 return register of every ``rt_*`` bit stands beside its pin in front of
the east macro column, so the parent's return wires end at the block edge
there, as before. The registers behind ``rst_n`` (two reset synchronizers)
stand next to the pin in the middle of the west edge, and the registers behind
``fr_ready``, ``st_ready`` and ``tlb_req_ready`` next to theirs. The table
gives the port figures of run H9, taken with 350 ps outside clocks at both
corners. The corrected port check (section Clocks and port timing, run
Q1) gives +22.6 ps of setup at SS and +14.7 ps of hold
at FF for the released layout, with the outside clock at 199.2 ps at FF. The
parent's own timing, with the neighbours' real insertion at each corner,
replaces it.

Release 4.0
-----------

Release 4.0 is the engine of release 3.0 with eight translate lanes, for the
parent's smaller chip, in a hole of its own of 126.198 by 252.180 um. The
parent wires it as it wires release 3.0: the same ports on the same edges in
the same order, which sign-off compares with the routed 3.0 layout, at new
positions along the shorter edges. The parent drives ``clk`` at 909 ps,
``reg_clk`` at 4 ns and scan shift at 10 ns, as for 3.0, and the firmware
rules are those of 3.0. Only the lane count shows at the ports: ``ID`` reads
0x4D43_4508, ``table_lane`` 0 to 7 selects a replica and 8 to 15 read 0
(interface specification, section Release 4.0). The views are in
``handoff/lanes8/``, built by ``make lanes8-views``.

.. image:: layout_lanes8.png
   :alt: Routed layout of release 4.0
   :width: 200

.. list-table:: What release 4.0 changes for the parent (run N3)
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 4.0
   * - Outline
     - 129.924 x 259.740 um, 33,746.5 um2
     - 126.198 x 252.180 um, 31,824.6 um2
   * - Macros
     - six 64x256 and twelve 256x32
     - six 64x256 and eight 256x32
   * - ``ID``, replicas behind ``table_lane``
     - 0x4D43_450C, 0 to 11
     - 0x4D43_4508, 0 to 7
   * - Supply feed points, static drop
     - 15 and 18, 2.00% VDD, 1.84% VSS
     - 15 and 18 at the same bump places, 1.93% VDD, 1.82% VSS
   * - Workload power at 1.1 GHz
     - 134.78 mW
     - 113.87 mW
   * - Clock insertion and skew, SS / FF
     - 325.6 / 185.6 ps, 56.4 / 34.7 ps
     - 325.2 / 186.2 ps, 69.9 / 42.8 ps
   * - Port paths, corrected check (SS setup, FF hold)
     - +22.6 ps, +14.7 ps, outside clock 199.2 ps at FF
     - +19.8 ps, +13.7 ps, outside clock 198.4 ps at FF
   * - Spare cells
     - 520 in 52 groups
     - 390 in 39 groups (``handoff/lanes8/apiary_mce_spares.txt``)
   * - Timing views
     - ``handoff/fast/``
     - ``handoff/lanes8/``, with the 909 ps SDC

The pin order file gives each group of ports a stretch of its edge as
fractions of the edge's length, so the pins keep their order and spacing
rules and move with the shorter edges. The first and last pin centres of each
group, from the pin list in ``handoff/lanes8/``, are:

.. list-table:: Pin stretches of release 4.0 (um from the south or west end)
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Release 3.0
     - Release 4.0
   * - ``sts_*``
     - west, M6
     - 78.352 to 125.840
     - 75.664 to 123.024
   * - ``clk``, ``rst_n``
     - west, M6
     - 128.336, 131.216
     - 124.624, 127.568
   * - ``cmd_*``
     - west, M6
     - 133.008 to 181.776
     - 129.168 to 176.464
   * - ``st_*``
     - east, M6
     - 38.992 to 122.064
     - 37.840 to 118.480
   * - ``rt_*``
     - east, M6
     - 127.312 to 199.952
     - 123.600 to 194.128
   * - ``fr_*``
     - east, M6
     - 205.200 to 233.744
     - 199.248 to 226.960
   * - ``tlb_*``
     - north, M7
     - 32.528 to 97.424
     - 31.568 to 93.264
   * - ``scan_*``
     - south, M7
     - 10.448 to 54.544
     - 10.128 to 52.944
   * - ``reg_*``
     - south, M7
     - 64.976 to 119.504
     - 63.120 to 114.896

The register behind each ``rt_*`` bit stands beside its pin in front of the
east macro column, and those behind the ready inputs and ``rst_n`` next to
their pins, as in 3.0. The power grid keeps the pitches of release 2.0, and
the bumps feed it at the same 15 supply and 18 ground points as in 3.0,
because the die stays at least 125.0 um wide and 250.0 um tall. The macros'
timing and power are estimates from their typical-only views, as for the
other releases. The port figures assume the neighbours' clocks arrive at
350 ps at SS and about 198 ps at FF (section Clocks and port timing), which
the parent is asked to confirm.


Release 4.1
-----------

Release 4.1 is release 4.0 with clock gates for power. It drops into the hole
left for 4.0: the outline, ports, pin shapes and pin order are those of the
routed 4.0 layout, which sign-off compares in ``[frozen]``, and every port,
register and cycle behaves as in 4.0 (interface specification, section
Release 4.1). The parent drives the same clocks and constraints. The views
are in ``handoff/lowpower/``, built by ``make lowpower-views``.

.. image:: layout_lowpower.png
   :alt: Routed layout of release 4.1
   :width: 200

.. list-table:: What release 4.1 changes for the parent (runs LP1 and LP2)
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 4.1
   * - Workload power at 1.1 GHz (typical corner)
     - 113.87 mW
     - 70.87 mW
   * - Sign-off's groups: macro, sequential, clock, combinational
     - 95.25, 10.75, 5.54, 2.33 mW
     - 55.78, 8.44, 4.35, 2.30 mW
   * - Mean current on each rail at 0.7 V over the workload
     - 162.7 mA
     - 101.2 mA
   * - Largest current in one grid segment (M9 beside a feed point)
     - not extracted
     - 6.3 mA on VDD, 6.2 mA on VSS
   * - Static drop at the same 15 and 18 feed points
     - 1.93% VDD, 1.82% VSS
     - 1.52% VDD, 1.55% VSS
   * - Clock insertion and skew, SS / FF
     - 325.2 / 186.2 ps, 69.9 / 42.8 ps
     - 330.4 / 191.1 ps, 62.9 / 44.2 ps
   * - Port paths, corrected check (SS setup, FF hold)
     - +19.8 ps, +13.7 ps, outside clock 198.4 ps at FF
     - +24.5 ps, +21.7 ps, outside clock 197.9 ps at FF
   * - Spare cells
     - 390 in 39 groups
     - 390 in 39 groups (``handoff/lowpower/apiary_mce_spares.txt``)

The power figure rests on sign-off's fixed estimate of 52 mW for the 14
macros and on the workload as locked. A workload that uses the engine more
draws more: each macro adds about 2.96 mW at 1.1 GHz for every cycle share
of 100% that its chip enable is high, and the clock gates open only for the
cycles in the specification's table of gated groups. The rail currents are
the power over the 0.7 V supply, averaged over the workload, and the segment
currents come from sign-off's drop analysis; current density is not judged
on this kit.

The Liberty models in ``handoff/lowpower/`` are characterized from the routed
4.1 layout. The macro clock gates sit inside the block, behind the ``clk``
pin, so the models' clock pin and timing arcs keep the form of 4.0's, and
``scan_en`` high opens every gate, so scan shift clocks every flop and macro.


Release 4.2
-----------

Release 4.2 is release 4.1 with two defects mended that releases 1.0 to 4.1
have (interface specification, section Release 4.2). It drops into the hole
left for 4.1: the outline, ports, pin shapes and pin order are those of the
routed 4.1 layout, which sign-off compares in ``[frozen]``, and the LEF
abstract and pin list are byte for byte 4.1's. The parent drives the same
clocks and constraints. The views are in ``handoff/mend/``, built by ``make
mend-views``.

.. image:: layout_mend.png
   :alt: Routed layout of release 4.2
   :width: 200

A parent on releases 1.0 to 4.1 must keep register accesses away from a core
reset. If a core reset can start after the core side has performed an access
and before, or just after, its ``reg_ack``, the next access can be completed
with another access's data, a write can be acknowledged and never performed,
and a write acknowledged during the reset can be lost. Firmware that meets a
core reset reads back what it wrote last and writes it again. A move whose
operands have the same offset in their lines also waits for source line 1 in
those releases, so its first store comes later than the 12 cycles when the
L1 returns that line late.

In 4.2 every register access is performed and acknowledged exactly once
through any core reset of one ``clk`` cycle or more, and a write whose
``reg_ack`` comes after the core reset began is in effect after it. One whose
``reg_ack`` rose less than three ``clk`` cycles before ``rst_n`` fell may be
performed again too. When the register-port reset overlaps the core reset,
the two act as the reset at power-up, and a write cut by the core reset is
not performed again. The register-port reset now also reaches a third
synchronizer, ``u_reg_rst_clk_sync`` on ``clk``, with the same bound from the
pin as ``u_reg_rst_sync``.

.. list-table:: What release 4.2 changes for the parent (run M3)
   :header-rows: 1

   * - Item
     - Release 4.1
     - Release 4.2
   * - Workload power at 1.1 GHz (typical corner)
     - 70.87 mW
     - 71.02 mW
   * - Static drop at the same 15 and 18 feed points
     - 1.52% VDD, 1.55% VSS
     - 1.57% VDD, 1.62% VSS
   * - Clock insertion and skew, SS / FF
     - 330.4 / 191.1 ps, 62.9 / 44.2 ps
     - 338.2 / 192.4 ps, 63.9 / 39.2 ps
   * - Port paths, corrected check (SS setup, FF hold)
     - +24.5 ps, +21.7 ps, outside clock 197.9 ps at FF
     - +23.1 ps, +20.7 ps, outside clock 200.0 ps at FF
   * - Spare cells
     - 390 in 39 groups
     - 390 in 39 groups (``handoff/mend/apiary_mce_spares.txt``)
