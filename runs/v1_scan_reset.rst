V1: scan shift and four-state reset
===================================

These are the first runs of ``make scan-shift``, ``make reset-xcheck`` and
``make reset-xcheck-netlist`` (``mk/checks.mk``), with ``CPUS=8-14``, at commits
95afba9 and 9b860fb. The netlist runs used the placed netlist of the P2 flow
(``3_3_place.v``, 47,164 instances), the netlist after the first clock tree
(``4_1_cts.v``, 49,479 instances) and the first routed netlist (``6_final.v``,
52,646 instances, 2,365 of them hold buffers, from the stages that commit
98c9887 added), each copied out of ``build/flow`` first.

Scan shift
----------

``scripts/scan_shift.py`` traces every chain from ``scan_in[k]`` through SI
and QN to ``scan_out[k]``, passing through buffers and inverters, and the
harness (``tests/scan/scan_tb.sv``) holds ``scan_en`` high, runs both clocks at
100 MHz and shifts a different pseudo-random sequence into each chain for
the longest chain plus 256 cycles. ASAP7's SDFH has only a QN output, so each
flop inverts, and a chain of odd length returns the complement of its input.
The trace gives the expected length and polarity, and the harness checks both.
Every flop starts from X, so ``scan_out`` must stay unknown until exactly the
chain's length has been shifted, and then carry the sequence.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverts
     - Bits checked
     - Result
   * - 0
     - ``clk``
     - 828
     - no
     - 257
     - pass
   * - 1 to 14
     - ``clk``
     - 829 each
     - yes
     - 256 each
     - pass
   * - 15
     - ``reg_clk``
     - 79
     - yes
     - 1,006
     - pass

The 12,513 scan flops are all on the chains, which matches the stitching
report. All three netlists gave the same chains and passed, in 1.5 to 3 s of
simulation each. In the routed netlist the shift paths run through the hold
buffers, which the trace follows like any other buffer.

Reset check
-----------

``scripts/reset_xcheck.py`` and ``tests/reset/reset_tb.sv`` start from X with
``rst_n`` and ``reg_rst_n`` unknown, pull both low for about 20 ``clk``
cycles (five ``reg_clk`` cycles) with the clocks running, and release
``rst_n`` and then ``reg_rst_n`` 1.1 ns later. From the
release on, at every falling edge, ``cmd_ready``, ``sts_valid``,
``fr_valid``, ``st_valid``, ``tlb_req_valid`` and ``reg_ack`` must be known,
and so must the payload of any of these links whose valid is high. After 200
idle cycles a command with opcode 0 is sent, which ends at once with a
specification exception and so brings out a full status word, and the ``ID``
register is read through the register port.

.. list-table::
   :header-rows: 1

   * - Design
     - Cycles checked
     - Result
   * - RTL
     - 265
     - pass
   * - ``3_3_place.v``
     - 265
     - pass
   * - ``4_1_cts.v``
     - 265
     - pass
   * - ``6_final.v``
     - 265
     - pass

Faulty inputs
-------------

``make scan-shift-test`` and ``make reset-xcheck-test`` must fail, and did.
The scan faults were made from ``3_3_place.v`` and again from ``6_final.v``,
with the same verdicts.

.. list-table::
   :header-rows: 1

   * - Input
     - Made by
     - Result
   * - Chain 5 with the scan enable of its middle flop (414 of 829) tied low
     - ``tests/scan/break_chain.py --fault enable``
     - FAIL, chain 5: 115 of 256 bits wrong, 377 bits known before the chain
       filled
   * - Chain 5 with the scan input of the same flop tied low
     - ``tests/scan/break_chain.py --fault cut``
     - FAIL in the trace: after flop 413 the scan path reaches no scan input
   * - RTL without the reset of the sequencer's ``sts_valid``
     - ``tests/reset/drop_status_reset.patch`` on a copy under ``build/``
     - FAIL, ``sts_valid`` unknown from the second cycle after the release

Not checked
-----------

- Both runs are zero-delay. Shift hold timing is left to sign-off's timing in
  the ``shift`` mode.
- Capture (``scan_en`` low for a cycle between shifts) is not simulated.
- The two clocks run in phase in the scan shift. No chain crosses a domain,
  so their phase does not matter to the shift.
- In this run the reset check saw no fetch, store or TLB request, because the
  only command it sent was suppressed. The harness has since sent a 40-byte MVC
  after that command (commit 7ed3d6c), so each of those valids rises and its
  payload is checked, and ``make reset-xcheck-payload-test`` shows that an
  unknown page number or address byte fails it.
- The L and SL cells are simulated with the kit's RVT models, which have the
  same function.
