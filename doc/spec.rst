Apiary-MCE specification
========================

Apiary-MCE executes the storage-to-storage character instructions of one CPU
core: move (MVC), move long with pad (MVCL), compare (CLC) and translate (TR).
The issue stage hands it a decoded instruction, the engine fetches the operand
lines from the L1 data cache, aligns and merges them 32 bytes a cycle, and
writes the finished lines back through the store port. When the instruction
ends, the condition code and the updated addresses and lengths go back to the
issue stage. The block is one flat level, ``apiary_mce``, in ASAP7 at 1.0 GHz,
with all of its SRAM macros inside it. Its planned size is the first synthesis
of the frozen RTL at twelve translate lanes, 41,694 cells and 18 macros,
against an original estimate of 48,000 cells at eight lanes (section Sizes and
margins).

Ports, command and status fields, registers and the outcome of requests that
meet are given in the interface specification. This page describes how the
engine works, and derives its sizes, floorplan and clocking.

Overview
--------

The engine is a short pipeline around two line buffers. Returned lines are
written into an operand buffer, read back in line order, shifted into
destination alignment by a funnel rotator, merged with pad or kept bytes and
written into a store buffer that drains to the L1. One sequencer issues a
*step* each cycle and all the datapath units follow the step's fields.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Sequencer
     - ``mce_seq``
     - Command and status registers, decode and checks, the instruction state
       machine, byte counts, step programs, interrupt stop, credits
   * - Page-crossing unit
     - ``mce_pcu``
     - TLB requests for each operand's pages, fault precedence
   * - Fetch unit
     - ``mce_fetch``
     - Line fetches, slot reservation, tags, outstanding count
   * - Operand buffers
     - ``mce_opbuf`` (two)
     - Return register, return queue, slot valid bits, read pipeline, one
       macro pair per operand
   * - Aligner
     - ``mce_align``
     - Operand windows, two funnel rotators, pattern register, merged-line
       history registers
   * - Store merge
     - ``mce_merge``
     - Byte mask, pad fill, kept bytes, merged-line register
   * - Compare unit
     - ``mce_cmp``
     - 32-byte compare, first difference, CC
   * - Translate lanes
     - ``mce_xlate``
     - ``LANES`` lanes, each with its own table macro, output window
   * - Store buffer
     - ``mce_stbuf``
     - Store macro pair, line order, store port, read-back
   * - Register block
     - ``mce_regs``, ``mce_regport``
     - Register port on ``reg_clk``, the crossing into ``clk``, control,
       error and counter registers, table access
   * - Wrappers
     - ``mce_sram_64x256``, ``mce_sram_256x32``, ``mce_clock_gate``,
       ``mce_sync``, ``mce_reset_sync``
     - Macros, clock gates and synchronizers

.. list-table:: Memories
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_op1_buf0``, ``u_op1_buf1``
     - fakeram7_64x256
     - Operand 1 lines, 128 slots interleaved by slot bit 0
   * - ``u_op2_buf0``, ``u_op2_buf1``
     - fakeram7_64x256
     - Operand 2 lines, the same arrangement
   * - ``u_st_buf0``, ``u_st_buf1``
     - fakeram7_64x256
     - Finished lines waiting for the store port (32 used)
   * - ``u_table[0..LANES-1]``
     - fakeram7_256x32
     - Translate table replicas, one per lane

Each macro is single ported and has no write mask. The kit's Liberty for both
macros is typical only (setup and hold 50 ps, clock to output 218 ps), so
timing derates them by 10% and the figures below that rest on them are marked
as an estimate.

Instructions
------------

Operand 1 is the destination of a move and the first operand of a compare or a
translate. All four instructions are defined byte by byte, in ascending address
order, with addresses wrapping at 2^64. The engine may fetch and compute in any
order it likes, but the memory it leaves and the status it sends must equal
that byte-by-byte execution.

MVC
  Moves ``len1`` bytes (1 to 256) from ``addr2`` to ``addr1``. Byte i of
  operand 1 receives byte i of operand 2 as it is at the moment the byte is
  moved, so an overlapping MVC repeats a pattern (section Overlap).

MVCL
  Moves ``len2`` source bytes into ``len1`` destination bytes. When ``len2`` is
  shorter, the rest of operand 1 is filled with ``pad``, and when it is longer
  the extra source bytes are not read. Lengths are 32 bits. CC comes from the
  lengths as given (0 equal, 1 ``len1`` shorter, 2 ``len1`` longer). With
  d = (``addr1`` - ``addr2``) mod 2^64, an MVCL with 0 < d < min(``len1``,
  ``len2``) is a destructive overlap. It gets CC 3, and nothing is translated,
  fetched or stored, because the decision is made from the command alone.
  An MVCL with ``len1`` = 0 completes at once with nothing translated. MVCL
  is the only instruction that can stop part way (sections Page crossing and
  translation, and Stop and redrive).

CLC
  Compares ``len1`` bytes (1 to 256) as unsigned values and sets CC from the
  first unequal byte (1 when operand 1's byte is low, 2 when high, 0 when all
  are equal). Nothing is stored.

TR
  Replaces each of the ``len1`` bytes (1 to 256) of operand 1 by its entry in
  translate table ``tsel``, in place. Operand 2 is not used.

A command with an unknown ``op``, a nonzero reserved field, or a ``len1``
outside 1 to 256 for MVC, CLC or TR, ends at once with the specification
exception. That status, like the one of an MVCL with ``len1`` = 0 or a
destructive overlap, follows the decode alone, with nothing translated,
fetched or stored. For a command transfer in cycle t, ``sts_valid`` is first
high in cycle t + 24, or t + 25 from release 3.0 on, which adds a cycle
before the decode (section Release 3.0, RTL changes). Run IS1 measured all
three cases on the RTL of each release:

=======  =========================================
Release  Command transfer to ``sts_valid`` (cycles)
=======  =========================================
1.0      24
1.1      24
2.0      24 (the 1.1 RTL)
2.1      24
3.0      25
4.0      25
4.1      25
4.2      25 (run IS2)
=======  =========================================

The end codes, the CC and the updated fields of each instruction for each end
are tabled in the interface specification, section Status link. Only MVCL
reports updated addresses and lengths. The others return them as given, also
when they are suppressed.

Overlap
-------

For a move, let S = ``addr2``, D = ``addr1`` and d = (D - S) mod 2^64. We call
L_j = floor(D/32)*32 + 32*j the destination line of step j, so L_0 is the line
holding the first destination byte. When 0 < d < ``len1``, each source byte
after the first d has already been overwritten by the move when it is read.
The result is the first d source bytes repeated, and byte D+i becomes the
original byte S + (i mod d). An MVC handles this in one of three ways, chosen
by d. An MVCL with such an overlap is destructive and moves nothing, so only
MVC gets here.

An overlapping MVC fetches all its source lines before its first step, and the
store-buffer drain is held until its last line is written (``sb_hold``). The
move is at most 256 bytes (nine destination lines), so its rate does not
matter and the held lines fit in the store buffer.

**d < 32, pattern.** A ``STEP_PAT_LOAD`` loads the pattern register P with the
32 bytes at S (rotator 2 on the source window, sh2 = S mod 32). Only the first
d of them matter, and they lie below D, so they are original bytes. Then
``STEP_PAT_DOUBLE`` steps with m = d, 2d, 4d and so on while m < 64 copy
P[k] <= P[k - m] for k >= m, which leaves P[k] = source byte (k mod d) for
k = 0 to 63. Each destination beat is then a window of P at the phase
(L_j - D) mod d, so sh2 = phase_j and the phase advances by 32 mod d from one
beat to the next. The window never runs off P, because phase_j + 31 <= 61.

Example (d = 5). MVC with S = 0x2003, D = 0x2008, ``len1`` = 40, and source
bytes A B C D E at 0x2003 to 0x2007. The doubling steps use m = 5, 10, 20 and
40. Step 0 stores line 0x2000 bytes 8 to 31 at phase (0x2000 - 0x2008) mod 5
= 2, so byte 8 of the line gets P[10] = A. Step 1 stores line 0x2020 bytes 0
to 15 at phase 24 mod 5 = 4, so 0x2020 gets P[4] = E, which is byte 24 of the
move and 24 mod 5 = 4.

**32 <= d < 64, merged-line history.** A destination beat now needs bytes that
were merged one and two beats earlier. Two history registers hold them: H1
(the line merged one beat earlier) and H2 (two beats earlier). Rotator 2 takes
{H1, H2} (H2 in the low 32 bytes) with sh2 = (-d) mod 32, and after each merge
H2 <= H1 and H1 <= the merged line (``FWD_SHIFT``). That loop, from H1 and H2
through the rotator and the merge back into H1 and H2, must close in one cycle
(section Sizes and margins).

Before the first merge, the loop is preloaded as if the lines below L_0 had
already gone through it. H1 is loaded with source line L_0 - 32 and H2 with
L_0 - 64 when that line holds source bytes. Both come from the operand 2
buffer, since the move does not store below D. The shift after step 0 then
leaves L_0 - 32 in H2, where the second beat needs it. In addition, the
original line L_0 is loaded into a base register BASE, and step 0 takes its
bytes outside lo..hi from BASE (``use_base``). Those bytes lie below D and are
not stored, but a later beat reads them as source bytes through H1 or H2, so
the merged line must carry their original values.

When d = 32 the loop is H2 <= merged line (``FWD_TO_H2``), with sh2 = 0, and
L_0 - 32 is preloaded straight into H2.

Example (d = 32). MVC with S = 8, D = 40, ``len1`` = 64. L_0 = 32, BASE = line
32, H2 = line 0. Step 0 stores bytes 40 to 63 from H2 bytes 8 to 31 and keeps
bytes 32 to 39 from BASE, so the merged line M0 is original bytes 32 to 39
followed by original bytes 8 to 31. Step 1 stores line 64 from M0, so bytes
64 to 71 get the original bytes 32 to 39, which is what the byte-by-byte
result asks for (byte 64 is byte 24 of the move, and S + 24 = 32).
Without BASE those bytes would be rotator output, not memory.

Example (d = 40). MVC with S = 0x1000, D = 0x1028, ``len1`` = 64, so
sh2 = 24, L_0 = 0x1020 and line 0x0FE0 holds no source byte. Byte D+i must
get the original byte 0x1000 + (i mod 40).

.. list-table::
   :header-rows: 1

   * - Step
     - Line
     - H2 before
     - H1 before
     - Bytes stored and where they come from
   * - 0
     - 0x1020
     - not loaded
     - source line 0x1000
     - 0x1028 to 0x103F from 0x1000 to 0x1017 (H1). 0x1020 to 0x1027 kept
       from BASE, not stored.
   * - 1
     - 0x1040
     - source line 0x1000
     - merged 0x1020
     - 0x1040 to 0x1047 from 0x1018 to 0x101F (H2). 0x1048 to 0x105F from
       merged bytes 0x1020 to 0x1037, that is original 0x1020 to 0x1027
       and 0x1000 to 0x100F.
   * - 2
     - 0x1060
     - merged 0x1020
     - merged 0x1040
     - 0x1060 to 0x1067 from merged bytes 0x1038 to 0x103F, that is original
       0x1010 to 0x1017.

If H1 were not preloaded, H2 at step 1 would hold whatever the register had
before, and 0x1040 to 0x1047 would get stale bytes (the original 0x1038 to
0x103F, for instance) instead of 0x1018 to 0x101F.

**d >= 64, store-buffer read-back.** The bytes a beat needs were merged two
or more beats earlier, and those lines wait in the store buffer with the
drain held. For each step j the sequencer loads H2 with the evolved line
floor((L_j - d)/32)*32 and H1 with the line above it, then issues one
``STEP_MOVE`` with ``SRC_HISTORY``, sh2 = (-d) mod 32 and ``FWD_NONE``. A
needed line below L_0 is read from the operand 2 buffer, and one at or above
L_0 is read back from the store buffer (``sb_rd``). BASE and ``use_base`` work
as above, and BASE, like the pattern lines, always comes from the operand 2
buffer: L_0 is not in the store buffer until step 0 has written it, so reading
it back there would wait for itself. A read-back must be issued at least 5
cycles after every earlier step that writes the store buffer, not only the one
that wrote its line, because a line reaches the store-buffer macro at edge t+6,
a read issued in cycle t' reads the macro at edge t'+2, and a write wins over
a read of the same macro in the same cycle. The overlap model found the case:
MVC S = 0x1000, D = 0x1080, length 160, with line 0x1060 returned late, where
step 4's read-back of line 0x1080 meets step 2's write of line 0x10C0 in
``u_st_buf0``. The sequencer waits four idle cycles after each read-back step,
which keeps this rule. These moves run at roughly one line every five to seven
cycles, which is fine for 256 bytes.

Page crossing and translation
-----------------------------

