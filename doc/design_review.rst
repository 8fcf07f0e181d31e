Apiary-MCE design review
========================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets, and each fault found is a row below with the case
that shows it. Rows R1 to R12 come from the first pass over the plan and rows
S1 to S4 from a second pass. Runs are testbench runs selected with
``+test=NAME``, and the result column is updated as they are run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - MVC S = 8, D = 40, len 64 (d = 32). Line 64 must get the original bytes
       32 to 39, but the merged line of line 32 holds rotator output in its
       unstored bytes 0 to 7. Any 32 <= d < 64 with a misaligned destination
       fails, and so does read-back at d >= 64 (d = 64, S = 8).
     - high
     - Load the original first destination line into BASE before the first
       merge and keep its bytes outside the stored range
       (specification, section Overlap).
     - ``+test=overlap``, ``+test=directed``
     - passes
   * - R2
     - MVC S = 0x1000, D = 0x1028, len 128. The beat at 0x1060 needs bytes
       0x1038 to 0x103F, merged two beats earlier and gone from a single
       merged-line register.
     - high
     - Two history registers, H1 and H2, one and two beats back, feed the
       rotator.
     - ``+test=overlap``
     - passes
   * - R3
     - An MVCL stopped by ``cmd_irq`` with 20 fetches in flight sends its
       status, and the next MVC reuses the slots and takes the late returns,
       and a late TLB response as its own page. The same happens after a CLC
       that ends early or a suppressed MVC.
     - high
     - An instruction ends only when no fetch and no TLB request is
       outstanding. Late responses are taken, their slots freed and their data
       dropped. The TLB answers in request order.
     - ``+test=interrupt``, ``+test=faults``
     - passes
   * - R4
     - MVCL ``addr1`` 0x2000, ``len1`` 64, ``len2`` 16 with ``cmd_irq`` in
       the last line reports an interrupt instead of completion with CC 2. An
       MVCL ending at 0x3000 faults on the next page, which it never touches.
       An MVCL with ``len2`` = 0 faults on operand 2's page.
     - high
     - ``len1`` = 0 is completion and wins. A fault counts only when the next
       byte lies in its page. No request is sent for a page that the remaining
       length does not reach.
     - ``+test=interrupt``, ``+test=faults``
     - passes
   * - R5
     - A register-port reset during a table write held behind a TR clears
       the held address and data while the core side still sees the request,
       so word 0 of every table is written with 0. A core reset clears read
       data that the register side is sampling.
     - high
     - Only the request, the acknowledge and their synchronizers are reset.
       Holding registers load only while their side is idle, the core side
       acts only while its synchronized request is high, and a new request
       waits for the acknowledge to read low.
     - ``+test=resets``
     - passes
   * - R6
     - Returns in the order 0, 2, 1, 3 with writes winning over reads give
       one line per two cycles, and five swapped pairs in a 16 KB move give
       31.3 bytes per cycle against 31.5.
     - high
     - Reads win, and returns wait in a four-line return queue per pair that
       also serves reads. Rates are stated for in-order returns.
     - ``+test=reorder``, ``+test=workload``
     - passes
   * - R7
     - Line 1 returned in cycle 0 and line 0 in cycle 3 put the first store in
       cycle 13. An MVC that fetches before its last page is translated puts
       TLB latency inside the 12 cycles.
     - high
     - The 12 cycles count from the first return beat with in-order returns,
       and from the last needed line otherwise. MVC, CLC and TR fetch only
       after all their pages are translated.
     - ``+test=directed``, ``+test=workload``
     - passes
   * - R8
     - TR of 256 bytes with ``LANES`` = 12 and line-aligned groups takes 24 to
       27 steps (9.5 to 10.7 bytes per cycle). ``LANES`` = 8 with ``addr1``
       mod 32 = 5 takes 40 steps (6.4 bytes per cycle, under 7.5).
     - medium
     - Lanes take consecutive stream bytes through a two-line window and fill
       a two-line output window, so TR runs at ``LANES`` bytes per cycle. A
       per-lane goal of 0.94 is added.
     - ``+test=workload``, ``+test=translate``
     - passes
   * - R9
     - A misaligned 256-byte CLC needs 18 return beats on one port, and
       alternating the operands gives 17 to 18 bytes per cycle.
     - medium
     - CLC fetches all of operand 1, then operand 2, with a compare step after
       each operand 2 line. The figure counts compare steps.
     - ``+test=workload``
     - passes
   * - R10
     - About 1,900 macro input pins need 55 ps of hold. With the macro clock
       80 ps late each needs three delay cells, which alone take nearly all
       of the limit of 10% of about 5,800 um2 before scan adds its own hold
       buffers.
     - medium
     - SRAM clock pins arrive 20 to 40 ps before their input registers,
       within the 80 ps skew (specification, section Clocks and modes).
     - Clock report and hold-buffer area after the clock tree
     - hold buffers 1.70% of cell area; all 18 SRAM clocks 21.9 to 33.0 ps
       ahead at SS, none late at FF (run R4)
   * - R11
     - The table macro has no write mask, so loading entry 0x41 of table 2
       alone overwrites tables 0, 1 and 3.
     - medium
     - A register write carries entry i of all four tables, and a read from
       replica 0 allows read, modify and write.
     - ``+test=registers``
     - passes
   * - R12
     - Setting ``LANES`` to reach 48,000 cells would add lanes that no goal
       needs.
     - medium
     - Not adopted. The requirements accept 8 to 12 lanes after trial
       synthesis, and each lane adds a byte per cycle of translate rate, which
       the per-lane goal holds. The outline is sized after ``LANES`` is set.
     - Cell count at the first synthesis
     - 12 lanes set (run C1 in ``runs/``)
   * - S1
     - Port budgets assume our tree matches the neighbours' 350 ps, but
       sign-off only checks against our own mean arrival. A tree at 220 ps
       leaves 290 ps instead of 420 on L1 return data and risks hold at the L1
       on the store-port outputs.
     - high
     - Port registers are built to arrive just under 350 ps, and port paths
       are also timed against outside clocks with 350 ps of insertion
       (specification, section Clocks and modes).
     - Port-arrival check after the clock tree
     - passes, +4.1 ps setup and +8.2 ps hold (run R4)
   * - S2
     - The four-line return queue overflows under legal reordering, with
       returns to even slots one per cycle while reads use that macro every
       second cycle, and the return port cannot stall.
     - high
     - Reads of that buffer are held while three or more lines are queued, so
       the queue drains and never exceeds four.
     - ``+test=reorder`` (long runs of even slots)
     - passes
   * - S3
     - MVCL S = 0x1FF8, D = 0x5000, both lengths 4096, with the second source
       page translated 40 cycles late, waits for the TLB inside the 12-cycle
       first-store window.
     - high
     - An MVCL's first fetch waits until all pages that its first destination
       line needs are translated.
     - ``+test=directed``
     - passes
   * - S4
     - For 33 <= d <= 63 the second beat reads a line that the history
       registers never held. MVC S = 0x1000, D = 0x1028, len 64 would store
       the old bytes 0x1038 to 0x103F at 0x1040 to 0x1047 instead of 0x1018
       to 0x101F.
     - high
     - Before the first merge, the history registers are preloaded with the
       source lines below the first destination line, so the second beat
       finds line 0x1000 in H2.
     - ``+test=directed``, ``+test=overlap``
     - passes

