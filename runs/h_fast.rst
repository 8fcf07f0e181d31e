Release 3.0 at 909 ps (runs H0 to H11)
======================================

Run H0: the routed 2.0 layout timed at 909 ps
---------------------------------------------

Before any change, the routed database of release 2.0 (rebuilt at 6be4b67 to its
released DEF, 7f68a353…fe54919) was timed at 909 ps with the 3.0 constraints
(``constraints/fast_func.sdc`` and ``constraints/shift.sdc``), timing only, one
corner a session, with the extracted parasitics. ``scripts/endpoint_groups.tcl``
lists the failing endpoints grouped by the port or register group that feeds
them, once on sign-off's basis (port delays from our mean clock arrival) and once
against outside clocks with 350 ps of insertion, as the port check times them.
The 2.1 database was not used, since its ECO wiring for ``cmd_valid`` is not
what a new placement gives. The project's port check (``scripts/port_timing.tcl``)
was run on the same database.

.. list-table:: Failing endpoints of the routed 2.0 layout at 909 ps
   :header-rows: 1

   * - Mode, corner
     - Basis
     - Setup (endpoints, groups)
     - Hold (endpoints, groups)
   * - func, SS
     - sign-off
     - 133 in 39
     - 0
   * - func, SS
     - outside clocks at 350 ps
     - 221 in 46
     - 0
   * - func, FF
     - sign-off
     - 0
     - 0
   * - func, FF
     - outside clocks at 350 ps
     - 209 in 28
     - 663 in 25 (outputs, see below)
   * - shift, SS and FF
     - sign-off
     - 0
     - 0

.. list-table:: Worst groups at SS against outside clocks (slack in ps, endpoints)
   :header-rows: 1

   * - Feeding port or path
     - Worst
     - Count
     - 3.0 change
   * - ``fr_ready`` into the fetch slot counters, ``outstanding``, ``fr_addr``, ``lines_left``, ``slot``, ``page_line``, ``page_select``, PCU credit
     - -65.8
     - 93
     - fetch request queue
   * - ``tlb_req_ready`` into the PCU's ``outstanding``, ``next_vpn``, ``tlb_req_vpn``, ``pages_left``
     - -65.4
     - 14
     - TLB request queue
   * - ``st_ready`` into the store control and the port register's clock gates
     - -59.1
     - 65
     - store queue
   * - ``cmd_valid`` into the command registers (``len2``, ``addr1``) and ``state``
     - -40.7
     - 17
     - command registers loaded while ``cmd_ready`` is high
   * - ``u_align.rot2_window`` into ``u_cmp.cmp_cc`` and ``cmp_found``
     - -38.2
     - 3
     - compare tree split at a byte register
   * - ``cmd_data[223:206]`` into ``reserved_clear``
     - -34.9
     - 1
     - check a cycle later
   * - ``rt_valid`` into the fetch unit's ``outstanding``
     - -33.9
     - 3
     - return register at the top
   * - ``u_seq.distance_low`` into ``pattern_phase``
     - -23.1
     - 1
     - left to the layout
   * - ``rt_data`` into ``u_op1.ret_data`` and ``u_op2.ret_data``
     - -19.9
     - 14
     - one return register at the top
   * - ``u_seq.addr1`` into ``distance_low``
     - -14.2
     - 3
     - left to the layout
   * - ``tlb_rsp_valid`` into the PCU entries
     - -12.0
     - 1
     - response register at the top
   * - ``u_seq.steps_done``, ``u_pcu.next_vpn``, ``rt_tag``
     - -6.1 to -0.1
     - 5
     - left to the layout

The port check gave a worst setup of -65.8 ps at SS (``fr_*`` inputs) and -50.4 ps
at FF (``st_*`` inputs), with hold at +39.5 ps (SS) and +7.5 ps (FF).

At FF, every output fails hold against a 350 ps outside clock by up to 117 ps
(``fr_addr``, ``st_data``, ``tlb_req_vpn``, ``sts_data``), because our FF tree
arrives at about 195 ps and the outside clock is held at 350 ps at both corners.
The port check did not report these. It takes the first path group that
``find_timing_paths`` returns for each interface, and for outputs at FF that is
the group of our own clock, whose delays stay in place beside the moved ones.
The check is the same for all five releases and was not changed. This is a
weakness of the check, listed in the README: its FF hold figure for outputs is
the sign-off basis, not the outside-clock basis, and an outside clock of 350 ps
at FF is itself pessimistic for hold by the difference between the neighbours'
SS and FF insertion.

