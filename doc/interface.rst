Apiary-MCE interface
====================

Apiary-MCE is seen from outside through five links on ``clk`` (command, status,
fetch request, L1 return, store port, TLB), the register port on ``reg_clk`` and
the scan ports. This page gives every port, field and register, and the outcome
wherever two requests can meet on one address or resource. The behaviour of the
instructions themselves is in the specification, section Instructions.

The page describes releases 1.1 and 2.1. Release 1.1 differs from release 1.0
only in the ``table_lane`` field of ``CONTROL`` and the ``TABLE[i]`` read.
Release 2.0 has the function of release 1.1. Release 2.1 differs from 2.0 only
in the reset value of ``CONTROL.enable``, ``ERRORS`` bit 4 and the first
cycle after a core reset. Each difference is marked where it appears.
Release 3.0 has the function of release 2.1 with ``clk`` at 1.1 GHz; section
Release 3.0 at the end names what changes in its cycle timing. Release 4.0 is
release 3.0 with eight translate lanes instead of twelve (section Release 4.0).
Release 4.1 is release 4.0 with clock gates for power (section Release 4.1).
Release 4.2 is release 4.1 with the register port's handling of a core reset
and the first store of equal offsets mended (section Release 4.2).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every link below except the register port is
       sampled on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block (two ``clk`` edges).
   * - ``reg_clk``
     - in
     - Register-port clock, 250 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asserted asynchronously, released
       after two ``reg_clk`` edges.

Valid/ready links
-----------------

The command, status, fetch request, store port and TLB request links use the
usual valid/ready rule: a transfer happens in a cycle in which valid and ready
are both high. The sender keeps valid and the payload stable until the
transfer. The block's own ready outputs (``cmd_ready``) may depend on nothing
combinational from its valid input. Every output valid of the block is low
while its reset (after synchronisation) is asserted, and ``cmd_ready`` is low
as well.

Command link (west)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmd_valid``
     - in
     - A command is offered.
   * - ``cmd_ready``
     - out
     - The engine is idle and takes a command. High only between
       instructions. With ``enable`` at 1, it rises in the cycle after the
       status transfer. On an idle engine it is high before the ``reg_ack``
       of the ``CONTROL`` write that sets ``enable``.
   * - ``cmd_data[223:0]``
     - in
     - The command, fields below.
   * - ``cmd_irq``
     - in
     - Interrupt request, level sensitive, sampled every cycle. It stops an
       MVCL at the next destination line boundary. Other instructions ignore it.