Release 1.1
-----------

The plan of release 1.1, which makes every table replica readable through
``CONTROL.table_lane``, was reviewed the same way, and rows E1 to E4 are what
it found. The review also checked these and found them sound: the field's
width and its values 12 to 15, the select path at SS (about 240 + 70 + 150 +
60 ps), the load that the select adds on the translate path, the
serialization of a ``CONTROL`` write and a table read, the ungated
``CONTROL`` clock, scan chain parity with four more flops, the field's reset
value against the four-state check, and the rebuild of release 1.0 with the
patches applied to a copy.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - E1
     - The tests cannot tell most replicas apart. With one word changed in
       replica 5 only, a design that selects with ``table_lane[2:0]`` reads
       replicas 0 to 3 for the values 8 to 11, which hold the written word,
       and every check passes. With select bits 0 and 1 swapped, every check
       passes whenever the changed replica is 0, 3, 4, 7, 8 or 11.
     - high
     - In the behavioural SRAM models every replica gets its own change to
       the same entry (the word XOR n+1 in replica n). The test reads all 16
       field values, and one TR meets that entry on every lane
       (specification, section Release 1.1).
     - ``+test=replicas``
     - Passes on the RTL and on both 1.1 netlists (run EC2). It fails with
       the select cut to ``table_lane[2:0]`` or reading replica 0 (mutant
       records, M6).
   * - E2
     - The routed 1.0 database has a filler in every free site, so the new
       cells find no room, and removing fillers counts as removing start
       cells in the ``[frozen]`` placement comparison.
     - medium
     - Fillers are removed only where the ECO's cells go, and the gaps are
       filled again after. Sign-off's placement comparison turned out to leave
       fillers out: it refused the 1,285 replaced fillers as exceptions that
       match no change, so the ``[frozen]`` table has none, and goals hold
       the cells moved and removed at 0.
     - The ECO's placement stage and sign-off's frozen check on the 1.1
       configuration (ECO run records, EC1 and EC2)
     - Passed in EC2: placement, ports, pins, pin order and outline
       unchanged, 0 cells moved or removed, 248 added.
   * - E3
     - Driving the chip enables from the field flops would make them input
       registers of all 12 table macros, on the ``CONTROL`` leaf, which the
       SRAM clock taps were never tuned against. A leaf 2 ps earlier than
       the earliest input register of run R4 takes the lead to 19.9 ps,
       outside the 20 to 40 ps window, and no tap may move.
     - medium
     - The lane is registered in the translate unit's access stage, on the
       leaf of ``access_re`` and ``access_index``, which the taps already
       lead. The lead check runs on the ECO database.
     - Clock check (SRAM lead) on the ECO database
     - Passed in EC2: the table macros lead by 23.3 to 34.5 ps at SS and 14.1
       ps or more at FF, each 1.4 ps more than in R4.
   * - E4
     - "The read uses the last acknowledged write" is false across resets. A
       ``CONTROL`` write that the core side performed and a register-port
       reset abandoned stays in effect. A core reset in the middle of a
       replica's reads sends the rest of them to replica 0, which reads
       clean.
     - medium
     - The field is the value last written on the core side, and 0 after a
       core reset. Software reads ``CONTROL`` back after each replica's reads
       and repeats the replica if the field changed (interface
       specification, section Table replicas). Both cases are tested.
     - ``+test=replicas``
     - Passes (run EC2). It fails with the field cleared by the
       register-port reset or kept over a core reset (mutant records, M6).

