Mutants
=======

M2: first draw at twelve lanes
------------------------------

``signoff run signoff/apiary_mce.toml --only coverage,mutants`` at commit
10364f8 passed both checks: coverage 3 of 3 items, and 27 of 30 mutants caught
over all modules and 18 of 20 in control logic. Five survived:

::

   survivor 3 (all): rtl/mce_xlate.sv:94: u_xlate.place_active stuck at 1
   survivor 23 (all): rtl/mce_xlate.sv:96: u_xlate.lane_xpos[4] stuck at 1 in
       'int'(lane_xpos) + int'(lane_xcount)', in the logic of u_xlate.place_mask
   survivor 24 (all): rtl/mce_opbuf.sv:113: u_op1.queue_hit[0] stuck at 0 in
       'hit ? queue_hit[j] : queue_can_write[j]', in the logic of u_op1.pick
   survivor 90 (control): rtl/mce_cmp.sv:61: 'found[2*i] || found[2*i+1]' stuck at 0
   survivor 96 (control): rtl/mce_seq.sv:845: u_cmp.cmp_done stuck at 1 as the
       condition of 'if (cmp_done) begin', in the logic of u_seq.compare_result

M3: tests for the survivors
---------------------------

We added tests for each survivor and ran both draws again with
``signoff run signoff/apiary_mce.toml --only coverage,mutants -j 4`` (and
``--seed 2``), before the new tests at commit 52e42e5 and after them at
commit 336fc20. The RTL is the same in both.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - Seed 1
     - 27 of 30
     - 18 of 20
     - 27 of 30
     - 19 of 20
   * - Seed 2
     - 22 of 30
     - 18 of 20
     - 26 of 30
     - 19 of 20

The bars are 26 of 30 over all modules and 14 of 20 in control logic, so
seed 2 failed before the new tests and passes after them. Coverage stayed at
99.49% of lines and 99.20% of branches.

Tests added
~~~~~~~~~~~

- ``instructions``: 512 CLCs whose operands differ in one bit only, at each
  bit of each of the 32 compare positions, either way, in the first, second
  or third compare step. This catches survivor 90, and seed 2's survivors 3,
  27 and 105 in the same tree, its XOR leaves and its ``low`` select. The
  mutated node is one OR of the first-difference tree, and every node of
  that tree has a leaf under it, so a single-bit difference at every leaf
  catches a stuck node anywhere in the tree.
- ``reorder``: an L1 order that holds operand 1 back and then returns lines
  0 and 1, a free cycle, the even lines and the odd lines (see the bench
  notes). Line 2 then enters return-queue entry 0 while line 0 is read from
  the same macro, lines 4 and 6 keep that macro busy, and the read of line 2
  is served from the queue. A probe bound into ``mce_opbuf``
  (``tests/probes/opbuf_queue_probe.sv``, in a separate build of the bench)
  counts 41 operand 1 reads served from entry 0 in ``reorder``. There were
  none in any run before.
- ``resets``: core resets 34, 37 and 41 cycles into a TR, two of them with a
  translate placement in flight at the reset edge, each followed by a TR.
- ``overlap``: MVCs of 256 bytes at every distance from 1 to 31. For d from
  17 to 30 the doubling step with m = 2d (past 32) writes bytes that the
  stored window reads. This catches seed 2's survivor 2.
- ``reorder``: a 16 KB MVCL against a fetch port busy 70% of the time, so the
  sequencer waits for its line at nearly every slot of the ring. This catches
  seed 2's survivor 1.

Survivors left
~~~~~~~~~~~~~~

These were read from the RTL and checked against the new tests with the
mutant switched on. Apart from survivor 15, we found no input on which they
change an output that the specification defines. Each stays listed, and none
has been proved by a tool.

Survivor 24 (seed 1) leaves the pick unchanged whenever only one queue entry
hits. The pick's default is entry 0, so a read that finds its line in entry 0
alone still takes entry 0. The mutant differs only when entry 0 and another
entry hold the same slot at once. That would take a second return for a slot
whose first line is still queued. Operand 1 never reuses a slot within an
instruction (nine lines at most), and the queue drains within four cycles of
its last return while the next instruction is still decoding. The probe
counted no read that hit two entries in any run.

Survivor 3 (seed 1) keeps the output-window clock running when nothing is
placed. The window then loads ``window_next``, which equals ``window`` unless
``place_mask`` is set, and ``place_mask`` is set without ``place_active``
only in the cycle after a core reset edge that caught a placement. Every
instruction clears the window at ``icfg_start`` before its first placement,
so those bytes are never stored. The new reset cases reach that cycle twice
and still pass with the mutant.

Survivor 23 (seed 1) widens the placement mask by 16 bytes when ``xpos`` is
below 16, and fills the extra bytes with stale lane outputs or zeros. They
always lie after the step's own bytes. A step with ``xpos`` below 16 places
at most 12 bytes, so it cannot fill the lower line, and it releases that line
only as the last step of the TR, when the extra bytes lie past the last byte
and outside the store mask. Otherwise the following steps overwrite them
before the line is released, and extra bytes in the upper line are written
out only by a ``STEP_XFLUSH``, which follows a last step that spills past
the line and so has an ``xpos`` of 21 or more.