Logical addresses are translated 4 KB page by page by the core's TLB. The
page-crossing unit sends ``tlb_req_vpn`` (address bits 63:12) with
``tlb_req_store`` set for the pages of operand 1 of MVC, MVCL and TR. The TLB
answers in request order, so the unit keeps a small queue of what each
outstanding request was for and counts them.

MVC, CLC and TR touch at most two pages per operand. They translate all of
them, operand 1 first, before their first fetch. Any fault suppresses the
instruction with nothing fetched or stored and the fields as given. The fault
reported is the first in request order: operand 1's pages in the order of
their bytes, so a page at the top of the address space comes before page 0,
then operand 2's. For example, an MVC whose operand 1 faults on its second page
and whose operand 2 faults on its first reports operand 1 (end 2), although
byte-by-byte execution would meet operand 2's fault first. MVC, CLC and TR
request every page of both operands whatever the answers, and the answers
after a fault are taken and dropped before the status.

MVCL translates as it goes, one page ahead of need, so that a long move does
not stall at a boundary. Its first fetch is held until the TLB has answered
for all the pages that its first destination line needs, which are the
operand 1 page of L_0 and the one or two operand 2 pages under that line's
source bytes. This keeps translation out of the 12-cycle first-store window. For example, an
MVCL with S = 0x1FF8, D = 0x5000 and both lengths 4096 needs operand 2 pages
0x1000 and 0x2000 for its first line, so it fetches nothing until both are
answered, however late the second one comes.

A few rules keep MVCL from faulting on pages it does not use:

- Each page of an operand is requested at most once per instruction.
- No request is sent for a page that the remaining length does not reach.
  Operand 2 is reached only for the first min(``len1``, ``len2``) bytes, and an
  operand with no remaining length is not translated at all (``len2`` = 0 gives
  a pure pad fill).
- A fault counts only when the next byte to be processed lies in the faulting
  page. The MVCL then stops with all bytes before that page processed, and
  the status carries end 2 or 3, the TLB's fault code, and the fields updated
  to the first byte not processed. A fault of operand 2 can cut a destination
  line part way, which the store mask handles.
- When both operands fault at the same byte, operand 1 is reported.

Stop and redrive
----------------

``cmd_irq`` is level sensitive and registered each cycle. When the sequencer
sees it during an MVCL, it issues no further step after the one in progress,
so the move stops at the next destination line boundary. The status then
carries end 1, the CC as for completion, and ``addr1``, ``addr2``, ``len1``
and ``len2`` updated to the first byte not processed. ``addr2`` and ``len2``
count only bytes taken from operand 2. The interrupt is taken only after the
first step of a drive has been issued, so every drive makes progress, and
only once the TLB has answered for the page of the next destination byte, so
that an operand 1 fault at the same point wins over the interrupt. It does not
wait for operand 2's answer. The issue stage redrives the move by
sending an MVCL with the four updated fields and the same pad, and the final
memory equals that of an uninterrupted MVCL. The CC also comes out the same,
because both lengths drop by the same count until ``len2`` reaches 0.

Precedence:

- Reaching ``len1`` = 0 is completion and wins over an interrupt or a fault
  seen in the same cycle.
- An interrupt and a translation exception at the same stop point report the
  translation exception.

Example. MVCL with ``addr1`` = 0x8004, ``addr2`` = 0x8200, both lengths 100.
Step 0 stores 0x8004 to 0x801F and step 1 stores 0x8020 to 0x803F. If
``cmd_irq`` is seen while step 1 is in progress, the status is ``addr1`` =
0x8040, ``addr2`` = 0x823C, ``len1`` = ``len2`` = 40, CC 0, end 1. In a second
case, an MVCL with ``addr1`` = 0x2000, ``len1`` = 64 and ``len2`` = 16 that
sees ``cmd_irq`` during its last line completes, with ``len1`` = 0, ``len2`` =
0, CC 2 and end 0.

End of an instruction
---------------------

An instruction ends only when all of these hold:

- all its steps have executed,
- the store buffer is empty and the store port has accepted the last store
  (all credits are back),
- no fetch is outstanding, and
- no TLB request is outstanding.

Returns and TLB responses that arrive after a stop or a suppression are still
taken, their slots freed and their data dropped, and they count down the
outstanding totals. The sequencer then pulses ``flush`` to both operand
buffers, which clears all slot valid bits, and offers the status.
``cmd_ready`` rises only after the status transfer. Holding the end this long
keeps the next instruction's fetches behind this one's stores, and because the
TLB port has no tag, it is the only way to be sure that no late response is
taken for the next instruction.

Pipeline
--------

Cycle t is the cycle between clock edges t and t+1, and a register "at edge
t+1" is loaded at the end of cycle t.

Slots, tags and the ring
~~~~~~~~~~~~~~~~~~~~~~~~

Each instruction starts with all operand-buffer slots free. Operand k's lines
are numbered i = 0, 1, 2 and so on from the line holding its first byte, and
line i goes into slot i mod 128 of operand buffer k with ``fr_tag`` =
{operand bit, slot}, the operand bit being 1 for operand 2. The 128 slots form
a ring, and line i is fetched only once line i-128 has been freed by a read
with ``free`` set. Even slots live in ``buf0`` and odd slots in ``buf1``, at row
slot[6:1]. Since a fetch is sent only into a reserved slot, the return port
needs no ready.

Return register and return queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return at the port in cycle 0 is registered at the east edge at edge 1 and
written to its macro at edge 2, unless a read uses that macro in cycle 1.
Reads win, and the line then waits in a four-line return queue in front of
the pair until its macro is free. The slot's valid bit is set at edge 2
either way, and a read of a line still in the queue or the return register is
served from there.

With in-order returns the queue holds at most one line. A collision can repeat
in each cycle when the reads trail the returns by an even number of lines, but
the other macro is then free for the queued line, and the rate stays at one
line per cycle.

Under reordering the queue could grow without bound, because returns to even
slots can arrive one per cycle while reads use ``buf0`` every second cycle,
and the return port cannot stall. So ``rd_ready`` is driven low (registered)
while the queue holds three or more lines, and the sequencer issues no read of
that buffer. The queue then never exceeds four lines:

- Reads of one buffer go in line order, so they alternate between the two
  macros, and a macro is read at most every second cycle. With at most one
  return per cycle, the queue grows by at most one line in any two cycles.
- ``rd_ready`` is registered, and a read occupies its macro in the cycle after
  it is issued, so reads issued up to the cycle in which the queue reached
  three still reach the macros during the next two cycles. Only one of those
  two cycles can read the macro that the queued lines wait for, so the queue
  reaches four at most.
- With no reads, each cycle writes at least one line and at most one return
  arrives, so the queue does not grow, and it drains as soon as the returns
  pause or turn to the other macro.

Read pipeline
~~~~~~~~~~~~~

A read (``mce_read_t``: valid, slot, free, target) issued in cycle t moves as
follows.

======  ==============================================================
Edge    Stage
======  ==============================================================
t+1     Read request registered beside the macros
t+2     Macro read
t+3     Read register beside the macro (or the queue or return register)
t+4     Aligner input register, across the outline
======  ==============================================================

The target says which aligner register the line loads: the operand window
(``TGT_WINDOW``), H1, H2 or BASE. Store-buffer read-backs (``sb_rd``) have the
same latency and load H1 or H2.

Steps
~~~~~

The sequencer issues a step (``mce_step_t``) in cycle t together with the
reads of that cycle. The aligner delays the step by three registers, so that
the step and its read data meet at edge t+4. The step executes in cycle t+4
and its results are registered at edge t+5.

.. list-table:: Step fields
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 3
     - ``STEP_NONE``, ``STEP_MOVE``, ``STEP_CMP``, ``STEP_XLATE``,
       ``STEP_PAT_LOAD``, ``STEP_PAT_DOUBLE``, ``STEP_XFLUSH``
   * - ``adv1``, ``adv2``
     - 1 each
     - Shift operand K's window at edge t+4 (prevK <= curK, curK <= the
       line read for the window in cycle t)
   * - ``sh1``, ``sh2``
     - 5 each
     - Shift of rotator 1 (operand 1) and rotator 2 (operand 2 or the move
       source). Output byte b is input byte b + sh.
   * - ``src``
     - 2
     - Move source for rotator 2: ``SRC_WINDOW`` {cur2, prev2},
       ``SRC_PATTERN`` P, ``SRC_HISTORY`` {H1, H2}
   * - ``fwd``
     - 2
     - History update after a move: ``FWD_NONE``, ``FWD_SHIFT`` (H2 <= H1,
       H1 <= merged line), ``FWD_TO_H2`` (H2 <= merged line)
   * - ``use_base``
     - 1
     - Bytes outside lo..hi come from BASE instead of the rotator
   * - ``lo``, ``hi``
     - 5 each
     - Byte range of the line that is stored (the store mask) or compared
   * - ``pad_from``
     - 6
     - First byte position within lo..hi that takes ``pad`` (32 or more for
       none)
   * - ``pat_m``
     - 6
     - Length m of a ``STEP_PAT_DOUBLE``
   * - ``xpos``, ``xcount``
     - 5, 4
     - Output window position and byte count of a translate step
   * - ``xrelease``
     - 1
     - Release the lower output line after placing
   * - ``st_write``
     - 1
     - Write the resulting line to the store buffer
   * - ``st_addr``
     - 47
     - Physical line address of that line
   * - ``last``
     - 1
     - Last step of the instruction

A non-overlapping MVC or an MVCL move step uses rotator 2 on the operand 2
window with sh2 = (S - D) mod 32. With delta = (S mod 32) - (D mod 32), step j
needs source lines j-1 and j when delta < 0, line j alone when delta = 0, and
lines j and j+1 when delta > 0, in which case the first step reads one extra
line a cycle earlier. With delta = 0 the window would hold line j beside line
j-1, where no 5-bit shift reaches it, so each step reads its line into H2 and
rotator 2 takes {H1, H2} at sh2 = 0 without shifting the window. Releases 1.0
to 4.1 run delta = 0 as delta > 0 and wait for line j+1 (section Release 4.2).
One new line is read per step, and a line that no in-range byte needs is not
waited for (the last beat, a pad beat, or a beat cut by a stop). The merge
stores bytes lo..hi, taking ``pad`` from ``pad_from`` on.

First beat of a move
~~~~~~~~~~~~~~~~~~~~

The requirements fix a non-overlapping move at no more than 12 cycles from its
first return beat to its first store beat. With in-order returns and the
first destination line needing only source line 0, the first beat goes like
this (each stage loads its register at the end of the cycle).

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      Line at the port, return register at the east edge
1      Operand 2 buffer write (or return queue), slot valid bit set
2      Sequencer sees the valid bit and chooses the step
3      Read and step issued, read request registered beside the macros
4      Macro read
5      Read register beside the macro
6      Aligner input register, across the outline
7      Rotate and merge, merged-line register
8      Store-buffer bypass into the store port register
9      ``st_valid`` high, first store beat at the port
=====  ==========================================================

That is 9 cycles, or 10 when delta > 0 and the first step also needs line 1,
which arrives a cycle later. In releases 1.0 to 4.1 a move with delta = 0 also
waits for line 1, which it does not need, so its first beat leaves 9 cycles
after line 1 and misses the limit when line 1 comes more than three cycles
after line 0. The store buffer is always empty when an
instruction starts, so its bypass is always taken for the first beat. Through
the macros (write, read and read register) the beat would leave in cycle 12 or
13, so the bypass is what keeps us inside the limit. With reordered returns
the count starts at the arrival of the last source line that the first store
beat needs, since no design can store a line before its source arrives.

Compare and translate steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CLC fetches all of operand 1 first and then operand 2. Step j compares
operand bytes 32j to 32j+31, cut at ``len1``. Rotator 1 uses sh1 = ``addr1``
mod 32 on lines j and j+1 of operand 1, rotator 2 uses sh2 = ``addr2`` mod 32
on lines j and j+1 of operand 2, and lo = 0, hi = min(31, ``len1``-1-32j). A
step follows each operand 2 line, so the steps run one per cycle and 256 bytes
take 8 steps. The compare unit keeps the first difference over the instruction
and pulses ``cmp_done`` after the step marked ``last``. All steps run, even
after a difference.

A TR step k takes stream bytes kN to kN+N-1 of operand 1 (N = ``LANES``, cut
at ``len1``) through rotator 1 with sh1 = (``addr1`` mod 32 + kN) mod 32. Lane
byte n is registered at edge t+5, looked up in lane n's table macro at edge
t+6 (``tsel`` picks the byte of the table word), and placed into a two-line
output window at positions ``xpos`` = (``addr1`` + kN) mod 32 onwards at edge
t+7, spilling into the upper line. With ``xrelease`` the lower line goes to
the merged-line register at edge t+7 and the window shifts down. A
``STEP_XFLUSH`` after the last step releases a second partial line. Because
the lanes take consecutive stream bytes rather than line-aligned groups, TR
runs at ``LANES`` bytes per cycle for any lane count and alignment.