Release 2.0
-----------

The plan of release 2.0, the function of release 1.1 in a compact outline with
spare cells, was reviewed the same way, and rows D1 to D4 are what it found.
The review also checked these and found them sound: the area arithmetic, pins
on all four edges at 2:1 (the command pins, the densest stretch, at 0.215 um a
pin against 0.163 um needed), the static drop with 18 ground and 15 supply
feed points, clock insertion, skew and SRAM lead with the farthest sink about
260 um from the clock pin, the port paths, first-store latency and forward
loop, the hold-buffer share, and the rebuild of releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - D1
     - The targets of release 1.0 were to hold unchanged, but 1.0's outline
       came from a 48% starting utilization, and the targets check held the
       start within one point of 48%. In 33,786 um2 the 1.1 cells and macros
       (about 20,300 um2) start at 60%, so the check would fail by 12 points.
       The plan also called the 13,550 um2 of macros "with halos"; it is the
       bare area.
     - high
     - The outline and its starting utilization are the derivative's own
       targets (specification, section Release 2.0). The floorplan and
       targets checks take them from the settings of the layout that they
       judge, so release 1.0 keeps 48%. The macro figure is corrected.
     - Floorplan and targets checks on both releases, and their failing
       compact cases
     - Passed in CS1: start 60.31% against 60% on the derivative, 48.04%
       against 48% on 1.0 (run R6). The compact faulty cases fail utilization
       in both checks.
   * - D2
     - The plan allowed a height of 1.6 to 2.2 times the width and studied
       1.6:1 at 1.0's width. That needs 862 rows, 33,833 um2, over the cap,
       and the north strip that it cuts holds the sequencer, page-crossing
       and fetch cluster.
     - medium
     - The aspect stays 1.9 to 2.1 and the die is 129.924 by 259.740 um
       (2,406 sites, 962 rows), 33,746 um2.
     - Floorplan check (outline, aspect) and the ``die_area_um2`` goal
     - Passed in CS1: 129.924 x 259.740 um, height 1.999 times the width,
       ``die_area_um2`` 33,746.5.
   * - D3
     - Spare flops left free fail the flow. The stitcher stops on a flop whose
       clock does not trace to ``clk`` or ``reg_clk``, a stitched spare is no
       longer tied, and one skipped by the stitcher fails the floorplan check.
       Counting about 360 spare cells in the cell, SLVT and hold-buffer
       figures also eases both shares.
     - medium
     - Each spare flop has its clock on ``clk`` and its D on the group's
       tie-low cell and is chained by location, so it is shift-tested. The
       spares are left out of the cell count against the plan and of both
       shares and reported apart. The specification gives their reason,
       mix and pitch.
     - Floorplan check (spares, scan), scan shift, targets check, spare
       report
     - Passed in CS1: 52 spare flops in the chains and shifted through all 16,
       spares left out of the 51,720 cells counted (SLVT 6.7%, hold buffers
       2.07%), 520 spares in the report.
   * - D4
     - The channel figures were wrong: 78.9 um in 1.0 (76.7 um between
       halos) and 63.4 um at 2:1, 20% narrower. Only about 5,470 um2 fits at
       0.62, and twelve table macros in one row leave 0.31 um between halos
       for each pin channel against 1.59 um in 1.0.
     - medium
     - The floorplan takes each unit's area at the operand 2 row from 1.0's
       placed design and names the units that leave the channel. The table
       macros stand in six facing pairs with shared pin channels of 2.66 um
       between halos.
     - Floorplan study and runs F1 to F3
     - Passed in F3 and CS1: the sequencer leaves the channel, 0.60 density at
       the operand 2 row, no router violation in the table row.

