K1 to K3: SRAM clock taps
=========================

Run R2 missed the planned SRAM clock lead (20 to 40 ps ahead of the earliest
input register at SS, never behind at FF) on two macros of the east column,
``u_op1_buf1`` (41.3 ps) and ``u_op2_buf1`` (16.3 ps). The clock-tree stage
had tried only the tree nets above the leaves of each macro's input
registers. For the east operand macros, whose registers sit in the central
channel, that left trunk nets four or five levels above the leaves
(``clknet_1_0_0_clk``), and the cost chose a BUFx2 on them. Its stage, buffer and long wire together, took 110
to 150 ps, and the extracted arrival of such a stage came earlier
than the placement estimate (10 to 16 ps on the three BUFx2 stages of R2),
where the register leaves moved by about 5 ps.
A threshold swap in the ECO moves a BUFx2 stage by about 29 ps, so it could
not land either macro in the window.

Each run below rebuilt the clock tree, routing and ECO from the same
placement (the netlist and floorplan equal R2's byte for byte, with the
outline now taken from the settings) on cores 0 to 7, and ran
``make flow-targets``. Leads are from ``reports/6_1_sram_leads.txt`` and the
target check, slack from the ECO stage's log before any repair, in func mode
with the constraints' derates.

K1 dropped BUFx2 and let each size come in two flavours, and kept a tenth of
the buffer stage's delay as margin at both ends of the window. It did not
touch the cause: ``u_op2_buf1`` again hung on the trunk, now with a BUFx4_R,
and its extracted lead came 13 ps over the estimate (55.4 ps). K1 was an
uncommitted trial of the settings on top of commit eec7756.

K2 changed the candidates. Every ungated net of the tree, found from the
clock port down through its buffers, is a candidate if its driver arrives 10
to 90 ps ahead of the wanted SRAM arrival, and the eight nearest to the clock
pin are timed. Both east operand macros then took nearer nets
(``clknet_2_4__f_clk`` and ``clknet_5_21__f_clk``) and landed at 31.8 and
30.7 ps. Three table macros still missed. ``u_table[1]`` and ``u_table[2]``
took BUFx12f stages on the trunk net ``clknet_2_0__f_clk``, and the stage of
``u_table[1]`` took 83 ps in the estimate and 65 ps extracted.
``u_table[0]`` was chosen again in the second pass and took a leaf net with a
lead of 1.3 ps on the estimate. The cost weighed a miss of the window at 1 ps
a ps, against 2 ps a ps for pushing the tree's own sinks, and we read that as
the reason. K2 was also uncommitted.

K3 (commit 7ac9c88) weighs a miss of the window four times, so a short tap
that pushes the tree a little wins over a late one. All 18
macros landed in the window with no ECO change::

   PASS sram lead slow: 18 macros lead by 21.9 to 33.0 ps (window 20 to 40 ps)
   PASS sram lead fast: 18 macros lead by 9.3 to 23.8 ps (never after)
   eco: 0 SRAM clock buffers changed, 0 of them in size
   eco: setup 27.86 ps, hold 9.31 ps before the ECO

.. list-table::
   :header-rows: 1

   * - Run
     - Lead at SS (ps)
     - Outside window
     - Least lead at FF (ps)
     - Skew SS (ps)
     - Ports against 350 ps, setup (ps)
     - Setup / hold (ps)
   * - R2
     - 16.3 to 41.3
     - 2
     - 11.3
     - 72.3
     - +19.5
     - +41.4 / +7.9 (sign-off)
   * - K1
     - 20.0 to 55.4
     - 2
     - 7.2
     - 82.6 (over 80)
     - +38.8
     - +31.9 / +6.7
   * - K2
     - 8.4 to 42.6
     - 3
     - 1.6
     - 68.6
     - +19.1
     - +34.7 / +4.7
   * - K3
     - 21.9 to 33.0
     - 0
     - 9.3
     - 63.7
     - +4.1
     - +27.9 / +9.3

The ECO stage now also tries the sizes BUFx4 to BUFx16f in every flavour on
the extracted leads, legalises a buffer whose size changed and routes again
the nets of every cell that was changed or moved. K3 needed none of it, so
that path has not been run on a real miss yet. The port setup margin against
the neighbours' 350 ps clocks fell from +19.5 ps to +4.1 ps, because the root
delay chain now ends on a different cell (port registers at 308.9 ps on the
estimate); it still passes. Sign-off figures of this layout are in the
closing run's record.

The resize branch was then tried once on the routed K3 database, with the
lead window narrowed to 27 to 31 ps in a scratch copy of the settings (not
committed). It resized five buffers and changed the flavour of a sixth,
legalised them, routed eight nets again and extracted, in 23 s on 8 threads,
with setup unchanged at +27.9 ps and hold down from +9.3 to +5.6 ps. Three
macros then ended outside the narrowed window (20.2 to 22.4 ps), because
rerouting a shared tree net moved the leads of the macros hung on it, and the
branch chooses each buffer once without timing the others again. It is a
fallback for a few small misses, not a way to close many.