Survivor 96 (seed 1) loads ``compare_result`` in every cycle rather than at
``cmp_done`` only. The status takes ``compare_result`` at the end of the
drain, which comes at least 11 cycles after ``cmp_done`` (measured over all
CLCs of all runs), and ``cmp_found`` and ``cmp_cc`` do not change between
``cmp_done`` and the next ``icfg_start``.

Survivor 104 (seed 2, control) never sets ``compare_wait``, so the drain no
longer waits for ``cmp_done``. The CC is registered six cycles after the last
compare step is issued, and the drain still needs ten more cycles after the
last step, so the status carries the same values about five cycles sooner.
The specification fixes no cycle for the status of a CLC.

Survivor 28 (seed 2) holds bit 4 of operand 1's odd-macro row address at 0.
That bit is slot bit 5, and operand 1 uses slots 0 to 8 only.

Survivor 10 (seed 2) clocks the gate of store-buffer entry 2's address and
mask on the falling edge. The entry then loads half a cycle early, with the
same value, and nothing reads it before its valid bit is set at the next
rising edge. In zero-delay simulation it cannot differ, and the timing of
that path is sign-off's to check.

Survivor 8 (seed 2) lets the core side start the same register access again
in each cycle until it acknowledges. Reads, table accesses and most writes
repeat harmlessly. A write that clears ``ERRORS``, ``INSTRUCTIONS`` or
``STORES`` is applied for two more cycles and loses an event in those two
cycles. The register port does not tell the bench in which core cycle a write
takes effect, only that it is before ``reg_ack``, so an event lost there
cannot be told from one that came before the write. The ``dropped`` flag that
the mutant also disables matters only when a new request reaches the core
side before an abandoned access has finished, and after a register-port
reset the new request takes far longer than that.

Survivor 15 (seed 2) releases the register-port reset one ``reg_clk`` edge
early. No transfer can happen in that edge, because the first access after
the release waits for the acknowledge synchronizer to read 0. The only
effect is that the access completes one ``reg_clk`` cycle sooner. The
specification gives the release as two edges after the pin rises, and a
cycle-exact check of the crossing latency would catch this mutant. The bench
does not make one, so this is a gap.

Not run
~~~~~~~

Only the two draws above were run. The gate-level runs (``gatesim``) were not
run with the new vectors.

M4: the register-port release
-----------------------------

Survivor 15 of seed 2 holds ``u_reg_rst_sync.stage1`` at 0, so the register
port leaves reset one ``reg_clk`` edge early and the first access after a
release is acknowledged one edge sooner. The interface now bounds that
acknowledge: for a request held from the release, ``reg_ack`` rises at the
eighth ``reg_clk`` edge after ``reg_rst_n`` rises at the earliest. The link
checker applies the bound after every release in every run, and the resets
run adds eleven releases with a read waiting, each at a set phase against
``clk`` (bench notes, section Register-port release).

The bound holds at any phase, but the RTL meets it only when its request
edge, edge 5, falls within 2 ps before a ``clk`` edge, and the mutant breaks
it only when its own request edge, edge 4, falls there. Elsewhere the RTL
acknowledges at edge 9 and the mutant at edge 8. The sweep puts edge 5 there
for the release at 9 ps (the RTL gives edge 8) and edge 4 for the release at
7 ps, where the mutant fails:

::

   15,all,caught,test=resets,rtl/mce_reset_sync.sv:13: u_reg_rst_sync.stage1 stuck at 0
   ERROR cycle 8931: reg_ack rose at reg_clk edge 7 after the release of reg_rst_n, before edge 8

Both draws were run with ``signoff run signoff/apiary_mce.toml --only
coverage,mutants -j 4`` (and ``--seed 2``), before the change at commit
70598cd and after it at commit 6b2c926. The RTL is the same in both.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - Seed 1
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - Seed 2
     - 26 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20

Only survivor 15 changed verdict. Seed 1 keeps survivors 3, 23, 24 and 96,
and seed 2 keeps survivors 8, 10, 28 and 104, as written up under M3.
Coverage stayed at 99.49% of lines and 99.20% of branches.

The resets run is the only one that reaches the tight phase, and the tight
phase rests on ``reg_clk`` running 2 ps a cycle slower than four ``clk``
cycles. A bench with other clock periods keeps the bound but may lose the
phase that catches this mutant. The gate-level runs (``gatesim``) were not
run with the new vectors.


M5: equivalence proofs of the survivors
---------------------------------------

We went over seed 1's survivors 3, 23, 24 and 96 and seed 2's survivors 8,
10, 28 and 104 again, looking for an input that the interface allows and an
output that it defines which the mutant changes. We found none beyond what
M3 says, so nothing was added to the bench, the case generator or the link
checker. A check that only holds on our RTL, such as zero bytes outside
``st_mask`` or a fixed cycle for a CLC status, would not follow from the
specification. Instead we tried to prove each survivor equal to the RTL.

