P2: placement at twelve lanes
=============================

Commit d8f3faa, ``make flow-ci flow-place``: synthesis, floorplan, scan swap,
pins, taps, power grid, global placement, scan stitching and placement with
repair. Synthesis gave 41,712 cells; the floorplan sized the core to
145.368 x 290.520 um at 48.04% start utilization (6,738 um2 of cells and
13,550 um2 of macros). After placement: 47,120 cells, 2,238 of them SLVT (4.7%),
8,097 um2 of movable cell area and 51.9% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (8 lanes)
     - P2 (12 lanes)
   * - WNS, TNS (ps)
     - -8.76, -8.76
     - -0.10, -0.10
   * - Failing endpoints
     - 1
     - 1
   * - Forward loop slack (ps)
     - +146.8
     - +155.7
   * - Cells placed
     - 46,519
     - 47,120

The one failing endpoint is ``u_fetch.free_slots[7]`` at -0.10 ps, and
``u_cmp.cmp_cc`` follows at +2.4 ps. Both are left to repair after the clock
tree. The equivalence checker proved the stitched netlist equal to the RTL
with ``scan_en`` held at 0, and the early sign-off on the placed DEF passed
its five checks (lock, taps, sdc, constrained, exceptions) in both modes.
Hold, the clock tree and routing were not run.
