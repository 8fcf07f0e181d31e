R4: release run from a clean checkout
=====================================

Run R4 is the sign-off of release 1.0. Commit 24cc72c was cloned into an
empty folder with an empty build folder, and one command rebuilt and judged
everything on cores 0 to 7 in 27 minutes:
``make signoff SIGNOFF_FLAGS=--release``. It ran synthesis, the layout to GDS,
the hand-off views, then ``signoff run signoff/apiary_mce.toml --release``,
then the project's own checks. Make exited with 0.

The sign-off command passed with nothing open (``signoff/pending`` is empty)::

   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  slack        42 of 42 items passed, 436 s
   PASS  ir           2 of 2 items passed, 846 s
   PASS  drc          3 of 3 items passed, 1312 s
   PASS  clocks       16 of 16 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS apiary_mce: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks passed in the same run, each with its failing case::

   PASS sram lead slow: 18 macros lead by 21.9 to 33.0 ps (window 20 to 40 ps)
   PASS sram lead fast: 18 macros lead by 9.3 to 23.8 ps (never after)
   PASS ports slow: against 350 ps outside clocks, setup 4.1 ps, hold 15.7 ps
   PASS hold buffers: 2381 cells, 144.1 um2 of 8473.3 um2 (1.70%, limit 10%)
   PASS slvt: 3033 of 50467 cells (6.0%, limit 28%)
   PASS scan shift: 16 chains
   PASS reset check: 313 cycles checked, 2 with fr_valid, 2 with st_valid, 2 with tlb_req_valid
   SS: 27 pins, 0 failed, 0 not compared
   FF: 27 pins, 0 failed, 0 not compared

The layout is that of run K3. The routed DEF, the SRAM lead report and the
text views of R4 equal K3's byte for byte. The GDS differs only in its header
date.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2/R3 (811c98b)
     - R4 (24cc72c)
   * - Setup slack, worst of func and shift, SS and FF
     - +41.4 ps
     - +29.9 ps
   * - Hold slack
     - +7.9 ps
     - +9.0 ps
   * - SRAM clock lead at SS, outside 20 to 40 ps
     - 16.3 to 41.3 ps, 2 outside
     - 21.9 to 33.0 ps, none
   * - Clock insertion, SS
     - 335.0 ps
     - 331.5 ps
   * - Clock skew, SS and FF
     - 72.3 and 53.2 ps
     - 63.7 and 39.1 ps
   * - Port paths against 350 ps, setup and hold
     - +19.5 and +12.1 ps
     - +4.1 and +8.2 ps
   * - Static drop, VDD and VSS
     - 1.66% and 2.35%
     - 1.57% and 2.35%
   * - Placed cells, cell area
     - 51,645 (with taps), 8,577 um2
     - 50,467 (without taps), 8,473 um2
   * - Power on the workload
     - 127.9 mW
     - 127.8 mW
   * - Wire length
     - 602,804 um
     - 594,833 um

Worst paths
-----------

The worst setup path at SS is an input from the L1, in both modes the worst
is an input port. In func, ``fr_ready`` arrives 550 ps after the port
registers' clock and goes through six gates into the fetch slot counters::

   Startpoint: fr_ready (input port clocked by clk)
   Endpoint: u_fetch.free_slots[7]$_DFF_P_
                                           1.1795   data arrival time
                                -0.0300    1.2421   clock uncertainty
                                -0.0326    1.2094   library setup time
                                           0.0299   slack (MET)

In shift, where every port has 4 ns, it is ``tlb_rsp_valid`` into
``u_pcu.entry_ppn[17]`` at +5,530 ps. At FF the worst setup is +202.8 ps.

The worst hold path at FF is the same in both modes, a register-port input
with its minimum external delay of 0 into the register that holds it::

   Startpoint: reg_addr[5] (input port clocked by reg_clk)
   Endpoint: u_regport.hold_addr[5]$_DFFE_PP_
                                           0.0628   data arrival time
                                 0.0080    0.0489   clock uncertainty
                                 0.0049    0.0538   library hold time
                                           0.0090   slack (MET)

In ``clk`` the worst hold at FF is +9.5 ps, a scan hop from
``u_seq.sts_valid`` (QN) straight into the SI pin of
``u_op2.g_queue[2].entry_data[4]``, whose clock comes through a clock gate
29 ps later. What sets the hold margin is the flow's repair margin. Hold is
repaired to a margin of 5 ps (on top of the 8 ps hold uncertainty) after the
tree and again on the global routes, with the placement estimate and the
global-route estimate of the wires. The ECO found no miss on the extracted
wires (hold +9.3 ps in the flow's own timing), so it repaired nothing, and
its 2 ps margin did not come into play. The paths left nearest the margin
have no logic between the registers: scan hops and register-port inputs with
a minimum external delay of 0. R2's +7.9 ps was a register-port input of
the same kind (``reg_wdata[2]`` into ``u_regport.hold_wdata[2]``).

The requirements name two risks. The forwarding loop (H1 and H2 through
rotator 2 and the merge back into H1, H2 and the merged line) closes with
+147.7 ps at SS and holds by +16.3 ps at FF (``scripts/named_paths.tcl``, on
the flow's extraction with the sign-off constraints)::

   forward_loop setup 147.7 ps hold 54.2 ps (771 registers)
   Startpoint: u_align.h1[7]$_DFFE_PP_
   Endpoint: u_merge.merge_line[247]$_DFF_P_
        3   96.0  938.4 v _59377_/Y (OA332x1_ASAP7_75t_R)
                  147.7   slack (MET)

The worst hold from a macro output into a flop is +135.0 ps at SS and
+154.1 ps at FF (``u_op2_buf1`` into ``u_op2.line[174]`` at SS,
``u_op1_buf1`` into ``u_op1.line[220]`` at FF). The SRAM clock lead of 20 to
40 ps and the macros' 218 ps clock to output keep these paths far from the
hold margin. They rest on the macros' typical-only views, so they are
estimates.

Not checked
-----------

The DRC deck ran on 90 of the die's 450 windows, the kit has no antenna
rules, and LVS traced the GDS's metal to the cells' pins without extracting
devices, since the kit has no LVS deck. The macros are black boxes with
typical-only timing and an estimated power, so every path through them, the
power and the static drop are estimates. The kit's extraction rules hold one
RC corner. The eight surviving mutants of both draws stay listed in
``runs/mutants.rst``.

Recorded figures
----------------

R4 passed the record check against R3's figures, within 2%, but setup slack
(+41.4 to +29.9 ps), hold, cell area, power and wire length had moved. A
second whole run on R4's build with ``--record`` (``signoff run
signoff/apiary_mce.toml --record -j 8``, 29 checks passed, record not
applicable while it writes) renewed ``runs/signoff.csv`` with R4's figures,
which later runs are now held to.