.. list-table:: Command fields (``cmd_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``addr1``
     - Logical address of operand 1 (destination of MVC and MVCL)
   * - 127:64
     - ``addr2``
     - Logical address of operand 2 (source of MVC and MVCL)
   * - 159:128
     - ``len1``
     - Length of operand 1 in bytes
   * - 191:160
     - ``len2``
     - Length of operand 2 in bytes (MVCL only)
   * - 199:192
     - ``pad``
     - Pad byte (MVCL only)
   * - 203:200
     - ``op``
     - 1 MVC, 2 MVCL, 3 CLC, 4 TR. Other codes are a specification exception.
   * - 205:204
     - ``tsel``
     - Translate table (TR only)
   * - 223:206
     - reserved
     - Must be zero, else a specification exception

Status link (west)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sts_valid``
     - out
     - One status for every command taken, in command order.
   * - ``sts_ready``
     - in
     - The issue stage takes the status.
   * - ``sts_data[199:0]``
     - out
     - The status, fields below.

.. list-table:: Status fields (``sts_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``addr1``
     - Operand 1 address, updated (MVCL) or as given
   * - 127:64
     - ``addr2``
     - Operand 2 address, updated (MVCL) or as given
   * - 159:128
     - ``len1``
     - Operand 1 length, updated (MVCL) or as given
   * - 191:160
     - ``len2``
     - Operand 2 length, updated (MVCL) or as given
   * - 193:192
     - ``cc``
     - Condition code
   * - 196:194
     - ``end``
     - 0 complete, 1 interrupted, 2 operand 1 translation exception,
       3 operand 2 translation exception, 4 specification exception
   * - 199:197
     - ``fault``
     - The TLB's fault code for end codes 2 and 3, else 0

.. list-table:: Condition code and updated fields by instruction and end
   :header-rows: 1

   * - Instruction
     - End
     - ``cc``
     - Addresses and lengths
   * - MVC
     - complete
     - 0
     - as given
   * - MVCL
     - complete
     - 0 if ``len1`` = ``len2``, 1 if ``len1`` < ``len2``, 2 if ``len1`` >
       ``len2`` (lengths as given), 3 on destructive overlap
     - ``addr1`` + ``len1``, ``len1`` = 0, ``addr2`` and ``len2`` advanced by
       the bytes moved from operand 2 (none on destructive overlap, where all
       four are as given)
   * - MVCL
     - interrupted, translation exception
     - as for complete, from the lengths as given
     - advanced by the bytes processed, to the first byte not processed
   * - CLC
     - complete
     - 0 equal, 1 operand 1 low, 2 operand 1 high, at the first unequal byte
       (unsigned)
     - as given
   * - TR
     - complete
     - 0
     - as given
   * - any
     - specification exception
     - 0
     - as given
   * - MVC, CLC, TR
     - translation exception
     - 0
     - as given (the instruction is suppressed)

Fetch request and L1 return (east)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fr_valid``
     - out
     - A line fetch is requested.
   * - ``fr_ready``
     - in
     - The L1 takes the request.
   * - ``fr_addr[51:5]``
     - out
     - Physical line address.
   * - ``fr_tag[7:0]``
     - out
     - Tag that the L1 returns with the line. Bit 7 is the operand (0 for
       operand 1), bits 6:0 the buffer slot.
   * - ``rt_valid``
     - in
     - A returned line. There is no ready: every return is taken.
   * - ``rt_tag[7:0]``
     - in
     - The tag of the fetch that it answers.
   * - ``rt_data[255:0]``
     - in
     - The line, byte 0 (lowest address) in bits 7:0.

The L1 returns every accepted fetch exactly once, in any order, one line per
cycle at most, no earlier than the cycle after the fetch was accepted. A fetch
is sent only when its buffer slot is free, so at most 128 fetches of one
operand are outstanding. The L1 orders a fetch after every store that it
accepted earlier, so a fetch accepted after a store of the same line returns
the stored bytes. A fetch may or may not return a store that the L1 accepted
after the fetch, and the engine relies on neither. Rate figures are stated for
an L1 that returns in request order. A return whose tag is not outstanding is
a protocol error of the L1 and its effect is undefined.

Store port (east)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``st_valid``
     - out
     - A store of one line.
   * - ``st_ready``
     - in
     - The L1 takes the store.
   * - ``st_addr[51:5]``
     - out
     - Physical line address.
   * - ``st_data[255:0]``
     - out
     - Line data, byte 0 in bits 7:0.
   * - ``st_mask[31:0]``
     - out
     - Byte enables. The set bits are always one contiguous range, and at
       least one bit is set.

Stores leave in the order of their destination addresses within an
instruction, and each destination line is stored at most once per
instruction. An instruction's status is sent only after the store port has
accepted its last store.

TLB (north)
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tlb_req_valid``
     - out
     - A translation request.
   * - ``tlb_req_ready``
     - in
     - The TLB takes it.
   * - ``tlb_req_vpn[51:0]``
     - out
     - Logical page number (address bits 63:12).
   * - ``tlb_req_store``
     - out
     - The page is stored to (operand 1 of MVC, MVCL and TR).
   * - ``tlb_rsp_valid``
     - in
     - A response, one for each request, in request order, no earlier than
       the cycle after the request.
   * - ``tlb_rsp_ppn[39:0]``
     - in
     - Physical page number (physical address bits 51:12).
   * - ``tlb_rsp_fault[2:0]``
     - in
     - 0 for a good translation, else the fault code.

Register port (south)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Access request, held high until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1 write, 0 read. Held with ``reg_req``.
   * - ``reg_addr[9:0]``
     - in
     - Word address. Held with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - High for exactly one ``reg_clk`` cycle when the access is done.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid in the ``reg_ack`` cycle (0 after a write).

An access starts in a cycle in which ``reg_req`` is high and the port is idle,
and the port captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` then. The
requester must drop ``reg_req`` in the cycle after ``reg_ack``, or keep it high
to start the next access. An access takes about 8 ``reg_clk`` cycles, because
the request and the acknowledge each cross through a two-flop synchroniser
(a four-phase handshake). For a request held high from the release of
``reg_rst_n``, ``reg_ack`` rises at the eighth rising ``reg_clk`` edge after
the release at the earliest. A table access waits while a TR runs. Unmapped
addresses read 0 and ignore writes, and are acknowledged like any other.

.. list-table:: Registers (word addresses)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D43_4500 + ``LANES``
     - Identification and lane count
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0000_0000 (release 2.1); 0x0000_0001 (releases 1.0 to 2.0)
     - Bit 0 ``enable``: when 0, ``cmd_ready`` stays low after the current
       instruction. In release 2.1 ``enable`` is 0 after a core reset, and the
       engine takes no instruction until a ``CONTROL`` write sets it (but see
       Requests that meet, a register access during a core reset).
       Bits 7:4 ``table_lane`` (release 1.1): the replica that a
       ``TABLE[i]`` read comes from (section Table replicas). Release 1.0 has
       no field and reads 0 in bits 7:4. Other bits read 0, so a write of
       0xFFFF_FFFF reads back as 0x0000_00F1.
   * - 0x002
     - ``STATE``
     - RO
     - 0
     - Bit 0 ``busy`` (an instruction is in progress)
   * - 0x003
     - ``ERRORS``
     - RW1C
     - 0
     - Sticky: bit 0 specification exception, bit 1 operand 1 translation
       exception, bit 2 operand 2 translation exception, bit 3 interrupted
       MVCL, bit 4 ``offered_disabled`` (release 2.1): set in each ``clk``
       cycle from the second rising ``clk`` edge after ``rst_n`` rises in
       which ``cmd_valid`` is high, ``cmd_ready`` is low and ``enable`` is 0.
       Writing 1 clears a bit; a clear and a new event in one cycle leave the
       bit set. Releases 1.0 to 2.0 read 0 in bit 4.
   * - 0x004
     - ``INSTRUCTIONS``
     - RO, write clears
     - 0
     - Statuses sent since reset or the last write
   * - 0x005
     - ``STORES``
     - RO, write clears
     - 0
     - Store-port transfers since reset or the last write
   * - 0x100 to 0x1FF
     - ``TABLE[i]``
     - RW
     - none
     - Entry i of all four translate tables: bits 7:0 table 0, 15:8 table 1,
       23:16 table 2, 31:24 table 3. A write goes to every lane's replica in
       one cycle. A read returns entry i of replica ``table_lane``, or 0 when
       ``table_lane`` is ``LANES`` or more (release 1.1). In release 1.0 a
       read comes from replica 0.

Counters wrap at 2^32. The core-side registers are reset by ``rst_n``; the
tables are not reset and keep their contents over both resets.

A read returns the value that the register has in the ``clk`` cycle in which
the core side performs it. ``STATE.busy`` is 1 from the cycle after the
command transfer through the cycle of the status transfer. ``ERRORS`` bits 0
to 3 and ``INSTRUCTIONS`` take a status two ``clk`` cycles after its
transfer, and ``STORES`` takes a store two cycles after its transfer. A write
that clears ``INSTRUCTIONS`` or ``STORES`` in the cycle of a count leaves it
at 1.

Table replicas
~~~~~~~~~~~~~~

Each translate lane looks up its bytes in its own replica of the tables, so a
replica that differs from the others (a write that one macro missed, or a
macro fault found in production test) gives wrong TR bytes on that lane only.
From release 1.1 every replica can be read. ``table_lane`` selects the replica
for ``TABLE[i]`` reads and changes nothing else: writes still go to every
replica, TR is unchanged, and ``ID`` still gives ``LANES`` in bits 7:0.

The field holds the value last written on the core side. A register-port
reset can hide whether a ``CONTROL`` write took effect, and a core reset can
set the field back to 0 between two reads, so software checks the field after
each replica's reads:

#. Write ``CONTROL`` with ``table_lane`` = n and bit 0 as ``enable`` should be
   (normally 1), since the write sets both. In release 2.1 a core reset also
   clears ``enable``, so the step 3 read that shows 0 tells the firmware to
   set ``enable`` again.
#. Read the wanted entries ``TABLE[i]``.
#. Read ``CONTROL``. If ``table_lane`` is not n, go back to step 1 for the same
   replica.
#. Repeat for n = 0 to ``LANES`` - 1.

An entry found to differ is repaired by writing it again, which rewrites every
replica. The register block takes one access at a time and takes no register
write while a table access is in progress, so a ``CONTROL`` write and a table
read never overlap. A read uses the value that the field had when the read
started, including a read that waits behind a TR.

.. list-table:: Table replica reads
   :header-rows: 1

   * - Case
     - Outcome
   * - ``table_lane`` 0 to ``LANES`` - 1 (0 to 11)
     - ``TABLE[i]`` returns entry i of that replica.
   * - ``table_lane`` ``LANES`` to 15 (12 to 15)
     - ``CONTROL`` reads the value back as written, and ``TABLE[i]`` returns 0.
       No replica is read. All 16 values are kept.
   * - Core reset (``rst_n``)
     - ``table_lane`` becomes 0, together with ``enable`` becoming 1 (0 in
       release 2.1).
   * - Register-port reset (``reg_rst_n``)
     - ``table_lane`` keeps its value.
   * - ``CONTROL`` write abandoned by a register-port reset
     - No ``reg_ack``. If the core side had performed the write, the field
       holds the written value, otherwise the old one. A read of ``CONTROL``
       shows which.
   * - Core reset between a replica's ``CONTROL`` write and the last of its
       reads
     - The reads after the reset come from replica 0 and return its entries
       without any error. The ``CONTROL`` read of step 3 shows 0 instead of n,
       and the replica is read again (for n = 0 the reads were right).
   * - First ``TABLE[i]`` read after a core reset
     - Entry i of replica 0, also when the read waited during the reset.
   * - First ``TABLE[i]`` read after a register-port reset
     - Entry i of the replica that ``table_lane`` held before the reset, or 0
       when it held ``LANES`` to 15.

Scan ports (south)
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Held low in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. Chain 15 holds the ``reg_clk`` flops.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A store and a later fetch of the same line, in one instruction or
       across instructions
     - The fetch returns the stored bytes, because the L1 orders a fetch after
       every store it accepted earlier. Within an instruction the engine
       fetches every source line that an overlapping MVC needs before its first
       store, and an MVCL with destructive overlap moves nothing.
   * - Two fetches of one line
     - Both are served; the engine never relies on their order.
   * - Returns in any order
     - Each return fills its own slot. The result is the same as in order; only
       the rate drops.
   * - Returns and TLB responses after a stop or a suppression
     - Taken, their slots freed and their data dropped. The status is sent only
       when no fetch and no TLB request is outstanding, so no late response is
       taken for the next instruction.
   * - ``cmd_irq`` and completion in the same cycle
     - Completion wins: end 0.
   * - ``cmd_irq`` and a translation exception at the same point
     - An operand 1 fault is reported (end 2). For an operand 2 fault the order
       is free: end 1 or end 3 is reported, depending on whether the TLB has
       answered for that page when the interrupt is taken. The stop point and
       the four fields are the same either way, so a redrive gives the same
       result.
   * - Operand 1 and operand 2 both fault at the byte to be processed
     - Operand 1 is reported (end 2).
   * - MVC, CLC or TR with faults in more than one page
     - The first fault in request order is reported: operand 1's pages in
       the order of their bytes, so a page at the top of the address space
       comes before page 0, then operand 2's. The instruction is suppressed
       either way.
   * - MVCL whose operands overlap
     - Destructive overlap is 0 < d < min(``len1``, ``len2``) with
       d = (``addr1`` - ``addr2``) mod 2^64. It gives CC 3 and moves nothing.
       Any other overlap is moved byte by byte.
   * - A table access during a TR
     - The access waits until the TR has finished (after its status transfer
       is not required, only the end of its table reads), then is done. A TR
       never sees a half-written table.
   * - A table write and a command in the same cycle
     - The command may start; if it is a TR, it waits for the write.
   * - A register access during a core reset
     - The access waits. It is performed after the core leaves reset, so a
       write then lands in the reset registers. A write that had already been
       performed before the reset is performed again. In release 2.1 this
       holds for a ``CONTROL`` write too: one that sets ``enable`` and is in
       flight when the core reset starts (performed, ``reg_ack`` not yet
       given) is performed again after the reset and turns the engine on
       without a new write. Firmware holds its ``CONTROL`` writes until it has
       handled a core reset. This holds in release 4.2. Releases 1.0 to 4.1
       can fail it when the reset starts after the core side has performed the
       access (section Release 4.2).
   * - A register-port reset during an access
     - The access is abandoned; ``reg_ack`` is not given. If the core side had
       already performed it, the effect stays. The next access after the reset
       is performed exactly once.
   * - A core reset during an instruction
     - The instruction ends without status. ``cmd_ready``, ``sts_valid``,
       ``fr_valid``, ``st_valid`` and ``tlb_req_valid`` drop at once. The L1,
       TLB and issue stage share ``rst_n``, so nothing that was outstanding
       arrives after the reset.
   * - First cycle after a reset ends
     - Release 2.1: ``cmd_ready`` stays low after the core reset until a
       ``CONTROL`` write sets ``enable``; a command offered before that waits,
       sets ``ERRORS`` bit 4 and is taken in the first cycle in which
       ``cmd_ready`` is high. ``CONTROL`` and ``ERRORS`` read 0 after the core
       reset. Releases 1.0 to 2.0: ``cmd_ready`` is first high in the cycle
       that starts at the third rising ``clk`` edge after ``rst_n`` rises, so
       a command offered then is taken at the fourth edge. The register port
       takes a request that is high in the first ``reg_clk`` cycle after its
       release. The access starts once its
       acknowledge synchroniser, which leaves reset showing the acknowledge
       high, has read it low, two ``reg_clk`` cycles later, so an acknowledge
       left over from an abandoned access can never be taken for the new one.


Release 3.0
-----------

Release 3.0 runs ``clk`` at 1.1 GHz (909 ps) and keeps every port, field,
register and rule of this page. No cycle that this page fixes moves: ``cmd_ready``
still falls in the cycle after a command transfer and rises no earlier than
the cycle after the status transfer, the valid outputs still drop at once in a
core reset, ``ERRORS`` bit 4 is still set in every cycle in which a command
waits on a disabled engine, and each output valid still rises, and each
request, store or TLB request still reaches its port, in the same cycle
relative to the engine's own progress as in release 2.1. The ready inputs
``fr_ready``, ``st_ready`` and ``tlb_req_ready`` are taken by a two-entry
queue at each port, which the valid/ready rule already allows.

Three latencies that this page leaves free grow:

.. list-table::
   :header-rows: 1

   * - Latency
     - Release 2.1
     - Release 3.0
   * - Command transfer to the first TLB request of the instruction
     - as released
     - one cycle more
   * - Last compare step of a CLC to its status
     - as released
     - one cycle more
   * - Last L1 return or TLB response to the status that waits for it
     - as released
     - one cycle more, as each is registered at its pins

The first store still comes 10 cycles after the first return beat of a move
with in-order returns, and the rate figures are those of release 2.1.


Release 4.0
-----------

Release 4.0 is release 3.0 with ``LANES`` at 8, so the engine has eight
translate lanes, each with its own replica of the tables. Every port, field
and register of release 3.0, and every cycle that this page fixes, stays as it
is. Only the values that this page gives in terms of ``LANES`` change:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 4.0
   * - ``ID``
     - 0x4D43_450C
     - 0x4D43_4508
   * - ``table_lane`` that selects a replica for ``TABLE[i]`` reads
     - 0 to 11
     - 0 to 7
   * - ``table_lane`` whose ``TABLE[i]`` reads return 0
     - 12 to 15
     - 8 to 15
   * - Replica that looks up TR byte i of the operand
     - i mod 12
     - i mod 8

``CONTROL`` still keeps all 16 values of ``table_lane``, and a table write
still fills every replica. A TR takes up to eight bytes a cycle, so the
translate rate is about two thirds of release 3.0's. For example, a
256-byte TR takes 32 lane steps instead of 22.


Release 4.1
-----------

Release 4.1 is release 4.0 with clock gates for power. Nothing on this page
changes: every port, field, register, reset value and cycle is that of
release 4.0, and ``ID`` still reads 0x4D43_4508.

Release 4.2
-----------

Release 4.2 is release 4.1 with two defects mended that releases 1.0 to 4.1
have. Every port, field, register, reset value and cycle is that of 4.1 when
no core reset meets a register access, and ``ID`` still reads 0x4D43_4508.

.. list-table:: What release 4.2 changes
   :header-rows: 1

   * - Case
     - Releases 1.0 to 4.1
     - Release 4.2
   * - A core reset that starts after the core side has performed a register
       access and before, or just after, its ``reg_ack``
     - The port can start the finished access again in its ``reg_ack`` cycle.
       The duplicate's ``reg_ack`` then completes the next access, so a read
       returns another access's data, a write is acknowledged and never
       performed, or ``reg_ack`` comes with no access in flight. A write
       acknowledged during the reset can be lost, so ``CONTROL`` reads its
       reset value after it.
     - Every access is performed and acknowledged exactly once. A write whose
       ``reg_ack`` comes after the core reset began is in effect after it, and
       one whose ``reg_ack`` rose less than three ``clk`` cycles before
       ``rst_n`` fell may be performed again too.
   * - A non-overlapping MVC or MVCL with ``addr1`` mod 32 = ``addr2`` mod 32
     - The first store beat waits for source line 1, so it comes 9 cycles
       after that line even where the first destination line needs line 0
       alone.
     - The first store beat comes 9 cycles after the last source line that it
       needs, as for every other offset pair.