Store buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The merged-line register writes the store buffer when ``st_write`` is set. The
buffer holds up to 32 lines (``SB_DEPTH``) in the ``u_st_buf0``/``u_st_buf1``
pair, at slot w mod 32 interleaved by bit 0, with address and mask in flops
beside the macros, and drains them in order to the store port. A macro write
wins over a drain read of the same macro. That costs the drain one cycle and
makes the distance between write and drain slots odd, so at one line per cycle
it does not happen again. When the buffer is empty and the store port register
is free, a line bypasses the macros into the store port register (edge t+6 for
a move step). ``sb_release`` pulses for each line that the port accepts.

The sequencer starts each instruction with 32 credits, spends one on each
step with ``st_write`` and gets one back at each ``sb_release``. A step that
writes waits for a credit. The depth is set by two needs:

- An overlapping MVC holds up to nine lines in the buffer, with the drain
  paused, for read-back.
- At full rate a line travels from its step to ``sb_release`` through the
  macros in about 12 cycles (merge at t+5, macro write at t+6, drain read and
  read register, store port register, transfer, release). A long move needs
  that many credits just to keep one step per cycle, and with 32 the store
  port can hold ``st_ready`` low for about 20 cycles before steps stop.

The macros' 128 rows would allow more, but each line also costs 79 flops of
address and mask, so we keep it at 32.

Translate tables
----------------

Each 256x32 table macro holds four 256-byte tables, one per byte of its word,
and ``tsel`` picks the byte. All ``LANES`` macros hold the same contents. The
macro has no write mask, so a write of ``TABLE[i]`` carries entry i of all
four tables and goes to all replicas in one cycle. A read comes from replica
0 in release 1.0 and from the replica that ``CONTROL`` selects in release 1.1
(section Release 1.1). To change one table, software reads the word, replaces its byte and writes
it back. Setting entry 0x41 of table 2 alone, for example, takes a read of
word 0x141 and a write of the same word with bits 23:16 replaced.

Table accesses from the register port are held while a TR runs
(``xlate_busy``, from its command to its last table read), and a TR does not
start while a table access waits or runs (``table_hold``). A TR therefore
cannot see a half-written table, and the register port does not compete with a
lane for a macro.

Resets
------

Each reset is asserted asynchronously and released through a reset
synchronizer (``mce_reset_sync``) in its own domain, two edges of its own
clock after the pin rises. All other flops are reset synchronously from that
output, because ASAP7's scan flops have no asynchronous reset. The L1, the TLB
and the issue stage share ``rst_n`` with the core domain, so nothing that was
outstanding before a core reset arrives after it. While a domain is in reset,
no port of that domain accepts a transfer.

.. list-table:: Core reset (``rst_n``) alone
   :header-rows: 1

   * - Item
     - In reset
     - After release
   * - ``cmd_ready``, ``sts_valid``, ``fr_valid``, ``st_valid``,
       ``tlb_req_valid``
     - Low at once, gated by the synchronized reset, which asserts without a
       clock
     - ``cmd_ready`` rises as the interface specification gives (section
       Requests that meet)
   * - Instruction in progress
     - Ends without status
     - None
   * - Slot valid bits, return queues, store buffer, credits, outstanding
       counts
     - Cleared
     - Empty
   * - ``CONTROL``, ``STATE``, ``ERRORS``, ``INSTRUCTIONS``, ``STORES``
     - Reset values
     - Reset values
   * - Translate tables, macro contents
     - Kept
     - Kept
   * - Register port (``reg_clk`` side)
     - Runs on. An access waits, since the core side does not acknowledge.
     - The waiting access is performed, so a write lands in the reset
       registers. One already performed before the reset is performed again.
       Releases 1.0 to 4.1 can lose, repeat or misdirect an access here
       (section Release 4.2).

.. list-table:: Register-port reset (``reg_rst_n``) alone
   :header-rows: 1

   * - Item
     - In reset
     - After release
   * - ``reg_ack``
     - Low. An access in flight is abandoned without ``reg_ack``.
     - The next access is performed once and acknowledged
   * - Request flop, acknowledge synchronizer (``reg_clk`` side)
     - Request 0, synchronizer output 1
     - A new access starts once the synchronized acknowledge reads 0
   * - Holding registers (address, write data, read data)
     - Kept (no reset)
     - Loaded again when the next access starts
   * - Engine, core registers, tables
     - Run on. An access that the core side had already performed stays.
     - Unchanged

In the crossing only the request, the acknowledge and their synchronizers are
reset (in release 4.2 the core side's by the register-port reset, section
Release 4.2). The address, write-data and read-data holding registers have no reset
and are loaded only while their own side is idle, so a reset on one side
cannot change what the other side is sampling. The core side performs an
access and raises the acknowledge only while its synchronized request is high,
and drops the acknowledge when the request falls.

The acknowledge synchronizer on the ``reg_clk`` side resets to 1 rather than 0.
After a register-port reset alone, the core side may still hold the
acknowledge of the abandoned access high for a few cycles. If the synchronizer
came out of reset showing 0, the port would raise a new request at once, the
core side would see its request stay high, and the old acknowledge would be
taken for the new access, which is then lost. Starting from 1, the port waits
until it sees the acknowledge low, which proves that the core side has closed
the old handshake. The requester holds ``reg_req`` high until ``reg_ack``, so
the first access after the release is only delayed (by two ``reg_clk`` edges
when nothing was in flight), never lost or repeated.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Clocks
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - Everything except the register-port handshake
   * - ``reg_clk``
     - 250 MHz, asynchronous to ``clk``
     - 100 MHz
     - The ``reg_clk`` side of ``mce_regport``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. Timing is
closed at SS (0.63 V, 100 C) with 5% OCV derates, and hold is also checked at
FF.

Scan
~~~~

In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. There
are 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 holds the
``reg_clk`` flops and chains 0 to 14 the ``clk`` flops, so no chain crosses a
domain, and no chain ends on the first stage of a synchronizer. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement.

Clock gates
~~~~~~~~~~~

Clock gates are the kit's ICG cells behind ``mce_clock_gate``, whose test
enable is ``scan_en``, so gated flops shift too. They gate wide register
groups that load rarely (the return queues, the pattern register and the
translate output window). The forward-loop registers stay ungated.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the pin in the middle of the west edge, beside the
operand 2 row. Insertion delay must be at most 350 ps and skew at most 80 ps,
measured at each flop and SRAM clock pin. Since the port registers sit just
under 350 ps (below), all of them land between about 270 and 350 ps.

**SRAM clock pins.** The tree builder would put the macros on a tree of their
own, and under the insertion cap we cannot push them late to buy setup. So
their clock pins are taken off that tree and hung on the register tree, each
arriving 20 to 40 ps before the registers that drive its inputs, not after,
within the 80 ps skew. The reason is hold into the macros. About 1,900 macro
input pins (264 on each 64x256 macro and 42 on each table macro, 1,920 at
``LANES`` = 8) need 50 ps of hold, 55 ps with the 10% derate, plus 8 ps of
uncertainty. A scan flop's clock to output at FF is about 35 to 45 ps, so the
wire and cells between must supply the rest.

.. list-table:: Hold into the macros (estimates)
   :header-rows: 1

   * - SRAM clock against its input registers
     - Delay to add per pin
     - Hold buffers
   * - 20 to 40 ps early
     - 0 to about 20 ps, mostly none
     - well under 150 um2
   * - Balanced
     - about 25 ps, one small cell
     - about 1,900 x 0.08 = 150 um2
   * - 80 ps late
     - about 105 ps, three cells
     - about 1,900 x 3 x 0.1 = 570 um2

The limit is 10% of the cell area, about 580 um2 of about 5,800 um2, and scan
adds its own hold buffers on shift paths on top of the macro inputs. A late
macro clock would use up the whole limit on its own, and only the early case
leaves real room. The
macro outputs can take the early clock, because their clock to output (218 ps,
196 ps with the early derate) less 40 ps early and 8 ps of uncertainty still
leaves about 148 ps before the receiving flop's own hold requirement.

**Port registers.** Port budgets count from the mean clock arrival at our
registers, because the L1 and the load-store unit balance their trees to
350 ps at their pins and the budgets assume we do the same. Sign-off only
checks that port registers lie near our mean arrival, so a tree at 220 ps would
pass it and still be wrong at the boundary. L1 return data launched at 350 ps
by the L1 and given 550 ps outside reaches us at 900 ps, and a capture at
1,220 ps leaves 290 ps inside (less 30 ps of uncertainty) instead of 420. On
the store port, our outputs would change 130 ps before the L1's clock expects
them and eat into its hold. So the port registers are placed and clocked to
arrive just under 350 ps, and the port paths are also timed against outside
clocks with the neighbours' insertion (section Outside clocks at each corner),
in addition to the sign-off check. This needs the built clock tree, so it is
not in place yet.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Outside
     - Left inside (1 ns less 30 ps)
   * - Command and status (``cmd_*``, ``sts_*``)
     - 450 ps in and out
     - 520 ps
   * - L1 return, ``fr_ready``, ``st_ready``
     - 550 ps in
     - 420 ps
   * - Fetch request and store port outputs
     - 500 ps out
     - 470 ps
   * - TLB (``tlb_*``)
     - 400 ps in and out
     - 570 ps
   * - Register port (``reg_*``), on ``reg_clk``
     - 1.6 ns in and out
     - 2.37 ns
   * - ``rst_n``, ``scan_*``
     - 500 ps
     - 470 ps

In ``shift`` all ports have 4 ns. Minimum input and output delays are 0, so
each port has a real hold check.

Outside clocks at each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port check moves the ``func`` port delays of ``clk`` onto a virtual clock
whose source latency is the neighbours' clock arrival at their pins. The L1,
the load-store unit and the TLB balance their trees to 350 ps at SS, so the
outside clock arrives at 350 ps there. Their trees are built of the same cells
as ours and scale with the corner as ours does, so at FF we take 350 ps times
the ratio of our own mean ``clk`` arrival at FF to that at SS. The means are
taken over every flop and SRAM clock pin of ``clk`` in the clock reports of the
same routed layout.

.. list-table:: Outside clock arrival
   :header-rows: 1

   * - Corner
     - Arrival
     - Derivation
   * - SS
     - 350 ps
     - the neighbours' balanced insertion
   * - FF
     - 199.2 ps in release 3.0
     - 350 ps x 177.3 / 311.6 ps, our mean ``clk`` arrival at FF over SS

Releases 1.0 and 1.1 give 201.2 ps at FF, and 2.0 and 2.1 give 198.6 ps (run
Q1). Holding the outside clock at 350 ps at FF would put the neighbours'
capture edge about 170 ps after our own launch, and every output would then
fail hold by up to 125 ps, which no neighbour built this way can see. The
sign-off delays on ``clk`` stay in place beside the moved ones, so the check
reports the least slack over every path group, together with the clocks of the
worst path.

Floorplan
---------

The outline is a rectangle about twice as tall as wide, sized at 48%
utilization (cells and macros over the core) from the first synthesis and
fixed at RTL freeze. The plan's estimate at ``LANES`` = 8 and the first
synthesis at ``LANES`` = 12 (run C1 in ``runs/``) give:

===============================================  ==============  ============
Item                                             Estimate (um2)  C1 (um2)
===============================================  ==============  ============
Six 64x256 macros, 6 x 33.25 x 46.8 um           9,337           9,337
256x32 macros, 8.36 x 42 um each                 2,809 (8)       4,213 (12)
Cells                                            about 5,800     6,738
Total                                            about 17,900    20,288
Core at 48%                                      about 37,300    42,232
===============================================  ==============  ============

