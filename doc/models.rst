Murphi models
=============

Three Murphi models check the engine and its register port. Two of them check
the memory-ordering rules of the engine ahead of the aligner and merge RTL.
The link model (``murphi/mce_link.m``) holds the messages between the
engine, the L1, the TLB and the issue stage, and checks ownership of fetch
slots, the order of responses, stop and redrive of MVCL and
the memory left behind. The pipeline model (``murphi/mce_pipe.m``) runs an
overlapping MVC cycle by cycle through the operand 2 buffer, the aligner
registers, the merge and the store-buffer read-back, and checks every stored
byte. Both are small enough that requests meet on every slot, macro and
register, and both are explored exhaustively. The register-port model
(``murphi/mce_regport.m``) checks the crossing of release 4.2 from ``reg_clk``
into ``clk`` across core and register-port resets.

They are run outside CI with the Debian package ``rumur``:

.. code-block:: sh

   make model          # every model, no error allowed, 5 minutes each
   make model-faults   # each model with one rule undone, an error required

``make model`` generates the verifiers into ``build/model/`` with four threads
and deadlock detection, compiles them with ``cc -O2 -mcx16``, runs each with a
limit of 300 s and fails on an error, a missing result line or the limit.
Every run also checks the liveness property that the instruction ends. It
fails at once when ``rumur`` is not installed. The logs, with any error trace,
stay in ``build/model/``. ``make model`` also runs the register-port model
with release 4.1's crossing, which must fail on the check ``acknowledged
access performed again``.

Link model
----------

The engine is modelled at the level of its messages. The sequencer holds the
instruction's registers and its state (idle, translate, run, finish, status),
the page-crossing unit keeps a queue of what each TLB request was for, the
fetch unit owns the operand 2 slots, and the merged line goes through a small
store buffer to the store port. The L1 takes a fetch when it likes, returns
every accepted fetch once in any order with the line as it stood when the
fetch was taken, and applies each store under its mask. The TLB answers in
request order from a fault map. The issue stage sends one instruction, raises
``cmd_irq`` at any time, takes the status and redrives an MVCL that was
interrupted or stopped by a fault, after mapping the faulting page. A core
reset may hit any state once, and the issue stage then starts the
instruction again on the memory as it is.

A message that arrives where the receiving state does not expect it is an
error: a return to a slot that is not waiting, a TLB response with no request
outstanding or while the status is offered, and a fetch whose tag is still
out at the L1.

.. list-table:: Sizes of the link model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Line
     - 2 bytes
     - 32 bytes
   * - Page
     - 2 lines
     - 128 lines (4 KB)
   * - Memory
     - 3 pages, 12 bytes
     - 2^64 bytes
   * - Operand 2 fetch slots and tags
     - 2
     - 128
   * - Outstanding TLB requests
     - 2
     - queue in the page-crossing unit
   * - Store buffer
     - 2 lines
     - 32 lines
   * - Instructions
     - every MVCL with addresses 0 to 11 and lengths 0 to 6, every MVC
       without overlap with lengths 1 to 6
     - MVC, MVCL, CLC, TR
   * - Faults
     - every map of faulting pages
     - any page
   * - ``cmd_irq`` and core reset
     - at most once each per run, at any point
     - any

The checks are these:

- The slots that wait for a return are exactly the fetches out at the L1 or
  waiting for ``fr_ready`` (an invariant), and every outstanding TLB request
  is counted by the engine.
- Every return and TLB response is taken by the drive that sent its request.
  Each message carries the number of the drive as a check-only field.
- A TLB request names a page that the instruction reaches: operand 1 within
  ``len1``, operand 2 within min(``len1``, ``len2``) and never with a length
  of 0.
- At each status transfer the four fields have moved by the same byte count,
  and the whole memory equals the byte-by-byte result of that many bytes. So
  every store must have been taken by the port before the status.
- End 0 only with ``len1`` = 0 (or CC 3), with the CC from the lengths as
  given. End 1 only with ``cmd_irq``, ``len1`` above 0, at a destination line
  boundary, after at least one step and not at a byte whose operand 1 page
  faults. End 2 or 3 only for a faulting page that holds the next byte of
  that operand (MVCL), or with nothing moved (MVC).
- The run ends from every reachable state (liveness), and no state is stuck.

