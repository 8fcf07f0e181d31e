EC1 and EC2: the release 1.1 ECO on the routed 1.0 database
===========================================================

Release 1.1 is built as an ECO on the routed database of release 1.0. Both
runs started from ``build/flow/6_final.odb`` rebuilt by make from the 1.0
scripts, whose routed DEF has the released checksum
(``7deeb0a0...4ab31a``, checked by ``make eco1-start-check``). The ECO took
under a minute on 8 threads: 4 s for the logic, 25 s for repair, legalization
and routing, 10 s for extraction and reports.

Logic
-----

The logic stage finds every object by query: the ``CONTROL`` and
``access_re`` registers as anchors and clock sources, the twelve table macros
by master and lane number, the read-data multiplexer of each ``tbl_rdata``
bit as the driver of its D pin, and each register output as the net of its
repeater tree nearest to the new load with the wanted polarity. It added 227
cells and touched 654 nets (the 384 replica output bits among them)::

   cells added: 227
   nets changed or added: 654
   read-data inputs moved to the select: 32
     SDFHx1_ASAP7_75t_R          8
     AO222x2_ASAP7_75t_R       128
     OR4x1_ASAP7_75t_R          33
     AND4x1_ASAP7_75t_R         13
     AO21x1_ASAP7_75t_R         11
     INVx1_ASAP7_75t_R          11
     NOR2x1_ASAP7_75t_R          9
   chain 14: 4 flops added ahead of output7518, 10.1 um from the chain's last wire
   chain 13: 4 flops added ahead of output7517, 15.5 um from the chain's last wire

The ``table_lane`` flops landed within 3 um of ``CONTROL`` and the
``access_lane`` flops within 2.5 um of ``access_re``, all on
``clknet_leaf_225_clk``, the leaf of both.

Repair and routing
------------------

On placement estimates, before repair, the select missed by 136 ps. The lane
decode was the cause: an ``access_lane`` flop drove an INVx1 with six loads
across the 130 um row, which drove a decode AND4x1 with 33 loads::

   u_xlate.access_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   8   23.67  270.48  221.45
   eco1_access_lane_0/Y (INVx1_ASAP7_75t_R)                  6   22.40  375.99  257.44
   eco1_lane_select_9/Y (AND4x1_ASAP7_75t_R)                33   28.38  434.48  309.57
                                                                    -136.37   slack (VIOLATED)

Repair, held to the ECO's own cells and nets, fixed 20 slew violations with
20 buffers and 14 resized cells, and the setup repair rebuilt one cone. The
only miss left on the estimates was a 1.0 path (``st_ready`` into a clock gate
of the store buffer, -23.4 ps), which repair may not touch and which met on
the extracted wires. No hold violation was found. The 248 cells were
legalized with every 1.0 cell locked. Of 629,150 fillers, 627,865 came back
under their own names and 1,285 stayed out under the new cells, and 103 new
fillers filled the gaps. The router routed 691 nets again, and detailed
routing ended without violations.

Sign-off
--------

EC1 (commit f53e162) was the first whole sign-off of the ECO layout. It
failed three checks, none on the layout::

   FAIL  frozen       5 of 6 items passed, 304 s
         fail listed: 1285 frozen.except names that match no change: FILLER_65_1435, ...
   FAIL  gatesim      23 of 24 items passed, 873 s
         fail final/test=replicas,replica_entry=c5: ... register 001 (table_lane 13, vector word 489)
         reads 000000d1, expected 00000021
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for apiary_mce_eco1: run once with --record, and commit it

The ``[frozen]`` table had listed each replaced filler under ``except``, as review
row E2 gave it. Sign-off's placement comparison leaves fillers out, so it refused
every name as matching no change, and the exceptions were dropped. The gate
simulation failure was not the layout's. The patched copy of the bench under
``build/eco1/src`` was rewritten during the run while the new replicas case was
still being written, and the netlist simulation was built from a state of it
in which a ``CONTROL`` write posted during a TR was read back before it was
made. The RTL bench check of the same run, built earlier, had passed. The
record needs a first ``--record`` run, which EC2 is.