Release 2.1
-----------

The plan of release 2.1, the engine disabled after a core reset and ``ERRORS``
bit 4, as a metal-only ECO on the routed layout of release 2.0, was reviewed
the same way. Its rows are S1 to S4 below, numbered as that review numbers
them; they are not the S rows of the plan's second pass at the top of this
page.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - The four-state reset check fails on 2.1. Its harness releases both
       resets, offers a command and waits for ``cmd_ready`` without writing
       ``CONTROL``, so with ``enable`` at 0 no status and no fetch come, on
       the RTL and on the netlist.
     - medium
     - The 2.1 patches cover the harness too. It reads ``CONTROL`` and
       ``ERRORS`` after the release and requires 0 for both, which puts the
       new reset values under the four-state check, then writes ``CONTROL``
       = 1 and waits for ``reg_ack`` before its commands.
     - Four-state reset check on the 2.1 RTL and final netlist, and its
       failing case
     - Passed in E1: 389 cycles checked on the RTL and on the final netlist.
       The RTL without the status reset still fails (``sts_valid``
       unknown).
   * - S2
     - No case took bit 4 from 1 to 0. A bit that ignores its clear, or
       clears on write data bit 3, passes every other case, and equivalence
       would then prove the metal equal to that wrong RTL.
     - medium
     - After the held command is taken, a write of 0x0F to ``ERRORS`` must
       leave bit 4 set and a write of 0x10 must clear it. Bit 4 is set
       before a core reset, so that its reset value is tested.
     - ``+test=registers``, ``+test=resets``
     - Passed (runs E1 and E2). The one mutant drawn on the new lines, in
       the bit's write term, is caught by the registers run.
   * - S3
     - A core reset during the enabling ``CONTROL`` write turns the engine
       back on: the core performs the write and raises the acknowledge,
       ``rst_n`` falls before ``reg_clk`` samples it, and three cycles after
       the reset the write is performed again. The plan said that
       ``CONTROL`` reads 0 after a core reset.
     - medium
     - The outcome is specified: a ``CONTROL`` write in flight at a core
       reset is performed again after it, and firmware holds its
       ``CONTROL`` writes until it has handled the reset. The interface's
       reset and first-cycle rows say so, and a bench case puts a core reset
       between the write taking effect and ``reg_ack``.
     - ``+test=resets``
     - Passed (runs E1 and E2): after the reset ``CONTROL`` reads 1 and
       ``cmd_ready`` rises without a new write.
   * - S4
     - Bit 4 would be set for a command taken at once. ``cmd_ready`` is
       loaded from the old ``enable``, so in the cycle in which a
       ``CONTROL`` write clears ``enable`` it is still 1, and a command
       offered then is accepted.
     - low
     - The event is ``cmd_valid`` high, ``cmd_ready`` low and ``enable`` 0.
     - ``+test=registers`` (a command offered in the cycle after a
       ``CONTROL`` write, as it disables and as it enables), equivalence of
       the final netlist with the 2.1 RTL
     - Passed (runs E1 and E2). Copies of the RTL whose event lacks either
       term fail the registers run (run record Bench of release 2.1, section
       Changed copies).

