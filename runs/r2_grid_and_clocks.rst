R2: power grid, clock skew and port timing
==========================================

The layout of commit 811c98b was rebuilt from the floorplan with
``make signoff SIGNOFF_OUT=build/signoff/r2`` on cores 0 to 7. The layout stages
took 168 s from floorplan to GDS, and the sign-off command 28 minutes.

Verdict: SIGNOFF FAIL, 26 checks passed, ``ir`` and ``drc`` failed, ``record``
open. Every measured item of ``ir`` and ``drc`` passed, and what failed are the
four pending rows of R1, under which nothing fails any more. Those rows are now
removed from ``signoff/pending``. Of the project's own targets, the SRAM lead
window at SS failed on two macros (below).

::

   PASS  slack        42 of 42 items passed, 595 s
   PASS  routing      6 of 6 items passed, 1163 s
   FAIL  ir           2 of 4 items passed, 1242 s
           fail pending/drop/VDD: nothing fails under the pending row apiary_mce:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row apiary_mce:ir:drop/VSS: remove the row
   FAIL  drc          3 of 5 items passed, 1475 s
           fail pending/rule/M7.W.2: nothing fails under the pending row apiary_mce:drc:rule/M7.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row apiary_mce:drc:rule/V6.S.1-2-3: remove the row
   PASS  clocks       16 of 16 items passed, 1664 s
   OPEN  record       0 of 1 items passed, 0 s
   figures: ... cell_area_um2=8577.2 power_mw=127.86 setup_slack_ns=0.041409 hold_slack_ns=0.007917

Power grid
----------

R1 drew its supply from M6 to M9 through via stacks, and pdngen left a 65 um
band across the store row without M6 straps, so the store-row macros hung on a
few vias. The new grid gives every layer from M5 to M9 straps of its own at a
5.4 um pitch and connects each pair of neighbouring layers with its own vias
(cut pitches 0.078 um on V6 and V7, 0.114 um on V8). Over the macros, 0.216 um
M5 straps every 2.16 um cross all M4 supply pins. The sizes are derived in
``doc/spec.rst``, section Floorplan. The M5 straps start 2.1 um from the core
edge, which puts a ground strap just east of the west macro column's halo. At
2.0 um that strap fell inside the halo, and the clock root buffers beside the
macro drew their current over 5 um of rail (29 mV on VSS in the router's
analysis).

Each grid was judged with the router's own analysis (``make flow-drop``), with
the instance power of the R1 sign-off, M8 and M9 at 10 ohm/um and the bump
points of ``scripts/bump_sources.py``. On the old grid that analysis read 99.8%
and 16.1% where sign-off had read 98.1% and 13.6%. The trials ran on the R1
placement with the grid rebuilt:

.. list-table::
   :header-rows: 1

   * - Grid (pitch per net, um)
     - VDD (%)
     - VSS (%)
   * - R1 grid
     - 99.8
     - 16.1
   * - M5 to M7 at 10.8, M8 and M9 at 5.4
     - 2.35
     - 4.19 (clock root cells)
   * - M5 to M9 at 5.4
     - 1.62
     - 2.57
   * - same, M8 and M9 ideal
     - 0.71
     - 1.77 (clock root cells)
   * - M5 to M9 at 5.4, macro M5 0.216 um, M5 offset 2.1 (chosen)
     - 1.49
     - 2.41

The top mesh carries most of the drop on the ground rail, as derived. On the
routed layout the same analysis read 1.79% and 2.40%, and sign-off 1.66% and
2.35%::

   Static drop of 6_final, 126.2 mW, fed at the bump points of bump_sources.py
   VDD: worst 12.6 mV, 1.79% of 0.70 V, at sram_clock_buffer_u_table__0___u_ram_u_macro (1.1070, 71.0100)
   VSS: worst 16.8 mV, 2.40% of 0.70 V, at u_table\[11\].u_ram.u_macro (141.1880, 50.0640)

The worst ground drop is at the east end of the table row, 42 um from the
nearest ground bump. The grid costs routing room on M5 to M7, but global
routing finished with 54 gcell edges over the adjusted capacity, all with free
tracks, and detailed routing ended with no violation.

Clock tree
----------

The per-pin clock table of R1 showed where the skew came from. The placement
estimate used M5 wire values, which put long trunks up to 41 ps late and the
tree as a whole 24 ps late against extraction, so the root delay was sized
short and the tree builder balanced the gated groups on wrong wire delays. The
SRAM taps of ``u_table[0]`` and ``u_table[1]`` hung on the root net through
100 um of wire, where the estimate strayed most. Three changes followed:

- Clock wires are estimated as M7. On the R1 tree that estimate was 6 ps late
  on average with 4.7 ps of deviation. The gated groups now arrive 0.3 to
  7.8 ps after the mean of all flops, against 16 to 24 ps in R1. The step that
  moves a late clock gate up a tree level moved none.
- Each um of an SRAM tap wire costs 0.2 ps in the choice of tap, and a push on
  the other sinks counts twice. No tap is on the root net any more: eleven
  hang three levels above their leaves, and the two BUFx2 taps of the operand
  buffers five.
- After extraction, each SRAM clock buffer whose lead lies outside 20 to 40 ps
  takes the threshold flavour (L, R or SL) that brings it nearest the middle.
  The flavours share a footprint, so no wire changes. Six buffers changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 SS
     - R2 SS
     - R1 FF
     - R2 FF
     - Limit
   * - clk insertion, latest sink (ps)
     - 308.1
     - 335.0
     - 183.5
     - 197.7
     - 350
   * - clk skew over flops and SRAM pins (ps)
     - 106.9
     - 72.3
     - 77.5
     - 53.2
     - 80
   * - SRAM lead over input registers (ps)
     - 16.8 to 75.0
     - 16.3 to 41.3
     - 14.0 to 58.9
     - 11.3 to 29.7
     - 20 to 40 at SS, never late
   * - Port paths against 350 ps outside clocks, setup and hold (ps)
     - -16.7, +26.1
     - +19.5, +30.0
     - +30.2, +10.9
     - +47.4, +12.1
     - 0

Two SRAM leads stay outside the window at SS, both on BUFx2 taps, where one
threshold step moves the lead by about 29 ps::

   u_op1_buf1.u_macro             BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_L         41.3    25.3
   u_op2_buf1.u_macro             BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_R         16.3    22.8

A larger buffer or another tap would need the two clock nets routed again.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
     - Limit
   * - Setup slack, sign-off (ps)
     - +34.4
     - +41.4
     - 0
   * - Hold slack, sign-off (ps)
     - +4.2
     - +7.9
     - 0
   * - Hold buffers, share of cell area
     - 1.75%
     - 2.37%
     - 10%
   * - SLVT cells
     - 3.3%
     - 5.9%
     - 28%
   * - Cell area (um2)
     - 8,675
     - 8,577
     - 
   * - Static drop VDD, VSS (sign-off)
     - 98.1%, 13.6%
     - 1.66%, 2.35%
     - 3%
   * - DRC deck markers
     - 199
     - 0
     - 0

The flow's own extraction gave +40.0 ps setup at SS and +8.2 ps hold at FF,
so the ECO stage repaired nothing. The design has 51,645 cells and 52.9%
utilization with macros and taps, and sign-off put the power at 127.9 mW.

Not checked in this run: the record, which needs a run with ``--record`` now
that the grid passes, and the DRC deck on the die's other 360 windows (it ran
on 90 of 450). The macro power and the timing through the macros remain
estimates, as in R1.
