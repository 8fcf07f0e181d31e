Open-share check on the activity of release 4.0
===============================================

Release 4.1 gives every gated group a highest open share, in the table Gated
groups of release 4.1 (specification, section Release 4.1). The open share of a
gated clock pin is its GCLK toggle rate on the sign-off workload over the toggle
rate of the ``clk`` port. ``scripts/gate_share.py`` (2f8be4a) reads that table and
the activity that sign-off writes, finds the ``u_icg`` and ``u_icg_copy<N>`` GCLK
pins of each gate pattern, and fails a group whose highest pin is over its limit
or that has no GCLK pin at all. ``lowpower-gate-share`` and its failing case
``lowpower-gate-share-test`` were added in ``mk/lowpower_checks.mk`` (f933132).

No 4.1 netlist or activity exists yet, and the specification has no table yet, so
the script was run on the activity of the 4.0 sign-off of run R11
(``apiary_mce_lanes8``), with throwaway tables in ``build/gate_share_try/``. Their
rows name gates that 4.0 already has. Only the group, gate and share columns were
filled in, since the script reads no others.

What was run
------------

The first table has a missing gate (``u_st_buf1.u_gate``, not in 4.0) and a share
set too low for the store metadata gates. The report lines were::

    group               gate                       pins   highest    lowest   allowed  verdict
    translation window  u_xlate.u_window_gate        16     1.395     1.395     2.000  PASS
    pattern low         u_align.u_pat_lo_gate         8     0.000     0.000     1.000  PASS
    store metadata      u_stbuf.g_meta[*].u_gate     64    12.113     0.000    10.000  FAIL over limit
    queue 1             u_op1.g_queue[*].u_gate      60     0.037     0.000     0.050  PASS
    store buffer 1      u_st_buf1.u_gate              0         -         -     1.000  FAIL no pins

    u_stbuf.g_meta[*].u_gate is widest open at u_stbuf.g_meta[0].u_gate.u_icg.GCLK

    3 of 5 groups within their open share
    GATE SHARE FAIL

The script exited 1. With the missing row removed and the metadata share raised
to 15.0 %, the same activity gave ``4 of 4 groups within their open share`` and
``GATE SHARE PASS`` with exit 0. The bracketed names were matched through their
escapes, for example 64 pins under ``u_stbuf.g_meta[*].u_gate`` (32 gates of two
cells) and 2 under ``u_stbuf.g_meta[0].u_gate``.

.. list-table:: Store metadata and store buffer 1 in the two tables
   :header-rows: 1

   * - Group
     - First table
     - Second table
   * - store metadata, 12.113 % measured
     - 10.0 %, FAIL over limit
     - 15.0 %, PASS
   * - store buffer 1, no pins in 4.0
     - 1.0 %, FAIL no pins
     - row removed
   * - whole check
     - GATE SHARE FAIL, exit 1
     - GATE SHARE PASS, exit 0

Bad inputs
----------

Each of these stopped the script with ``GATE SHARE FAIL`` and exit 1, naming the
fault in the first line of the report:

.. list-table::
   :header-rows: 1

   * - Input
     - First report line
   * - table under another title
     - ``0 tables titled 'Gated groups of release 4.1', expected one``
   * - share written ``1.0 %``
     - ``table row 2: open share not a number: 1.0 %``
   * - row with a cell missing
     - ``table row 4 has 7 cells, the header 8``
   * - table without rows
     - ``the table has no rows``
   * - gate without double backquotes
     - ``table row 1: gate not a path in double backquotes``
   * - activity without ``clk``
     - ``act_noclk.tcl has no clk toggle rate``
   * - toggle rate ``4.13462e+06x``
     - ``act_badnum.tcl:1000: activity not a number``
   * - ``set`` line without its quotes
     - ``act_badset.tcl:2000: set line not understood``
   * - missing activity file
     - ``No such file or directory``

The first run on the real file failed on the loop at the end of the activity,
whose indented ``set name`` line is not an activity entry. The script now reads
only ``set`` commands that start a line, and every one of those must parse.

Failing case
------------

``lowpower-gate-share-test`` was run with ``LOWPOWER_SPEC`` and
``LOWPOWER_SIGNOFF_OUT`` pointing at a throwaway table with the metadata share at
15.0 % and at a copy of the 4.0 activity with three store buffer 1 pins added at
1.5e7 toggles per second (0.683 %). ``lowpower-gate-share`` passed on that copy.
In the test the three pins took the clk rate and duty, the check failed and the
report held::

    store buffer 1      u_st_buf1.u_gate              3   100.000   100.000     1.000  FAIL over limit

On the unmodified 4.0 activity, which has no store buffer 1 pins, the test
stopped with ``no store buffer 1 GCLK pin to hold open``. With the defaults,
``lowpower-gate-share`` fails today because the specification has no table.

Not checked
-----------

Nothing was run on a 4.1 netlist, and the limits used here are not those of the
specification. The script does not check that every GCLK pin of the design
belongs to a group, nor the gate counts of the Clocks column. The store buffer 1
pins of the failing case were written by hand, so the test has yet to run on a
real 4.1 activity.