The model leaves out CLC and TR, whose late responses after an early end or a
suppression follow the same rule as an MVCL stop. MVC is taken only without
overlap, which the pipeline model covers. Slots are any free slot rather than
the ring of 128, and the hold of the first fetch until the first line's pages
are answered is not modelled, so the model fetches earlier than the design
can. Addresses do not wrap, and the register port and its reset are not
modelled.

Pipeline model
--------------

The pipeline model follows the specification, section Pipeline, at 4-byte
lines. All source lines are fetched at the start and come back one per cycle
at most, in any order and with any gaps. A return is in the return register
for one cycle and is then written to its macro, or queued when a read uses
that macro. Its valid bit is set at the same edge. The sequencer issues at
most one entry a cycle, each a read, a step or both. A read takes its macro in
the cycle after issue and reaches its aligner register (window, H1, H2 or
BASE) at edge t+4, where it meets the step issued with it. The step executes
in cycle t+4, the merged-line register loads at edge t+5 and the store-buffer
macro is written at edge t+6. A read that its step needs waits for the
line's valid bit and for ``rd_ready``, which is registered and drops while the
return queue holds three lines or more. A read-back waits as given under
Decisions. Each macro of both pairs takes one access a cycle.

The three ways of the specification, section Overlap, are modelled as
written: the pattern load and doubling steps for d below one line, the
history loop with the H1, H2 and BASE preload for d from one line to just
under two, and per-step loads of H2 and H1 with read-back at and above L_0
for longer d.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Line
     - 4 bytes
     - 32 bytes
   * - Source offset in its line
     - 0 to 3
     - 0 to 31
   * - Length
     - 2 to 24 bytes (up to 7 destination lines)
     - up to 256 bytes (9 lines)
   * - d
     - 1 to 23, with d below the length
     - 1 to 255
   * - Return queue
     - 4 lines
     - 4 lines

The checks are that every byte written to the store buffer under the mask
equals original byte S + ((a - D) mod d), that a read-back finds its line
already written, that no store-buffer macro is read and written in one cycle,
that a read which waits for its line finds it in the macro, the queue or the
return register, that the return queue does not overflow, that H1 and H2 are
not loaded and shifted at one edge, and that every move ends.

The model leaves out moves without overlap (d of at least the length, or D
below S), MVCL, page crossing and translation, the fetch requests themselves,
credits, and the drain to the store port, which is held during an overlapping
MVC. With at most 7 source lines the return queue never holds more than two
lines, even without ``rd_ready``, so the bound that ``rd_ready`` keeps on long
reordered moves is not reached here.

Register-port model
-------------------

The model follows ``mce_regport`` of release 4.2 flop by flop. Each ``clk``
edge and each ``reg_clk`` edge is a rule, so the two clocks interleave in any
order. A ``reg_clk`` edge needs at least four ``clk`` edges since the one
before, because a 4 ns period holds at least four 909 ps periods. There is no
upper limit, so ``reg_clk`` may also run slower than it does. Every two-flop
synchroniser (request, acknowledge and the release of ``reg_rst_n`` in both
domains) takes either the old or the new value at its first stage when its
input changed since the last edge of its own clock. The choice is free only
then, so a resolved input is never held back twice.

``rst_n`` and ``reg_rst_n`` fall at any point, between any two edges, and stay
low for at least one edge of their own clock. Both resets assert their
synchronisers at once and release them after two edges, as
``mce_reset_sync`` does. The requester shares ``reg_rst_n`` and gives up its
access when it falls. Otherwise it holds ``reg_req`` until it sees ``reg_ack``
and then presents its next access or drops the request. The register block is
a single register reset by the core reset. It answers an access in the next
cycle, as an ordinary register does, or after any number of cycles with
``acc_abort`` honoured meanwhile, as a table access does. A write stores its
own number in the register, and read data carries the number of the read that
produced it.

.. list-table:: Bounds of the register-port model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - ``clk`` edges between two ``reg_clk`` edges
     - at least 4, no upper limit
     - 4 or 5
   * - Accesses, each a read or a write
     - 4
     - any
   * - Core resets (``rst_n`` low)
     - at most 3, of any length from one ``clk`` edge
     - any
   * - Register-port resets (``reg_rst_n`` low)
     - at most 1, of any length from one ``reg_clk`` edge
     - any
   * - Registers
     - 1, reset value 0
     - 6 and the table

The record of accesses holds the state of each access (waiting, acknowledged
or abandoned), the last access performed, whether a core reset has begun since
then, and the ``clk`` edges since the last ``reg_ack`` rose. The rules come
from the interface page (Apiary-MCE interface, sections Register port and
Requests that meet) and from the rules that release 4.2 adds for a core reset
of any length starting at any point of an access. Each is an assertion in the
rule where it can first be broken:

- ``reg_ack`` comes only while the requester waits, and for the access it
  waits for. Since the requester moves on at every ``reg_ack``, this also
  checks that each access is acknowledged once and that ``reg_ack`` is high
  for one cycle.
- A read returns the data of its own access.
- Accesses are performed in the order they were presented, and an access is
  performed a second time only after a core reset has begun.
- An access that was already acknowledged is performed again only if it is a
  write whose ``reg_ack`` rose less than three ``clk`` cycles before the core
  reset began. A repeat that a later core reset cuts before the register block
  answers may be performed once more.
- A write whose ``reg_ack`` comes after a core reset began must be performed
  after that reset, and before any later access.
- The holding registers and the read data are never taken in the cycle in
  which they change.

Two liveness properties close the list. From every state the requester can
reach a state with no access waiting, and every write that a core reset owes
can still be performed.

The model has no address or data bits, since an access is known by its
number. Unmapped addresses, the scan chain,
clock gating and the second reset synchroniser ``u_port_rst_sync`` (which only
drops the valid outputs) are not modelled. A table read is abortable in the
model until it is answered, which is more than ``mce_regs`` allows. The
release of ``rst_n`` is free, so its synchroniser needs no metastable choice.

Decisions
---------

Writing the models needed these choices. Where the specification did not make
them, they are proposed for it.

- An interrupt waits for the first step of a drive, so every drive moves at
  least one destination line segment and a misaligned start is not cut
  before its first line boundary.
- An interrupt also waits for the TLB answer on the page of the next
  destination byte, so that an operand 1 fault at the same point is
  reported instead (end 2, not end 1). It does not wait for operand 2's
  answer.
- A stop turns every fetch still out, including one waiting for
  ``fr_ready``, into a slot that drops its return, and frees filled slots at
  once.
- An MVC sends no further TLB request once a fault has come back, and waits
  for the answers already asked for. The engine sends the remaining
  requests as well (specification, section Page crossing and translation),
  and the model does not cover them.
- A store and a fetch of the same line in flight together leave the fetched
  bytes undefined in the model, so a result that depends on their order
  fails the memory check.
- The merge base and both pattern lines are read from the operand 2 buffer,
  also when they lie at or above L_0. Only H1 and H2 of the read-back way
  come from the store buffer.
- The second pattern line is read to advance the window, but waited for only
  when the first d bytes reach it.
- A read-back is issued only when every step with ``st_write`` issued so far
  is at least 5 cycles old, not only the step that wrote its line (finding P3
  below).
- In the read-back way the H2 load goes out one cycle ahead of the step and
  the H1 load with it, and a line that no byte of the step needs is not read.

Results
-------

The link and pipeline models pass. Figures are from ``make model`` on the
development machine, four threads, with other jobs running. The register-port
model fails on release 4.2 as described below. Its figures are from one
thread, because on more the count at the first error depends on the order in
which the threads reach it (318,469 and 839,984 states in two runs on three
threads, 1 s and 3 s).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Verifier time
   * - ``mce_link``
     - 16,605,799
     - 32,921,034
     - 170 s
   * - ``mce_pipe``
     - 1,541,896
     - 4,307,236
     - 51 s
   * - ``mce_regport``, to the first error, one thread
     - 381,136
     - 817,621
     - 3 s
   * - ``regport_release_41``, to the first error, one thread
     - 51,519
     - 114,053
     - below 1 s

The whole of ``make model``, with generation and compiling, takes about four
minutes. The link model spends about 50 s exploring and the rest in the
liveness pass, which runs on one thread. Its lengths stop at 6 because that is the least at which
an operand spans all three pages. The pipeline model with lengths up to 32
has 14.2 million states and took 750 s, so it is cut to 24.

The register-port model ends on ``access performed ahead of a write that the
core reset undid``. This is a miss of release 4.2, and the model keeps failing
on it in ``make model`` until the crossing is changed. On one thread the
shortest case is this. A write is performed and ``acknowledge`` is up when
``rst_n`` falls, just before the ``reg_clk`` edge that raises ``reg_ack``. The
core reset clears the register and sets ``repeat_pending``. While the core is
still in reset, ``reg_rst_n`` falls, and ``reg_reset_on_clk`` clears
``repeat_pending``. The core reset ends with no repeat, and the next access, a
read, finds the register at its reset value although the write was
acknowledged after the reset began. A second path reaches the same loss with
the register-port reset outside the core reset. The repeat is in flight at
the register block when ``reg_rst_n`` falls, and a second core reset cuts it
while ``reg_reset_on_clk`` is still high, which keeps ``repeat_pending`` from
being set again. Both paths need a register-port reset between the
acknowledge of a cut write and the end of its repeat.