The proof (``make -f tools/mutant_proof.mk mutant-proofs``) copies the RTL,
makes the survivor's change in the source, synthesizes the copy with the
project's synthesis script and compares it with the reference of the
unmutated RTL at the ports of ``apiary_mce``, with ``scan_en`` held at 0 and
the macros compared at their pins. Both resets are applied at the start, and
a register that no reset sets may hold any value after them. Only a pass of
the equivalence checker counts. The unmutated copy is proved in 26 s, and a
copy whose ``cmd_ready`` stays high in the cycle after a command transfer is
found to differ at ``cmd_ready`` (``mutant-proof-test``). The verdict lines
are kept in ``tools/logs/mutant_proofs.txt``.

No survivor was proved:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Budget
     - Verdict
   * - 3 (seed 1)
     - 1500 s
     - No answer
   * - 23 (seed 1)
     - 600 s
     - No answer
   * - 24 (seed 1)
     - 600 s
     - No answer
   * - 96 (seed 1)
     - 1500 s
     - No answer, also in two earlier runs of 900 s, one without the resets
   * - 8 (seed 2)
     - 600 s
     - Differs at the write enable of a table macro
   * - 28 (seed 2)
     - 600 s
     - Differs at bit 4 of an operand 1 macro address, within 13 clock
       edges of reset
   * - 10 (seed 2)
     - 600 s
     - No answer
   * - 104 (seed 2)
     - 600 s
     - No answer

Every "no answer" ended the same way: the checker saw the mutated registers
part from the original ones, found no port that showed it within its search,
and found no relation between the registers that would prove the ports
equal. That relation is not one between registers. Survivor 3's window
differs only from a core reset to the next ``icfg_start``, and the ports stay
equal because every placement after a reset follows an ``icfg_start``.
Survivor 96's ``compare_result`` differs from ``icfg_start`` until
``cmp_done``, and the ports stay equal because the drain waits for
``cmp_done`` before the status is formed. Survivor 24 needs the fact that two
queue entries never hold the same slot. Within 600 s the checker also found
no difference in a copy that flips the CC of every CLC status, so its search
does not reach a CLC status from reset, and a "no answer" says nothing either
way about survivors whose difference lies that deep.

Survivors 23 and 104 cannot be proved in any case, because each changes a
port. Survivor 23 changes ``st_data`` outside ``st_mask``, and survivor 104
sends a CLC status with the same fields a few cycles sooner. The interface
gives neither the bytes outside the mask nor the cycle of a CLC status, so
no check that it backs can catch them.

Survivor 8 starts a held access again in each cycle until the acknowledge,
so a table write can be made a second time with the same word. The proof
compares the macros at their pins and found its difference at a table
macro's write enable, which fits such a second write. No read can tell the
two tables apart.

Survivors 24 and 28 hold only for an L1 that keeps the interface's return
rule, which the proof has no way to state. A fetch cannot be sent within 13
``clk`` edges of reset, since decode alone takes 12, so the difference found for
survivor 28 comes either from a return that was never fetched or from the
address pin of an idle macro, which the proof compares like any other pin.
Neither changes an output in operation. Survivor 10 loads store-buffer
entry 2's address and mask on the falling edge, with the same value, and the
proof neither found a difference nor a relation for it.

Both draws were run with ``signoff run signoff/apiary_mce.toml --only
coverage,mutants -j 4`` (and ``--seed 2``). Seed 1 was run before the proof
at commit 7bf506a, and the seed 2 figures before it are M4's, at commit
6b2c926. Both draws were run after it at commit cdf649b. The RTL, the bench
and the vectors are the same at all three commits.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - Seed 1
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - Seed 2
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20

::

   PASS  mutants      2 of 2 items passed, 257 s
           note: survivor 3 (all): rtl/mce_xlate.sv:94: u_xlate.place_active stuck at 1
           note: survivor 23 (all): rtl/mce_xlate.sv:96: u_xlate.lane_xpos[4] stuck at 1 in ...
           note: survivor 24 (all): rtl/mce_opbuf.sv:113: u_op1.queue_hit[0] stuck at 0 in ...
           note: survivor 96 (control): rtl/mce_seq.sv:845: u_cmp.cmp_done stuck at 1 as ...

Seed 1 keeps survivors 3, 23, 24 and 96, and seed 2 keeps 8, 10, 28 and 104,
for the reasons given under M3 and above. Each stays a weakness of the bench
that neither a test nor a proof has closed. Coverage stayed at 99.49% of
lines and 99.20% of branches. ``signoff run signoff/apiary_mce.toml --only
lock,design,bench`` passed at commit cdf649b with the figures unchanged (9898
cycles in the workload run). Seed 1's draw took 3 min 39 s before and 4 min
20 s after, the second with a proof running on the same cores.

Not run: a proof that states the L1's return rule or the sequencer facts
above, longer budgets than those in the table, and the gate-level runs
(``gatesim``).
