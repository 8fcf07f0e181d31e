Run Q2: SRAM clock lead at 909 ps
=================================

The SRAM clock lead window of 20 to 40 ps at SS was derived at 1 GHz, and
release 3.0 runs at 909 ps with it. Run Q2 derived the window again from the
worst paths into and out of each of the 18 macros on 3.0's routed database.

What was run
------------

The routed database of run R10's 3.0 build (``6_final.odb``, ``.def``,
``.spef``, ``.v`` and the floorplan log) was copied into a build folder of
its own, and the R10 folder was only read. ``make fast-sram-lead`` then timed
it with the 3.0 settings, ``constraints/fast_func.sdc`` and a 909 ps clock,
one corner a session, on cores 11 to 14 with 4 threads (11 s for both
corners and the derivation):

.. code-block:: sh

   make FAST_DIR=build/q2/fast THREADS=4 CPUS=11-14 fast-sram-lead

For each macro the report gives the worst setup and hold slack into its data,
address and enable pins and out of its output pins, with the constraints'
derates, and the lead and tap stage delay without them. The leads equal those
of R10's clock reports to 0.1 ps. The tables, the two binding paths and the
derivation are kept in ``runs/q2_sram_lead_paths.txt``.

Slacks and leads
----------------

.. list-table::
   :header-rows: 1

   * - Macros
     - Lead SS / FF (ps)
     - Setup in, SS (ps)
     - Hold in, SS / FF (ps)
     - Setup out, SS (ps)
     - Hold out, SS / FF (ps)
   * - 4 operand (64x256)
     - 28.7 to 34.0 / 14.8 to 21.0
     - +77.7 to +114.4
     - +101.7 / +22.2
     - +517.1
     - +128.2 / +149.0
   * - 2 store (64x256)
     - 27.3 to 28.5 / 17.2 to 20.0
     - +222.7 to +237.2
     - +108.1 / +26.4
     - +457.7
     - +144.4 / +157.5
   * - 12 table (256x32)
     - 21.7 to 31.9 / 15.4 to 21.7
     - +83.4 to +350.2
     - +95.4 / +16.4
     - +54.2
     - +242.6 / +208.6

The worst setup into a macro is a write of ``u_op2_buf0`` from
``u_op2.queue_valid[2]`` through sixteen cells::

   in_setup 77.7 ps at u_op2_buf0.u_macro
        -30.0 1129.9   clock uncertainty
        -55.0 1095.7   library setup time
                77.7   slack (MET)

The worst hold into a macro is an address bit of ``u_table[9]`` at FF, one
gate after its register::

   in_hold 16.4 ps at u_table[9].u_ram.u_macro
          8.0  174.1   clock uncertainty
         55.0  214.8   library hold time
                16.4   slack (MET)

Derived window
--------------

Each bound moves a slack by 1.05 ps per ps of lead (the late derate) and keeps
a tenth of the macro's tap stage delay as margin (``sram_clock_stage_error``).
An FF lead is carried to SS by the ratio of the tap stage delays at the two
corners (0.53 to 0.58).

.. code-block:: text

   lowest lead for input hold at SS: -53.7 ps (u_table[10].u_ram.u_macro)
   lowest lead for input hold at FF: 7.6 ps (u_table[8].u_ram.u_macro)
   highest lead for input setup at SS: 94.1 ps (u_table[1].u_ram.u_macro)
   highest lead for output hold: 147.2 ps (u_op2_buf1.u_macro)
   highest lead for skew at SS: 49.6 ps (u_table[1].u_ram.u_macro)
   least lead at FF for input hold: 8.4 ps (u_table[8].u_ram.u_macro)
   window at 909 ps: 8 to 49 ps at SS (from 7.6 to 49.6), settings give 20 to 40 ps

Input hold at FF sets the lower end. Timing alone would allow leads up to
94 ps, so the upper end comes from the 80 ps skew limit: the earliest input
register of ``u_table[1]`` arrives 23.3 ps before the latest flop. The window
for release 4.0 is 8 to 49 ps at SS. The FF aim of 10 ps stays, because it is
above the 8.4 ps that input hold needs.

Release 3.0 against the new window
----------------------------------

The target check was run once on R10's 3.0 reports with release 4.0's settings
file added last. No lead lies outside the new window:

.. code-block:: text

   PASS sram lead slow: 18 macros lead by 21.7 to 34.0 ps (window 8 to 49 ps)
   PASS sram lead fast: 18 macros lead by 14.8 to 21.7 ps (never after)
   targets: 0 failed

With the window now taken from the settings, the R10 reports of releases 1.0,
1.1, 2.0, 2.1 and 3.0 give the same lead lines as before. The compact faulty
case, whose 30 ps lead passes 20 to 40 ps, fails a 32 to 40 ps window, and
the old fixed-window check failed that test.

Not checked
-----------

- The bounds are those of 3.0's placement, tree and hold repair. Release 4.0
  has its own layout, and its paths were not read.
- No clock tree was built with the new window, so the taps' aim of 28.5 ps
  and the lower end of 8 ps were not tried in a layout.
- The slack model is linear. It leaves out the change of clock reconvergence
  credit when a tap moves to another tree net, and the FF-to-SS ratio is an
  estimate.
- The derivation was seen to fail on a slow report with one macro row
  removed. ``make flow-targets-test`` stops in a fresh build folder because
  its log folder is not made, which was not changed here.
- ``make ci`` and sign-off were not run.