Release 3.0
-----------

The plan of release 3.0, the function of release 2.1 at 1.1 GHz in the
outline of release 2.0, was reviewed the same way. Its rows are G1 to G3.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - G1
     - More inputs fail at 909 ps than the two ready inputs the plan named:
       ``tlb_req_ready``, ``st_ready``, ``cmd_valid``, ``cmd_data[219]``,
       ``rt_valid``, ``tlb_rsp_valid`` and ``rt_data`` as well, and the
       ``outstanding`` counter also counts ``fr_valid && fr_ready``.
     - high
     - Each ready input reaches only the pointers of a two-entry output
       queue at its port, and fetches are counted when they enter the queue.
       The command registers load whenever ``cmd_ready`` is high with the
       valid bit registered beside them, and the decode and reserved-field
       check move a cycle later. The L1 return and TLB response get one
       register a pin at the top.
     - Run H0 (every one of these inputs failed on the routed 2.0 layout at
       909 ps), runs H1 to H9, sign-off's slack check, the port check
     - Passed (runs H11 and R10): no input fails sign-off or the port check.
   * - G2
     - The L1 input budget was stated from our mean clock arrival, while the
       port check times against 350 ps outside clocks, so a path could pass
       sign-off and fail the port check by about 15 ps.
     - medium
     - The budgets are stated on both bases in the specification, section
       Release 3.0, derived from the 3.0 tree (mean arrival 311.6 ps at SS in
       run H9): 291 ps for the L1 return, ``fr_ready`` and ``st_ready``, 391
       for command inputs, 441 for TLB inputs, 417 for fetch and store
       outputs, 467 for status outputs and 517 for TLB outputs.
     - The port check on the 3.0 layout (``make fast-checks``)
     - Passed (runs H11 and R10): +22.6 ps setup at SS, +4.7 ps at FF.
   * - G3
     - The first 909 ps report taken on the routed 2.1 database would charge
       the ECO's 140 um ``cmd_valid`` detour to the RTL or floorplan.
     - low
     - The first report is taken on the routed 2.0 database (run H0), and
       the 2.1 paths (engine enable and ``ERRORS`` bit 4) were judged on the
       first 3.0 placements.
     - Run H0, runs H1 to H9
     - Done. ``cmd_valid`` into ``offered_disabled`` showed -22.5 ps against
       outside clocks after the 3.0 tree of run H4, and +64.8 ps at SS in
       run H9, where it is the worst command input.