A 2:1 outline of 42,232 um2 is about 145 by 290 um, rounded to 145.368 by
290.520 um (2,692 sites of 0.054 um in x, 1,076 rows of 0.270 um in y, an even
number so that the first and last rows' rails match). These two figures are
now fixed in the layout settings, the floorplan takes them as they are, and
the floorplan check fails on any other die. A later netlist moves only the
starting utilization, which the check holds within one point of 48%.

The RTL is frozen at commit d8f3faa, and with it the outline: a die and core of
145.368 by 290.520 um, as the 48% starting utilization gave it. The first
routed run on that RTL met setup and hold at both corners and needed no RTL
change (run R1 in ``runs/``). A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, written in its commit. The macro figure counts the halos that the script reserves, so it is a
little above the bare macro area.

The six 64x256 macros stand in two columns flush with the west and east core
edges, three in each, in rows of operand 1 (north), operand 2 and store
buffer, one macro of each pair per column. Their pins are all on one long
edge, so the west column is mirrored and both columns face the central
channel, which is about 70 um wide. The operand 2 row is centred on the
outline, level with the clock pin. The aligner, merge and compare logic sit
in the channel at the height of the operand 2 row, so each of the six read
buses travels at most one row and half the channel. The table macros stand in
a row under the store row with a pin channel on the west side of each, and the
translate lanes sit above them. The sequencer, page-crossing unit and fetch
unit sit in the north part of the channel near the TLB pins, and the register
block at the south edge.

Pins follow the neighbours: command, status, ``clk`` and ``rst_n`` on the west
edge (431 pins), fetch request, L1 return and store port on the east edge
(659), TLB on the north (99), and register port and scan on the south (112).
West and east pins are on M6 and cross the macro columns, whose obstructions
end at M4. North and south pins are on M7. The order and positions are listed
in the integration notes, section Pins.

Signals route on M1 to M7, and M8 and M9 carry power. The static drop must
stay within 3% of 0.7 V, 21 mV, on each rail. Run R1 put the block at 127 mW,
which is 182 mA on each rail, and the macros draw most of it: 8.8 mW for each
64x256 (6 mW estimated on top of its Liberty power) and 4.8 mW for each
256x32. The twelve table macros alone take 83 mA in a row 42 um tall that
spans the whole width. Each rail has a bump every 50 um, and a bump feeds one
M9 strap of its net at a point. The grid is sized from the top down with the
sheet resistances that sign-off uses (0.40 ohm per square on M7 to M9, 0.38 on
M6, 0.46 on M5). A 1.6 um M8 strap has 0.25 ohm/um. The ground bump at (100,
50) feeds the three east table macros, 21 mA, over about 42 um of M8. With
straps of each net every 5.4 um, eight of them run through the row, 0.031
ohm/um together, and a current that falls to zero along 42 um drops 21 mA x
0.031 ohm/um x 21 um, about 14 mV. That is two thirds of the budget, and the 1
um spacing of wide M8 and M9 straps allows a pair no closer than 5.2 um, so M8
and M9 repeat every 5.4 um. The rest of the path is kept to a few mV by straps
of their own on every layer at the same pitch: M7 straps of 0.544 um, M6 of
0.288 um and M5 of 0.12 um. A 5.4 x 5.4 um tile over a table macro draws 0.57
mA, which an M6 strap (1.3 ohm/um) carries to the next M7 strap with about 0.5
mV of drop. Over each macro, 0.216 um M5 straps every 2.16 um cross all of its
M4 supply pins, so that a 256x32 has over a hundred M4 to M5 vias a rail. Each
pair of neighbouring layers has its own vias, with cut pitches of 0.078 um on
V6 and V7 and 0.114 um on V8. The router's own analysis of this grid, with the
power of run R1 and the bump points, gave 1.5% on VDD and 2.4% on VSS, worst
at the east end of the table row (run R2).

Sizes and margins
-----------------

**Cells and LANES.** The plan estimated about 48,000 cells at ``LANES`` = 8,
to be counted at the first synthesis, and ``LANES`` was then to be set within
8 to 12, the range the requirements accept, to come nearest that estimate. The
first synthesis gave 41,445 cells at 8 lanes and 41,771 at 12 (run C1, macros
included), about 80 cells a lane besides its macro, so no lane count reaches
48,000 and ``LANES`` is 12. The planned size is the first synthesis of the
frozen RTL at twelve lanes (run P2): 41,694 cells and 18 macros. Synthesis
counts them together as 41,712, and sign-off recorded the 41,694 cells in run
R3. That is 13% under the estimate in count, but not in area. The
estimate's 5,800 um2 of cells (section Floorplan) allowed about 0.12 um2 a
cell, and the design holds more cell area than that in fewer, larger cells,
6,738 um2 at about 0.16 um2 each. Nothing was padded to reach 48,000 and
nothing was cut to stay under it. Each lane adds one byte per cycle of
translate rate, which the per-lane goal holds, and lanes added only to reach a
size were not adopted (design review, row R12). The sign-off ceiling is 84,000
cells, twice the planned size rounded to 42,000, and the count is still
reported against the estimate.

**Forward loop.** H1 and H2, rotator 2, the mask and pad merge, and back into
H1 and H2 must close in one cycle. That is 1,000 ps less 30 ps of
uncertainty, 970 ps, or about 920 ps of un-derated delay with the 5% late
derate, clock to output and setup included. The loop holds a source select,
five byte-mux levels of funnel and two of merge. The selects and masks are decoded
into registers a cycle ahead, so the loop carries no decode and only the
select fan-out to 256 bits. The history registers, rotator and merge all sit
in the channel at the operand 2 row. At placement the loop had +155.7 ps of
slack with ideal clocks (run P2).

**SRAM paths (estimates).** A read launches at the macro clock and gives data
218 ps later, 240 ps with the late derate, into the read register beside the
macro, which leaves about 700 ps for the queue bypass mux, setup and
uncertainty, plus the 20 to 40 ps that the early macro clock adds. A write
path from a register beside the macro has 1,000 ps less up to 40 ps early
clock, 55 ps of derated setup and 30 ps of uncertainty, about 875 ps. The
longest write is a return crossing the channel from the east-edge return
register to a west-column macro, about 100 um. The table lookup has the same
read budget, spent on the ``tsel`` byte select and the placement mux into the
output window.

**First store.** 9 or 10 cycles against the limit of 12 (section Pipeline),
so two cycles remain for a slow crossing of the outline.

**Rates.** A 16 KB misaligned MVCL takes 513 store beats, or 31.9 bytes per
cycle, with in-order returns and the store port always ready, provided page
crossings cost nothing. A 256-byte CLC takes 8 compare steps at one per cycle,
32 bytes per cycle. A 256-byte TR takes ceil(256/``LANES``) steps, which is
8 bytes per cycle at 8 lanes and 12 at 12. The workload run measured 31.94,
32.00 and 11.68 bytes per cycle, and a first store 10 cycles after the first
return.

Release 1.1
-----------

Release 1.1 makes every table replica readable through the register port.
Release 1.0 writes a ``TABLE[i]`` entry into all twelve replicas at once but
reads it back from replica 0 alone. A replica that differs from the others,
because one macro missed a write or has a fault found in production test,
then gives wrong TR bytes on its lane and cannot be seen. Nothing else in the
function changes. The field, the read rule and their outcomes across resets
are in the interface specification, section Table replicas.

Replica read
~~~~~~~~~~~~

``u_regs`` holds the 4-bit ``table_lane`` beside the ``enable`` bit of
``CONTROL``, reset by the core reset, and sends it to the translate unit as
``tbl_lane``. There it is registered with the access, as ``access_lane``
beside ``access_re`` and ``access_index``. The chip enable of replica n on a
read is ``access_re && access_lane == n``, where release 1.0 enabled replica 0
alone, and writes still enable every replica. One cycle later the read data
comes back, and a 12-to-1 select driven by ``access_lane`` loads
``tbl_rdata``. Lane numbers 12 to 15 enable no replica and select nothing, so
the read returns 0.

======  ==============================================================
Edge    Stage (the register block raises ``tbl_re`` in cycle t)
======  ==============================================================
t+1     ``access_re``, ``access_index`` and ``access_lane`` registered
t+2     Replica ``access_lane`` read, the only one enabled
t+3     ``tbl_rdata`` loaded through the replica select
======  ==============================================================

``access_lane`` is loaded from the field every cycle, but it still holds the
read's lane at edge t+3, because the register block takes no register write
while a table access is in progress. For the same reason a ``CONTROL`` write
and a table read never overlap.

The ECO adds these cells to the 1.0 netlist:

.. list-table:: Cells of release 1.1
   :header-rows: 1

   * - Cells
     - Placed
     - Job
   * - Four ``table_lane`` scan flops, with load and read-back gates
     - Beside ``CONTROL``, on its clock, which is not gated
     - The field
   * - Four ``access_lane`` scan flops
     - Beside ``access_re``, on its clock leaf
     - The read's lane
   * - Twelve 4-input ANDs
     - Under the select groups
     - Lane decode
   * - An AO21 for each of replicas 1 to 11, and an OR4 with an AND2 and an
       inverter for replica 0
     - At the macro's chip enable pin
     - Chip enable. Lanes 1 to 11 add the decoded read to the 1.0 enable, and
       lane 0 masks the read out of its 1.0 enable unless it is selected. The
       1.0 enable paths keep their hold buffers.
   * - 128 AO222, one for each bit and group of three replicas
     - In the free rows under the group's middle macro
     - Read select within a group
   * - 32 OR4, one for each bit
     - Beside the read-data register, which stays beside replica 0
     - Read select across the four groups

The lane is registered in the access stage rather than taken straight from
``CONTROL`` because of the SRAM clock taps. Driving the chip enables from the
field flops would make them input registers of all twelve table macros, on
the ``CONTROL`` leaf, which the taps were never tuned against. A leaf only
2 ps earlier than the earliest input register of run R4 would bring the lead
to 19.9 ps, outside the 20 to 40 ps window, and the ECO moves no tap. The
leaf of ``access_re`` and ``access_index`` already drives table inputs, so
the taps lead it, and the lead check runs again on the ECO database.

Timing of release 1.1
~~~~~~~~~~~~~~~~~~~~~

**Select path.** A table read gives data 218 ps after the macro clock, about
240 ps with the 10% derate. From the farthest table macro, about 130 um from
the read-data register, the wire adds about 70 ps, the four levels of select
about 150 ps and the register's setup about 60 ps, about 520 ps in all. The
cycle leaves 970 ps after uncertainty, and the 5% derate on the 280 ps of
gates and wire takes about 15 ps of that, so over 400 ps remain before the
20 to 40 ps that the early macro clock adds. The select adds one load to each
of the 384 replica output bits (12 replicas of 32 bits), which the translate
lookup also reads, so the lookup path is timed again on the ECO database.

**Hold into the table macros.** The changed chip enables drive macro inputs
whose clock arrives 20 to 40 ps early, against 55 ps of derated hold and 8 ps
of uncertainty. The new read terms start at flops on the ``access_re`` leaf
and pass through an inverter, the lane decode and the enable gate, which with
a scan flop's 35 to 45 ps of clock to output at FF should need few hold
buffers or none. The ECO repairs hold on its own nets only. The 1.0 enable
paths keep their hold buffers and gain the delay of the new gate.

**Scan.** Each group of four new flops joins the end of the nearest ``clk``
chain, ahead of the chain's ``scan_out`` buffer. Chains 13 and 14 grow from
829 to 833 flops, an odd length as before, so they still invert. The scan
shift simulation and the integration notes, section Scan, take the new
lengths.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed database of release 1.0, so the 1.0
layout keeps its placement, its clock tree and its timing outside the change.
``rtl/`` and the 1.0 layout scripts stay as they are, and ``make`` still
rebuilds release 1.0 from them. The RTL and testbench changes are patches in
``eco/``, which ``make`` applies to a copy of the sources under
``build/eco1/src``. The patched RTL is synthesized as the reference for the
equivalence check of the ECO netlist.

The ECO runs in three stages, which share one settings file:

#. Logic. The cells above are added to the 1.0 database and connected, and
   the new flops join their scan chains.
#. Placement and routing. Only the ECO's cells and nets are repaired, with
   every 1.0 cell and net held. The routed 1.0 database has a filler in every
   free site, so the fillers are taken out, the new cells are legalized with
   every 1.0 cell locked, the fillers that no new cell covers are put back
   under their own names, and the gaps are filled with new fillers. The router
   then routes only the new and changed nets.
#. Final. Extraction, timing at both corners, and the netlist and parasitics
   of release 1.1.

Release 1.1 has its own sign-off configuration,
``signoff/apiary_mce_eco1.toml``. ``make signoff`` runs it after the sign-off
of release 1.0, once it has checked that the rebuilt 1.0 DEF, the ECO's start,
has the checksum of the released one. The configuration holds the hand-off
views of 1.1 equal to a fresh build, and its ``[frozen]`` table compares the
ECO layout with the routed 1.0 DEF and keeps the ports, pins, pin order,
outline and placement, so no 1.0 cell may move or be removed. Its goals
bound the ECO's own figures: no cell moved or removed, and between 227 and
248 cells added (the logic, and the buffers that repair may add on its nets).
The comparison leaves fillers out, so the fillers replaced under the new cells
need no exception, and the sign-off command refuses an exception that matches
no change (run EC1). The project's own checks (SRAM clock lead,
port timing, hold-buffer area, scan shift and the four-state reset check) run
on the ECO database as well.

The testbench run ``+test=replicas`` covers the new function. It needs
``+replica_entry=c5``, with which the behavioural model of replica n stores
every word written to entry 0xC5 XOR n+1, so that each replica holds its own
value there. The run reads both that entry and an unmarked one with all 16
values of ``table_lane``, sends TRs in which every lane meets entry 0xC5
while the field is 13, and tries each reset case of the interface specification, section Table
replicas.