Runs H1 to H5: first 3.0 layouts
--------------------------------

The 3.0 RTL (``eco/fast/rtl.patch``) takes the changes named in the table above.
The 2.0 floorplan script, pins, power grid and spares are used as they are, with
``flow/fast_settings.tcl`` on top of the compact settings. Each run was judged at
placement, after the tree (placement estimate) or at global route, with the
grouped report on both bases.

.. list-table:: Worst setup groups at SS, sign-off basis (ps)
   :header-rows: 1

   * - Run, commit, stage
     - Worst groups
     - Change that followed
   * - H1, f161620, placement
     - ``u_align.rot2_window`` to ``u_cmp.cmp_cc`` -102.2, ``pat_lo`` to ``cmp_cc`` -94.9, ``u_rst_sync.reset`` to ``fr_valid`` -41.7, ``distance_low`` to ``distance_below_len1`` -36.1
     - compare tree split (9209dc0)
   * - H2, f161620, after the tree
     - ``rst_n`` to ``u_rst_sync.reset`` -64.2 (four repeaters to a synchroniser far from the pin), ``addr2`` to ``distance_low`` -62.2, ``st_ready`` to ``store_read`` -79.2 outside, ``store_read`` to ``st_addr`` -35.4 (one pointer, 335 mux selects)
     - anchor stage, port reset synchroniser, eight read pointer copies (4b1b72e)
   * - H3, 4b1b72e, global route
     - stopped at -32.6 ps after repair (the anchors of H3 had the wrong edge for the east pins)
     - anchor edge fixed
   * - H4, 4b1b72e, after the tree
     - ``u_align.h1`` to ``u_cmp.byte_low`` -78.4 (the byte priority came out as a chain of nine cells), ``st_ready`` to ``store_count`` -59.1 outside
     - byte stage written as the first three levels of the pair tree
   * - H5, 4b1b72e, global route
     - stopped at -32.0 ps after repair: ``store_read`` to ``st_addr`` -39.3, ``rt_data`` to ``return_data`` -26.9 (register 68 ps early against the reference and two hold buffers), ``rot1_pattern`` to ``byte_low`` -22.0, ``len1`` to ``len1_below`` -18.3, ``len2`` to ``len2_left`` -17.5
     - return registers anchored bit by bit, detailed routing allowed from -45 ps

Runs H6 to H9: routed layouts
-----------------------------

From run H6 on, each layout went to GDS, and the grouped report was taken on
the extracted wires (``6_final.spef``) at SS and FF on both bases.

Run H6 (4b1b72e with the return registers anchored bit by bit and detailed
routing allowed from a 45 ps miss, both committed in 19bc220) routed clean at -17.2 ps in the flow.
Sign-off's slack check failed by 7.9 ps at SS (``u_align.pat_lo`` into
``u_cmp.byte_low``, two endpoints), and its electrical check found ``rst_n``
without a port buffer in that database. The flow's own worst slack, -76 ps,
was not a functional path at all: the flow leaves ``scan_en`` free for hold
repair of the shift paths, so at 909 ps the enable's setup into the
register-port flops (bounded by the 909 ps crossing) and the clock gates' test
pins missed, and every repair round spent itself there.

Run H7 (the content of 19bc220 and 7c2e625) cut the setup of ``scan_en`` in the flow's copy of the
constraints (sign-off holds it at 0 in ``func`` and never reads that line) and
registered the compare tree at the half byte. Setup came out at +28.6 ps and
hold at +7.0 ps in the flow, and sign-off gave 30 of 31 checks passing, all
but ``record`` (no recorded row yet), with +32.2 ps setup and +6.5 ps hold.
Two project checks failed: the port check at FF, setup -0.1 ps (``st_ready``
into ``store_count`` against a 350 ps outside clock), and the floorplan check,
spare group x5y2 7.1 um off its lattice point (limit 5.4 um), pushed by the
store queue's registers near the store pins.