We ran the model with its bounds edited to see what else holds. These edits
are not kept in the make rules. Every run is on three threads.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Verifier time
     - Result
   * - As kept, search continued past every error
     - 3,659,330
     - 10 s
     - only the error above
   * - No register-port reset
     - 259,157
     - 3 s
     - pass, both liveness properties included
   * - No register-port reset, one ``clk`` edge per ``reg_clk`` period
     - 185,471
     - 1 s
     - pass
   * - No core reset
     - 38,242
     - 1 s
     - pass
   * - Register-port reset only outside a core reset
     - 357,523
     - 1 s
     - the error above
   * - ``repeat_pending`` left alone by the register-port reset
     - 3,779,738
     - 45 s
     - pass

The last run suggests the fix. The RTL would then need another way to clear
``repeat_pending`` at power-up, which the model does not cover because it
starts after both resets. Apart from this miss, the crossing of release 4.2
meets every rule above for any order of edges and any metastable outcome
within the bounds.

Findings
--------

Three findings did not need a fault run. P1 and P2 were errors in an early
version of the pipeline model, each one a trap that the RTL could fall into
as well, and P3 is a gap in the specification. Addresses below are at 32-byte
lines, scaled from the model's 4-byte lines by 8 with the source line at
0x1000. The P numbers are those of ``tests/cases/murphi_cases.txt``.

P1. MVC S = 0x1018, D = 0x1038, length 80 (d = 32) deadlocked. The early
model read every line at or above L_0 from the store buffer, which is the
rule of the read-back way, and so also the BASE load of line 0x1020. That
line is L_0 itself and is not in the store buffer before the first merge, so
the sequencer waited for ever. The specification's read-back way says that
lines at or above L_0 come from the store buffer and that BASE works as
before, which allows the same reading. BASE is now always read from the
operand 2 buffer.

P2. MVC S = 0x1018, D = 0x1028, length 96 (d = 16) deadlocked in the same way
on the second pattern line 0x1020, which holds the source bytes 0x1020 to
0x1027 and is also L_0. The pattern lines are now read from the operand 2
buffer.