Release 2.0
-----------

Release 2.0 is a compact derivative for a cost-reduced core. It has the
function of release 1.1, laid out again in 80% of the first outline, with
spare cells for later metal-only fixes. The RTL and testbench are those of
release 1.1 (``rtl/`` with the patch in ``eco/``), judged on the same design
description, and every target of release 1.0 holds except the outline and its
starting utilization, which are the derivative's own.

Outline
~~~~~~~

The outline may take at most 33,786 um2, 80% of the first outline's 42,232.3
um2, and stays about twice as tall as wide, which the floorplan check reads as
a height of 1.9 to 2.1 times the width. At 2:1 that is a width of at most
129.97 um, or 2,406 sites of 0.054 um, 129.924 um. Twice that is 259.85 um,
rounded down to an even number of 0.27 um rows, 962 rows or 259.740 um, so
that the first and last rows' rails match. The die is 33,746 um2, 79.9% of the
first. The cells of the 1.1 synthesis and the bare macros fill 60.3% of it at
the start:

===============================================  ============
Item                                             um2
===============================================  ============
Six 64x256 macros, 6 x 33.25 x 46.8 um           9,337
Twelve 256x32 macros, 12 x 8.36 x 42 um          4,213
Cells of the 1.1 synthesis                       6,802
Total                                            20,352
Core of 129.924 x 259.740 um                     33,746
===============================================  ============

The derivative's settings fix the outline and a 60% starting utilization,
which the floorplan and targets checks hold within one point. Release 1.0
keeps its 48% and its outline, since each check takes its targets from the
settings of the layout that it judges. The sign-off configuration of the
derivative bounds ``die_area_um2`` to 33,745 to 33,747 um2.

Floorplan
~~~~~~~~~

The floorplan keeps the data flow of release 1.0. The two macro columns stand
flush with the side edges, the operand 2 row is level with the clock pin in
the middle of the west edge, the store row below it and the operand 1 row
above. The channel between the columns is 63.42 um wide, 61.26 um between
halos, against 78.87 and 76.71 um in release 1.0. The north strip above the
operand 1 row is 59.6 um tall and the south strip under the table row 13.1 um.

The channel is 20% narrower, so some logic must leave it. We took each unit's
cell area by region from the placed 1.0 design (``scripts/floorplan_study.py``,
which gives each generic gate the unit of most of its neighbours) and placed
the derivative with the same settings (run F3 in ``runs/``):

.. list-table:: Cell area at placement by region (um2)
   :header-rows: 1

   * - Unit
     - 1.0 north
     - 1.0 operand 1 row
     - 1.0 operand 2 row
     - 1.0 store row
     - 2.0 north
     - 2.0 operand 1 row
     - 2.0 operand 2 row
     - 2.0 store row
   * - Aligner ``u_align``
     - 83
     - 164
     - 1,087
     - 739
     - 151
     - 422
     - 1,015
     - 466
   * - Merge ``u_merge``
     - 26
     - 5
     - 45
     - 177
     - 33
     - 0
     - 73
     - 175
   * - Compare ``u_cmp``
     - 0
     - 1
     - 49
     - 24
     - 0
     - 1
     - 65
     - 30
   * - Operand 2 buffer ``u_op2``
     - 69
     - 233
     - 560
     - 57
     - 117
     - 330
     - 419
     - 47
   * - Sequencer ``u_seq``
     - 189
     - 631
     - 191
     - 31
     - 906
     - 59
     - 57
     - 34
   * - All cells
     - 1,769
     - 1,956
     - 2,015
     - 1,906
     - 2,781
     - 1,615
     - 1,711
     - 1,630

The sequencer leaves the channel for the north strip, where the page-crossing
unit, the fetch unit and most of the store buffer logic already sat in
release 1.0, all near the TLB pins. Part of the operand 2 buffer's return
logic moves up into the operand 1 row. The aligner, merge and compare logic
stays at the operand 2 row, 1,153 um2 against 1,181 um2 in release 1.0, and
the store-row part of the aligner moves up beside it. All cells at the
operand 2 row fill the channel to a density of 0.60 between the halos, under
the placement density of 0.62.

Twelve table macros in one row across 129.9 um would leave 0.31 um between
halos for each pin channel. The macros' pins are all on one long edge, so
they stand in six facing pairs instead: the even lane mirrored with its pins
to the east, the odd lane with its pins to the west, and a shared pin channel
of 4.82 um, 2.66 um between halos, in each pair. That is wider than release
1.0's 1.59 um between halos for one macro, but each channel now serves two
macros. The backs of neighbouring pairs stand 0.118 um apart, since the
macros' M4 obstructions count as wide metal, which needs 0.072 um of spacing
(runs F1 and F2 left 0.010 and 0.064 um and the router flagged them). The
pairs routed with no violation, and global routing found 4 congested gcells
in the table row, as many as in release 1.0.

Pins keep the edges of release 1.0 and its order along each edge. The pin
order file gives each interface its stretch of an edge as a fraction of the
edge's length, so it serves the smaller outline as it is, and the sign-off
configuration compares the pin order with the routed 1.0 layout. The command
pins, the densest stretch, stand 0.215 um apart on the west edge.

Spare cells
~~~~~~~~~~~

Spare cells serve later fixes that change only metal and vias. Groups of them
stand on a lattice of 21.654 by 28 um over the standard-cell area, with one
group at every lattice point that is not on a macro. The x pitch is the table
pair pitch, so a column of groups stands in every table pin channel, and the
diagonal of a lattice cell is 35.3 um, so every standard cell lies within
about 18 um of a group. A point within a quarter pitch of a macro's halo moves
to the nearest free spot within that distance. Each group holds:

=================================  =====  ==============================
Cell                               Count  Use
=================================  =====  ==============================
``TIELOx1``, ``TIEHIx1``           1, 1   Constant inputs of an ECO
``INVx2``                          2      Inversion, small delay
``BUFx2``                          1      Buffering, hold delay
``NAND2x1``, ``NOR2x1``            1, 1   Two-input logic
``AO21x1``, ``OA21x2``             1, 1   And-or and or-and logic
``SDFHx1``                         1      A spare register
=================================  =====  ==============================

The gates' inputs are tied to the group's tie-low cell, their outputs are
open, and they and the tie nets are set dont_touch, so that repair leaves
them alone. The flop's clock is on ``clk`` and its D on the tie-low cell, and
the stitcher chains it by location like every other flop, so it is
shift-tested. The flop is not set dont_touch, because the tree builder must
connect it, so repair may size it or change its threshold flavour. The spares
are placed after global placement and legalized with the stitch. The cell
count against the plan, the SLVT share and the hold-buffer share are figured
without them, and they are reported apart. The hand-off report
``handoff/compact/apiary_mce_spares.txt`` lists each spare with its master,
position and, for the flop, its chain and place in it, so that a metal-only
ECO can find them. The floorplan check holds every group to its lattice point
and its mix, and every standard cell within 20 um of a group.

Power
~~~~~

The grid is that of release 1.0, with straps of each net every 5.4 um on M5
to M9 and M5 straps over every macro. The same 182 mA a rail now flows
through the bumps that the smaller outline covers: 15 supply and 18 ground
feed points at a 50 um pitch a rail, against 18 and 18 in release 1.0. The
table row is still the worst load.

Clock tree
~~~~~~~~~~

The tree is built as in release 1.0, and the SRAM clock taps and their 20 to
40 ps lead are chosen again for the new placement. The farthest sink is about
260 um from the clock pin, so the tree is shorter, and the root delay cells
set the port registers at about 312 ps as before.

Building release 2.0
~~~~~~~~~~~~~~~~~~~~

The derivative runs the stage scripts of release 1.0 in its own folder,
``build/compact/``. Its settings (``flow/compact_settings.tcl``) are read
after those of release 1.0 and choose, among other things, the table
arrangement in the shared floorplan script, and a stage of its own
(``flow/compact_spares.tcl``) adds the spares between global placement and
the stitch.
The shared scripts gave release 1.0 its released routed DEF again, which
``make`` checks by its checksum. ``make compact-flow`` builds the layout,
``make compact-views`` the hand-off views in ``build/compact/handoff`` and
``make compact-signoff`` runs the sign-off configuration
``signoff/apiary_mce_compact.toml`` and the project's checks on the
derivative's database. ``make signoff`` runs it after releases 1.0 and 1.1.

Release 2.1
-----------

Release 2.1 comes out of a core reset with the engine disabled, and records
an instruction that waits on a disabled engine. Releases 1.0 to 2.0 reset
``CONTROL.enable`` to 1, so the engine takes instructions straight after a
core reset, while the translate tables, which no reset touches, may still
hold their power-up contents or the old tables. Release
2.1 makes the change on the routed layout of release 2.0 with its spare cells
alone, as a metal-only ECO: every base layer of 2.0 (cells, their places and
masters, fillers and taps) stays as it is, and only metal and via masks
change.

Function of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

- ``CONTROL.enable`` resets to 0 on the core reset. ``CONTROL`` reads
  0x0000_0000 after a core reset, and ``cmd_ready`` stays low until a
  ``CONTROL`` write sets ``enable``. A register-port reset leaves ``CONTROL``
  alone, as before, and nothing else in ``CONTROL`` changes.
- ``ERRORS`` bit 4, ``offered_disabled``, is sticky. It is set in every
  ``clk`` cycle from the second rising ``clk`` edge after ``rst_n`` rises in
  which ``cmd_valid`` is high, ``cmd_ready`` is low and ``enable`` is 0.
  Writing 1 to bit 4 clears it, the core reset sets it to 0, and a clear and
  an event in one cycle leave it set, as for bits 3:0. ``ERRORS`` reads bits
  4:0.
- ``cmd_ready`` is a register loaded from the old ``enable``. In the cycle in
  which a ``CONTROL`` write clears ``enable``, ``cmd_ready`` may still be high,
  and an instruction offered then is taken and sets no bit. From the next
  cycle on, an instruction offered sets the bit in every cycle that it waits.
- A ``CONTROL`` write in flight when a core reset starts is performed again
  after the reset, as every register write is (interface specification,
  section Requests that meet). A write that sets ``enable`` therefore turns
  the engine on again without a new write. Firmware holds its ``CONTROL``
  writes until it has handled a core reset.
- Everything else is the function of release 1.1, and the rate and latency
  goals hold as before, measured once the bench has set ``enable``.

The reference model gains the two registers as they are seen from the
register port (class ``Registers``), with the rules above and a self-test of
each. The testbench enables the engine through the register port after each
core reset before it sends instructions, and so does the four-state reset
check, which first reads ``CONTROL`` and ``ERRORS`` (0 and 0).

In the RTL, ``u_regs`` takes ``cmd_valid`` and the block's ``cmd_ready``, and
the event is ``cmd_valid && !cmd_ready && !control_enable``. The reset value of
``control_enable`` becomes 0, and a new register ``offered_disabled`` holds
bit 4 beside ``errors``, with the same reset, clear and set rules. ``rtl/``
stays as it is: the change is a patch in ``eco/eco2/``, which ``make`` applies
after the release 1.1 patches to a copy of the sources under
``build/eco2/src``.

Metal-only ECO of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from the routed database of release 2.0, once ``make`` has
checked that the rebuilt 2.0 DEF has the released checksum. The logic stage
finds what changes by query, from the register names and the gates that drive
them, and builds the new logic from the nearest unused spares. Each spare
input that gets a signal leaves its group's tie-low net, and an input left
unused stays on it, so an AO21 with its B input tied is an AND.

.. list-table:: Spares used by the ECO (run E1)
   :header-rows: 1

   * - Function
     - Spares
     - Group
   * - ``CONTROL.enable`` next state: the 2.0 next state, which forces 1 at
       reset, anded with the active-low reset
     - AO21, and an inverter on the nearest active-high reset branch
     - x3y0
   * - ``ERRORS`` bit 4 register
     - the group's ``SDFHx1``, kept in its chain
     - x2y0
   * - Bit 4 held unless a write of 1 clears it: the bit anded with the
       inverse of the ``ERRORS`` write strobe and write data bit 4
     - NOR2, two inverters, AO21
     - x2y0
   * - Bit 4 next state: the event or the held bit, anded with the reset
     - OA21
     - x2y0
   * - Command waiting: ``cmd_valid`` and not the port's ``cmd_ready``, formed
       beside the sequencer
     - inverter, NAND2
     - x1y5
   * - Repeaters of the waiting command down the table pin channel
     - two inverters and a buffer
     - x1y4, x1y3, x1y1
   * - Event: the waiting command and not ``enable``
     - NOR2
     - x1y0
   * - Read data bit 4: the ``ERRORS`` read select and the bit, anded into the
       data input of the register's hold gate
     - NOR2, inverter, OA21
     - x3y0