Release 4.0
-----------

The plan of release 4.0, the engine of release 3.0 at eight lanes in an
outline of its own, was reviewed the same way, and so were two of the
project's checks that it reads. Its rows are L1 to L5.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L1
     - The bench does not pass unchanged at eight lanes. The replicas run's
       expected values come from vectors written for twelve lanes, so reads
       of ``table_lane`` 8 to 11, the ``CONTROL`` write that selects lane 8,
       the read-back from replicas 11 to 8, the register-port reset with the
       field at 10, the abandoned write of lane 11 and bytes 8 to 11 of every
       group of twelve in a TR all expect the wrong value.
     - high
     - One 4.0 vector patch gives the generator the lane count as an option,
       twelve by default, and holds the replicas vectors at eight lanes: a
       case that means a real replica picks one below 8, a read of replica 8
       or more expects 0, and nothing else changes. The patch also points
       the copy's bench at the 4.0 vectors.
     - Run N-B: the 3.0 vectors fail the replicas run with 19 errors on the
       4.0 RTL; ``make lanes8-vectors-check`` and its failing case; the
       bench through sign-off
     - Passed (runs N-B and R11): 12 of 12 runs on the RTL and on the
       synthesized and final netlists, every released vector file written
       again byte for byte.
   * - L2
     - The port check reported the first path that the timer returned for
       each interface, so a figure could be on sign-off's basis, and at FF
       no output was timed against the outside clock. Reporting every group
       with the outside clock at 350 ps at FF fails every output's hold in
       every release by up to about 125 ps.
     - high
     - The outside clock arrives at 350 ps at SS and at 350 ps times our own
       mean ``clk`` arrival at FF over that at SS (about 200 ps), derived in
       the specification, section Outside clocks at each corner, which the
       parent is asked to confirm. The check takes the worst path over every
       group, and moves ``clk``'s own uncertainty onto the outside clock as
       well, which it had left out.
     - Run Q1 on the five released layouts, timing only; ``flow-ports-test``
       with the outside clock held at 350 ps at FF
     - Passed (runs Q1 and R11): every release passes at both corners, 4.0
       too, and the failing case fails on output hold in all six.
   * - L3
     - The SRAM lead window is one setting of the 1.0 and 2.0 flows, so a
       window derived at 909 ps would move the released layouts and judge
       the 1 GHz releases by it.
     - medium
     - The target check reads the window from the layout settings of the
       release it judges. Releases 1.0 to 3.0 keep 20 to 40 ps, and only
       4.0's settings give the 909 ps window of 8 to 49 ps.
     - Run Q2, the faulty targets case with a narrower window, 4.0's target
       check
     - Passed (run Q2): 3.0's leads of 21.7 to 34.0 ps lie inside the new
       window, and no released DEF changed.
   * - L4
     - A smaller die loses bump feed points: under 125.0 um of width only 10
       supply points remain, none under the east macro column, and under
       250.0 um of height 15 ground points.
     - medium
     - The outline is 126.198 by 252.180 um, derived from 60% starting
       utilization, which keeps 15 supply and 18 ground feed points.
     - The bump sources of the 4.0 grid in the sign-off configuration,
       sign-off's IR check
     - Passed (runs N3 and R11): the same 15 and 18 feed points as 2.0,
       static drop 1.93% on VDD and 1.82% on VSS.
   * - L5
     - CI runs its steps one after another, and the three 4.0 steps would
       take it to about 22 minutes.
     - low
     - CI runs four lanes side by side on their own cores after the source
       copies are made, and each sign-off run in CI has its own output
       folder.
     - The CI runner's failing case, run CI6 from an empty build folder
     - Passed (run CI6): 15 steps in 9.4 minutes, the longest lane 9.3.