Run H8 (e5ce102, with a variant of the anchor stage that was not committed) let each ready input pick between the next count and pointer
for a transfer and for none at the register, and locked the spare groups
after the stitcher's legalization, which left x5y2 6.7 um off its point
(the stitcher's legalization had already moved it). Run H9 (105f71e) instead
legalizes the spares first among the other cells held where global placement
left them, and locks them there.

.. list-table:: Runs H6 to H9 (SS unless named; flow figures on extracted wires)
   :header-rows: 1

   * - Run
     - Setup, flow
     - Hold, flow
     - Port check (setup SS, setup FF, hold FF)
     - Worst spare group
     - Result
   * - H6
     - -17.2 ps
     - +6.4 ps
     - not run
     - not run
     - sign-off slack -7.9 ps, ``rst_n`` unbuffered
   * - H7
     - +28.6 ps
     - +7.0 ps
     - +17.0, -0.1, +10.5 ps
     - 7.1 um
     - sign-off 30 of 31 (record), two project checks fail
   * - H8
     - +15.5 ps
     - +7.0 ps
     - not run
     - 6.7 um
     - floorplan check fails
   * - H9
     - +39.4 ps
     - +6.8 ps
     - +15.6, +4.7, +13.5 ps
     - 3.7 um
     - every project check passes (``make fast-checks``)

In run H9 the forwarding loop has +93.6 ps of setup at SS, the macro outputs
+54.2 ps, the table read select +362.9 ps, and hold at FF is +16.5 ps on the
loop and +149.0 ps out of the macros (``named_paths`` reports). Insertion is
325.6 ps at SS and 185.6 ps at FF, skew 56.4 and 34.7 ps, the SRAM leads 21.7
to 33.9 ps at SS and 14.8 to 21.7 ps at FF, hold buffers 1.74% of cell area,
SLVT 2.7% of cells, and the models read back within 0.6 ps of flat timing.

Runs H10 and H11: the ECO stage
-------------------------------

Sign-off of the H9 database (run with ``--record``) failed its electrical
check: ``rst_n`` and ``sts_ready`` reached logic without a port buffer, which
repair had taken out, and 18 clock-gate enables of ``u_align.u_pat_lo_gate``
had 0.59 ns of slew at SS against a limit of 0.32 ns. The ECO stage
(``flow/eco.tcl``) gained a branch that a derivative's settings switch on
(``eco_electrical``): it puts a buffer on every input whose net reaches
anything but one buffer, runs ``repair_design``, repairs setup and hold, and
routes the touched nets again. Releases 1.0 and 2.0 leave it off, and both
rebuilt to their released DEFs with the changed script (7deeb0a0…4ab31a and
7f68a353…fe54919).

In run H10 the tool placed the new ``sts_ready`` buffer at the logic, and the
status ready input fell to -14.7 ps against 350 ps outside clocks, which the
flow's own repair does not see, since it times from our mean arrival. Run
H11 (ab26b87) places each ECO buffer right inside its pin, and repairs setup
once more with every ``clk`` input delay grown by the gap between 350 ps and
our mean arrival at SS (45.7 ps), then reads the constraints again.

.. list-table:: Runs H10 and H11
   :header-rows: 1

   * - Run
     - Setup, flow
     - Hold, flow
     - Port check (setup SS, setup FF, hold FF)
     - Nets routed again
     - Result
   * - H10
     - +9.2 ps
     - +6.8 ps
     - -14.7 (``sts_ready``), +4.7, +14.7 ps
     - 69
     - port check fails
   * - H11
     - +39.7 ps
     - +6.8 ps
     - +22.6, +4.7, +14.7 ps
     - 74
     - SIGNOFF PASS (``--record``, 30 checks), every project check passes

Sign-off of H11 gave setup +47.1 ps and hold +7.2 ps, 134.78 mW of workload
power at 1.1 GHz (127.9 mW for release 2.0 at 1 GHz), 42,396 cells from
synthesis and 8,822.9 um2 of cell area. The project's checks
(``make fast-checks``) gave insertion 325.6 ps at SS and 185.6 ps at FF, skew
56.4 and 34.7 ps, SRAM leads of 21.7 to 34.0 ps at SS and 14.8 to 21.7 ps at
FF, hold buffers at 1.76% of cell area, SLVT at 2.7% of cells, the forwarding
loop at +93.2 ps (SS) and +16.5 ps of hold (FF), scan shift through all 16
chains, the four-state reset check on the RTL and the final netlist, and the
models within 0.6 ps of flat timing; every failing case failed. The mutant
draw on the final RTL caught 27 of 30 and 19 of 20 (survivors 1, 23 and 24,
and 95 in control logic, none on a 3.0 line), with 99.51% of lines and 99.26%
of branches covered.

A second draw (``--seed 2``, on cores 8 to 14 beside run R10) caught 28 of 30
and 19 of 20, with survivors 9, 26 and 102, none on a 3.0 line.

Not run on 3.0: the flow's own equivalence check on
the final netlist (sign-off's equiv and rtl checks compare it with the 3.0
RTL). The port check's first-group weakness of run H0 applies to 3.0 too.

