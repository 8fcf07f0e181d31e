CS1 and CS2: first sign-off of the compact derivative
=====================================================

Both runs signed off the layout of run F3 (``build/compact/flow``), built at
commit 13ef27f, with ``make compact-signoff`` on 8 threads: the hand-off views
and spare report, ``signoff run signoff/apiary_mce_compact.toml`` and the
project's checks on the derivative's database. Each sign-off command took
about 16 minutes.

CS1
---

The first start at 13ef27f stopped before the sign-off command, at the spare
report::

   spare report: FAIL: group x0y9 lacks SDFHx1_ASAP7_75t_R and has an extra SDFHx1_ASAP7_75t_SL (and 1 more)

The spare flops are left free of dont_touch, because the tree builder must
connect their clocks, and setup repair had moved one to SLVT and sized
another to ``SDFHx2``, on their scan paths, which the flow times at 1 GHz.
Commit e2c090e lets any scan flop stand for the one in the mix, while the
spare gates keep their exact masters. CS1 then ran at e2c090e. The sign-off
command gave 28 checks passed and failed two, as expected for a first run:

=============  ==========================================================
Check          Cause
=============  ==========================================================
rebuilt        no committed views in ``handoff/compact/`` yet
record         no rows for ``apiary_mce_compact`` in ``runs/signoff.csv``
=============  ==========================================================

Every other check passed, among them equiv and rtl with the 52 spare flops,
which the comparison leaves unmatched and unobserved with ``scan_en`` at 0.
Every project check passed too: the floorplan check (start 60.31% against
60%, the spares' farthest cell 17.6 um from a group), the targets at SS and
FF, the view read-back (27 pins a corner, 0 failed), the scan shift through
16 chains, the four-state reset on the final netlist, and the failing cases
of the targets, floorplan and spare report.

CS2
---

Commit b544d88 committed the views of F3's build and added a ``[frozen]``
table that compares the ports and the pin order with the routed 1.0 layout.
CS2 ran with ``--record`` and gave **SIGNOFF PASS**, 30 checks, with antenna,
levels and faults not applicable and the record written, not compared::

   PASS  frozen       2 of 2 items passed, 256 s
   PASS  ir           2 of 2 items passed, 723 s
           note: static, with ideal supplies: VDD at the 15 points of power.sources; VSS at the 18 points of power.sources
   PASS  drc          3 of 3 items passed, 916 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
   SIGNOFF PASS apiary_mce_compact: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R5)
     - Release 2.0 (CS2)
   * - Die area
     - 42,232.3 um2
     - 33,746.5 um2
   * - Setup slack, func and shift, SS and FF
     - +31.0 ps
     - +46.6 ps
   * - Hold slack
     - +8.6 ps
     - +6.4 ps
   * - Forward loop, SS setup (flow timing)
     - +147.9 ps
     - +139.9 ps
   * - Table read into ``tbl_rdata``, SS setup and FF hold
     - +481.7 ps, +205.8 ps
     - +458.5 ps, +202.4 ps
   * - Port paths against 350 ps outside clocks, SS setup (``fr_*`` inputs)
     - +4.1 ps
     - +25.2 ps
   * - Clock insertion and skew at SS
     - 331.5 ps, 63.7 ps
     - 339.1 ps, 68.4 ps
   * - SRAM clock lead, SS and FF
     - 22.5 to 34.5 ps, 9.3 ps at least
     - 20.1 to 34.2 ps, 7.7 ps at least
   * - Static drop, VDD and VSS
     - 1.57% and 2.35%
     - 1.90% and 1.81%
   * - Power on the workload
     - 127.8 mW
     - 127.9 mW
   * - Cell area, placed cells
     - 8,509 um2, 50,715
     - 8,657 um2, 52,240
   * - Wire length
     - 606,863 um
     - 601,098 um
   * - Hold buffers, SLVT share (spares left out)
     - 1.69%, 6.0%
     - 2.07%, 6.7% of 51,720 cells

The placed cells include the 520 spares and the taps. The VDD drop is worst
in ``u_table[0]`` at the west end of the table row and the VSS drop at the
east end, where the 15 supply points cover the row less well than 1.0's 18.
The port margin grew from 4.1 to 25.2 ps because the paths from the east-edge
pins are shorter. The SRAM lead of ``u_st_buf0`` at SS is 20.1 ps, 0.1 ps
inside the window, the thinnest of the 18 macros.

Not checked here: the DRC deck read 68 of the 338 windows that it cuts the
die into, the kit has no antenna rules, and LVS traces metal to the cells'
pins without extracting devices, as for releases 1.0 and 1.1.