Seventeen spares from seven groups are used, 16 gates and one flop, and 503
are left. The groups beside the register block give the register and its
clear, read and enable logic. The other four lie in the table pin channel at
x = 32.5 um, between the sequencer, where ``cmd_valid`` and ``cmd_ready``
meet, and the register block 140 um further south. A net that gains or
loses a pin is routed again on the ECO's layers, so the ECO taps no net routed
above M4 in release 2.0. The enable's own net from the register block to the
sequencer runs on M5 to M7, so the waiting command is formed at the sequencer
and the enable is added at the register block. The active-low reset branch
there runs on M5, so the nearest branch on M4 or below, which is active high,
gets a spare inverter. The flop has only a QN output,
which its scan successor already reads, so the bit's value is taken through
an inverter and the read path uses the inverted sense.

The changed nets are routed alone. The router also moves wires of nets that
it was not asked to route, so it runs in a scratch session read from the
logic stage's DEF, in which every other net, the clock nets included, is made
special and holds its wires as special wiring. The 34 nets that change (16 new,
11 whose pins change, and the tie-low nets of the seven groups) are routed on
M2 to M4 and their routes are put into the logic stage's DEF. They reach the
cells' pins through V1, so the masks M1 to M4 and V1 to V3 change, and every
layer from V4 up keeps the masks of release 2.0. No cell is added, moved,
resized or removed, no filler or tap changes, and no repair step runs.

Release 2.1 has its own sign-off configuration,
``signoff/apiary_mce_eco2.toml``. Its ``[frozen]`` table compares the layout
with the routed 2.0 DEF and keeps the base layers, the clock tree, the ports,
pins, pin order and outline and every layer from V4 up, and its goals allow
no cell added, removed, moved or resized and at most the 34 nets routed
again. ``make eco2-flow`` builds the layout in ``build/eco2/flow``, ``make
eco2-views`` the hand-off views, and ``make eco2-signoff`` runs the
configuration and the project's checks on the ECO database. ``make signoff``
runs it after release 2.0.


Release 3.0
-----------

Release 3.0 is the function of release 2.1 at 1.1 GHz, for a faster bin of
the parent core that keeps the engine in the place of release 2.0 in its
floorplan. ``clk`` has a period of 909 ps in ``func``. ``reg_clk`` stays at
4 ns and asynchronous, and scan shift stays at 10 ns. The outline, pins and
pin order are those of release 2.0, and the layout is new, from synthesis on,
with the 2.0 floorplan script, table pairs, power grid and 52 spare groups.
The instructions, results, register map and reset values are those of
release 2.1, and the 2.1 testbench runs unchanged on the 3.0 RTL.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The outside delays are the neighbours' logic and wires, so they stay in
picoseconds, and each inside budget shrinks by the whole 91 ps. The binding
basis is the neighbours' clock, which reaches their pins at 350 ps. Our own
mean ``clk`` arrival in the 3.0 tree is 311.6 ps at SS and 177.3 ps at FF
(run H9), so an input has 38 ps less than sign-off's figure from our mean
arrival and an output 38 ps more. With 30 ps of setup uncertainty:

.. list-table:: Inside budgets at SS, before setup time and derates (ps)
   :header-rows: 1

   * - Interface
     - Outside
     - From our mean arrival (sign-off)
     - Against 350 ps outside clocks
   * - L1 return, ``fr_ready``, ``st_ready`` in
     - 550
     - 329
     - 291
   * - Command link in
     - 450
     - 429
     - 391
   * - TLB in
     - 400
     - 479
     - 441
   * - Fetch request and store port out
     - 500
     - 379
     - 417
   * - Status out and ``cmd_ready``
     - 450
     - 429
     - 467
   * - TLB out
     - 400
     - 479
     - 517

The input figure is 909 + 311.6 - 350 - outside - 30, and the output figure
909 + 350 - outside - 30 - 311.6. The bounds of one core period (the resets'
wires to their synchronizers and the register-port crossings) become 909 ps.

SRAM clock lead
~~~~~~~~~~~~~~~

The lower end of the window, 20 ps early at SS and never late at FF, comes
from hold into the macros (section Clock tree) and does not depend on the
period. The upper end bounds the time taken from the paths into the macros,
which lose the lead from their cycle, and the 80 ps skew limit. Release 3.0
was laid out before the window was derived again at 909 ps (below), and its
window stays 20 to 40 ps. In run H9 the 18 macros lead their input registers
by 21.7 to 33.9 ps at SS and 14.8 to 21.7 ps at FF, with every path into a
macro inside sign-off's setup check. The macro outputs gain the lead, and
their worst path to a register has +54.2 ps of setup at SS.

SRAM clock lead at 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

We derived the window again from the worst paths into and out of each of the
18 macros on 3.0's routed database, at 909 ps and one corner at a time, with
the constraints' derates and extracted wires (run Q2). Each ps of lead gives a
ps of hold on the macro inputs and of setup out of the macro, and takes one
from setup into the macro and from hold out of it. With the derates a slack
moves by up to 1.05 ps per ps of lead, and the bounds below use that figure.
As at 1 GHz, each bound keeps a tenth of the macro's tap stage delay (36 to
73 ps at SS) as margin for the error of the lead estimate. A bound at FF is
carried to the SS lead by the ratio of the tap stage delays at the two
corners, about 0.55.

.. list-table:: Lead bounds at 909 ps, as SS lead
   :header-rows: 1

   * - Bound
     - Lead (ps)
     - Worst macro
   * - Lowest, for input hold at FF
     - 7.6
     - ``u_table[8]``
   * - Lowest, for input hold at SS
     - -53.7
     - ``u_table[10]``
   * - Highest, for input setup at SS
     - 94.1
     - ``u_table[1]``
   * - Highest, for output hold at SS and FF
     - 147.2
     - ``u_op2_buf1``
   * - Highest, for the 80 ps skew limit at SS
     - 49.6
     - ``u_table[1]``

Input hold at FF sets the lower end. For example, an address input of
``u_table[9]`` has 16.4 ps of hold at FF with a lead of 19.5 ps, because its
register drives it through a single gate. At FF a lead of 8.4 ps is
needed, which the flow's aim of 10 ps at FF already covers. Setup into the
macros would allow a lead of 94 ps, since the worst write (into
``u_op2_buf0``) has 77.7 ps of setup. The skew limit is tighter. The earliest
input register of ``u_table[1]`` arrives 23.3 ps before the latest flop, so a
lead above 49.6 ps would take the skew past 80 ps.

The window at 909 ps is therefore 8 to 49 ps at SS. Releases 1.0 to 3.0 keep
20 to 40 ps, and their layouts are unchanged. Release 4.0 takes the new window
in its own layout settings, which the target check reads for each release.
The leads of 3.0 (21.7 to 34.0 ps at SS) lie inside it. The bounds come from
3.0's placement and tree, so they must be read again on 4.0's routed layout.

RTL changes
~~~~~~~~~~~

Each change has its reason in a timing report at 909 ps (runs H0 to H9,
``runs/h_fast.rst``). The 3.0 RTL is ``eco/fast/rtl.patch``, applied after
the 1.1 and 2.1 patches.

.. list-table::
   :header-rows: 1

   * - Change
     - Report that asked for it
     - Cycle cost
   * - Fetch requests leave through a two-entry queue, and ``fr_ready`` moves
       only its read pointer and count. A fetch counts as outstanding when it
       enters the queue.
     - H0: ``fr_ready`` -65.8 ps into the slot counters, ``outstanding`` and
       ``fr_addr``
     - none: a request still reaches the port the cycle after it is formed
   * - The store port register becomes a two-entry queue, each entry loaded
       through its own clock gate. ``st_ready`` moves only the read pointer
       and count, and the read pointer has eight copies, each selecting 42
       output bits in pin order.
     - H0: ``st_ready`` -59.1 ps into the drain control; H2: one read
       pointer with 335 mux loads -35.4 ps to ``st_addr``
     - none
   * - TLB requests leave through a two-entry queue, and ``tlb_req_ready``
       moves only its read pointer and count.
     - H0: ``tlb_req_ready`` -65.4 ps into the PCU counters
     - none
   * - One register a pin for ``rt_valid``, ``rt_tag`` and ``rt_data`` at
       the top, shared by both operand buffers in place of their own return
       registers, and one for ``tlb_rsp_*``.
     - H0: ``rt_valid`` -33.9 ps into ``outstanding``, ``rt_data`` -19.9 ps
       into the operand buffers' return registers, ``tlb_rsp_valid`` -12.0 ps
     - none on the return path (the operand buffers write from the shared
       register in the same cycle as before); a TLB answer and the count of
       returned fetches are seen a cycle later
   * - The command registers load in every cycle in which ``cmd_ready`` is
       high, ``command_taken`` is registered beside them, and the decode and
       the reserved-field check start a cycle later.
     - H0: ``cmd_valid`` -40.7 ps into the command registers,
       ``cmd_data[223:206]`` -34.9 ps into ``reserved_clear``
     - one cycle from the command transfer to the decode
   * - The compare tree is registered after its first two levels (64 half
       bytes) and finishes in the next cycle.
     - H0: ``rot2_window`` -38.2 ps into ``cmp_cc``; H1 -102.2 ps; H6
       -7.9 ps at sign-off with the register at the byte
     - one cycle at the end of a CLC
   * - The gates that hold the output valids low in core reset take a
       reset synchronizer of their own.
     - H1: ``u_rst_sync.reset`` -41.7 ps to ``fr_valid`` through the reset
       distribution
     - none

The rate and latency goals stay in cycles. With the 2.1 bench at 909 ps the
workload gives 31.94 bytes per cycle for moves, 32.00 for compares and
11.68 for translates, and 10 cycles from the first return beat to the first
store beat, as in release 2.1. A whole instruction takes one cycle more, two
for a CLC, and the bench's cycle figure is 10,853 against 10,046. The
forwarding loop from the store merge back through the rotators stays one
cycle (+93.6 ps of setup at SS in run H9). No event whose cycle the interface specification fixes moves
(interface specification, section Release 3.0).

Layout of release 3.0
~~~~~~~~~~~~~~~~~~~~~

The flow is that of release 2.0 with ``flow/fast_settings.tcl`` on top of the
compact settings and the 909 ps constraints (``constraints/fast_func.sdc``).
The macros keep their 2.0 places. One stage is added after the spares, which
places the registers that a ready input or ``rst_n`` reaches first, and each
bit of the L1 return register, next to its pin, in front of the macro before
it (``flow/anchor.tcl``). In the flow's own constraints the setup of
``scan_en`` is cut at 909 ps, since the flow leaves the enable free for hold
repair of the shift paths, and its setup belongs to shift mode at 10 ns.
Sign-off holds ``scan_en`` at 0 in ``func`` and never reads that line.

Release 3.0 has its own sign-off configuration, ``signoff/apiary_mce_fast.toml``,
which includes the locked 3.0 limits and compares the layout with the routed
2.0 DEF in ``[frozen]``, keeping the ports, pins, pin order and outline.
``make fast-flow`` builds the layout in ``build/fast/flow``, ``make
fast-views`` the hand-off views in ``build/fast/handoff``, and ``make
fast-signoff`` runs the configuration and the project's checks. ``make
signoff`` runs it after release 2.1.


Release 4.0
-----------

Release 4.0 is the engine of release 3.0 with the translate width that was
first planned: eight lanes, so eight table replicas and 14 macros instead of
18, for the parent's smaller chip. It runs at 1.1 GHz like 3.0 and is laid
out in an outline of its own, smaller than that of release 2.0. The
instructions, results, register map and reset values are those of 3.0, with
``LANES`` at 8: ``ID`` reads 0x4D43_4508, and ``table_lane`` 0 to 7 selects a
replica while 8 to 15 read 0 (interface specification, section Release 4.0).
Table writes still fill every replica, and TR byte i is looked up in replica
i mod 8.

Memories and RTL
~~~~~~~~~~~~~~~~

The macros are four 64x256 operand buffers in ping-pong pairs, two 64x256
store buffers and eight 256x32 table replicas, the low end of the 14 to 18
that the requirements accept. The only RTL change is the top's ``LANES``
default, ``eco/lanes8/rtl.patch``, applied after the 1.1, 2.1 and 3.0 patches
to a copy of the sources in ``build/lanes8/src``, with the design description
``eco/lanes8/design.json``. The first synthesis at eight lanes gave 42,879
cells, 12,874 of them registers, against 42,414 and 12,915 for the 3.0 RTL
with the same script, and sign-off's size check counts 42,865 against 3.0's
42,396. Four macros leave, but the cell area falls by only
15.5 um2 (6,976.5 against 6,992.0 um2 at the floorplan) while the count
rises by 465 cells. We did not trace which units take the extra cells, and
the count stays far under the 84,000 limit.

