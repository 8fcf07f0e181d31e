Statuses without a run, resets and register events (run IS1)
=============================================================

A specification exception, an MVCL with ``len1`` = 0 and a destructive MVCL
end after the decode, and the specification said only that they end "at
once". We measured the cycles from the command transfer to ``sts_valid`` on
the RTL of every release, and in the same run checked the cycles that the
interface gives around a core reset, the register events, and the TLB
requests of MVC, CLC and TR after a fault. Release 2.0 has the 1.1 RTL, so
the 1.1 run stands for it.

The harness is ``tests/probes/immediate_status_probe.sv``, a top of its own
around ``apiary_mce``. Its TLB answers each request in the cycle after the
transfer, its L1 returns each fetch in the cycle after the fetch, and
``sts_ready`` and ``st_ready`` stay high. It samples every link at the rising
``clk`` edge, and edge n is the nth rising edge after ``rst_n`` last rose, so
a value sampled at edge n is the one of the cycle that ends there. Both
resets are one cycle of their own clock, from power-up and at every later
core reset, and every output valid must be known from edge 1. Each count
below is compared with the figure or rule in the documents, a difference
prints a ``PROBE MISS`` line, and the make rule fails on any of them. The
expected cycles to ``sts_valid`` come from the make rule (``+status_cycles``).
With 25 expected on the 1.0 RTL the harness printed six misses, one for each
command.

.. code-block:: sh

   make immediate-status-probe CPUS=12-14

The RTL is that of commit 48220ad, built by the make rules of each release
into ``build/*/src``. The logs are in ``build/probes/immediate_status/``.
All six runs passed, in under a second each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Count
     - 1.0, 1.1
     - 2.1
     - 3.0, 4.0, 4.1
   * - Command transfer to ``sts_valid``: unknown ``op``, reserved bit set,
       MVC ``len1`` = 0, CLC ``len1`` = 257, MVCL ``len1`` = 0, destructive
       MVCL
     - 24 cycles in all six
     - 24 cycles in all six
     - 25 cycles in all six
   * - TLB requests, fetches and stores of those six
     - none
     - none
     - none
   * - ``cmd_ready`` after ``rst_n`` rises, ``cmd_valid`` held
     - first sampled high at edge 4, command taken at edge 4
     - low through edge 8
     - low through edge 8
   * - ``ERRORS`` bit 4 after one cycle of ``cmd_valid`` sampled at edge 1,
       2 or 3
     - not run (no bit 4)
     - 0, 0, 1
     - 0, 0, 1
   * - ``cmd_ready`` against ``reg_ack`` of the ``CONTROL`` write that sets
       ``enable`` on an idle engine
     - 11.87 ns before
     - 11.87 ns before
     - 11.87 ns before
   * - ``STATE.busy`` first and last high, from the command and status
       transfer cycles
     - one cycle after, same cycle
     - one cycle after, same cycle
     - one cycle after, same cycle
   * - ``INSTRUCTIONS`` and ``ERRORS`` bit 0 changed, after the status
       transfer cycle
     - two cycles
     - two cycles
     - two cycles
   * - ``STORES`` changed, after each store transfer cycle (734 stores)
     - two cycles
     - two cycles
     - two cycles
   * - ``cmd_ready`` high after the status transfer cycle, ``enable`` at 1
     - one cycle
     - one cycle
     - one cycle

The MVC of 200 bytes from 0x5FA0 to 0x1F80, with page 1 of operand 1
faulting, sends all four requests in every release, the last two one and two
cycles after the fault answer, and ends with end 2 and nothing fetched or
stored. From the 1.0 log:

.. code-block:: text

   PROBE 1.0 MVC, operand 1 page 1 faults: requests w0000000000001@364 w0000000000002@365 r0000000000005@366 r0000000000006@367
   PROBE 1.0 MVC, operand 1 page 1 faults: fault answer at edge 365, end 2, fault 5, 0 fetches, 0 stores

An operand that wraps at 2^64 is requested in the order of its bytes, the
top page before page 0. An MVC to 0xFFFF_FFFF_FFFF_FFC0 whose two operand 1
pages both fault reports the top page's code (5, end 2). A CLC whose operand
2 wraps asks for operand 1's page 0x3, then 0xF_FFFF_FFFF_FFFF and 0x0, and
reports the fault of page 0 (end 3).

Three MVCLs (9000 bytes across four pages of each operand, a pad fill with
both operands in one page, and a destination below an overlapping source),
MVCs at distances 3, 32 and 80 and a TR of 256 bytes asked for no page of
an operand twice and stored no line twice. A core reset of one cycle, 100
cycles into an MVCL, was followed by a correct MVC in every release.

Not checked
-----------

A write that clears ``INSTRUCTIONS`` or ``STORES`` in the cycle of a count
was not met in simulation. The interface's rule for it (the counter holds 1)
was read from ``mce_regs.sv``. The one-cycle resets ran on the RTL with zero
delay only, not on a netlist. If the harness holds the resets low from time
0, the synchronizers see no falling edge and ``reg_ack`` stays unknown until
the first ``reg_clk`` edge after the release. This is an artifact of the
simulation start, because a flop's asynchronous set acts on the level in
silicon, so both resets fall 0.1 ns after time 0 instead.

Run IS2
-------

Run IS2 is the same rule with release 4.2 added to it (``eco/mend/design.json``),
on the sources of commit afde603. All seven runs passed, and 4.2 gave every count
of 4.1, 25 cycles to ``sts_valid`` among them.