Release 4.1
-----------

The plan of release 4.1, release 4.0 with clock gates for power in 4.0's
outline, was reviewed against the released RTL and patches, the clock-tree
and tap scripts, the kit's macro and clock-gate Liberty and the power and pin
activity of release 1.0's sign-off run. Its rows are P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 14 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - The kit's ``ICGx1`` at a macro's 25 fF clock pin has 179 to 211 ps of
       delay and an output slew over the library's limit at SS, and clocked
       like an ordinary sink it puts the macro pin near 500 ps, so every
       macro input fails hold. A tap buffer plus the gate is a stage whose
       margin empties the lead window, the tap script stops on a macro pin
       that is not on ``clk``, and the operand buffers' chip enables pass the
       return queue's pick logic, too late for a gate.
     - high
     - Each macro's gate is its tap stage: a strong gate (``ICGx4``) behind a
       macro variant of the wrapper, whose clock input the tap script hangs
       on the ungated net chosen for the lead, trying ``ICGx4``, ``ICGx5`` and
       ``ICGx8DC`` in both flavours, with the lead measured at the macro pin
       and the margin taken on the gate's stage. The operand buffers' gates
       open on a cover taken straight from the request, return and queue
       registers (specification, section Enable budgets).
     - The target check's lead and insertion rows, sign-off's timing and
       clock checks, the bench on the final netlist
     - Passed (runs LP1 and LP2): leads 21.3 to 36.0 ps at SS and 11.1 to
       28.2 ps at FF, gate stages 63 to 82 ps, insertion 330.4 ps and skew
       62.9 ps at SS, setup +43.4 ps and hold +8.0 ps.
   * - P2
     - Register gates built from the load enable leave out the synchronous
       reset: a core reset during an MVCL stalled on ``st_ready`` with slot
       valids set leaves them set, and the next MVC stores the old
       instruction's bytes.
     - medium
     - The slot-valid gate opens for the core reset too, and the other gated
       groups have no reset. The specification's table gives each group's
       reset term.
     - ``lowpower-p2-test``: a resets case with the core reset during a
       store stall, passing on 4.1 and failing on a copy without the reset
       term (run P2-C)
     - Passed (runs P2-C and LP2): the case passes on the 4.1 RTL and
       netlists, and fails at the MVC after the reset on the changed copy
       while every released vector file stays byte for byte.
   * - P3
     - A gate held open changes no port, and sign-off's bench cannot look
       inside the design, so ``u_st_buf1``'s gate tied open would sign off
       at about 77 mW.
     - medium
     - Each gate's stop condition is asserted beside it in the RTL, and the
       gate-share check reads each gated clock pin's toggle rate from
       sign-off's workload activity against the specification's table.
     - ``lowpower-gate-share`` and its failing case with ``u_st_buf1``'s
       gate held open
     - Passed (run LP2): 12 of 12 groups within their share, and the
       failing case fails on store buffer 1 at 100%.
   * - P4
     - The register-gate saving is overstated, since 5,360 of 1.0's flops
       are already gated and the groups with a usable enable draw about
       4.5 mW at 1 GHz.
     - low
     - The specification derives the expected figure by group from 4.0's
       run (71.8 mW), about 2.4 mW of it from the register gates.
     - Sign-off's power check and ``make lowpower-power-groups``
     - Passed (run LP2): 70.87 mW, sequential power 10.75 to 8.44 mW and
       macro power 95.25 to 55.78 mW.