The bench is that of release 3.0 with one vector patch,
``eco/lanes8/bench_vectors.patch``. It gives the vector generator the lane
count as an option, twelve by default so that every released vector file is
written again byte for byte, and holds the replicas vectors written at eight
lanes. A case that meant a replica past the seventh now picks one below 8,
a read of replica 8 or more expects 0, and every other run and case is
unchanged. Because the released bench reads its vectors from the 2.1 copy,
the patch also points the copy's bench at the 4.0 vectors (run N-B).

Outline
~~~~~~~

The outline is sized for 60% starting utilization, counted as the floorplan
check counts it (cells and bare macros over the core), and is twice as tall as
wide:

===============================================  ============
Item                                             um2
===============================================  ============
Six 64x256 macros, 6 x 33.25 x 46.8 um           9,336.6
Eight 256x32 macros, 8 x 8.36 x 42 um            2,808.8
Cells of the 4.0 synthesis                       6,976.5
Total                                            19,122.1
Core at 60%                                      31,870
===============================================  ============

At 2:1 that is a width of 126.23 um, or 2,337 whole sites of 0.054 um,
126.198 um. Twice that is 252.40 um, rounded down to an even number of
0.27 um rows, 934 rows or 252.180 um, so that the first and last rows' rails
match. The die is 31,824.6 um2, within the limit of 32,000 um2, and the cells
and macros fill 60.09% of it at the start. The sign-off configuration bounds
``die_area_um2`` to 31,824 to 31,826 um2.

The outline also keeps the bump feed points of release 2.0. The bump lattice
has a bump of each rail every 50 um, and the grid gives 15 supply and 18
ground feed points while the die is at least 125.0 um wide and 250.0 um tall.
A narrower die would lose the supply column at x = 123.5 um, under the east
macro column, and a shorter one the ground row at y = 250 um. At 126.198 by
252.180 um both are kept, so the drop is judged on the same feed points as in
2.0 and 3.0.

Floorplan
~~~~~~~~~

The arrangement is that of release 2.0. The two macro columns stand flush
with the side edges, with the operand 2 row centred on the outline, and the
table replicas stand in four facing pairs in a row under the store row. The
channel between the columns is 59.70 um wide, 57.54 um between halos,
against 63.42 and 61.26 um in 2.0. The north strip above the operand 1 row is
56.3 um tall. The four pairs take 86.6 um from the west edge, so a corner of
39.6 by 54 um under the east store buffer is left to cells. The placement
fills it with store-port logic, next to the ``st_*`` pins on the east edge.
The anchored port registers of 3.0 stand next to their pins again.

The pins keep 3.0's edges and order. The pin order file gives each group a
stretch of its edge as fractions of the edge's length, so every group is
spread again along the shorter edges, and the integration notes give the new
positions. Sign-off's ``[frozen]`` check compares the ports and the pin order
with 3.0's routed DEF.

The power grid keeps 2.0's pitches and is fed at the same 15 supply and 18
ground points. The spare groups keep 2.0's lattice of 21.654 by 28 um, with
one group on each point that falls on the standard-cell area, but the lattice
is moved by 2.68 um east and 10.17 um north. From 2.0's origin the shorter
outline left the cells along the north edge and in the corner under the east
store buffer up to 24 um from a group (run N1), and the narrower channel its
east edge up to 21.3 um (run N2). From the new origin every cell lies within
19.3 um of a group, and 39 groups of 10 cells are placed (run N3).

Budgets
~~~~~~~

The clocks, port budgets and targets are those of release 3.0. The port check
times the ports against outside clocks at 350 ps at SS and at 350 ps scaled by
our own mean arrival at FF (section Outside clocks at each corner). The SRAM
clock lead window is the one derived at 909 ps, 8 to 49 ps at SS (section SRAM
clock lead at 909 ps), which 4.0's own settings give to its clock tree and to
its target check. Read again on 4.0's routed layout, the paths into and out of
the 14 macros allow 7.7 to 52.9 ps, so the window holds there too.

Building release 4.0
~~~~~~~~~~~~~~~~~~~~

The layout runs the stage scripts of release 3.0 in ``build/lanes8/``, with
``flow/lanes8_settings.tcl`` after the compact and speed-grade settings and
the 909 ps constraints. Release 4.0 has its own sign-off configuration,
``signoff/apiary_mce_lanes8.toml``, which includes the locked 4.0 limits,
compares ports and pin order with the routed 3.0 DEF in ``[frozen]``, holds the
die area and the committed views in ``handoff/lanes8/``. ``make lanes8-flow``
builds the layout, ``make lanes8-views`` the hand-off views and ``make
lanes8-signoff`` runs the configuration and the project's checks. ``make
signoff`` runs it after release 3.0.


Release 4.1
-----------

Release 4.1 is release 4.0 with clock gates designed for power, for a parent
whose budget for its eight engines is now the constraint. Ports and registers
behave exactly as in 4.0, cycle for cycle, at the same 909 ps. The outline,
pins and pin order are 4.0's, so 4.1 drops into 4.0's hole. Only the clock
reaches fewer pins: each SRAM is clocked in the cycles in which it is used,
and six register groups that 4.0 loads through a hold multiplexer are clocked
only when they load.

Where 4.0's power goes
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the workload on the final netlist at the typical
corner with extracted parasitics and adds a fixed estimate to each macro
(6 mW for a 64x256, 2 mW for a 256x32), so 52 mW of 4.0's figure is that
estimate. The macros' Liberty views charge 1.345 pJ on every clock edge,
whether or not ``ce_in`` is high, and that is where the rest of the macro
figure goes. ``scripts/power_groups.py`` splits sign-off's run of 4.0 (run
R11) by group, from the per-instance report and the workload's pin activity:

==========================================  ========  =============================
Group                                       mW        Part
==========================================  ========  =============================
``macro_power_mw``                          95.25     52.00 estimate, 41.40 clock
                                                      pins, 1.81 leakage
``sequential_power_mw``                     10.75     7,214 flops clocked on every
                                                      cycle 10.00, 5,693 gated 0.75
``clock_power_mw``                          5.54      tree, root delay and macro
                                                      tap buffers (0.25)
``combinational_power_mw``                  2.33
``power_mw``                                113.87    leakage 1.85 in all
==========================================  ========  =============================

The workload lasts 9,916 ns and spends most of it loading the translate tables
over the register port, so the macros' chip enables are seldom high. Their
duties on the workload are 0.73 and 0.59% for ``u_op1_buf0`` and
``u_op1_buf1``, 11.84 and 11.54% for the operand 2 pair, 12.11% for
``u_st_buf0``, 0 for ``u_st_buf1`` and 3.52 to 3.60% for each table replica
(a table write fills every replica at once). Together that is 0.651 of one
macro's cycles. Each chip enable of 4.0 comes from a register, through one OR
for the tables and the store buffers and through the return queue's pick
logic for the operand buffers.

Of the flops clocked on every cycle, the largest groups with a usable load
enable are the aligner's operand windows (``cur1`` and ``prev1``, 0.65 mW,
``cur2`` and ``prev2``, 0.74 mW), the base register (0.34 mW), the status data
(0.26 mW), the page entries (0.20 mW) and the slot-valid bits (0.34 mW). The
return register, the operand and store-buffer read registers, the merged line
and the step pipeline also draw 0.13 to 0.65 mW each, but they load on every
cycle with no hold path. A gate on them would leave a register holding a value
that 4.0 overwrites, so 4.1 keeps them as they are. So do the history registers
``h1`` and ``h2``, which close the one-cycle forwarding loop through the merge.

Gated groups
~~~~~~~~~~~~

Every gate is an integrated clock-gating cell whose test enable is
``scan_en``, so every flop and macro is clocked in scan shift. The table gives
each gate as its wrapper instance, the flops or macro it clocks, its enable,
the reset or clear term that the enable carries, the condition under which the
gate stays closed, the share of cycles it is expected to be open on the
workload (from 4.0's duties above) and the highest share allowed. The project's
gate-share check (``make lowpower-gate-share``) reads each gated clock pin's
toggle rate from sign-off's activity of the 4.1 workload and fails a group
above its allowed share or a gate it cannot find.

.. csv-table:: Gated groups of release 4.1
   :header: "Group", "Gate", "Clocks", "Enable", "Source", "Reset or clear", "Stops when", "Expected (%)", "Open share (%)"
   :widths: 12, 20, 10, 22, 12, 10, 16, 7, 7

   "operand 1 buffers", "``u_op1_buf*.u_gate``", "2 macros", "read request, return or queued line of the macro", "registers", "none", "no read, return or queued line", "0.7", "2.0"
   "operand 2 buffers", "``u_op2_buf*.u_gate``", "2 macros", "read request, return or queued line of the macro", "registers", "none", "no read, return or queued line", "12", "15"
   "store buffer 0", "``u_st_buf0.u_gate``", "macro", "``st_buf0_ce``", "registers, one OR", "none", "no write, read-back or drain", "12.1", "15"
   "store buffer 1", "``u_st_buf1.u_gate``", "macro", "``st_buf1_ce``", "registers, one OR", "none", "no write, read-back or drain", "0", "1.0"
   "table replicas", "``u_table[*].u_ram.u_gate``", "8 macros", "``table_ce[n]``", "registers, one OR", "none", "no lane step or table access", "3.6", "5.0"
   "operand 1 window", "``u_align.u_window1_gate``", "512 flops", "``step_d3.adv1``", "register", "none", "no operand 1 advance", "0.7", "2.0"
   "operand 2 window", "``u_align.u_window2_gate``", "512 flops", "``step_d3.adv2``", "register", "none", "no operand 2 advance", "12.2", "15"
   "base register", "``u_align.u_base_gate``", "256 flops", "operand 2 line for the base", "registers", "none", "no operand 2 line", "0", "1.0"
   "operand 1 slot valids", "``u_op1.u_slot_gate``", "128 flops", "flush, return, freeing read or reset", "registers", "core reset", "none of the four", "1.5", "3.0"
   "operand 2 slot valids", "``u_op2.u_slot_gate``", "128 flops", "flush, return, freeing read or reset", "registers", "core reset", "none of the four", "23.6", "28"
   "status data", "``u_seq.u_status_gate``", "200 flops", "``drain_end``", "state registers", "none", "outside the last drain cycle", "0.2", "1.0"
   "page entries", "``u_pcu.u_entry_gate``", "160 flops", "TLB response", "response register", "none", "no response", "0.6", "1.0"

The expected shares come from 4.0's run. A macro gate opens with its chip
enable, the operand 2 slot valids with either a return or a freeing read of
operand 2 (11.7% each, at most 23.6% together), and the status data for one
cycle in each of the workload's 2,200 instructions. The allowed share is the
expected one with about a quarter more, at least 1%, so a gate held open on
every cycle fails by a wide margin, and store buffer 1's gate, which the
workload never opens, fails at 1%.

Only the slot-valid bits have a synchronous reset among the gated groups, so
their enable carries the core reset. Without it a core reset that comes while
an MVCL is stalled on ``st_ready`` with operand slots valid and no return,
read or flush in progress leaves the valid bits set, and the next MVC after
the ``CONTROL`` write stores the old instruction's bytes. The other groups are
data with no reset. Their enables come from registers that the core reset
clears, so no gate uses a busy state that a random power-up could leave
closed.

The stop condition of each register gate and of the operand buffers' gates
is asserted beside the gate in the RTL, so the bench's RTL runs fail on a gate
that opens outside it. The store buffer and table gates open on the chip
enable itself, so their stop condition is that wiring and has no assertion of
its own. Each macro wrapper asserts that a chip enable never comes with its
gate closed.

Enable budgets
~~~~~~~~~~~~~~

A clock gate's enable is timed to the gate's own clock pin, which is earlier
than the clock of the flops behind it by the gate's delay. For a register
group the gate is copied beside each group of 32 flops, as in 4.0, so each
copy drives its flops without a buffer and the enable has most of the cycle.
Every enable in the table comes from registers through a few gate levels.

A macro gate's clock arrives a further 8 to 49 ps ahead, by the lead that the
macro's inputs need. The chip enables of the operand buffers pass the return
queue's pick logic (the worst write into ``u_op2_buf0`` had 77.7 ps of slack
in 3.0), which is too late for that. Their gates open instead on a cover taken
straight from registers: a read request in the request register, a return in
the return register, or a queued line, for that macro. That covers every cycle
with a chip enable. A cover registered a cycle earlier would start from the
sequencer's late read request and from the ``rt_*`` inputs, so it would be
later still. On the workload the cover is open in exactly the chip-enable
cycles.