EC2 (commit 408ebab) repeated the whole sign-off with ``--record``:
it gave SIGNOFF PASS, 30 checks, and wrote the first figures of the 1.1
configuration into ``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 196 s
   PASS  rtl          6 of 6 items passed, 214 s
   PASS  frozen       5 of 5 items passed, 220 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  drc          3 of 3 items passed, 993 s
   PASS  mutants      2 of 2 items passed, 1023 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS apiary_mce_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen comparison found no change of ports, pins, pin order, outline or
placement, with 248 cells added, none moved, removed or resized, and 691 nets
routed again. The project's checks on the ECO database passed too: the
targets (SRAM leads 22.5 to 34.5 ps at SS over all 18 macros, port paths
+4.1 ps setup against 350 ps), the view read-back (27 pins a corner within
1.4 ps), the scan shift through chains of up to 833 flops with its failing
cases, and the four-state reset check on the patched RTL and the ECO netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R4)
     - ECO (EC2)
   * - Setup slack, worst of func and shift, SS and FF
     - +29.9 ps
     - +31.0 ps
   * - Hold slack
     - +9.0 ps
     - +8.6 ps
   * - Table read, replica output to ``tbl_rdata``, SS setup
     - +650.3 ps (replica 0)
     - +481.7 ps (replica 9)
   * - Table read, FF hold
     - +175.3 ps
     - +205.8 ps
   * - Table chip enables, SS setup (worst)
     - +352.5 ps
     - +321.4 ps
   * - Table chip enables, FF hold (worst)
     - +20.6 ps
     - +36.0 ps (+103.5 ps from ``access_lane``)
   * - SRAM lead of the 12 table macros, SS
     - 21.9 to 33.0 ps
     - 23.3 to 34.5 ps
   * - SRAM lead of the 12 table macros, FF
     - 13.9 to 23.8 ps
     - 14.1 to 24.0 ps
   * - Placed cells, cell area
     - 50,467, 8,473 um2
     - 50,715, 8,509 um2
   * - Wire length
     - 594,833 um
     - 606,863 um
   * - Power on the workload
     - 127.8 mW
     - 127.8 mW
   * - Scan chains 13 and 14
     - 829 flops each
     - 833 flops each

The table read and chip-enable rows come from ``reports/e1_3_named.txt`` of
the ECO. The 1.0 figures come from the same query run once by hand on the 1.0
database with its extracted parasitics, which no committed script repeats. The hold on the 1.0
enable paths rose because each now passes the new enable gate. Every table
macro's earliest input register now arrives 1.4 ps later, since eight more
flops hang on its leaf, so each lead grew by that much. The leads come from
the clock reports of the hand-off views.

The SRAM clock lead of each table macro over its earliest input register, in
ps, from the clock reports of the hand-off views (1.0 from R4, 1.1 from EC2;
R5 repeated both)::

   u_table[4].u_ram.u_macro         55      308.6      314.1      285.3     23.3

.. list-table::
   :header-rows: 1

   * - Macro
     - 1.0, SS
     - 1.1, SS
     - 1.0, FF
     - 1.1, FF
   * - ``u_table[0]``
     - 26.1
     - 27.6
     - 13.9
     - 14.1
   * - ``u_table[1]``
     - 28.5
     - 29.9
     - 15.7
     - 15.9
   * - ``u_table[2]``
     - 28.1
     - 29.6
     - 16.0
     - 16.2
   * - ``u_table[3]``
     - 30.1
     - 31.6
     - 17.6
     - 17.8
   * - ``u_table[4]``
     - 21.9
     - 23.3
     - 15.5
     - 15.7
   * - ``u_table[5]``
     - 29.3
     - 30.7
     - 17.3
     - 17.5
   * - ``u_table[6]``
     - 33.0
     - 34.5
     - 23.8
     - 24.0
   * - ``u_table[7]``
     - 31.2
     - 32.6
     - 22.8
     - 23.0
   * - ``u_table[8]``
     - 25.7
     - 27.0
     - 17.6
     - 17.7
   * - ``u_table[9]``
     - 29.7
     - 31.1
     - 20.3
     - 20.3
   * - ``u_table[10]``
     - 29.6
     - 31.1
     - 19.8
     - 20.0
   * - ``u_table[11]``
     - 27.5
     - 28.9
     - 18.1
     - 18.2


Not checked
-----------

The ECO was not tried from any start other than the released 1.0 database,
and its repair settings were not varied. The lead of the new access-stage
flops to the table macros is covered by the lead check only through the
earliest input register of each macro.