P3. MVC S = 0x1000, D = 0x1080, length 160 (d = 128, four lines, shift 0)
with returns 0x1080, 0x1000, 0x1020 and 0x1040 on consecutive cycles and
0x1060 three cycles after 0x1040. Steps 0 to 2 issue in consecutive cycles
and step 3 waits for 0x1060. Step 4 reads back line 0x1080 (step 0's line)
six cycles after step 0, which the specification allows, but its read takes
``u_st_buf0`` in the cycle in which step 2, issued four cycles before it,
writes line 0x10C0 to the same macro. The store buffer (``mce_stbuf``) gives
the write the macro and drops the read, so H2 would get the old macro
output. The rule must be that a read-back is at least
5 cycles after every earlier step that writes. The sequencer's four gap
cycles after each read-back step already keep every read-back that far from
the step before it, so the RTL meets the stronger rule, but the specification
should state it.

The fault runs undo one rule at a time, and each ends with the counterexample
below. They search on one thread, so that a run gives the same counterexample
every time. Link cases are scaled with each model page as a 4 KB page from
0x10000, the model's two lines as the first and last line of that page and a
model byte offset of 1 as byte 16. Their cases are L1 to L8 in the case file.

.. list-table::
   :header-rows: 1
   :widths: 30 40 22 8

   * - Fault (rule undone)
     - Counterexample (model addresses)
     - Error
     - Case
   * - ``link_fetch_drain`` (status before every fetch has returned),
       ``link_free_slot`` (a stop frees slots whose fetch is out)
     - MVCL addr1 0, addr2 4, lengths 1, page 0 faulting. The source fetch
       is out when the operand 1 fault stops the move.
     - slot and L1 disagree
     - L1
   * - ``link_tlb_drain`` (status before every TLB request is answered)
     - MVC addr1 0, addr2 1, length 1, page 0 faulting. The operand 2
       request for the same page is answered after the status.
     - TLB response not expected
     - L2
   * - ``link_store_drain`` (status before the last store is taken)
     - MVCL addr1 0, length 1, ``len2`` 0. Status before the store is taken.
     - memory differs
     - L3
   * - ``link_irq_first`` (interrupt checked ahead of completion)
     - The same MVCL with ``cmd_irq`` from the start
     - interrupted at the last byte
     - L4
   * - ``link_reach_len2`` (operand 2 translated out to ``len2``)
     - MVCL addr1 0, addr2 0, ``len1`` 1, ``len2`` 5. Page 1 of operand 2
       is asked for.
     - request beyond the reach
     - L5
   * - ``link_zero_length`` (an operand of length 0 translated)
     - MVCL addr1 0, ``len1`` 1, ``len2`` 0. Operand 2 is translated.
     - request beyond the reach
     - L6
   * - ``link_fault_on_arrival`` (a fault stops the move when it comes
       back)
     - MVCL addr1 0, ``len1`` 5, ``len2`` 0, page 1 faulting. The move stops
       when the answer for page 1 comes, before any byte.
     - fault before its page
     - L7
   * - ``link_irq_over_fault`` (interrupt before the next page's answer)
     - MVCL addr1 2, ``len1`` 3, ``len2`` 0, page 1 faulting, ``cmd_irq``
       early. Stop after the first line with page 1 unanswered.
     - interrupt at an operand 1 fault
     - L8
   * - ``pipe_no_base`` (no BASE for the first line)
     - S 4, d 5, length 6, returns in order
     - stored byte differs
     - P5
   * - ``pipe_one_history`` (one merged-line register)
     - S 4, d 5, length 6
     - stored byte differs
     - P6
   * - ``pipe_no_h1_preload`` (H1 not preloaded)
     - S 4, d 5, length 6, the line at 8 returned before the line at 4
     - stored byte differs
     - P7
   * - ``pipe_one_line_shift`` (d of one line through the two-register
       loop)
     - S 4, d 4, length 5
     - stored byte differs
     - P8
   * - ``pipe_readback_own_line`` (read-back timed against its own line's
       step only)
     - S 4, d 16, length 17, returns 20, 4, 8, 12 on consecutive cycles
       and 16 three cycles after 12
     - macro read and written in one cycle
     - P4
   * - ``pipe_readback_early`` (read-back one cycle early)
     - S 4, d 12, length 13, returns 16, 4, 8, 12 on consecutive cycles
     - macro read and written in one cycle
     - P9
   * - ``pipe_readback_stale`` (read-back two cycles early)
     - S 4, d 8, length 9, returns 12, 4, 8 on consecutive cycles
     - read-back before the write
     - P10
   * - ``pipe_no_queue_read`` (queued lines read from the macro)
     - S 5, d 16, length 24, returns 4, 20, 8, 28, 12, 16, 24 on
       consecutive cycles
     - read before the line arrived
     - P11
   * - ``pipe_short_queue`` (one-line queue, no ``rd_ready``)
     - S 5, d 8, length 24, returns 12, 4, 20, 28, 8 on consecutive
       cycles
     - return queue overflow
     - P12
   * - ``pipe_pattern_phase`` (phase without the destination offset)
     - S 5, d 2, length 3
     - stored byte differs
     - P13
   * - ``regport_release_41`` (release 4.1's crossing, whose handshake
       flops the core reset clears)
     - A read has its ``acknowledge`` up and ``ack_seen`` follows it when
       ``rst_n`` falls. The reset clears ``acknowledge`` and
       ``request_seen``, but ``reg_ack`` still rises. ``ack_seen`` falls at
       that edge, so the port is idle in the ``reg_ack`` cycle, while the
       requester still holds ``reg_req``, and takes the same read again.
       The clk side performs it once the reset ends.
     - acknowledged access performed again
     - none

The reach faults are caught at the TLB request itself and the others at the
status transfer, or at the late response that follows it, where the next
drive would take a message that is not its own or the issue stage would see
the wrong end. ``link_reach_len2`` with both operands at 0 is the shortest
form of the case of the design review, finding R4. L6 moves operand 2 to its
own faulting page in the test, so that a wrong request also faults.

The cases of P3, P4, P9 to P12 depend on the order and timing of the L1
returns given in the case file. The testbench now returns their lines in the
listed order (the ``returns=`` field of each case). In the current RTL an
overlapping MVC starts its first step only after its last source line is in,
so these orders reach the ports exactly but cannot reach the hazard inside;
the cases guard a sequencer that would start earlier.