Macro gate stage and lead
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro's gate is its clock tap stage, in place of 4.0's tap buffer. The
macro wrapper instantiates a strong gating cell (``ICGx4``), since the kit's ``ICGx1`` at the macro's 25 fF clock pin takes
180 to 210 ps at SS and breaks the slew limit (design review, Release 4.1
review, P1). The tap script takes the gate's clock
input off the tree before the tree is built, and then hangs it on the ungated
tree net that gives the macro its lead, trying each net in reach, two places
and the strengths ``ICGx4``, ``ICGx5`` and ``ICGx8DC`` in both flavours. The
lead is measured at the macro pin, from the earliest register that drives the
macro's inputs, and a tenth of the gate stage's delay is kept as margin at each
end of the 8 to 49 ps window (section SRAM clock lead at 909 ps). On the
first routed 4.1 layout (run LP1) the gate stages, wire included, take 63 to
82 ps at SS and the leads are 21.3 to 36.0 ps. A macro gate
hung like an ordinary sink would put the macro pin near 500 ps and fail hold
at every macro input.

Expected figure
~~~~~~~~~~~~~~~

From 4.0's run and the expected shares, before the 4.1 layout's power run:

==========================================  ========  ========  ==========================
Group                                       4.0 mW    4.1 mW    Change
==========================================  ========  ========  ==========================
``macro_power_mw``                          95.25     55.8      clock pins 41.40 to 1.94
``sequential_power_mw``                     10.75     8.35      six groups 2.53 to 0.13
``clock_power_mw``                          5.54      5.3       tap buffers out, gates in
``combinational_power_mw``                  2.33      2.3       hold multiplexers out
``power_mw``                                113.87    71.8      limit 80
==========================================  ========  ========  ==========================

A single gate held open still passes the 80 mW limit (``u_st_buf1``'s would
add 2.96 mW), which is why the gate-share check exists.

The second reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 added ``u_port_rst_sync`` beside ``u_rst_sync``, so that the gates
that hold the output valids low in core reset stay off the reset distribution.
Both assert as soon as ``rst_n`` falls, but each releases through its own two
flops, so one can release a cycle before the other when ``rst_n`` rises close
to a clock edge. That is harmless in either order. While ``reset`` is high
every valid register is held at 0, and for at least two cycles after it falls
no output valid can rise: ``cmd_ready`` needs ``control_enable``, which the
core reset clears and only a ``CONTROL`` write over the register port sets
again, through the request synchronizer, and every other valid needs an
accepted command. So ``port_reset`` releasing a cycle early or late changes
nothing at the ports.

Cells
~~~~~

The first 4.1 synthesis gave 42,112 cells, and sign-off's size check counts
42,098 (4.0: 42,879 and 42,865). Synthesized with every module kept and
optimised across the borders (``make lowpower-module-counts``), the three
releases give:

==========================  ========  ========  ========
Module                      3.0       4.0       4.1
==========================  ========  ========  ========
top (return registers,      10,825    10,447    10,936
table read mux, glue)
``mce_align``               7,236     7,231     6,736
``mce_seq``                 5,824     5,810     5,654
``mce_stbuf``               4,555     4,570     4,555
``mce_opbuf`` (two)         4,410     4,368     4,388
``mce_xlate``               2,688     2,487     2,481
``mce_pcu``                 1,681     1,674     1,686
``mce_merge``               1,211     1,278     1,304
``mce_cmp``                 1,122     1,144     1,144
SRAM wrappers and gates     1,314     1,264     1,300
other                       1,929     1,915     1,906
All                         42,795    42,188    42,090
==========================  ========  ========  ========

By module, 4.0 is 607 cells smaller than 3.0, mostly in the translate unit
(201) and the top's replica read-back (378), as four lanes should make it.
The flat synthesis, which the flow uses, gave 4.0 465 cells more instead,
because it mapped differently: 724 more ``INVx1``, 520 more ``OA22x2`` and 424
more ``OA331x1``, against 535 fewer ``OA332x1`` and 508 fewer ``OAI21x1``,
with 49 fewer flops. The extra cells come from technology mapping and not from
any unit. In 4.1 the aligner loses the hold multiplexers of its windows and
base register (495 cells), and the sequencer those of the status data.

Building release 4.1
~~~~~~~~~~~~~~~~~~~~

``eco/lowpower/rtl.patch`` and ``eco/lowpower/bench_vectors.patch`` are
applied after the 1.1, 2.1, 3.0 and 4.0 patches to a copy in
``build/lowpower/src``, with the design description
``eco/lowpower/design.json``. The layout runs the stage scripts in
``build/lowpower/`` with ``flow/lowpower_settings.tcl`` after 4.0's settings,
from 4.0's outline, floorplan, grid and spare lattice. Release 4.1 has its own
sign-off configuration, ``signoff/apiary_mce_lowpower.toml``, which includes
the locked 4.1 limits, keeps ports, pins, pin order and outline against 4.0's
routed DEF in ``[frozen]``, holds 4.0's die area and the committed views in
``handoff/lowpower/``. ``make lowpower-flow`` builds the layout, ``make
lowpower-views`` the hand-off views and ``make lowpower-signoff`` runs the
configuration and the project's checks.

Release 4.2
-----------

Release 4.2 is release 4.1 with two defects mended that every release from
1.0 to 4.1 has: the register port can lose, repeat or misdirect an access
that a core reset meets, and a move whose operands have the same offset in
their lines waits for a source line that its first store beat does not need.
Everything else behaves as in 4.1, cycle for cycle, at the same 909 ps. The
outline, pins and pin order are 4.1's, so 4.2 drops into 4.1's hole. It is
laid out again from synthesis with 4.1's settings.

Register port across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 4.1 the core reset clears the core side of the handshake,
its request synchronizer and its acknowledge, out of the four-phase order.
Two things then go wrong.

- The acknowledge synchronizer on the ``reg_clk`` side can fall in the same
  cycle as the request. The port then counts itself idle in the ``reg_ack``
  cycle, while ``reg_req`` still carries the finished access, and starts it
  again. The duplicate's acknowledge completes the requester's next access, so
  a read returns another access's data and a write is acknowledged and never
  performed, or it comes with no access in flight.
- A write that the core side performed and acknowledged just before the reset
  is acknowledged on ``reg_clk`` while the reset clears its register. The
  request falls with ``reg_ack``, so after the reset nothing performs the
  write again, and ``CONTROL`` reads its reset value.

In 4.2 the core side's request synchronizer and acknowledge are reset by the
register-port reset, through a third synchronizer on ``clk``
(``u_reg_rst_clk_sync``), and never by the core reset, so the handshake keeps
its order through any core reset. The core reset only stops the access in
flight: it clears ``in_flight``, ``dropped`` and ``acc_valid`` with the
register block, and no access starts while it lasts. A request that is still
up after the release is performed from its start.

One case needs more. When the core reset starts with the acknowledge up and
the request still seen, ``reg_ack`` may follow after the reset has cleared the
register that the write set. Such a write is marked at the first edge of the
reset (``repeat_pending``) and performed again from the held access fields as
soon as the reset ends, ahead of any later access. The repeat gives no
acknowledge and leaves the read data alone. The core side sees the request
fall two ``clk`` edges after ``reg_ack``, so a write whose ``reg_ack`` rose
less than three ``clk`` cycles before ``rst_n`` fell is repeated too.

.. list-table:: A core reset during an access, release 4.2
   :header-rows: 1

   * - Core reset starts
     - Outcome
   * - Before the core side starts the access
     - Performed after the reset, acknowledged once
   * - While the core side performs it, acknowledge not yet up
     - Performed again from its start after the reset, acknowledged once
   * - Acknowledge up, ``reg_ack`` not yet given (or given less than three
       ``clk`` cycles earlier)
     - ``reg_ack`` as usual. A write is performed again after the reset.
   * - ``reg_ack`` three or more ``clk`` cycles earlier
     - Nothing more; the reset clears the register as usual

A register-port reset abandons an access as before. It now also clears the
core side's request synchronizer and acknowledge directly, which a falling
request did before, and it drops a pending repeat. The block has no
power-on reset, so both resets asserted together must leave nothing pending,
and a register-port reset that overlaps the core reset therefore loses a
write that the core reset cut. Without resets the port behaves exactly as in
4.1.

The crossing was model-checked with Rumur (``murphi/mce_regport.m``,
Apiary-MCE models, section Register-port model) and swept in the bench's
``registers`` run (run B42). The model finds every rule met except the
overlap above, which it reports, and release 4.1's crossing fails it with an
acknowledged access performed again.

First store of equal offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 4.1 send delta = 0 through the primed program of delta > 0:
the window is loaded with line 0 and step j reads line j+1, although every
byte of step j comes from line j. The first store beat therefore waits for
source line 1. With line 1 returned 40 cycles after line 0 it leaves 9 cycles
after line 1, and with in-order returns a few cycles apart it misses the 12
cycles from the first return beat. The data is right.

In 4.2 delta = 0 runs without the primed line, as delta < 0 does, and each
step reads its line into H2 (section Steps). The first beat leaves 9 cycles
after line 0. The 4.2 bench counts every non-overlapping move of every run
from the last source line that its first beat needs, and the worst is 10
cycles (runs B42 and M3); on the 4.1 RTL the same bench measures 50 cycles
for an equal-offset move with line 1 returned 40 cycles late. An MVCL whose operand 2 faults in line j stops before step j,
after that step's operand 1 check, which stores the same bytes and gives the
same status as 4.1, where step j-1 read line j and the MVCL stopped after it.

Building release 4.2
~~~~~~~~~~~~~~~~~~~~

``eco/mend/rtl.patch`` and ``eco/mend/bench.patch`` are applied after the 4.1
patches to a copy in ``build/mend/src``, with the design description
``eco/mend/design.json``. The 4.1 make rules build it in ``build/mend/`` with
4.1's settings and constraints. Release 4.2 has its own sign-off
configuration, ``signoff/apiary_mce_mend.toml``, which includes the locked
4.1 limits, keeps ports, pins, pin order and outline against 4.1's routed DEF
in ``[frozen]`` and holds the committed views in ``handoff/mend/``. ``make
mend-flow`` builds the layout, ``make mend-views`` the hand-off views and
``make mend-signoff`` runs the configuration and the project's checks.

Verification
------------

The reference model is a Python program that executes each instruction byte
by byte on a sparse memory behind a TLB map and returns the status and the
memory after. It is the testbench's scoreboard, through vectors generated
from it into tests/cases/.

The self-checking testbench (top ``tb``) drives the command link, takes the
status, and models the L1 (tagged returns in order or reordered, at most one
per cycle, store backpressure, a fetch ordered after earlier stores), the TLB
(latency, faults, answers in request order) and the register port on its own
clock. It checks each status and stored byte against the vectors and the
protocol rules of the interface specification with assertions. Its runs are
selected by ``+test=NAME``, and the test-case notes beside the vectors list
what each run checks. The workload run prints these figures, which the
sign-off limits hold as goals.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE move_bytes_per_cycle X``
     - Bytes stored per cycle from first to last store beat of a 16 KB
       misaligned MVCL crossing at least three pages, in-order returns at one
       per cycle, store port always ready
     - at least 31.5
   * - ``FIGURE compare_bytes_per_cycle X``
     - Bytes compared per cycle from first to last compare step, over
       256-byte CLCs with both operands misaligned
     - at least 31.5
   * - ``FIGURE translate_bytes_per_cycle X``
     - Bytes translated per cycle from first to last lane step, over
       256-byte TRs
     - at least 7.5
   * - ``FIGURE translate_lanes N``
     - ``LANES`` of the design, read from the ``ID`` register
     - bytes per cycle over lanes at least 0.94
   * - ``FIGURE move_first_store_cycles N``
     - Worst over the run's non-overlapping moves with in-order returns, in
       cycles from the first return beat to the first store beat. In the
       release 4.2 bench, worst over every non-overlapping MVC and MVCL of
       the run whose first store beat holds a source byte, in cycles from
       the return of the last source line that the beat needs to
       ``st_valid``, and also from the first return beat where the L1
       returns in request order at a fixed latency. Every such case fails
       above 12.
     - at most 12

Two Murphi models check the memory-ordering rules before the aligner and merge
RTL: one of the messages between engine, L1, TLB and issue stage (fetch
returned once, no late response taken by the next instruction, stop and
redrive), and one of the aligner, history registers, preload, pattern and
read-back, cycle by cycle, at a small line size where requests collide. They
run with ``make model`` outside CI. Their sizes, what they leave out and what
they found are written up with the models, and each counterexample becomes a
directed case of the testbench.

Not verified, or not yet:

- None of the figures above has been measured. The bench, the models and the
  layout have not been run against this RTL at the time of writing.
- All SRAM timing figures rest on the kit's typical-only model and are
  estimates.
- The port registers' arrival against outside clocks with 350 ps of insertion,
  the clock report at each flop and SRAM clock pin and the hold-buffer area
  need the clock tree, which is a later stage.
- The bench tries only the ``reg_clk`` phases it is given against ``clk``. The
  crossing's structure is checked by sign-off's crossing check, not by
  simulation.
- A return whose tag is not outstanding is an L1 protocol error, and its
  effect is not specified or tested.
