E1 and E2: the metal-only ECO of release 2.1
=============================================

Both runs took the routed 2.0 database of run R7 (``build/compact/flow``, DEF
SHA-256 ``7f68a353…fe54919``), ran the ECO stages of ``flow/eco2_*.tcl`` and
signed off the result with ``signoff/apiary_mce_eco2.toml`` on 8 threads.
The ECO itself takes under a minute: about 5 s for the logic, 11 s for the
scratch routing, 9 s for extraction and the final netlist and 7 s for the
GDS.

Before E1
---------

The first logic stage tapped the nets nearest to each new gate. It took the
enable from its long net to the sequencer and the active-low reset from the
branch beside the register block, and used 15 spares. Sign-off's equiv and
rtl checks passed on its DEF in 44 and 69 s (``--only equiv,rtl`` on the
logic stage's DEF). The equivalence checker of the flow gave no answer on the
same netlist after 10 minutes: the 188 clock-gate copies of the tree and the
unused spare flops found no partner in the reference
(``tools/logs/eco2_equivalence.txt``). That step was dropped, and sign-off's
two comparisons judge release 2.1.

A net that gains or loses a pin loses its wires and is routed again on the
ECO's layers, so a tapped net that ran on M5 to M7 in release 2.0 would have
changed those masks. The enable's net to the sequencer runs on M5 to M7 and
the reset branch on M5. The logic stage now taps only nets routed on M4 or
below: it forms the waiting command at the sequencer, adds the enable at the
register block, and inverts the nearest active-high reset branch on M4
(``net6800``) with a spare inverter. That costs two spares more, 17 in all,
from seven groups.

E1
--

E1 built the layout with the scripts of commit 2c36ff5, in about 40 s.

::

   eco2: 54548 nets held as special wiring, 1343781 shapes
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 464 um.
   Total number of vias = 492.

The sign-off command passed 29 checks, found 3 not applicable (antenna,
levels, faults) and failed two, as expected for a first run: rebuilt, since
no views were committed in ``handoff/eco2/`` yet, and record, since
``runs/signoff.csv`` had no rows for ``apiary_mce_eco2``. Its figures:

=================  ============  ============
Figure             Release 2.0   E1
=================  ============  ============
cells_added                      0
cells_removed                    0
cells_moved                      0
cells_resized                    0
nets_rerouted                    34
setup slack        +46.6 ps      +46.6 ps
hold slack         +6.4 ps       +6.4 ps
power              127.9 mW      127.9 mW
bench cycles       10,018        10,046
=================  ============  ============

The 34 nets are exactly the ECO's: 16 new, the 11 that it taps or cuts and
the tie-low nets of the seven groups. The worst paths are those of 2.0. The
slowest path through the spares runs from ``cmd_valid`` down the table pin
channel to ``spare_x2y00_flop`` with +62.5 ps at SS, and the closest hold is
+38.3 ps at FF, from the spare flop's output to its scan successor.

The project's checks then passed on the ECO database (``make eco2-checks``):
the targets at SS and FF (hold buffers 2.07%, SLVT 6.7%, insertion 339.1 and
195.4 ps, skew 68.4 and 42.9 ps, SRAM leads 20.1 to 34.2 ps at SS, ports
+25.2 ps setup at SS and +7.5 ps hold at FF), the view read-back, the scan
shift through all 16 chains, the four-state reset check of the 2.1 harness
on the RTL and on the final netlist, and the failing cases of each, among
them a spare list that names a net its spare does not reach.

Masks
~~~~~

The ``layers`` key of ``[frozen]`` names the layers that must not change.
Three runs of ``--only frozen`` on the E1 layout, each with a trial copy of the
configuration, found which ones the ECO changes:

.. list-table::
   :header-rows: 1

   * - Layers kept
     - Result
   * - V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - pass
   * - M2, V2
     - fail: 34 and 28 changes
   * - M1, V1, M3, V3, M4, V9, Pad
     - fail on M1 (33 changes), V1 (33), M3 (28), V3 (23) and M4 (23); V9
       and Pad pass

So the ECO changes seven masks, M1 to M4 and V1 to V3. M1 changes only by the
landing pads of the new V1 vias. The configuration keeps every other layer,
and bounds ``nets_rerouted`` at the 34 measured here.

E2
--

E2 was the recording run, ``signoff run signoff/apiary_mce_eco2.toml --record``
at commit b590c47, with the views of E1 committed in ``handoff/eco2/``. It
gave SIGNOFF PASS with the figures of E1, and its rows in
``runs/signoff.csv`` are the baseline of the record check.

Not checked
-----------

The DRC deck covers part of the die, as for release 2.0, the kit has no
antenna rules, and LVS traces metal to the cells' pins without extracting
devices. The macros' timing and power are estimates.
